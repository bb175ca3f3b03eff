// rxc: flit-mode receive checker of one x8 switch port
module rxc_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out,

  input  logic [511:0] phy_rx_data,
  input  logic         phy_rx_valid,
  input  logic         phy_rx_sof,
  input  logic         phy_rx_fec_uncorr,

  input  logic         dl_link_up,
  input  logic [9:0]   dl_tx_next_seq,
  input  logic [9:0]   dl_tx_ackd_seq,
  output logic         dl_acknak_valid,
  output logic         dl_acknak_nak,
  output logic [9:0]   dl_acknak_seq,
  output logic         dl_ackd_valid,
  output logic         dl_ackd_nak,
  output logic [9:0]   dl_ackd_seq,
  output logic         dl_fc_valid,
  output logic         dl_fc_vc,
  output logic [1:0]   dl_fc_type,
  output logic [7:0]   dl_fc_hdr,
  output logic [11:0]  dl_fc_data,

  output logic [511:0] sw_data,
  output logic         sw_data_valid,
  output logic         sw_data_sof,
  input  logic         sw_data_ready,
  output logic [255:0] sw_hdr,
  output logic         sw_hdr_valid,
  input  logic         sw_hdr_ready,
  output logic         sw_msg_valid,
  output logic [1:0]   sw_msg_type,
  input  logic         sw_msg_ready,
  input  logic         sw_fc_release_valid,
  input  logic         sw_fc_release_vc,
  input  logic [1:0]   sw_fc_release_type,
  input  logic [2:0]   sw_fc_release_hdr,
  input  logic [8:0]   sw_fc_release_data,

  input  logic [31:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [31:0]  ring_out_data,
  output logic         ring_out_valid,
  input  logic [4:0]   ring_node_id
);

  // Chains are stitched by the layout flow after placement.
  assign scan_out = '0;

  // resets
  logic core_reset;
  logic ring_reset;
  logic ring_reset_core;
  logic core_reset_ring;

  rxc_reset_sync u_core_rst_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_reset)
  );

  rxc_reset_sync u_ring_rst_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_reset)
  );

  rxc_reset_sync u_ring_rst_sync_core (
    .clk   (core_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_reset_core)
  );

  rxc_reset_sync u_core_rst_sync_ring (
    .clk   (ring_clk),
    .rst_n (core_rst_n),
    .rst   (core_reset_ring)
  );

  // capture
  logic         link_up_q;
  logic         link_start;
  logic         cap_c_valid;
  logic [1:0]   cap_c_idx;
  logic [511:0] cap_c_data;
  logic         cap_c_fec;
  logic         cap_c_frame_err;
  logic         cap_p_valid;
  logic [1:0]   cap_p_idx;
  logic [511:0] cap_p_data;
  logic         cap_b_valid;
  logic [1:0]   cap_b_idx;
  logic [511:0] cap_b_data;

  rxc_capture u_capture (
    .clk               (core_clk),
    .rst               (core_reset),
    .phy_rx_data       (phy_rx_data),
    .phy_rx_valid      (phy_rx_valid),
    .phy_rx_sof        (phy_rx_sof),
    .phy_rx_fec_uncorr (phy_rx_fec_uncorr),
    .dl_link_up        (dl_link_up),
    .link_up_q         (link_up_q),
    .link_start        (link_start),
    .cap_c_valid       (cap_c_valid),
    .cap_c_idx         (cap_c_idx),
    .cap_c_data        (cap_c_data),
    .cap_c_fec         (cap_c_fec),
    .cap_c_frame_err   (cap_c_frame_err),
    .cap_p_valid       (cap_p_valid),
    .cap_p_idx         (cap_p_idx),
    .cap_p_data        (cap_p_data),
    .cap_b_valid       (cap_b_valid),
    .cap_b_idx         (cap_b_idx),
    .cap_b_data        (cap_b_data)
  );

  // flit CRC and verdict
  logic       crc_valid;
  logic       crc_match;
  logic       buf_alloc_ok;
  logic [4:0] buf_alloc_slot;
  logic [9:0] expected_seq;
  logic [9:0] tx_next_seq_q;
  logic [9:0] tx_ackd_seq_q;
  logic       vd_valid;
  logic       vd_accept;
  logic [4:0] vd_slot;
  logic       vd_rx_err;
  logic       vd_dlpe;
  logic       vd_cie;
  logic       vd_duplicate;
  logic       vd_bad;
  logic       vd_partner_valid;
  logic       vd_partner_nak;
  logic [9:0] vd_partner_seq;

  rxc_flit_crc u_flit_crc (
    .clk         (core_clk),
    .rst         (core_reset),
    .cap_c_valid (cap_c_valid),
    .cap_c_idx   (cap_c_idx),
    .cap_c_data  (cap_c_data),
    .crc_valid   (crc_valid),
    .crc_match   (crc_match)
  );

  rxc_flit_check u_flit_check (
    .clk              (core_clk),
    .rst              (core_reset),
    .link_up_q        (link_up_q),
    .cap_c_valid      (cap_c_valid),
    .cap_c_idx        (cap_c_idx),
    .cap_c_data       (cap_c_data),
    .cap_c_fec        (cap_c_fec),
    .cap_c_frame_err  (cap_c_frame_err),
    .crc_valid        (crc_valid),
    .crc_match        (crc_match),
    .buf_alloc_ok     (buf_alloc_ok),
    .buf_alloc_slot   (buf_alloc_slot),
    .expected_seq     (expected_seq),
    .tx_next_seq_q    (tx_next_seq_q),
    .tx_ackd_seq_q    (tx_ackd_seq_q),
    .vd_valid         (vd_valid),
    .vd_accept        (vd_accept),
    .vd_slot          (vd_slot),
    .vd_rx_err        (vd_rx_err),
    .vd_dlpe          (vd_dlpe),
    .vd_cie           (vd_cie),
    .vd_duplicate     (vd_duplicate),
    .vd_bad           (vd_bad),
    .vd_partner_valid (vd_partner_valid),
    .vd_partner_nak   (vd_partner_nak),
    .vd_partner_seq   (vd_partner_seq)
  );

  rxc_acknak u_acknak (
    .clk              (core_clk),
    .rst              (core_reset),
    .link_start       (link_start),
    .dl_tx_next_seq   (dl_tx_next_seq),
    .dl_tx_ackd_seq   (dl_tx_ackd_seq),
    .tx_next_seq_q    (tx_next_seq_q),
    .tx_ackd_seq_q    (tx_ackd_seq_q),
    .expected_seq     (expected_seq),
    .vd_valid         (vd_valid),
    .vd_accept        (vd_accept),
    .vd_duplicate     (vd_duplicate),
    .vd_bad           (vd_bad),
    .vd_partner_valid (vd_partner_valid),
    .vd_partner_nak   (vd_partner_nak),
    .vd_partner_seq   (vd_partner_seq),
    .dl_acknak_valid  (dl_acknak_valid),
    .dl_acknak_nak    (dl_acknak_nak),
    .dl_acknak_seq    (dl_acknak_seq),
    .dl_ackd_valid    (dl_ackd_valid),
    .dl_ackd_nak      (dl_ackd_nak),
    .dl_ackd_seq      (dl_ackd_seq)
  );

  // configuration
  logic [2:0] cfg_mps;
  logic       cfg_vc1_en;
  logic [7:0] cfg_tcvc_map;
  logic       cfg_ecrc_en;
  logic       cfg_mhr_en;
  logic       cfg_cor_en;
  logic       cfg_nf_en;
  logic       cfg_fatal_en;

  // TLP parser and credit check
  logic [3:0]      ecrc_valid;
  logic [3:0][7:0] ecrc_index;
  logic [3:0]      ecrc_bad;
  logic [7:0]   hq_wr_ptr;
  logic [2:0]   hq_space;
  logic         qerr_valid;
  logic [4:0]   qerr_bit;
  logic         qerr_routed;
  logic [223:0] qerr_hdr;
  logic         qfull_ro;
  logic [3:0]             desc_valid;
  logic [3:0][255:0]      desc_data;
  logic [3:0]             desc_digest;
  logic                   pf_valid;
  logic                   pf_has_payload;
  logic [3:0]             perr_valid;
  logic [3:0][4:0]        perr_bit;
  logic [3:0]             perr_has_hdr;
  logic [3:0][223:0]      perr_hdr;
  logic                   eb_valid;
  logic [1:0]             eb_idx;
  logic [10:0]            eb_skip;
  logic [15:0]            eb_starts;
  logic [31:0]            eb_crc;
  logic [11:0]            eb_bad;
  logic [31:0]            eb_open;
  logic [1:0][31:0]       eb_near;
  logic [1:0][31:0]       eb_far;
  logic                   ec_valid;
  logic [15:0]            ec_digest;
  logic                   ec_open;
  logic [3:0][7:0]        ec_tag;
  logic [2:0]             ec_tag_count;
  logic [3:0]             credit_valid;
  logic [3:0]             credit_vc;
  logic [3:0][1:0]        credit_type;
  logic [3:0][8:0]        credit_data;
  logic [3:0]             credit_overflow;

  rxc_tlp_parser u_tlp_parser (
    .clk             (core_clk),
    .rst             (core_reset),
    .link_start      (link_start),
    .link_up         (link_up_q),
    .scan_en         (scan_en),
    .cap_p_valid     (cap_p_valid),
    .cap_p_idx       (cap_p_idx),
    .cap_p_data      (cap_p_data),
    .vd_valid        (vd_valid),
    .vd_accept       (vd_accept),
    .cfg_mps         (cfg_mps),
    .cfg_vc1_en      (cfg_vc1_en),
    .cfg_tcvc_map    (cfg_tcvc_map),
    .cfg_ecrc_en     (cfg_ecrc_en),
    .hq_wr_ptr       (hq_wr_ptr),
    .hq_space        (hq_space),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .desc_digest     (desc_digest),
    .pf_valid        (pf_valid),
    .pf_has_payload  (pf_has_payload),
    .perr_valid      (perr_valid),
    .perr_bit        (perr_bit),
    .perr_has_hdr    (perr_has_hdr),
    .perr_hdr        (perr_hdr),
    .eb_valid        (eb_valid),
    .eb_idx          (eb_idx),
    .eb_skip         (eb_skip),
    .eb_starts       (eb_starts),
    .eb_crc          (eb_crc),
    .eb_bad          (eb_bad),
    .eb_open         (eb_open),
    .eb_near         (eb_near),
    .eb_far          (eb_far),
    .ec_valid        (ec_valid),
    .ec_digest       (ec_digest),
    .ec_open         (ec_open),
    .ec_tag          (ec_tag),
    .ec_tag_count    (ec_tag_count),
    .credit_valid    (credit_valid),
    .credit_vc       (credit_vc),
    .credit_type     (credit_type),
    .credit_data     (credit_data),
    .credit_overflow (credit_overflow)
  );

  rxc_credit u_credit (
    .clk                 (core_clk),
    .rst                 (core_reset),
    .link_start          (link_start),
    .credit_valid        (credit_valid),
    .credit_vc           (credit_vc),
    .credit_type         (credit_type),
    .credit_data         (credit_data),
    .credit_overflow     (credit_overflow),
    .sw_fc_release_valid (sw_fc_release_valid),
    .sw_fc_release_vc    (sw_fc_release_vc),
    .sw_fc_release_type  (sw_fc_release_type),
    .sw_fc_release_hdr   (sw_fc_release_hdr),
    .sw_fc_release_data  (sw_fc_release_data),
    .dl_fc_valid         (dl_fc_valid),
    .dl_fc_vc            (dl_fc_vc),
    .dl_fc_type          (dl_fc_type),
    .dl_fc_hdr           (dl_fc_hdr),
    .dl_fc_data          (dl_fc_data)
  );

  // ECRC

  rxc_ecrc u_ecrc (
    .clk          (core_clk),
    .rst          (core_reset),
    .eb_valid     (eb_valid),
    .eb_idx       (eb_idx),
    .eb_skip      (eb_skip),
    .eb_starts    (eb_starts),
    .eb_crc       (eb_crc),
    .eb_bad       (eb_bad),
    .eb_open      (eb_open),
    .eb_near      (eb_near),
    .eb_far       (eb_far),
    .ec_valid     (ec_valid),
    .ec_digest    (ec_digest),
    .ec_open      (ec_open),
    .ec_tag       (ec_tag),
    .ec_tag_count (ec_tag_count),
    .ecrc_valid   (ecrc_valid),
    .ecrc_index   (ecrc_index),
    .ecrc_bad     (ecrc_bad)
  );

  // data buffer and header queue

  rxc_data_buffer u_data_buffer (
    .clk            (core_clk),
    .rst            (core_reset),
    .link_start     (link_start),
    .cap_b_valid    (cap_b_valid),
    .cap_b_idx      (cap_b_idx),
    .cap_b_data     (cap_b_data),
    .buf_alloc_ok   (buf_alloc_ok),
    .buf_alloc_slot (buf_alloc_slot),
    .vd_valid       (vd_valid),
    .vd_accept      (vd_accept),
    .vd_slot        (vd_slot),
    .pf_valid       (pf_valid),
    .pf_has_payload (pf_has_payload),
    .sw_data        (sw_data),
    .sw_data_valid  (sw_data_valid),
    .sw_data_sof    (sw_data_sof),
    .sw_data_ready  (sw_data_ready)
  );

  rxc_header_queue u_header_queue (
    .clk          (core_clk),
    .rst          (core_reset),
    .scan_en      (scan_en),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data),
    .desc_digest  (desc_digest),
    .hq_wr_ptr    (hq_wr_ptr),
    .hq_space     (hq_space),
    .ecrc_valid   (ecrc_valid),
    .ecrc_index   (ecrc_index),
    .ecrc_bad     (ecrc_bad),
    .sw_hdr       (sw_hdr),
    .sw_hdr_valid (sw_hdr_valid),
    .sw_hdr_ready (sw_hdr_ready),
    .qerr_valid   (qerr_valid),
    .qerr_bit     (qerr_bit),
    .qerr_routed  (qerr_routed),
    .qerr_hdr     (qerr_hdr),
    .qfull_ro     (qfull_ro)
  );

  // error classification and header log
  logic             log_overflow;
  logic             write_uncor_status;
  logic             write_uncor_mask;
  logic             write_uncor_severity;
  logic             write_cor_status;
  logic             write_cor_mask;
  logic [31:0]      write_data;
  logic [31:0]      uncor_status;
  logic [31:0]      uncor_mask;
  logic [31:0]      uncor_severity;
  logic [31:0]      cor_status;
  logic [31:0]      cor_mask;
  logic [6:0]       record_valid;
  logic [6:0][4:0]  record_bit;
  logic [6:0]       record_has_header;
  logic [6:0][223:0] record_header;
  logic             head_valid;
  logic [4:0]       head_bit;
  logic [223:0]     head_header;
  logic [5:0]       entries_held;

  rxc_classifier u_classifier (
    .clk                  (core_clk),
    .rst                  (core_reset),
    .vd_valid             (vd_valid),
    .vd_rx_err            (vd_rx_err),
    .vd_dlpe              (vd_dlpe),
    .vd_cie               (vd_cie),
    .perr_valid           (perr_valid),
    .perr_bit             (perr_bit),
    .perr_has_hdr         (perr_has_hdr),
    .perr_hdr             (perr_hdr),
    .qerr_valid           (qerr_valid),
    .qerr_bit             (qerr_bit),
    .qerr_routed          (qerr_routed),
    .qerr_hdr             (qerr_hdr),
    .qfull_ro             (qfull_ro),
    .log_overflow         (log_overflow),
    .cfg_cor_en           (cfg_cor_en),
    .cfg_nf_en            (cfg_nf_en),
    .cfg_fatal_en         (cfg_fatal_en),
    .write_uncor_status   (write_uncor_status),
    .write_uncor_mask     (write_uncor_mask),
    .write_uncor_severity (write_uncor_severity),
    .write_cor_status     (write_cor_status),
    .write_cor_mask       (write_cor_mask),
    .write_data           (write_data),
    .uncor_status         (uncor_status),
    .uncor_mask           (uncor_mask),
    .uncor_severity       (uncor_severity),
    .cor_status           (cor_status),
    .cor_mask             (cor_mask),
    .record_valid         (record_valid),
    .record_bit           (record_bit),
    .record_has_header    (record_has_header),
    .record_header        (record_header),
    .sw_msg_valid         (sw_msg_valid),
    .sw_msg_type          (sw_msg_type),
    .sw_msg_ready         (sw_msg_ready)
  );

  rxc_header_log u_header_log (
    .clk                (core_clk),
    .rst                (core_reset),
    .scan_en            (scan_en),
    .record_valid       (record_valid),
    .record_bit         (record_bit),
    .record_has_header  (record_has_header),
    .record_header      (record_header),
    .cfg_mhr_en         (cfg_mhr_en),
    .write_uncor_status (write_uncor_status),
    .write_data         (write_data),
    .log_overflow       (log_overflow),
    .head_valid         (head_valid),
    .head_bit           (head_bit),
    .head_header        (head_header),
    .entries_held       (entries_held)
  );

  // registers and the ring
  logic        ring_request_toggle;
  logic        ring_request_write;
  logic [9:0]  ring_request_address;
  logic [31:0] ring_request_data;
  logic        core_ack_toggle;
  logic [31:0] core_response_data;

  rxc_registers u_registers (
    .clk                  (core_clk),
    .core_reset           (core_reset),
    .ring_reset_core      (ring_reset_core),
    .scan_en              (scan_en),
    .ring_request_toggle  (ring_request_toggle),
    .ring_request_write   (ring_request_write),
    .ring_request_address (ring_request_address),
    .ring_request_data    (ring_request_data),
    .core_ack_toggle      (core_ack_toggle),
    .core_response_data   (core_response_data),
    .cfg_mps              (cfg_mps),
    .cfg_vc1_en           (cfg_vc1_en),
    .cfg_tcvc_map         (cfg_tcvc_map),
    .cfg_ecrc_en          (cfg_ecrc_en),
    .cfg_mhr_en           (cfg_mhr_en),
    .cfg_cor_en           (cfg_cor_en),
    .cfg_nf_en            (cfg_nf_en),
    .cfg_fatal_en         (cfg_fatal_en),
    .write_uncor_status   (write_uncor_status),
    .write_uncor_mask     (write_uncor_mask),
    .write_uncor_severity (write_uncor_severity),
    .write_cor_status     (write_cor_status),
    .write_cor_mask       (write_cor_mask),
    .write_data           (write_data),
    .uncor_status         (uncor_status),
    .uncor_mask           (uncor_mask),
    .uncor_severity       (uncor_severity),
    .cor_status           (cor_status),
    .cor_mask             (cor_mask),
    .head_valid           (head_valid),
    .head_bit             (head_bit),
    .head_header          (head_header),
    .entries_held         (entries_held)
  );

  rxc_ring_node u_ring_node (
    .clk                  (ring_clk),
    .ring_reset           (ring_reset),
    .core_reset_ring      (core_reset_ring),
    .ring_node_id         (ring_node_id),
    .ring_in_data         (ring_in_data),
    .ring_in_valid        (ring_in_valid),
    .ring_out_data        (ring_out_data),
    .ring_out_valid       (ring_out_valid),
    .ring_request_toggle  (ring_request_toggle),
    .ring_request_write   (ring_request_write),
    .ring_request_address (ring_request_address),
    .ring_request_data    (ring_request_data),
    .core_ack_toggle      (core_ack_toggle),
    .core_response_data   (core_response_data)
  );

endmodule
