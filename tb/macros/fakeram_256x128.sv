// Single-port RAM model, 256 x 128

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] rows [256];

  // Return the old row on a write, where the read data is undefined
  // Invert the read data after a cycle without enable, where the macro's output
  // is undefined, so that any use of it shows up
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= rows[addr_in];
      if (we_in) begin
        rows[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= ~rd_out;
    end
  end

endmodule
