// Assigns the TLP starts of each accepted beat to the four header slots and
// cuts the headers out of a two-beat window. Starts that find no slot are served
// first in the next cycle, from the older beat. The per-flit payload record, the
// kept-flit count and the packing count are kept here too.
module rxc_tlp_parser_front (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 link_start,
  input  logic                 scan_en,
  input  logic                 release_valid,
  input  logic [511:0]         release_data,
  input  logic [1:0]           release_idx,
  input  logic [10:0]          release_skip,
  input  logic [15:0]          release_starts,
  input  logic [5:0][3:0]      release_rank_pos,
  input  logic [2:0]           release_count,
  input  logic [3:0]           release_last,
  output logic [3:0]           slot_valid,
  output logic [3:0][6:0][31:0] slot_header,
  output logic [3:0]           slot_own,
  output logic [3:0][3:0]      slot_pos,
  output logic [3:0][1:0]      slot_idx,
  output logic [3:0]           slot_last,
  output logic [3:0]           slot_needs_tail,
  output logic [3:0][2:0]      slot_tail_offset,
  output logic [3:0][7:0]      slot_kept_before,
  output logic [3:0]           slot_flit_kept,
  output logic [3:0]           slot_end_known,
  output logic                 serve_needs_tail,
  output logic                 open_end,
  output logic                 p1_valid,
  output logic [5:0][31:0]     p1_head,
  output logic                 pf_valid,
  output logic                 pf_has_payload,
  output logic                 packing_error,
  output logic [1:0][31:0]     late_near,
  output logic [1:0][31:0]     late_far,
  output logic                 e1_valid,
  output logic [1:0]           e1_idx,
  output logic [10:0]          e1_skip,
  output logic                 e1_has_start
);

  function automatic logic [31:0] beat_dword(input logic [511:0] beat, input int j);
    return {beat[32*j +: 8], beat[32*j+8 +: 8], beat[32*j+16 +: 8], beat[32*j+24 +: 8]};
  endfunction

  function automatic logic [2:0] header_dwords(input logic [31:0] dw);
    return (dw[29] ? 3'd4 : 3'd3) + {2'b0, dw[16]} + {2'b0, dw[17]} + {2'b0, dw[18]};
  endfunction

  // Straddle of the released beat's last start
  logic [4:0] release_limit;
  logic [2:0] release_last_header;
  logic       release_straddle;
  logic [2:0] release_tail_offset;
  logic       release_open_end;

  assign release_limit       = (release_idx == 2'd3) ? 5'd11 : 5'd16;
  assign release_open_end    = release_valid && (release_skip != 11'd0) &&
                               (release_skip <= {6'd0, release_limit});
  assign release_last_header = header_dwords(beat_dword(release_data, int'(release_last)));
  assign release_straddle    = (release_count != 3'd0) &&
                               ({1'b0, release_last} + {2'b0, release_last_header} > release_limit);
  assign release_tail_offset = 3'(release_limit - {1'b0, release_last});

  // P1 beat registers
  logic [511:0]    p1_data;
  logic [1:0]      p1_idx;
  logic [10:0]     p1_skip;
  logic [15:0]     p1_starts;
  logic [5:0][3:0] p1_rank_pos;
  logic            p1_open_end;
  logic [2:0]      p1_count;
  logic [3:0]      p1_last;
  logic            p1_straddle;
  logic [2:0]      p1_tail_offset;
  logic [2:0]      p1_served;

  // Slot plan for the next cycle
  logic [2:0] pending_available;
  logic [2:0] pending_count;
  logic [2:0] new_count;
  logic [2:0] new_served;

  logic [3:0]      plan_valid;
  logic [3:0]      plan_own;
  logic [3:0][3:0] plan_pos;
  logic [3:0][4:0] plan_shift;
  logic [3:0]      plan_last;
  logic [3:0]      plan_needs_tail;
  logic [3:0][2:0] plan_tail_offset;
  logic [3:0]      plan_end_known;

  logic [3:0]      next_valid;
  logic [3:0]      next_own;
  logic [3:0][3:0] next_pos;
  logic [3:0][4:0] next_shift;
  logic [3:0]      next_last;
  logic [3:0]      next_needs_tail;
  logic [3:0][2:0] next_tail_offset;
  logic [3:0]      next_end_known;

  logic [2:0] pending_limit;
  logic       excess_drop;

  // Legal halves never end with more than two starts waiting, so the rest is
  // dropped there. A flit that broke the packing rule then cannot push the
  // next flit's starts out of the window.
  assign pending_available = p1_valid ? p1_count - p1_served : 3'd0;
  assign pending_limit     = p1_idx[0] ? 3'd2 : 3'd4;
  assign excess_drop       = p1_valid && (pending_available > pending_limit);
  assign pending_count     = excess_drop ? pending_limit : pending_available;
  assign new_count         = release_valid ? release_count : 3'd0;
  assign new_served        = (new_count > 3'd4 - pending_count) ? 3'd4 - pending_count : new_count;

  // Rank tables padded to eight entries, so that every rank reads a defined value
  logic [7:0][3:0] p1_rank_table;
  logic [7:0][3:0] release_rank_table;

  assign p1_rank_table      = {8'd0, p1_rank_pos};
  assign release_rank_table = {8'd0, release_rank_pos};

  // A pending last start learns here whether the beat released now holds its end.
  always_comb begin
    logic [2:0] rank;
    for (int j = 0; j < 4; j++) begin
      rank                = 3'd0;
      next_valid[j]       = 1'b0;
      next_own[j]         = 1'b0;
      next_pos[j]         = 4'd0;
      next_shift[j]       = 5'd0;
      next_last[j]        = 1'b0;
      next_needs_tail[j]  = 1'b0;
      next_tail_offset[j] = 3'd0;
      next_end_known[j]   = 1'b0;
      if (3'(j) < pending_count) begin
        rank                = p1_served + 3'(j);
        next_valid[j]       = 1'b1;
        next_pos[j]         = p1_rank_table[rank];
        next_shift[j]       = {1'b0, next_pos[j]} + ((p1_idx == 2'd3) ? 5'd5 : 5'd0);
        next_last[j]        = (rank == p1_count - 3'd1);
        next_needs_tail[j]  = next_last[j] && p1_straddle && !release_valid;
        next_tail_offset[j] = p1_tail_offset;
        next_end_known[j]   = next_last[j] && release_open_end;
      end else if (3'(j) < pending_count + new_served) begin
        rank                = 3'(j) - pending_count;
        next_valid[j]       = 1'b1;
        next_own[j]         = 1'b1;
        next_pos[j]         = release_rank_table[rank];
        next_shift[j]       = {1'b1, next_pos[j]};
        next_last[j]        = (rank == release_count - 3'd1);
        next_needs_tail[j]  = next_last[j] && release_straddle;
        next_tail_offset[j] = release_tail_offset;
      end
    end
  end

  always_ff @(posedge clk) begin
    plan_own         <= next_own;
    plan_pos         <= next_pos;
    plan_shift       <= next_shift;
    plan_last        <= next_last;
    plan_needs_tail  <= next_needs_tail;
    plan_tail_offset <= next_tail_offset;
    plan_end_known   <= next_end_known;
    p1_data          <= release_data;
    p1_idx           <= release_idx;
    p1_skip          <= release_skip;
    p1_starts        <= release_starts;
    p1_rank_pos      <= release_rank_pos;
    p1_open_end      <= release_open_end;
    p1_count         <= release_count;
    p1_last          <= release_last;
    p1_straddle      <= release_straddle;
    p1_tail_offset   <= release_tail_offset;
    p1_served        <= new_served;
    if (rst || link_start) begin
      plan_valid <= 4'd0;
      p1_valid   <= 1'b0;
    end else begin
      plan_valid <= next_valid;
      p1_valid   <= release_valid;
    end
  end

  assign serve_needs_tail = |(plan_valid & plan_needs_tail);
  assign open_end         = p1_valid && p1_open_end;

  // Per-dword decode of the P1 beat
  logic [4:0]       p1_limit;
  logic [15:0]      dword_data;
  logic [15:0]      dword_digest;
  logic [15:0][2:0] dword_header;
  logic [15:0]      dword_fits;

  assign p1_limit = (p1_idx == 2'd3) ? 5'd11 : 5'd16;

  always_comb begin
    logic [31:0] dw;
    for (int p = 0; p < 16; p++) begin
      dw = beat_dword(p1_data, p);
      dword_data[p]   = dw[30];
      dword_digest[p] = (dw[15:13] == 3'b001);
      dword_header[p] = header_dwords(dw);
      dword_fits[p]   = (5'(p) + {2'b0, dword_header[p]} < p1_limit);
    end
  end

  // Payload record of the flit
  logic       open_data;
  logic       open_digest;
  logic [2:0] open_header_left;
  logic       payload_before;
  logic [7:0] kept_count;
  logic       own_payload;
  logic       open_payload;
  logic       beat_payload;
  logic       flit_payload;
  logic [4:0] last_header_end;

  assign own_payload  = |(p1_starts & dword_data & dword_fits);
  assign open_payload = (p1_skip != 11'd0) && open_data &&
                        ({8'd0, open_header_left} < p1_skip - {10'd0, open_digest});
  assign beat_payload = own_payload || open_payload;
  assign flit_payload = payload_before || beat_payload;
  assign last_header_end = {1'b0, p1_last} + {2'b0, dword_header[p1_last]};

  always_ff @(posedge clk) begin
    if (rst || link_start) begin
      open_data        <= 1'b0;
      open_digest      <= 1'b0;
      open_header_left <= 3'd0;
      payload_before   <= 1'b0;
      pf_valid         <= 1'b0;
      pf_has_payload   <= 1'b0;
    end else begin
      pf_valid       <= p1_valid && p1_idx == 2'd3;
      pf_has_payload <= flit_payload;
      if (p1_valid) begin
        if (p1_count != 3'd0) begin
          open_data        <= dword_data[p1_last];
          open_digest      <= dword_digest[p1_last];
          open_header_left <= (last_header_end > p1_limit) ? 3'(last_header_end - p1_limit) : 3'd0;
        end else begin
          open_header_left <= 3'd0;
        end
        payload_before <= (p1_idx != 2'd3) && flit_payload;
      end
    end
  end

  // Kept flits are counted from core reset, so descriptors of a new link still
  // point at the right flits while the old ones drain east.
  always_ff @(posedge clk) begin
    if (rst)
      kept_count <= 8'd0;
    else if (!link_start && p1_valid && p1_idx == 2'd3 && flit_payload)
      kept_count <= kept_count + 8'd1;
  end

  // Packing count per half flit
  logic [3:0] half_count;
  logic [3:0] half_total;

  assign half_total    = half_count + {1'b0, p1_count};
  assign packing_error = p1_valid && p1_idx[0] && (half_total > 4'd8);

  always_ff @(posedge clk) begin
    if (rst || link_start)
      half_count <= 4'd0;
    else if (p1_valid && !p1_idx[0])
      half_count <= {1'b0, p1_count} + {3'd0, p1_skip != 11'd0};
  end

  // Older beat
  logic [511:0] older_data;
  logic [1:0]   older_idx;
  logic [7:0]   older_kept_before;
  logic         older_flit_kept;

  logic older_clk;

  rxc_clock_gate u_older_gate (
    .clk         (clk),
    .enable      (p1_valid),
    .test_enable (scan_en),
    .gated_clk   (older_clk)
  );

  always_ff @(posedge older_clk) begin
    older_data        <= p1_data;
    older_idx         <= p1_idx;
    older_kept_before <= kept_count;
    older_flit_kept   <= flit_payload;
  end

  // Header window
  // A beat 3 in the older half is moved up five dwords, so that a header
  // straddling into the newest beat reads on without a gap.
  logic [38:0][31:0] window;

  always_comb begin
    window = '0;
    for (int w = 0; w < 16; w++)
      window[w] = beat_dword(older_data, w);
    if (older_idx == 2'd3)
      for (int w = 5; w < 16; w++)
        window[w] = beat_dword(older_data, w - 5);
    for (int w = 0; w < 16; w++)
      window[16 + w] = beat_dword(p1_data, w);
  end

  logic [3:0][6:0][31:0] cut_header;

  always_comb begin
    logic [1247:0] shifted;
    for (int j = 0; j < 4; j++) begin
      shifted       = window >> {plan_shift[j], 5'd0};
      cut_header[j] = shifted[223:0];
    end
  end

  always_comb begin
    for (int w = 0; w < 6; w++)
      p1_head[w] = beat_dword(p1_data, w);
  end

  // Slot records for decode
  always_ff @(posedge clk) begin
    slot_header      <= cut_header;
    slot_own         <= plan_own;
    slot_pos         <= plan_pos;
    slot_last        <= plan_last;
    slot_needs_tail  <= plan_needs_tail;
    slot_tail_offset <= plan_tail_offset;
    // the beat released now can hold the end of a last start
    slot_end_known   <= plan_end_known | (plan_last & {4{release_open_end}});
    for (int j = 0; j < 4; j++) begin
      slot_idx[j]         <= plan_own[j] ? p1_idx : older_idx;
      slot_kept_before[j] <= plan_own[j] ? kept_count : older_kept_before;
      slot_flit_kept[j]   <= plan_own[j] ? flit_payload : older_flit_kept;
    end
    if (rst || link_start)
      slot_valid <= 4'd0;
    else
      slot_valid <= plan_valid;
  end

  // Stream side of the beat
  always_ff @(posedge clk) begin
    e1_skip      <= p1_skip;
    e1_has_start <= (p1_count != 3'd0);
    if (rst || link_start)
      e1_valid <= 1'b0;
    else
      e1_valid <= p1_valid;
  end

  assign e1_idx = older_idx;

  // last four dwords of the beat for the ECRC, from the window registers
  assign late_near = {beat_dword(p1_data, 13), beat_dword(p1_data, 12)};
  assign late_far  = {beat_dword(older_data, 15), beat_dword(older_data, 14)};

  // Starts dropped only in a half that broke the packing rule
  logic half_dropped;

  always_ff @(posedge clk) begin
    if (rst || link_start)
      half_dropped <= 1'b0;
    else if (p1_valid)
      half_dropped <= !p1_idx[0] && excess_drop;
  end

  always_ff @(posedge clk) begin
    if (!rst && !link_start && p1_valid && p1_idx[0]) begin
      assert (!(half_dropped || pending_available > 3'd4) || packing_error);
      assert (!excess_drop || packing_error);
    end
  end

endmodule
