// Core reset synchronizer and stretch

module wab_core_reset (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n,
  output logic core_rst_n
);

  logic [4:0] hold_count;
  logic       hold_rst_n;

  wab_reset_sync u_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (sync_rst_n)
  );

  // Hold the core in reset for 16 cycles after the synchronized release
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      hold_count <= '0;
      hold_rst_n <= 1'b0;
    end else begin
      if (!hold_count[4]) begin
        hold_count <= hold_count + 5'd1;
      end
      hold_rst_n <= hold_count[4];
    end
  end

  // Enter reset straight from the synchronizer, so that the port registers are
  // cleared at the third edge that samples rst_n low and take nothing after it
  assign core_rst_n = hold_rst_n & sync_rst_n;

endmodule
