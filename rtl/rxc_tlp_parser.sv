// TLP parser: start finder ahead of the verdict, slot extraction, header
// checks and descriptor build, and the ECRC stream of accepted beats.
module rxc_tlp_parser #(
  parameter int VERDICT_DELAY = 3
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  link_start,
  input  logic                  link_up,
  input  logic                  scan_en,
  input  logic                  cap_p_valid,
  input  logic [1:0]            cap_p_idx,
  input  logic [511:0]          cap_p_data,
  input  logic                  vd_valid,
  input  logic                  vd_accept,
  input  logic [2:0]            cfg_mps,
  input  logic                  cfg_vc1_en,
  input  logic [7:0]            cfg_tcvc_map,
  input  logic                  cfg_ecrc_en,
  input  logic [7:0]            hq_wr_ptr,
  input  logic [2:0]            hq_space,
  output logic [3:0]            desc_valid,
  output logic [3:0][255:0]     desc_data,
  output logic [3:0]            desc_digest,
  output logic                  pf_valid,
  output logic                  pf_has_payload,
  output logic [3:0]            perr_valid,
  output logic [3:0][4:0]       perr_bit,
  output logic [3:0]            perr_has_hdr,
  output logic [3:0][223:0]     perr_hdr,
  output logic                  eb_valid,
  output logic [1:0]            eb_idx,
  output logic [10:0]           eb_skip,
  output logic [15:0]           eb_starts,
  output logic [31:0]           eb_crc,
  output logic [11:0]           eb_bad,
  output logic [31:0]           eb_open,
  output logic [1:0][31:0]      eb_near,
  output logic [1:0][31:0]      eb_far,
  output logic                  ec_valid,
  output logic [15:0]           ec_digest,
  output logic                  ec_open,
  output logic [3:0][7:0]       ec_tag,
  output logic [2:0]            ec_tag_count,
  output logic [3:0]            credit_valid,
  output logic [3:0]            credit_vc,
  output logic [3:0][1:0]       credit_type,
  output logic [3:0][8:0]       credit_data,
  input  logic [3:0]            credit_overflow
);

  logic              release_valid;
  logic [511:0]      release_data;
  logic [1:0]        release_idx;
  logic [10:0]       release_skip;
  logic [15:0]       release_starts;
  logic [5:0][3:0]   release_rank_pos;
  logic [2:0]        release_count;
  logic [3:0]        release_last;
  logic [31:0]       release_crc;
  logic [11:0]       release_crc_bad;
  logic [31:0]       release_crc_open;

  rxc_tlp_parser_chain #(
    .VERDICT_DELAY (VERDICT_DELAY)
  ) u_chain (
    .clk              (clk),
    .rst              (rst),
    .link_start       (link_start),
    .link_up          (link_up),
    .scan_en          (scan_en),
    .cap_p_valid      (cap_p_valid),
    .cap_p_idx        (cap_p_idx),
    .cap_p_data       (cap_p_data),
    .vd_valid         (vd_valid),
    .vd_accept        (vd_accept),
    .release_valid    (release_valid),
    .release_data     (release_data),
    .release_idx      (release_idx),
    .release_skip     (release_skip),
    .release_starts   (release_starts),
    .release_rank_pos (release_rank_pos),
    .release_count    (release_count),
    .release_last     (release_last),
    .release_crc      (release_crc),
    .release_crc_bad  (release_crc_bad),
    .release_crc_open (release_crc_open)
  );

  // ECRC terms of each accepted beat
  assign eb_valid     = release_valid;
  assign eb_idx       = release_idx;
  assign eb_skip      = release_skip;
  assign eb_starts    = release_starts;
  assign eb_crc       = release_crc;
  assign eb_bad       = release_crc_bad;
  assign eb_open      = release_crc_open;

  logic [3:0]            slot_valid;
  logic [3:0][6:0][31:0] slot_header;
  logic [3:0]            slot_own;
  logic [3:0][3:0]       slot_pos;
  logic [3:0][1:0]       slot_idx;
  logic [3:0]            slot_last;
  logic [3:0]            slot_needs_tail;
  logic [3:0][2:0]       slot_tail_offset;
  logic [3:0][7:0]       slot_kept_before;
  logic [3:0]            slot_flit_kept;
  logic [3:0]            slot_end_known;
  logic                  serve_needs_tail;
  logic                  open_end;
  logic                  p1_valid;
  logic [5:0][31:0]      p1_head;
  logic                  packing_error;
  logic                  e1_valid;
  logic [1:0]            e1_idx;
  logic [10:0]           e1_skip;
  logic                  e1_has_start;

  rxc_tlp_parser_front u_front (
    .clk              (clk),
    .rst              (rst),
    .link_start       (link_start),
    .scan_en          (scan_en),
    .release_valid    (release_valid),
    .release_data     (release_data),
    .release_idx      (release_idx),
    .release_skip     (release_skip),
    .release_starts   (release_starts),
    .release_rank_pos (release_rank_pos),
    .release_count    (release_count),
    .release_last     (release_last),
    .slot_valid       (slot_valid),
    .slot_header      (slot_header),
    .slot_own         (slot_own),
    .slot_pos         (slot_pos),
    .slot_idx         (slot_idx),
    .slot_last        (slot_last),
    .slot_needs_tail  (slot_needs_tail),
    .slot_tail_offset (slot_tail_offset),
    .slot_kept_before (slot_kept_before),
    .slot_flit_kept   (slot_flit_kept),
    .slot_end_known   (slot_end_known),
    .serve_needs_tail (serve_needs_tail),
    .open_end         (open_end),
    .p1_valid         (p1_valid),
    .p1_head          (p1_head),
    .pf_valid         (pf_valid),
    .pf_has_payload   (pf_has_payload),
    .packing_error    (packing_error),
    .late_near        (eb_near),
    .late_far         (eb_far),
    .e1_valid         (e1_valid),
    .e1_idx           (e1_idx),
    .e1_skip          (e1_skip),
    .e1_has_start     (e1_has_start)
  );

  logic [3:0]      record_valid;
  logic [3:0]      record_own;
  logic [3:0]      record_checked;
  logic [3:0]      record_ends;
  logic [3:0][3:0] record_end_pos;
  logic [3:0]      record_last;
  logic [3:0]      record_parked;
  logic [3:0][7:0] record_tag;
  logic            park_emit;
  logic            park_emit_checked;
  logic [7:0]      park_emit_tag;

  rxc_tlp_parser_back u_back (
    .clk               (clk),
    .rst               (rst),
    .link_start        (link_start),
    .cfg_mps           (cfg_mps),
    .cfg_vc1_en        (cfg_vc1_en),
    .cfg_tcvc_map      (cfg_tcvc_map),
    .cfg_ecrc_en       (cfg_ecrc_en),
    .hq_wr_ptr         (hq_wr_ptr),
    .hq_space          (hq_space),
    .slot_valid        (slot_valid),
    .slot_header       (slot_header),
    .slot_own          (slot_own),
    .slot_pos          (slot_pos),
    .slot_idx          (slot_idx),
    .slot_last         (slot_last),
    .slot_needs_tail   (slot_needs_tail),
    .slot_tail_offset  (slot_tail_offset),
    .slot_kept_before  (slot_kept_before),
    .slot_flit_kept    (slot_flit_kept),
    .slot_end_known    (slot_end_known),
    .serve_needs_tail  (serve_needs_tail),
    .open_end          (open_end),
    .p1_valid          (p1_valid),
    .p1_head           (p1_head),
    .packing_error     (packing_error),
    .credit_valid      (credit_valid),
    .credit_vc         (credit_vc),
    .credit_type       (credit_type),
    .credit_data       (credit_data),
    .credit_overflow   (credit_overflow),
    .desc_valid        (desc_valid),
    .desc_data         (desc_data),
    .desc_digest       (desc_digest),
    .perr_valid        (perr_valid),
    .perr_bit          (perr_bit),
    .perr_has_hdr      (perr_has_hdr),
    .perr_hdr          (perr_hdr),
    .record_valid      (record_valid),
    .record_own        (record_own),
    .record_checked    (record_checked),
    .record_ends       (record_ends),
    .record_end_pos    (record_end_pos),
    .record_last       (record_last),
    .record_parked     (record_parked),
    .record_tag        (record_tag),
    .park_emit         (park_emit),
    .park_emit_checked (park_emit_checked),
    .park_emit_tag     (park_emit_tag)
  );

  rxc_tlp_parser_stream u_stream (
    .clk               (clk),
    .rst               (rst),
    .link_start        (link_start),
    .e1_valid          (e1_valid),
    .e1_idx            (e1_idx),
    .e1_skip           (e1_skip),
    .e1_has_start      (e1_has_start),
    .record_valid      (record_valid),
    .record_own        (record_own),
    .record_checked    (record_checked),
    .record_ends       (record_ends),
    .record_end_pos    (record_end_pos),
    .record_last       (record_last),
    .record_parked     (record_parked),
    .record_tag        (record_tag),
    .park_emit         (park_emit),
    .park_emit_checked (park_emit_checked),
    .park_emit_tag     (park_emit_tag),
    .ec_valid          (ec_valid),
    .ec_digest         (ec_digest),
    .ec_open           (ec_open),
    .ec_tag            (ec_tag),
    .ec_tag_count      (ec_tag_count)
  );

endmodule
