// Reset synchronizer

module wab_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic meta;

  // Assert and release on the clock, because no scan flop has an asynchronous reset
  always_ff @(posedge clk) begin
    meta      <= rst_n_in;
    rst_n_out <= meta;
  end

endmodule
