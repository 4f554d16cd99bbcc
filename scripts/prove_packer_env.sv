// Packer proof environment
module wab_packer_proof_env (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         nominate_request,
  input  logic [19:0]  nominate_tag,
  input  logic [7:0]   nominate_set,
  input  logic [3:0]   nominate_mask,
  output logic         slot_available,
  output logic [5:0]   filling_page,
  output logic [5:0]   next_page,
  input  logic         next_page_busy,
  input  logic         pass_close,
  input  logic         hold_active,
  input  logic         fill_valid,
  input  logic [127:0] fill_data,
  input  logic         page_credit,
  input  logic [5:0]   ack_page,
  output logic         ack_page_busy,
  output logic         pg_ready,
  output logic         pg_valid,
  output logic         pg_first,
  output logic         pg_last,
  output logic [127:0] pg_data
);

  // The pipeline nominates only while the packer shows a free slot, so the
  // request is gated here the same way. Every other input stays free.
  wab_slice_packer u_packer (
    .nominate (nominate_request && slot_available),
    .*
  );

endmodule
