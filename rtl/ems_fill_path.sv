module ems_fill_path
  import ems_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  srb_valid,
  input  logic [ENTRY_W-1:0]    srb_id,
  input  logic [BEAT_W-1:0]     srb_data,

  output logic [ENTRY_W-1:0]    fill_lookup_entry,
  input  logic [SLOT_W-1:0]     fill_slot,
  input  logic [LADDR_W-1:0]    fill_line,

  input  logic                  scrub_fill_valid,
  input  logic [ENTRY_W-1:0]    scrub_fill_entry,
  output logic                  scrub_fill_ready,

  output logic                  lb_fill_valid,
  output logic [SLOT_W-1:0]     lb_fill_slot,
  output logic [2*CW_DATA_W-1:0] lb_fill_data,

  output logic                  fill_done_valid,
  output logic [ENTRY_W-1:0]    fill_done_entry,
  output logic [LADDR_W-1:0]    fill_done_line,
  output logic [31:0]           fill_done_tags,
  output logic                  fill_done_poison,
  output logic                  fill_done_scrub,

  output logic                  ecc_corrected,
  output logic                  ecc_corrected_both,
  output logic                  ecc_uncorrected,
  output logic                  ecc_uncorrected_both,
  output logic [LADDR_W-1:0]    ecc_line
);

  localparam int PAYLOAD_W = CW_DATA_W + 16;

  // read beat pin register
  logic                 beat_valid;
  logic [ENTRY_W-1:0]   beat_id;
  logic [BEAT_W-1:0]    beat_data;

  always_ff @(posedge clk) begin
    if (reset)
      beat_valid <= 1'b0;
    else
      beat_valid <= srb_valid;
  end

  always_ff @(posedge clk) begin
    if (srb_valid) begin
      beat_id <= srb_id;
      beat_data <= srb_data;
    end
  end

  // scrub request waits for a cycle without a beat
  logic                 scrub_pending;
  logic [ENTRY_W-1:0]   scrub_entry;
  logic                 scrub_take;

  assign scrub_take = scrub_pending & ~beat_valid;
  assign scrub_fill_ready = ~scrub_pending;

  always_ff @(posedge clk) begin
    if (reset)
      scrub_pending <= 1'b0;
    else if (scrub_fill_valid)
      scrub_pending <= 1'b1;
    else if (scrub_take)
      scrub_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (scrub_fill_valid)
      scrub_entry <= scrub_fill_entry;
  end

  assign fill_lookup_entry = beat_valid ? beat_id : scrub_entry;

  // stage 1: syndromes
  logic [1:0][PAYLOAD_W-1:0]  beat_payload;
  logic [1:0][CW_CHECK_W-1:0] beat_syndrome;

  for (genvar k = 0; k < 2; k++) begin : g_syndrome
    logic [CW_PROT_W-1:0]  protected_bits;
    logic [CW_CHECK_W-1:0] check;

    assign protected_bits = {beat_data[512 + 64*k + 16 +: 38],
                             beat_data[512 + 64*k +: 16],
                             beat_data[CW_DATA_W*k +: CW_DATA_W]};
    assign check = beat_data[512 + 64*k + 54 +: CW_CHECK_W];
    assign beat_payload[k] = protected_bits[PAYLOAD_W-1:0];

    ems_ecc_syndrome u_syndrome (
      .protected_bits (protected_bits),
      .check          (check),
      .syndrome       (beat_syndrome[k])
    );
  end

  logic                        stage1_valid;
  logic                        stage1_scrub;
  logic [ENTRY_W-1:0]          stage1_entry;
  logic [SLOT_W-1:0]           stage1_slot;
  logic [LADDR_W-1:0]          stage1_line;
  logic [1:0][PAYLOAD_W-1:0]   stage1_payload;
  logic [1:0][CW_CHECK_W-1:0]  stage1_syndrome;

  always_ff @(posedge clk) begin
    if (reset)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= beat_valid | scrub_take;
  end

  // a scrub enters as an all-zero line, whose syndromes are zero
  always_ff @(posedge clk) begin
    if (beat_valid | scrub_take) begin
      stage1_scrub <= ~beat_valid;
      stage1_entry <= fill_lookup_entry;
      stage1_slot <= fill_slot;
      stage1_line <= fill_line;
      stage1_payload <= beat_valid ? beat_payload : '0;
      stage1_syndrome <= beat_valid ? beat_syndrome : '0;
    end
  end

  // stage 2: correct and classify
  logic [1:0][PAYLOAD_W-1:0] corrected;
  logic [1:0]                single_error;
  logic [1:0]                uncorrectable;

  for (genvar k = 0; k < 2; k++) begin : g_correct
    ems_ecc_correct #(
      .PAYLOAD_W (PAYLOAD_W)
    ) u_correct (
      .syndrome      (stage1_syndrome[k]),
      .payload       (stage1_payload[k]),
      .corrected     (corrected[k]),
      .single_error  (single_error[k]),
      .uncorrectable (uncorrectable[k])
    );
  end

  logic                        stage2_valid;
  logic                        stage2_scrub;
  logic [ENTRY_W-1:0]          stage2_entry;
  logic [SLOT_W-1:0]           stage2_slot;
  logic [LADDR_W-1:0]          stage2_line;
  logic [2*CW_DATA_W-1:0]      stage2_data;
  logic [31:0]                 stage2_tags;
  logic [1:0]                  stage2_single;
  logic [1:0]                  stage2_uncorrectable;

  always_ff @(posedge clk) begin
    if (reset)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_scrub <= stage1_scrub;
      stage2_entry <= stage1_entry;
      stage2_slot <= stage1_slot;
      stage2_line <= stage1_line;
      stage2_data <= {corrected[1][CW_DATA_W-1:0], corrected[0][CW_DATA_W-1:0]};
      stage2_tags <= {corrected[1][CW_DATA_W +: 16], corrected[0][CW_DATA_W +: 16]};
      stage2_single <= single_error;
      stage2_uncorrectable <= uncorrectable;
    end
  end

  // slot write and fill report
  assign lb_fill_valid = stage2_valid;
  assign lb_fill_slot = stage2_slot;
  assign lb_fill_data = stage2_data;

  assign fill_done_valid = stage2_valid;
  assign fill_done_entry = stage2_entry;
  assign fill_done_line = stage2_line;
  assign fill_done_tags = stage2_tags;
  assign fill_done_poison = |stage2_uncorrectable;
  assign fill_done_scrub = stage2_scrub;

  // error events, counted per codeword
  assign ecc_corrected = stage2_valid & |stage2_single;
  assign ecc_corrected_both = stage2_valid & &stage2_single;
  assign ecc_uncorrected = stage2_valid & |stage2_uncorrectable;
  assign ecc_uncorrected_both = stage2_valid & &stage2_uncorrectable;
  assign ecc_line = stage2_line;

  scrub_overrun: assert property (@(posedge clk) disable iff (reset)
    !(scrub_fill_valid && scrub_pending));

endmodule
