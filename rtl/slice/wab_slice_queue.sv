// Slice lookup queue
module wab_slice_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Lookup from the port register
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [4:0]  request_id,
  input  logic [1:0]  request_sector,
  input  logic [7:0]  request_set,
  input  logic [19:0] request_tag,

  // Oldest lookup not yet issued
  output logic        lookup_available,
  output logic        lookup_write,
  output logic [4:0]  lookup_id,
  output logic [1:0]  lookup_sector,
  output logic [7:0]  lookup_set,
  output logic [19:0] lookup_tag,

  // Pipeline events
  input  logic        lookup_issue,
  input  logic        lookup_commit,
  input  logic        lookup_replay,

  output logic        lk_credit
);

  localparam int WIDTH = 36;

  logic [3:0]             head_q;
  logic [3:0]             issue_q;
  logic [3:0]             tail_q;
  logic [7:0][WIDTH-1:0]  entry_q;
  logic [WIDTH-1:0]       request_word;
  logic [WIDTH-1:0]       lookup_word;
  logic                   pending;

  assign request_word = {request_write, request_id, request_sector, request_set, request_tag};

  // Entries stay until their lookup passes L1, so that a held write can replay
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word_q;

    wab_clock_gate u_gate (
      .clk       (clk),
      .enable    (request_valid && tail_q[2:0] == 3'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= request_word;
    end

    assign entry_q[i] = word_q;
  end

  // Bypass the port register when nothing waits
  assign pending = issue_q != tail_q;
  assign lookup_available = pending || request_valid;
  assign lookup_word = pending ? entry_q[issue_q[2:0]] : request_word;
  assign {lookup_write, lookup_id, lookup_sector, lookup_set, lookup_tag} = lookup_word;

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      issue_q <= '0;
      tail_q <= '0;
      lk_credit <= 1'b0;
    end else begin
      if (request_valid) begin
        tail_q <= tail_q + 4'd1;
      end
      if (lookup_replay) begin
        issue_q <= head_q;
      end else if (lookup_issue) begin
        issue_q <= issue_q + 4'd1;
      end
      if (lookup_commit) begin
        head_q <= head_q + 4'd1;
      end
      lk_credit <= lookup_commit;
    end
  end

endmodule
