// AER error classification and error messages.
// Every error event of a cycle (one flit verdict, four parser slots, one header queue read-out, one header
// queue overflow and one header log overflow) is applied in that cycle: we decode each event to its status
// bit, apply mask, severity and the advisory rule for routed poisoned or ECRC TLPs, and OR the results into
// the status registers after the software clear, so a hardware set wins over a write-1-to-clear. Unmasked
// uncorrectable events are passed to the header log in staging order, and each message type has a pending
// flag that is presented on sw_msg_* in the order FATAL, NONFATAL, COR.
module rxc_classifier (
  input  logic             clk,
  input  logic             rst,

  input  logic             vd_valid,
  input  logic             vd_rx_err,
  input  logic             vd_dlpe,
  input  logic             vd_cie,

  input  logic [3:0]       perr_valid,
  input  logic [3:0][4:0]  perr_bit,
  input  logic [3:0]       perr_has_hdr,
  input  logic [3:0][223:0] perr_hdr,

  input  logic             qerr_valid,
  input  logic [4:0]       qerr_bit,
  input  logic             qerr_routed,
  input  logic [223:0]     qerr_hdr,
  input  logic             qfull_ro,

  input  logic             log_overflow,

  input  logic             cfg_cor_en,
  input  logic             cfg_nf_en,
  input  logic             cfg_fatal_en,

  input  logic             write_uncor_status,
  input  logic             write_uncor_mask,
  input  logic             write_uncor_severity,
  input  logic             write_cor_status,
  input  logic             write_cor_mask,
  input  logic [31:0]      write_data,
  output logic [31:0]      uncor_status,
  output logic [31:0]      uncor_mask,
  output logic [31:0]      uncor_severity,
  output logic [31:0]      cor_status,
  output logic [31:0]      cor_mask,

  output logic [6:0]       record_valid,
  output logic [6:0][4:0]  record_bit,
  output logic [6:0]       record_has_header,
  output logic [6:0][223:0] record_header,

  output logic             sw_msg_valid,
  output logic [1:0]       sw_msg_type,
  input  logic             sw_msg_ready
);

  // Implemented bits, stored packed
  // uncorrectable: 0 DLPE (4), 1 poisoned (12), 2 FCPE (13), 3 RO (17), 4 malformed (18), 5 ECRC (19)
  // correctable: 0 receiver error (0), 1 ANFE (13), 2 CIE (14), 3 header log overflow (15)
  localparam logic [5:0] UNCOR_SEVERITY_RESET = 6'b011101;
  localparam logic [3:0] COR_MASK_RESET       = 4'b1110;
  localparam logic [5:0] UNCOR_DLPE           = 6'b000001;
  localparam logic [5:0] UNCOR_RO             = 6'b001000;
  localparam logic [5:0] UNCOR_ADVISORY       = 6'b100010;
  localparam int         COR_RX_ERR           = 0;
  localparam int         COR_ANFE             = 1;
  localparam int         COR_CIE              = 2;
  localparam int         COR_HLO              = 3;

  localparam logic [1:0] MSG_COR      = 2'b00;
  localparam logic [1:0] MSG_NONFATAL = 2'b01;
  localparam logic [1:0] MSG_FATAL    = 2'b10;

  function automatic logic [5:0] decode_uncor(input logic [4:0] index);
    decode_uncor = {index == 5'd19, index == 5'd18, index == 5'd17,
                    index == 5'd13, index == 5'd12, index == 5'd4};
  endfunction

  function automatic logic [31:0] expand_uncor(input logic [5:0] packed_bits);
    expand_uncor = '0;
    expand_uncor[4]  = packed_bits[0];
    expand_uncor[12] = packed_bits[1];
    expand_uncor[13] = packed_bits[2];
    expand_uncor[17] = packed_bits[3];
    expand_uncor[18] = packed_bits[4];
    expand_uncor[19] = packed_bits[5];
  endfunction

  function automatic logic [31:0] expand_cor(input logic [3:0] packed_bits);
    expand_cor = '0;
    expand_cor[0]  = packed_bits[0];
    expand_cor[13] = packed_bits[1];
    expand_cor[14] = packed_bits[2];
    expand_cor[15] = packed_bits[3];
  endfunction

  logic [5:0] uncor_status_q;
  logic [5:0] uncor_mask_q;
  logic [5:0] uncor_severity_q;
  logic [3:0] cor_status_q;
  logic [3:0] cor_mask_q;
  logic [5:0] write_uncor_bits;
  logic [3:0] write_cor_bits;

  assign write_uncor_bits = {write_data[19], write_data[18], write_data[17],
                             write_data[13], write_data[12], write_data[4]};
  assign write_cor_bits   = {write_data[15], write_data[14], write_data[13], write_data[0]};

  // Uncorrectable events, in staging order
  logic [6:0][5:0] event_onehot;
  logic [6:0]      event_active;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      event_onehot[slot] = decode_uncor(perr_bit[slot]);
      event_active[slot] = perr_valid[slot];
    end
    event_onehot[4] = decode_uncor(qerr_bit);
    event_active[4] = qerr_valid;
    event_onehot[5] = UNCOR_RO;
    event_active[5] = qfull_ro;
    event_onehot[6] = UNCOR_DLPE;
    event_active[6] = vd_valid && vd_dlpe;
  end

  // Advisory case for the header queue event
  logic advisory;
  assign advisory = qerr_valid && qerr_routed
                 && |(event_onehot[4] & UNCOR_ADVISORY)
                 && !(|(event_onehot[4] & uncor_severity_q));

  // Status sets and message requests
  logic [5:0] uncor_set;
  logic [3:0] cor_set;
  logic       fatal_request;
  logic       nonfatal_request;
  logic       cor_request;

  always_comb begin
    uncor_set        = '0;
    fatal_request    = 1'b0;
    nonfatal_request = 1'b0;

    for (int source = 0; source < 7; source++) begin
      logic [5:0] unmasked;
      unmasked = event_active[source] ? (event_onehot[source] & ~uncor_mask_q) : 6'b0;
      uncor_set = uncor_set | unmasked;
      record_valid[source] = |unmasked;
      if (!(source == 4 && advisory)) begin
        fatal_request    = fatal_request    | (|(unmasked & uncor_severity_q));
        nonfatal_request = nonfatal_request | (|(unmasked & ~uncor_severity_q));
      end
    end
    fatal_request    = fatal_request && cfg_fatal_en;
    nonfatal_request = nonfatal_request && cfg_nf_en;

    cor_set[COR_RX_ERR] = vd_valid && vd_rx_err;
    cor_set[COR_ANFE]   = advisory;
    cor_set[COR_CIE]    = vd_valid && vd_cie;
    cor_set[COR_HLO]    = log_overflow;
    cor_set             = cor_set & ~cor_mask_q;
    cor_request         = (|cor_set) && cfg_cor_en;
  end

  // Header log feed
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      record_bit[slot]        = perr_bit[slot];
      record_has_header[slot] = perr_has_hdr[slot];
      record_header[slot]     = perr_hdr[slot];
    end
    record_bit[4]        = qerr_bit;
    record_has_header[4] = 1'b1;
    record_header[4]     = qerr_hdr;
    record_bit[5]        = 5'd17;
    record_has_header[5] = 1'b0;
    record_header[5]     = '0;
    record_bit[6]        = 5'd4;
    record_has_header[6] = 1'b0;
    record_header[6]     = '0;
  end

  // Status, mask and severity registers
  always_ff @(posedge clk) begin
    if (rst) begin
      uncor_status_q   <= '0;
      uncor_mask_q     <= '0;
      uncor_severity_q <= UNCOR_SEVERITY_RESET;
      cor_status_q     <= '0;
      cor_mask_q       <= COR_MASK_RESET;
    end else begin
      uncor_status_q <= (uncor_status_q & ~(write_uncor_status ? write_uncor_bits : 6'b0)) | uncor_set;
      cor_status_q   <= (cor_status_q & ~(write_cor_status ? write_cor_bits : 4'b0)) | cor_set;
      if (write_uncor_mask) begin
        uncor_mask_q <= write_uncor_bits;
      end
      if (write_uncor_severity) begin
        uncor_severity_q <= write_uncor_bits;
      end
      if (write_cor_mask) begin
        cor_mask_q <= write_cor_bits;
      end
    end
  end

  assign uncor_status   = expand_uncor(uncor_status_q);
  assign uncor_mask     = expand_uncor(uncor_mask_q);
  assign uncor_severity = expand_uncor(uncor_severity_q);
  assign cor_status     = expand_cor(cor_status_q);
  assign cor_mask       = expand_cor(cor_mask_q);

  // Message pending flags
  // The east handshake has a ready latency of two, so a message presented on sw_msg_* is always taken.
  // Its flag clears when it is presented; an error of the same type in that cycle sets it again.
  logic       ready_q;
  logic [2:0] pending;
  logic [2:0] available;
  logic [2:0] chosen;

  assign available = pending | {fatal_request, nonfatal_request, cor_request};

  always_comb begin
    chosen = 3'b000;
    if (available[MSG_FATAL]) begin
      chosen[MSG_FATAL] = 1'b1;
    end else if (available[MSG_NONFATAL]) begin
      chosen[MSG_NONFATAL] = 1'b1;
    end else if (available[MSG_COR]) begin
      chosen[MSG_COR] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    ready_q <= sw_msg_ready;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending      <= '0;
      sw_msg_valid <= 1'b0;
      sw_msg_type  <= MSG_COR;
    end else begin
      if (ready_q) begin
        pending      <= available & ~chosen;
        sw_msg_valid <= |available;
        if (chosen[MSG_FATAL]) begin
          sw_msg_type <= MSG_FATAL;
        end else if (chosen[MSG_NONFATAL]) begin
          sw_msg_type <= MSG_NONFATAL;
        end else begin
          sw_msg_type <= MSG_COR;
        end
      end else begin
        pending      <= available;
        sw_msg_valid <= 1'b0;
      end
    end
  end

  // Event encodings
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int slot = 0; slot < 4; slot++) begin
        assert (!perr_valid[slot] || perr_bit[slot] == 5'd4 || perr_bit[slot] == 5'd13
                || perr_bit[slot] == 5'd17 || perr_bit[slot] == 5'd18);
      end
      assert (!qerr_valid || qerr_bit == 5'd12 || qerr_bit == 5'd19);
      assert (!sw_msg_valid || sw_msg_type != 2'b11);
    end
  end

endmodule
