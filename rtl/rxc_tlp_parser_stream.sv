// Tells the ECRC, for each accepted beat, which digests in it belong to checked
// TLPs and under which header queue index, once every TLP starting in the beat
// has been decoded. The TLP that runs past the beat end gets its descriptor only
// when its end arrives, so its index is filled in then and tags its digest in a
// later beat.
module rxc_tlp_parser_stream (
  input  logic             clk,
  input  logic             rst,
  input  logic             link_start,
  input  logic             e1_valid,
  input  logic [1:0]       e1_idx,
  input  logic [10:0]      e1_skip,
  input  logic             e1_has_start,
  input  logic [3:0]       record_valid,
  input  logic [3:0]       record_own,
  input  logic [3:0]       record_checked,
  input  logic [3:0]       record_ends,
  input  logic [3:0][3:0]  record_end_pos,
  input  logic [3:0]       record_last,
  input  logic [3:0]       record_parked,
  input  logic [3:0][7:0]  record_tag,
  input  logic             park_emit,
  input  logic             park_emit_checked,
  input  logic [7:0]       park_emit_tag,
  output logic             ec_valid,
  output logic [15:0]      ec_digest,
  output logic             ec_open,
  output logic [3:0][7:0]  ec_tag,
  output logic [2:0]       ec_tag_count
);

  // Delay to the cycle of the own slots' decisions
  logic         e2_valid;
  logic [1:0]   e2_idx;
  logic [10:0]  e2_skip;
  logic         e2_has_start;
  logic         e3_valid;
  logic [1:0]   e3_idx;
  logic [10:0]  e3_skip;
  logic         e3_has_start;

  always_ff @(posedge clk) begin
    e2_idx       <= e1_idx;
    e2_skip      <= e1_skip;
    e2_has_start <= e1_has_start;
    e3_idx       <= e2_idx;
    e3_skip      <= e2_skip;
    e3_has_start <= e2_has_start;
    if (rst || link_start) begin
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
    end
  end

  // Marks of one set of slot records
  typedef struct packed {
    logic [15:0]     digests;
    logic [3:0][7:0] tags;
    logic [2:0]      count;
    logic            last_seen;
    logic            last_open;
    logic            last_parked;
    logic [7:0]      last_tag;
  } marks_t;

  function automatic marks_t collect(input marks_t          in,
                                     input logic [3:0]      take,
                                     input logic [3:0]      checked,
                                     input logic [3:0]      ends,
                                     input logic [3:0][3:0] end_pos,
                                     input logic [3:0]      last,
                                     input logic [3:0]      parked,
                                     input logic [3:0][7:0] tag);
    marks_t out;
    out = in;
    for (int j = 0; j < 4; j++) begin
      if (take[j]) begin
        if (checked[j] && ends[j]) begin
          out.digests[end_pos[j]] = 1'b1;
          out.tags[out.count[1:0]] = tag[j];
          out.count = out.count + 3'd1;
        end
        if (last[j]) begin
          out.last_seen   = 1'b1;
          out.last_open   = checked[j] && !ends[j];
          out.last_parked = parked[j];
          out.last_tag    = tag[j];
        end
      end
    end
    return out;
  endfunction

  marks_t own_marks;
  marks_t e4_marks;

  assign own_marks = collect('0, record_valid & record_own, record_checked, record_ends,
                             record_end_pos, record_last, record_parked, record_tag);

  logic         e4_valid;
  logic [1:0]   e4_idx;
  logic [10:0]  e4_skip;
  logic         e4_has_start;

  always_ff @(posedge clk) begin
    e4_idx       <= e3_idx;
    e4_skip      <= e3_skip;
    e4_has_start <= e3_has_start;
    e4_marks     <= own_marks;
    if (rst || link_start)
      e4_valid <= 1'b0;
    else
      e4_valid <= e3_valid;
  end

  // Digest of the TLP open from an earlier beat, then this beat's own
  logic       open_checked;
  logic       open_tag_pending;
  logic [7:0] open_tag;
  marks_t     all_marks;
  logic [4:0] limit;
  logic       open_ends;
  logic [3:0][7:0] tag_list;
  logic [2:0]      tag_count;

  assign all_marks = collect(e4_marks, record_valid & ~record_own, record_checked, record_ends,
                             record_end_pos, record_last, record_parked, record_tag);
  assign limit     = (e4_idx == 2'd3) ? 5'd11 : 5'd16;
  assign open_ends = open_checked && (e4_skip != 11'd0) && (e4_skip <= {6'd0, limit});

  always_comb begin
    tag_list    = '0;
    tag_count   = 3'd0;
    if (open_ends) begin
      tag_list[0] = open_tag;
      tag_count   = 3'd1;
    end
    for (int k = 0; k < 4; k++) begin
      if (3'(k) < all_marks.count) begin
        tag_list[tag_count[1:0]] = all_marks.tags[k];
        tag_count = tag_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    ec_digest    <= all_marks.digests;
    ec_open      <= open_ends;
    ec_tag       <= tag_list;
    ec_tag_count <= tag_count;
    if (rst || link_start) begin
      ec_valid         <= 1'b0;
      open_checked     <= 1'b0;
      open_tag_pending <= 1'b0;
      open_tag         <= 8'd0;
    end else begin
      ec_valid <= e4_valid;
      if (e4_valid && e4_has_start) begin
        open_checked     <= all_marks.last_seen && all_marks.last_open &&
                            !(all_marks.last_parked && park_emit && !park_emit_checked);
        open_tag_pending <= all_marks.last_parked && !park_emit;
        open_tag         <= all_marks.last_parked ? park_emit_tag : all_marks.last_tag;
      end else if (e4_valid && e4_skip <= {6'd0, limit}) begin
        open_checked <= 1'b0;
      end else if (park_emit && open_tag_pending) begin
        open_checked     <= open_checked && park_emit_checked;
        open_tag_pending <= 1'b0;
        open_tag         <= park_emit_tag;
      end
    end
  end

  // Checks on the open TLP
  always_ff @(posedge clk) begin
    if (!rst && !link_start && e4_valid) begin
      assert (!(open_ends && open_tag_pending));
      assert (all_marks.count + {2'd0, open_ends} <= 3'd4);
    end
    if (!rst && !link_start && park_emit)
      assert (open_tag_pending || (e4_valid && e4_has_start && all_marks.last_parked));
  end

endmodule
