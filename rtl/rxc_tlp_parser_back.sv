// Checks each slot's header, asks for credits and builds the descriptors.
// A TLP is decoded from DW0 when its start is served, but its credit request,
// descriptor and error report wait until the beat with its last DW has passed
// the gate. Only the TLP open across a beat end can wait longer than its own
// lane, so it sits in a one-entry park and comes back on lane 0 when its end
// beat arrives, with the header tail merged on the way.
module rxc_tlp_parser_back (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  link_start,
  input  logic [2:0]            cfg_mps,
  input  logic                  cfg_vc1_en,
  input  logic [7:0]            cfg_tcvc_map,
  input  logic                  cfg_ecrc_en,
  input  logic [7:0]            hq_wr_ptr,
  input  logic [2:0]            hq_space,
  input  logic [3:0]            slot_valid,
  input  logic [3:0][6:0][31:0] slot_header,
  input  logic [3:0]            slot_own,
  input  logic [3:0][3:0]       slot_pos,
  input  logic [3:0][1:0]       slot_idx,
  input  logic [3:0]            slot_last,
  input  logic [3:0]            slot_needs_tail,
  input  logic [3:0][2:0]       slot_tail_offset,
  input  logic [3:0][7:0]       slot_kept_before,
  input  logic [3:0]            slot_flit_kept,
  input  logic [3:0]            slot_end_known,
  input  logic                  serve_needs_tail,
  input  logic                  open_end,
  input  logic                  p1_valid,
  input  logic [5:0][31:0]      p1_head,
  input  logic                  packing_error,
  output logic [3:0]            credit_valid,
  output logic [3:0]            credit_vc,
  output logic [3:0][1:0]       credit_type,
  output logic [3:0][8:0]       credit_data,
  input  logic [3:0]            credit_overflow,
  output logic [3:0]            desc_valid,
  output logic [3:0][255:0]     desc_data,
  output logic [3:0]            desc_digest,
  output logic [3:0]            perr_valid,
  output logic [3:0][4:0]       perr_bit,
  output logic [3:0]            perr_has_hdr,
  output logic [3:0][223:0]     perr_hdr,
  output logic [3:0]            record_valid,
  output logic [3:0]            record_own,
  output logic [3:0]            record_checked,
  output logic [3:0]            record_ends,
  output logic [3:0][3:0]       record_end_pos,
  output logic [3:0]            record_last,
  output logic [3:0]            record_parked,
  output logic [3:0][7:0]       record_tag,
  output logic                  park_emit,
  output logic                  park_emit_checked,
  output logic [7:0]            park_emit_tag
);

  localparam logic [4:0] BIT_DLPE      = 5'd4;
  localparam logic [4:0] BIT_FCPE      = 5'd13;
  localparam logic [4:0] BIT_OVERFLOW  = 5'd17;
  localparam logic [4:0] BIT_MALFORMED = 5'd18;

  // Decoded TLP as it waits for its end
  typedef struct packed {
    logic [6:0][31:0] header;
    logic             needs_tail;
    logic [2:0]       tail_offset;
    logic             malformed;
    logic             fcpe;
    logic [1:0]       class_type;
    logic             vc;
    logic             routed;
    logic             data;
    logic [10:0]      length;
    logic [2:0]       header_length;
    logic             checked;
    logic [7:0]       data_flit;
    logic [5:0]       data_dw;
  } entry_t;

  function automatic logic [6:0][31:0] header_mask(input logic [6:0][31:0] header,
                                                   input logic [2:0] length);
    logic [6:0][31:0] masked;
    for (int i = 0; i < 7; i++)
      masked[i] = (3'(i) < length) ? header[i] : 32'd0;
    return masked;
  endfunction

  function automatic logic [6:0][31:0] header_merge(input logic [6:0][31:0] header,
                                                    input logic [6:0][31:0] shifted,
                                                    input logic [2:0] offset);
    logic [6:0][31:0] merged;
    merged = header;
    for (int i = 1; i < 7; i++)
      if (3'(i) >= offset)
        merged[i] = shifted[i];
    return merged;
  endfunction

  // ECRC Check Enable as it stood when the starts now in decode were served. The slots reach
  // decode two cycles after the serve. The enable is low through reset, which clears both stages.
  logic [1:0] ecrc_en_history;
  logic       ecrc_en_at_serve;

  always_ff @(posedge clk) begin
    ecrc_en_history <= {ecrc_en_history[0], cfg_ecrc_en};
  end

  assign ecrc_en_at_serve = ecrc_en_history[1];

  // Decode of header DW0
  entry_t [3:0]     decode_entry;
  logic [3:0]       decode_ends;
  logic [3:0][3:0]  decode_end_pos;

  always_comb begin
    logic [31:0] dw;
    logic [7:0]  kind;
    logic        known;
    logic        configuration;
    logic [10:0] payload_limit;
    logic [10:0] size;
    logic [11:0] end_offset;
    logic [6:0]  first_payload;
    logic        next_flit;
    logic        digest;
    for (int j = 0; j < 4; j++) begin
      dw     = slot_header[j][0];
      kind   = dw[31:24];
      known  = 1'b1;
      configuration = 1'b0;
      decode_entry[j].class_type = 2'b00;
      decode_entry[j].routed     = 1'b1;
      casez (kind)
        8'h03, 8'h20: decode_entry[j].class_type = 2'b01;
        8'h04, 8'h44: begin
          decode_entry[j].class_type = 2'b01;
          decode_entry[j].routed     = 1'b0;
          configuration              = 1'b1;
        end
        8'h05, 8'h45: begin
          decode_entry[j].class_type = 2'b01;
          configuration              = 1'b1;
        end
        8'h40, 8'h60: decode_entry[j].class_type = 2'b00;
        8'h0A, 8'h4A: decode_entry[j].class_type = 2'b10;
        8'b0?11_0???: decode_entry[j].routed = (kind[2:0] != 3'd4);
        default: known = 1'b0;
      endcase

      payload_limit = (cfg_mps > 3'd5) ? 11'd1024 : (11'd32 << cfg_mps);
      digest        = (dw[15:13] == 3'b001);
      decode_entry[j].header      = slot_header[j];
      decode_entry[j].needs_tail  = slot_needs_tail[j];
      decode_entry[j].tail_offset = slot_tail_offset[j];
      decode_entry[j].data        = kind[6];
      decode_entry[j].length      = kind[6] ? ((dw[9:0] == 10'd0) ? 11'd1024 : {1'b0, dw[9:0]}) : 11'd0;
      decode_entry[j].header_length = (kind[5] ? 3'd4 : 3'd3) + {2'b0, dw[16]} + {2'b0, dw[17]} + {2'b0, dw[18]};
      decode_entry[j].malformed = !known || (dw[20:19] != 2'b00) || (dw[15:14] != 2'b00) ||
                                  (decode_entry[j].length > payload_limit) ||
                                  (configuration && dw[9:0] != 10'd1);
      decode_entry[j].vc      = cfg_tcvc_map[dw[23:21]];
      decode_entry[j].fcpe    = !decode_entry[j].malformed && decode_entry[j].vc && !cfg_vc1_en;
      decode_entry[j].checked = digest && ecrc_en_at_serve;

      size       = {8'd0, decode_entry[j].header_length} + decode_entry[j].length + {10'd0, digest};
      end_offset = {8'd0, slot_pos[j]} + {1'b0, size};
      decode_ends[j]    = (end_offset <= ((slot_idx[j] == 2'd3) ? 12'd11 : 12'd16));
      decode_end_pos[j] = 4'(end_offset - 12'd1);

      first_payload = {1'b0, slot_idx[j], 4'd0} + {3'd0, slot_pos[j]} + {4'd0, decode_entry[j].header_length};
      next_flit     = (first_payload >= 7'd59);
      decode_entry[j].data_dw   = kind[6] ? 6'(next_flit ? first_payload - 7'd59 : first_payload) : 6'd0;
      decode_entry[j].data_flit = kind[6] ? slot_kept_before[j] + {7'd0, next_flit && slot_flit_kept[j]} : 8'd0;
    end
  end

  // Lanes whose end has passed the gate, and the one that must wait
  logic [3:0] lane_final;
  logic [3:0] lane_hold;
  logic       hold_any;
  entry_t     hold_entry;

  always_comb begin
    hold_entry = decode_entry[0];
    for (int j = 0; j < 4; j++) begin
      lane_final[j] = decode_ends[j] || slot_end_known[j];
      lane_hold[j]  = slot_valid[j] && !lane_final[j];
      if (lane_hold[j])
        hold_entry = decode_entry[j];
    end
  end

  assign hold_any = |lane_hold;

  // Park
  logic       park_valid;
  entry_t     park_entry;
  entry_t     park_now;
  logic       park_resume;
  logic       park_tail_merge;

  assign park_resume = park_valid && open_end;

  // Credit request, lane 0 taken by the parked TLP when it resumes
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      credit_valid[j] = slot_valid[j] && lane_final[j] && !decode_entry[j].malformed && !decode_entry[j].fcpe;
      credit_vc[j]    = decode_entry[j].vc;
      credit_type[j]  = decode_entry[j].class_type;
      credit_data[j]  = 9'((decode_entry[j].length + 11'd3) >> 2);
    end
    if (park_resume) begin
      credit_valid[0] = !park_entry.malformed && !park_entry.fcpe;
      credit_vc[0]    = park_entry.vc;
      credit_type[0]  = park_entry.class_type;
      credit_data[0]  = 9'((park_entry.length + 11'd3) >> 2);
    end
  end

  // Build stage registers
  logic [3:0]       b_valid;
  logic [3:0]       b_final;
  logic             b_resume;
  entry_t [3:0]     b_entry;
  logic [3:0]       b_own;
  logic [3:0]       b_last;
  logic [3:0]       b_ends;
  logic [3:0][3:0]  b_end_pos;

  always_ff @(posedge clk) begin
    b_entry   <= decode_entry;
    b_own     <= slot_own;
    b_last    <= slot_last;
    b_ends    <= decode_ends;
    b_end_pos <= decode_end_pos;
    b_final   <= lane_final;
    if (park_resume) begin
      b_entry[0] <= park_now;
      b_final[0] <= 1'b1;
    end
    if (rst || link_start) begin
      b_valid  <= 4'd0;
      b_resume <= 1'b0;
    end else begin
      b_valid  <= slot_valid | {3'd0, park_resume};
      b_resume <= park_resume;
    end
  end

  // Tail of a header that straddles into the next accepted beat
  logic [5:0][31:0] tail;
  logic             tail_await;
  logic             tail_have;
  logic             tail_capture;
  logic             tail_consume;
  logic [3:0]       build_tail;

  assign build_tail   = b_valid & b_final & {b_entry[3].needs_tail, b_entry[2].needs_tail,
                                             b_entry[1].needs_tail, b_entry[0].needs_tail};
  assign tail_capture = tail_await && p1_valid;

  // One header at most waits for its tail, so a single shifter serves the
  // build and the park.
  logic [2:0]       tail_offset;
  logic [6:0][31:0] tail_shifted;

  always_comb begin
    tail_offset = park_entry.tail_offset;
    for (int j = 0; j < 4; j++)
      if (build_tail[j])
        tail_offset = b_entry[j].tail_offset;
    tail_shifted = '0;
    for (int i = 1; i < 7; i++)
      for (int k = 1; k <= i; k++)
        if (tail_offset == 3'(k))
          tail_shifted[i] = tail[i - k];
  end

  // Park entry, tail merge and release
  assign park_tail_merge = park_valid && park_entry.needs_tail && tail_have;

  always_comb begin
    park_now = park_entry;
    if (park_tail_merge) begin
      park_now.header     = header_merge(park_entry.header, tail_shifted, park_entry.tail_offset);
      park_now.needs_tail = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_any)
      park_entry <= hold_entry;
    else
      park_entry <= park_now;
    if (rst || link_start)
      park_valid <= 1'b0;
    else
      park_valid <= hold_any || (park_valid && !park_resume);
  end

  // Outcome and build
  logic [3:0]            out_desc;
  logic [3:0]            out_perr;
  logic [3:0][4:0]       out_bit;
  logic [3:0]            out_has_header;
  logic [3:0]            out_checked;
  logic [3:0]            out_start;
  logic [3:0][255:0]     out_word;
  logic [3:0]            need_consume;

  always_comb begin
    entry_t           entry;
    logic             header_needed;
    logic [6:0][31:0] header;
    logic             poisoned;
    logic [31:0]      info;
    for (int j = 0; j < 4; j++) begin
      entry             = b_entry[j];
      header_needed     = entry.malformed || (!entry.fcpe && !credit_overflow[j]);
      out_desc[j]       = b_valid[j] && b_final[j] && !entry.malformed && !entry.fcpe && !credit_overflow[j];
      out_perr[j]       = b_valid[j] && b_final[j] && !out_desc[j];
      out_bit[j]        = entry.malformed ? BIT_MALFORMED : (entry.fcpe ? BIT_FCPE : BIT_OVERFLOW);
      out_has_header[j] = entry.malformed;
      out_checked[j]    = out_desc[j] && entry.checked;
      need_consume[j]   = build_tail[j] && tail_have;

      // A TLP still waiting for its end is marked for the ECRC unless it is
      // already refused. Receiver Overflow is only known at its end, and such a
      // TLP then leaves the ECRC with a start that never gets its digest.
      out_start[j] = b_final[j] ? out_checked[j] : (entry.checked && !entry.malformed && !entry.fcpe);

      header = entry.header;
      if (need_consume[j])
        header = header_merge(header, tail_shifted, entry.tail_offset);
      header = header_mask(header, header_needed ? entry.header_length : 3'd0);
      poisoned = entry.data && header[1][15];
      info = {entry.routed, entry.data_dw, entry.data_flit, entry.length, entry.data, 1'b0,
              poisoned, entry.vc, entry.class_type};
      out_word[j] = {header, info};
    end
  end

  assign tail_consume = |need_consume || park_tail_merge;

  always_ff @(posedge clk) begin
    if (tail_capture)
      tail <= p1_head;
    if (rst || link_start) begin
      tail_await <= 1'b0;
      tail_have  <= 1'b0;
    end else begin
      tail_await <= serve_needs_tail || (tail_await && !tail_capture);
      tail_have  <= tail_capture || (tail_have && !tail_consume);
    end
  end

  // Packing errors wait for a lane with no other report
  logic [1:0] dlpe_pending;
  logic [3:0] dlpe_lane;

  always_comb begin
    dlpe_lane = 4'd0;
    if (dlpe_pending != 2'd0)
      for (int j = 3; j >= 0; j--)
        if (!out_perr[j])
          dlpe_lane = 4'(1) << j;
  end

  always_ff @(posedge clk) begin
    if (rst || link_start)
      dlpe_pending <= 2'd0;
    else
      dlpe_pending <= dlpe_pending + {1'b0, packing_error} - {1'b0, |dlpe_lane};
  end

  // Output registers, one per slot
  logic [3:0]            record_marked;
  logic                  park_emit_marked;
  logic [3:0]            q_desc;
  logic [3:0]            q_perr;
  logic [3:0][4:0]       q_bit;
  logic [3:0]            q_has_header;
  logic [3:0]            q_digest;
  logic [3:0][255:0]     q_word;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      q_word[j]       <= out_word[j];
      q_digest[j]     <= out_checked[j];
      q_bit[j]        <= dlpe_lane[j] ? BIT_DLPE : out_bit[j];
      q_has_header[j] <= !dlpe_lane[j] && out_has_header[j];
    end
    record_own        <= b_own;
    record_marked     <= out_start;
    record_ends       <= b_ends;
    record_end_pos    <= b_end_pos;
    record_last       <= b_last;
    record_parked     <= ~b_final;
    park_emit_marked  <= out_checked[0];
    if (rst || link_start) begin
      q_desc       <= 4'd0;
      q_perr       <= 4'd0;
      record_valid <= 4'd0;
      park_emit    <= 1'b0;
    end else begin
      q_desc       <= out_desc;
      q_perr       <= out_perr | dlpe_lane;
      record_valid <= b_valid & ~{3'd0, b_resume};
      park_emit    <= b_resume;
    end
  end

  // Descriptor lanes, contiguous from lane 0
  // The queue takes only as many lanes as it has room for. A descriptor that it drops gets no ECRC
  // mark, so that no result can land on an entry that another descriptor holds.
  logic [3:0] record_taken;

  always_comb begin
    logic [2:0] count;
    desc_valid  = 4'd0;
    desc_data   = '0;
    desc_digest = 4'd0;
    count       = 3'd0;
    for (int j = 0; j < 4; j++) begin
      record_tag[j]   = hq_wr_ptr + {5'd0, count};
      record_taken[j] = !q_desc[j] || count < hq_space;
      if (q_desc[j]) begin
        desc_valid[count[1:0]]  = 1'b1;
        desc_data[count[1:0]]   = q_word[j];
        desc_digest[count[1:0]] = q_digest[j];
        count = count + 3'd1;
      end
    end
  end

  assign park_emit_tag     = hq_wr_ptr;
  assign park_emit_checked = park_emit_marked && record_taken[0];
  assign record_checked    = record_marked & record_taken;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      perr_valid[j]   = q_perr[j];
      perr_bit[j]     = q_bit[j];
      perr_has_hdr[j] = q_has_header[j];
      perr_hdr[j]     = q_word[j][255:32];
    end
  end

  // Checks on the park and the tail
  always_ff @(posedge clk) begin
    if (!rst && !link_start) begin
      assert ((lane_hold & (lane_hold - 4'd1)) == 4'd0);
      assert (!(hold_any && park_valid));
      assert (!(park_resume && slot_valid != 4'd0));
      assert (!(build_tail != 4'd0 && !tail_have));
      assert ((build_tail & (build_tail - 4'd1)) == 4'd0);
      assert (!(build_tail != 4'd0 && park_valid && park_entry.needs_tail));
      assert (!(park_valid && park_entry.needs_tail && !tail_have && !tail_await));
      assert (!(serve_needs_tail && tail_await && !tail_capture));
      assert (!(tail_capture && tail_have && !tail_consume));
    end
  end

endmodule
