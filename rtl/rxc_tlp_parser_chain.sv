// Finds the TLP starts of every beat before the flit verdict is known.
// Each dword is decoded as if a TLP started there, and doubling the in-beat
// links tells each position where its chain leaves the beat, so a one-cycle
// recurrence can carry the next start's offset from beat to beat. When the
// previous flit was not accepted we restart from the offset saved at its first
// beat, and every beat waits at the gate for its own flit's verdict.
// Behind the walk, three dwords a stage, the beat's ECRC terms are formed on the
// same registers: the CRC register restarted at every start, and each dword's
// compare against the register before it.
module rxc_tlp_parser_chain
  import rxc_crc_pkg::*;
#(
  parameter int VERDICT_DELAY = 3
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              link_start,
  input  logic              link_up,
  input  logic              scan_en,
  input  logic              cap_p_valid,
  input  logic [1:0]        cap_p_idx,
  input  logic [511:0]      cap_p_data,
  input  logic              vd_valid,
  input  logic              vd_accept,
  output logic              release_valid,
  output logic [511:0]      release_data,
  output logic [1:0]        release_idx,
  output logic [10:0]       release_skip,
  output logic [15:0]       release_starts,
  output logic [5:0][3:0]   release_rank_pos,
  output logic [2:0]        release_count,
  output logic [3:0]        release_last,
  output logic [31:0]       release_crc,
  output logic [11:0]       release_crc_bad,
  output logic [31:0]       release_crc_open
);

  // The recurrence must see the previous flit's verdict when the next flit's
  // first beat reaches it. With the bypass below that holds for a verdict up
  // to four cycles after beat 3, and each cycle beyond adds a stage in front.
  localparam int ALIGN_STAGES = (VERDICT_DELAY > 4) ? VERDICT_DELAY - 4 : 0;

  function automatic logic [31:0] beat_dword(input logic [511:0] beat, input int j);
    return {beat[32*j +: 8], beat[32*j+8 +: 8], beat[32*j+16 +: 8], beat[32*j+24 +: 8]};
  endfunction

  function automatic logic [10:0] tlp_size(input logic [31:0] dw);
    logic [2:0]  header;
    logic [10:0] payload;
    header  = (dw[29] ? 3'd4 : 3'd3) + {2'b0, dw[16]} + {2'b0, dw[17]} + {2'b0, dw[18]};
    payload = dw[30] ? ((dw[9:0] == 10'd0) ? 11'd1024 : {1'b0, dw[9:0]}) : 11'd0;
    if (dw[31:24] == 8'h00)
      return 11'd1;
    return {8'd0, header} + payload + {10'd0, dw[15:13] == 3'b001};
  endfunction

  // Dword decode on the capture copy
  logic [15:0][3:0]  decode_link;
  logic [15:0]       decode_exit;
  logic [15:0]       decode_nop;
  logic [15:0][10:0] decode_over;

  always_comb begin
    logic [10:0] limit;
    logic [10:0] next;
    logic [31:0] dw;
    limit = (cap_p_idx == 2'd3) ? 11'd11 : 11'd16;
    for (int p = 0; p < 16; p++) begin
      dw = beat_dword(cap_p_data, p);
      next = 11'(p) + tlp_size(dw);
      decode_nop[p]  = (dw[31:24] == 8'h00);
      decode_exit[p] = (next >= limit);
      decode_link[p] = decode_exit[p] ? 4'(p) : next[3:0];
      decode_over[p] = next - limit;
    end
  end

  // Link doubling
  logic              s1_valid;
  logic [1:0]        s1_idx;
  logic [511:0]      s1_data;
  logic [15:0][3:0]  s1_link;
  logic [15:0]       s1_exit;
  logic [15:0]       s1_nop;
  logic [15:0][10:0] s1_over;

  always_ff @(posedge clk) begin
    if (rst || link_start)
      s1_valid <= 1'b0;
    else
      s1_valid <= cap_p_valid;
    s1_idx  <= cap_p_idx;
    s1_data <= cap_p_data;
    s1_link <= decode_link;
    s1_exit <= decode_exit;
    s1_nop  <= decode_nop;
    s1_over <= decode_over;
  end

  logic [15:0][3:0] s1_link2;
  logic [15:0][3:0] s1_link4;

  always_comb begin
    for (int p = 0; p < 16; p++)
      s1_link2[p] = s1_link[s1_link[p]];
    for (int p = 0; p < 16; p++)
      s1_link4[p] = s1_link2[s1_link2[p]];
  end

  logic              s2_valid;
  logic [1:0]        s2_idx;
  logic [511:0]      s2_data;
  logic [15:0][3:0]  s2_link;
  logic [15:0][3:0]  s2_link4;
  logic [15:0]       s2_exit;
  logic [15:0]       s2_nop;
  logic [15:0][10:0] s2_over;

  always_ff @(posedge clk) begin
    if (rst || link_start)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
    s2_idx   <= s1_idx;
    s2_data  <= s1_data;
    s2_link  <= s1_link;
    s2_link4 <= s1_link4;
    s2_exit  <= s1_exit;
    s2_nop   <= s1_nop;
    s2_over  <= s1_over;
  end

  logic [15:0][3:0] s2_link8;
  logic [15:0][3:0] s2_last;

  always_comb begin
    for (int p = 0; p < 16; p++)
      s2_link8[p] = s2_link4[s2_link4[p]];
    for (int p = 0; p < 16; p++)
      s2_last[p] = s2_link8[s2_link8[p]];
  end

  // Verdict alignment stages
  localparam int CARRIED = 1 + 2 + 512 + 64 + 16 + 16 + 176 + 64;

  logic [CARRIED-1:0] align_in;
  logic [CARRIED-1:0] align_out;

  assign align_in = {s2_valid, s2_idx, s2_data, s2_link, s2_exit, s2_nop, s2_over, s2_last};

  if (ALIGN_STAGES == 0) begin : g_no_align
    assign align_out = align_in;
  end else begin : g_align
    logic [ALIGN_STAGES-1:0][CARRIED-1:0] stage;
    always_ff @(posedge clk) begin
      stage[0] <= align_in;
      for (int i = 1; i < ALIGN_STAGES; i++)
        stage[i] <= stage[i-1];
      if (rst || link_start)
        for (int i = 0; i < ALIGN_STAGES; i++)
          stage[i][CARRIED-1] <= 1'b0;
    end
    assign align_out = stage[ALIGN_STAGES-1];
  end

  // Offset recurrence
  logic              s3_valid;
  logic [1:0]        s3_idx;
  logic [511:0]      s3_data;
  logic [15:0][3:0]  s3_link;
  logic [15:0]       s3_exit;
  logic [15:0]       s3_nop;
  logic [15:0][10:0] s3_over;
  logic [15:0][3:0]  s3_last;

  always_ff @(posedge clk) begin
    if (rst || link_start)
      s3_valid <= 1'b0;
    else
      s3_valid <= align_out[CARRIED-1];
    {s3_idx, s3_data, s3_link, s3_exit, s3_nop, s3_over, s3_last} <= align_out[CARRIED-2:0];
  end

  logic        last_accept;
  logic        previous_accepted;
  logic [10:0] carry;
  logic [10:0] checkpoint;
  logic [10:0] carry_in;
  logic [10:0] carry_next;
  logic [10:0] limit3;
  logic        has_entry;

  assign previous_accepted = vd_valid ? vd_accept : last_accept;
  assign carry_in  = (s3_idx == 2'd0 && !previous_accepted) ? checkpoint : carry;
  assign limit3    = (s3_idx == 2'd3) ? 11'd11 : 11'd16;
  assign has_entry = (carry_in < limit3);
  assign carry_next = has_entry ? s3_over[s3_last[carry_in[3:0]]] : carry_in - limit3;

  always_ff @(posedge clk) begin
    if (rst || link_start) begin
      last_accept <= 1'b1;
      carry       <= 11'd0;
      checkpoint  <= 11'd0;
    end else begin
      if (vd_valid)
        last_accept <= vd_accept;
      if (s3_valid) begin
        carry <= carry_next;
        if (s3_idx == 2'd0)
          checkpoint <= carry_in;
      end
    end
  end

  // Forward walk, four dwords a stage
  typedef struct packed {
    logic              valid;
    logic [1:0]        idx;
    logic [511:0]      data;
    logic [10:0]       skip;
    logic [15:0][3:0]  link;
    logic [15:0]       exits;
    logic [15:0]       nop;
    logic [15:0]       reach;
    logic [15:0]       starts;
    logic [5:0][3:0]   rank_pos;
    logic [2:0]        count;
    logic [3:0]        last;
    logic [31:0]       crc;
    logic [11:0]       crc_bad;
    logic [31:0]       crc_open;
  } walk_t;

  function automatic walk_t walk_group(input walk_t in, input int group);
    walk_t out;
    int    r;
    out = in;
    for (int k = 0; k < 4; k++) begin
      r = 4 * group + k;
      if (out.reach[r]) begin
        if (!out.exits[r])
          out.reach[out.link[r]] = 1'b1;
        if (!out.nop[r]) begin
          out.starts[r] = 1'b1;
          out.rank_pos[out.count] = 4'(r);
          out.count = out.count + 3'd1;
          out.last = 4'(r);
        end
      end
    end
    return out;
  endfunction

  // ECRC terms, three dwords a stage behind the walk
  // The register runs from zero at dword 0 and restarts at all ones ahead of
  // every start, checked or not, so a TLP that started in this beat has its
  // own register at its digest. The TLP open from an earlier beat gets its
  // share of the carried register added after the gate, so only its last
  // dword's compare is kept whole. Dwords 12 to 15 follow in the ECRC unit.
  // Each register of a stage is summed from the stage's inputs rather than
  // stepped through the dwords before it. The CRC is linear, so the entry word
  // moved by one to three dwords, the later dwords' own terms and the restart
  // constants are separate trees, chosen by the last start ahead of the dword.

  // product of two advances, inner first
  function automatic logic [31:0][31:0] ecrc_product(input logic [31:0][31:0] outer,
                                                       input logic [31:0][31:0] inner);
    for (int row = 0; row < 32; row++) begin
      ecrc_product[row] = 32'd0;
      for (int k = 0; k < 32; k++)
        if (outer[row][k])
          ecrc_product[row] = ecrc_product[row] ^ inner[k];
    end
  endfunction

  // three-dword advance and the restart moved by one and two dwords
  localparam logic [31:0][31:0] ECRC_DW3 = ecrc_product(ECRC_DW2, ECRC_DW1);
  localparam logic [31:0] RESTART_DW1 = ecrc_apply(ECRC_DW1, 32'hffffffff);
  localparam logic [31:0] RESTART_DW2 = ecrc_apply(ECRC_DW2, 32'hffffffff);

  // The same product as ecrc_apply, summed a nibble at a time, so that the
  // trees on one word share their nibble sums and the closed form stays small.
  function automatic logic [31:0] ecrc_nibbles(input logic [31:0][31:0] matrix,
                                               input logic [31:0] value);
    for (int row = 0; row < 32; row++) begin
      ecrc_nibbles[row] = 1'b0;
      for (int n = 0; n < 8; n++)
        ecrc_nibbles[row] = ecrc_nibbles[row] ^ (^(matrix[row][4*n +: 4] & value[4*n +: 4]));
    end
  endfunction

  function automatic walk_t crc_group(input walk_t in, input int first);
    walk_t            out;
    logic [10:0]      limit;
    logic [2:0][31:0] dw;
    logic [2:0]       start;
    logic [31:0]      entry;
    logic [3:0][31:0] ahead;
    logic [31:0]      compare;
    out   = in;
    limit = (in.idx == 2'd3) ? 11'd11 : 11'd16;
    for (int k = 0; k < 3; k++) begin
      dw[k]    = beat_dword(in.data, first + k);
      start[k] = in.starts[first + k];
    end

    // register ahead of each dword and after the third
    entry    = (start[0] ? 32'hffffffff : in.crc) ^ dw[0];
    ahead[0] = in.crc;
    ahead[1] = ecrc_nibbles(ECRC_DW1, entry);
    ahead[2] = ecrc_nibbles(ECRC_DW1, dw[1]) ^ (start[1] ? RESTART_DW1 : ecrc_nibbles(ECRC_DW2, entry));
    ahead[3] = ecrc_nibbles(ECRC_DW1, dw[2]) ^ (start[2] ? RESTART_DW1 : ecrc_nibbles(ECRC_DW2, dw[1])
             ^ (start[1] ? RESTART_DW2 : ecrc_nibbles(ECRC_DW3, entry)));

    // compares up to the beat's limit
    for (int k = 0; k < 3; k++) begin
      if (11'(first + k) < limit) begin
        compare = ahead[k] ^ ~dw[k];
        out.crc_bad[first + k] = |compare;
        if (in.skip == 11'(first + k + 1))
          out.crc_open = compare;
        out.crc = ahead[k + 1];
      end
    end
    return out;
  endfunction

  walk_t s4;
  walk_t s5;
  walk_t s6;
  walk_t s7;
  walk_t s8;

  always_ff @(posedge clk) begin
    s4.idx      <= s3_idx;
    s4.data     <= s3_data;
    s4.skip     <= carry_in;
    s4.link     <= s3_link;
    s4.exits    <= s3_exit;
    s4.nop      <= s3_nop;
    s4.reach    <= has_entry ? (16'd1 << carry_in[3:0]) : 16'd0;
    s4.starts   <= 16'd0;
    s4.rank_pos <= '0;
    s4.count    <= 3'd0;
    s4.last     <= 4'd0;
    s4.crc      <= 32'd0;
    s4.crc_bad  <= 12'd0;
    s4.crc_open <= 32'd0;
    if (rst || link_start)
      s4.valid <= 1'b0;
    else
      s4.valid <= s3_valid;
  end

  walk_t s4_out;
  walk_t s5_out;
  walk_t s6_out;
  walk_t s7_out;

  walk_t s8_out;

  assign s4_out = walk_group(s4, 0);
  assign s5_out = crc_group(walk_group(s5, 1), 0);
  assign s6_out = crc_group(walk_group(s6, 2), 3);
  assign s7_out = crc_group(walk_group(s7, 3), 6);
  assign s8_out = crc_group(s8, 9);

  always_ff @(posedge clk) begin
    s5 <= s4_out;
    if (rst || link_start)
      s5.valid <= 1'b0;
  end

  // Gate and verdict queue
  // When valid drops inside a flit, beats 0 to 2 can reach the gate before
  // their verdict. They wait in the last three stages, which hold while the
  // gate is closed. The stage in front of them never has to hold, because
  // beat 3 only gets there after the verdict.
  logic [1:0] verdict_count;
  logic [1:0] verdict_accept;
  logic       verdict_known;
  logic       verdict_pop;
  logic       ready6;
  logic       ready7;
  logic       ready8;
  logic       s6_valid;
  logic       s7_valid;
  logic       s8_valid;

  assign verdict_known = (verdict_count != 2'd0);
  assign ready8 = !s8_valid || verdict_known;
  assign ready7 = !s7_valid || ready8;
  assign ready6 = !s6_valid || ready7;
  assign verdict_pop = s8_valid && verdict_known && (s8.idx == 2'd3);

  always_ff @(posedge clk) begin
    if (verdict_pop)
      verdict_accept[0] <= verdict_accept[1];
    if (vd_valid)
      verdict_accept[verdict_count[0] ^ verdict_pop] <= vd_accept;
    if (rst || link_start)
      verdict_count <= 2'd0;
    else
      verdict_count <= verdict_count + {1'b0, vd_valid} - {1'b0, verdict_pop};
  end

  // A waiting beat is held by stopping its stage's clock. The valid flops stay
  // on the free clock, so that reset and link_start clear them.
  logic clk6;
  logic clk7;
  logic clk8;

  rxc_clock_gate u_gate6 (
    .clk         (clk),
    .enable      (ready6),
    .test_enable (scan_en),
    .gated_clk   (clk6)
  );

  rxc_clock_gate u_gate7 (
    .clk         (clk),
    .enable      (ready7),
    .test_enable (scan_en),
    .gated_clk   (clk7)
  );

  rxc_clock_gate u_gate8 (
    .clk         (clk),
    .enable      (ready8),
    .test_enable (scan_en),
    .gated_clk   (clk8)
  );

  always_ff @(posedge clk6)
    s6 <= s5_out;

  always_ff @(posedge clk7)
    s7 <= s6_out;

  always_ff @(posedge clk8)
    s8 <= s7_out;

  always_ff @(posedge clk) begin
    if (rst || link_start) begin
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
    end else begin
      if (ready6)
        s6_valid <= s5_out.valid;
      if (ready7)
        s7_valid <= s6_valid;
      if (ready8)
        s8_valid <= s7_valid;
    end
  end

  assign release_valid    = s8_valid && verdict_known && verdict_accept[0];
  assign release_data     = s8.data;
  assign release_idx      = s8.idx;
  assign release_skip     = s8.skip;
  assign release_starts   = s8.starts;
  assign release_rank_pos = s8.rank_pos;
  assign release_count    = s8.count;
  assign release_last     = s8.last;
  assign release_crc      = s8_out.crc;
  assign release_crc_bad  = s8_out.crc_bad;
  assign release_crc_open = s8_out.crc_open;

  // Checks on the verdict alignment
  logic [VERDICT_DELAY:0] beat3_seen;
  logic [2:0]             flits_awaiting;

  always_ff @(posedge clk) begin
    beat3_seen <= {beat3_seen[VERDICT_DELAY-1:0], cap_p_valid && cap_p_idx == 2'd3};
    if (rst || link_start) begin
      beat3_seen     <= '0;
      flits_awaiting <= 3'd0;
    end else begin
      flits_awaiting <= flits_awaiting + {2'd0, s3_valid && s3_idx == 2'd3} - {2'd0, vd_valid};
    end
  end

  // A flit whose beat 3 is followed by link_up low at the first or second edge after it never gets
  // its verdict, so from the drop until link_start clears the pipeline the count keeps it, and the
  // next flit's beat 0, taken at the first edge, may reach stage 3 or wait at the gate. The two
  // checks that pair every flit taken with its verdict therefore hold while link_up is high. No beat
  // is taken while it is low, and it stays low for at least 32 cycles, so each check is as strong as
  // before on a link that stays up.
  always_ff @(posedge clk) begin
    if (!rst && !link_start) begin
      assert (!vd_valid || beat3_seen[VERDICT_DELAY-1]);
      assert (!link_up || !(s3_valid && s3_idx == 2'd0) || flits_awaiting == {2'd0, vd_valid});
      assert (!(vd_valid && !verdict_pop && verdict_count == 2'd2));
      assert (!link_up || !s5.valid || ready6);
    end
  end

endmodule
