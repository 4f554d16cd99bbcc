// 128x64 register file model
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // Write the masked bits
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      for (int i = 0; i < 64; i++) begin
        if (wmask_in[i]) begin
          memory[waddr_in][i] <= wdata_in[i];
        end
      end
    end
  end

  // Read, inverted when the same row is written at this edge
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= ~memory[raddr_in];
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
