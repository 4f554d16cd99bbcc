// Oldest way pick
module wab_slice_way_pick (
  input  logic [7:0]      candidate,
  input  logic [7:0][2:0] age,
  output logic [7:0]      pick
);

  // Oldest candidate wins, the lower way on equal age
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      pick[w] = candidate[w];
      for (int v = 0; v < 8; v++) begin
        if (v < w) begin
          pick[w] = pick[w] && (!candidate[v] || age[w] > age[v]);
        end else if (v > w) begin
          pick[w] = pick[w] && (!candidate[v] || age[w] >= age[v]);
        end
      end
    end
  end

endmodule
