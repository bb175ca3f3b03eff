// ECRC results of every checked TLP in the parser's stream, across beats and flits.
// The parser's start finder forms each beat's terms up to dword 11: the CRC-32 register restarted
// at every start, and each dword's compare against the register before it. Here dwords 12 to 15
// follow from the parser's window registers, the TLP open at a beat end is carried in one register
// across accepted beats, its share is added to the compare at its last dword by four conditional
// steps, and the compares of the checked digests go to the header queue in TLP order once the
// parser's marks for the beat arrive.
module rxc_ecrc
  import rxc_crc_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             eb_valid,
  input  logic [1:0]       eb_idx,
  input  logic [10:0]      eb_skip,
  input  logic [15:0]      eb_starts,
  input  logic [31:0]      eb_crc,
  input  logic [11:0]      eb_bad,
  input  logic [31:0]      eb_open,
  input  logic [1:0][31:0] eb_near,
  input  logic [1:0][31:0] eb_far,

  input  logic             ec_valid,
  input  logic [15:0]      ec_digest,
  input  logic             ec_open,
  input  logic [3:0][7:0]  ec_tag,
  input  logic [2:0]       ec_tag_count,

  output logic [3:0]       ecrc_valid,
  output logic [3:0][7:0]  ecrc_index,
  output logic [3:0]       ecrc_bad
);

  // The parser's marks of a beat come six cycles after its terms.
  localparam int MARK_DELAY = 6;

  typedef struct packed {
    logic        short_beat;
    logic        has_start;
    logic [3:0]  starts;
    logic [10:0] skip;
    logic [31:0] crc;
    logic [15:0] bad;
    logic [31:0] open;
  } terms_t;

  // Two dwords of a beat's tail, from the window register that holds the beat then
  function automatic terms_t tail_pair(input terms_t in, input int first, input logic [1:0][31:0] dw);
    terms_t      out;
    logic [31:0] compare;
    out = in;
    if (!in.short_beat) begin
      for (int k = 0; k < 2; k++) begin
        compare = out.crc ^ ~dw[k];
        out.bad[first + k] = |compare;
        if (in.skip == 11'(first + k + 1))
          out.open = compare;
        out.crc = ecrc_step(out.crc, in.starts[first + k - 12], dw[k]);
      end
    end
    return out;
  endfunction

  // dwords 12 and 13, then 14 and 15
  logic   t1_valid;
  logic   t2_valid;
  logic   t3_valid;
  terms_t t1;
  terms_t t2;
  terms_t t3;

  always_ff @(posedge clk) begin
    t1.short_beat <= eb_idx == 2'd3;
    t1.has_start  <= |eb_starts;
    t1.starts     <= eb_starts[15:12];
    t1.skip       <= eb_skip;
    t1.crc        <= eb_crc;
    t1.bad        <= {4'd0, eb_bad};
    t1.open       <= eb_open;
    t2            <= tail_pair(t1, 12, eb_near);
    t3            <= tail_pair(t2, 14, eb_far);
    if (rst) begin
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
      t3_valid <= 1'b0;
    end else begin
      t1_valid <= eb_valid;
      t2_valid <= t1_valid;
      t3_valid <= t2_valid;
    end
  end

  // register carried across beats
  // A beat with a start leaves the register of its last start. A beat without one belongs to the
  // TLP open before it, whose register moves over the whole beat and takes the beat's own share.
  logic [31:0] carried;
  logic [31:0] passed;

  assign passed = t3.short_beat ? ecrc_apply(ECRC_DW11, carried) : ecrc_apply(ECRC_DW16, carried);

  always_ff @(posedge clk) begin
    if (t3_valid)
      carried <= t3.has_start ? t3.crc : passed ^ t3.crc;
  end

  // share of the open TLP at its last dword
  logic [10:0] limit;
  logic [3:0]  open_dw;
  logic        open_end;
  logic [31:0] share_low;
  logic [31:0] share_high;
  logic [31:0] s4_share;
  logic [31:0] s4_open;
  logic [1:0]  s4_open_dw;
  logic        s4_open_end;
  logic        open_bad;

  assign limit    = t3.short_beat ? 11'd11 : 11'd16;
  assign open_end = t3.skip != 11'd0 && t3.skip <= limit;
  assign open_dw  = 4'(t3.skip - 11'd1);

  always_comb begin
    share_low = carried;
    if (open_dw[0])
      share_low = ecrc_apply(ECRC_DW1, share_low);
    if (open_dw[1])
      share_low = ecrc_apply(ECRC_DW2, share_low);
  end

  always_ff @(posedge clk) begin
    s4_share    <= share_low;
    s4_open     <= t3.open;
    s4_open_dw  <= open_dw[3:2];
    s4_open_end <= open_end;
  end

  always_comb begin
    share_high = s4_share;
    if (s4_open_dw[0])
      share_high = ecrc_apply(ECRC_DW4, share_high);
    if (s4_open_dw[1])
      share_high = ecrc_apply(ECRC_DW8, share_high);
  end

  assign open_bad = s4_open_end && |(s4_open ^ share_high);

  // compares waiting for the marks
  logic [MARK_DELAY:4][15:0] wait_bad;
  logic [MARK_DELAY:5]       wait_open_bad;

  always_ff @(posedge clk) begin
    wait_bad[4] <= t3.bad;
    for (int stage = 5; stage <= MARK_DELAY; stage++)
      wait_bad[stage] <= wait_bad[stage-1];
    wait_open_bad[5] <= open_bad;
    for (int stage = 6; stage <= MARK_DELAY; stage++)
      wait_open_bad[stage] <= wait_open_bad[stage-1];
  end

  // results in TLP order: the open TLP first, then the beat's own digests
  logic [15:0][2:0] rank;
  logic [3:0]       result_bad;

  always_comb begin
    for (int dw = 0; dw < 16; dw++) begin
      rank[dw] = 3'(ec_open);
      for (int ahead = 0; ahead < dw; ahead++)
        rank[dw] = rank[dw] + 3'(ec_digest[ahead]);
    end
    for (int slot = 0; slot < 4; slot++) begin
      result_bad[slot] = (slot == 0) && ec_open && wait_open_bad[MARK_DELAY];
      for (int dw = 0; dw < 16; dw++)
        if (ec_digest[dw] && rank[dw] == 3'(slot) && wait_bad[MARK_DELAY][dw])
          result_bad[slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    ecrc_index <= ec_tag;
    for (int slot = 0; slot < 4; slot++)
      ecrc_bad[slot] <= ec_valid && ec_tag_count > 3'(slot) && result_bad[slot];
    if (rst) begin
      ecrc_valid <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++)
        ecrc_valid[slot] <= ec_valid && ec_tag_count > 3'(slot);
    end
  end

  // stream rules the parser keeps
  always_ff @(posedge clk) begin
    if (!rst && ec_valid) begin
      assert (digest_count(ec_digest) + 5'(ec_open) == 5'(ec_tag_count) && ec_tag_count <= 3'd4);
    end
  end

  function automatic logic [4:0] digest_count(input logic [15:0] digest);
    digest_count = '0;
    for (int dw = 0; dw < 16; dw++) begin
      digest_count = digest_count + 5'(digest[dw]);
    end
  endfunction

endmodule
