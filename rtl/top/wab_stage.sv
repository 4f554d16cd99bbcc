// Write-data staging, 64 rows of 256 bits

module wab_stage (
  input  logic         clk,
  input  logic         rd_en,
  input  logic [5:0]   rd_addr,
  output logic [255:0] rd_data,
  input  logic         wr_en,
  input  logic [5:0]   wr_addr,
  input  logic [255:0] wr_data
);

  for (genvar k = 0; k < 4; k++) begin : g_rf
    wab_stage_rf u_rf (
      .clk     (clk),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (rd_data[64 * k +: 64]),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data[64 * k +: 64]),
      .wr_mask ('1)
    );
  end

endmodule
