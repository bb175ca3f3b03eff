// Flit data buffer between capture and the east data port.
// Every flit takes a free slot at beat 0 and its four beats are written there as they arrive.
// The verdict and then the parser's per-flit record decide whether the slot is released or queued,
// and queued slots are read out east in flit order, four beats each.
// The east port runs with a ready latency of two cycles, and every beat shown with sw_data_valid
// is taken by the switch core.
module rxc_data_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         link_start,

  input  logic         cap_b_valid,
  input  logic [1:0]   cap_b_idx,
  input  logic [511:0] cap_b_data,

  output logic         buf_alloc_ok,
  output logic [4:0]   buf_alloc_slot,

  input  logic         vd_valid,
  input  logic         vd_accept,
  input  logic [4:0]   vd_slot,

  input  logic         pf_valid,
  input  logic         pf_has_payload,

  output logic [511:0] sw_data,
  output logic         sw_data_valid,
  output logic         sw_data_sof,
  input  logic         sw_data_ready
);

  localparam int SLOTS = 32;
  localparam int PENDING_DEPTH = 2;
  localparam int AWAIT_DEPTH = 8;

  // Slot allocation
  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] slot_release;
  logic [SLOTS-1:0] slot_allocate;
  logic [SLOTS-1:0] candidate_mask;
  logic             candidate_ok;
  logic [4:0]       candidate_slot;
  logic             next_candidate_ok;
  logic [4:0]       next_candidate_slot;
  logic             beat_zero;
  logic             allocate;

  assign beat_zero = cap_b_valid && cap_b_idx == 2'd0;
  assign allocate = beat_zero && candidate_ok;

  always_comb begin
    slot_allocate = '0;
    if (allocate) begin
      slot_allocate[candidate_slot] = 1'b1;
    end
  end

  assign candidate_mask = slot_free & ~slot_allocate;

  always_comb begin
    next_candidate_ok = 1'b0;
    next_candidate_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (candidate_mask[slot]) begin
        next_candidate_ok = 1'b1;
        next_candidate_slot = 5'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free <= '1;
      candidate_ok <= 1'b0;
      candidate_slot <= '0;
    end else begin
      slot_free <= candidate_mask | slot_release;
      candidate_ok <= next_candidate_ok;
      candidate_slot <= next_candidate_slot;
    end
  end

  // Current flit, reported to the flit check
  always_ff @(posedge clk) begin
    if (rst) begin
      buf_alloc_ok <= 1'b0;
      buf_alloc_slot <= '0;
    end else if (beat_zero) begin
      buf_alloc_ok <= candidate_ok;
      buf_alloc_slot <= candidate_slot;
    end else if (link_start) begin
      buf_alloc_ok <= 1'b0;
    end
  end

  // Buffer write
  logic       write_enable;
  logic [6:0] write_row;

  assign write_enable = beat_zero ? candidate_ok : cap_b_valid && buf_alloc_ok && !link_start;
  assign write_row = {beat_zero ? candidate_slot : buf_alloc_slot, cap_b_idx};

  // Flits waiting for their verdict, oldest in entry 0
  logic [PENDING_DEPTH-1:0] pending_valid;
  logic [PENDING_DEPTH-1:0] pending_ok;
  logic [4:0]               pending_slot [PENDING_DEPTH];
  logic                     verdict_take;
  logic                     verdict_keep;
  logic                     verdict_drop;

  assign verdict_take = vd_valid && pending_valid[0] && !link_start;
  assign verdict_keep = verdict_take && pending_ok[0] && vd_accept;
  assign verdict_drop = verdict_take && pending_ok[0] && !vd_accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= '0;
      pending_ok <= '0;
    end else if (link_start) begin
      pending_valid <= {1'b0, beat_zero};
      pending_ok[0] <= candidate_ok;
    end else begin
      if (verdict_take) begin
        pending_valid[0] <= pending_valid[1];
        pending_ok[0] <= pending_ok[1];
        pending_valid[1] <= 1'b0;
        if (beat_zero) begin
          pending_valid[!pending_valid[1] ? 0 : 1] <= 1'b1;
          pending_ok[!pending_valid[1] ? 0 : 1] <= candidate_ok;
        end
      end else if (beat_zero) begin
        pending_valid[!pending_valid[0] ? 0 : 1] <= 1'b1;
        pending_ok[!pending_valid[0] ? 0 : 1] <= candidate_ok;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_take || link_start) begin
      pending_slot[0] <= pending_slot[1];
    end
    if (beat_zero) begin
      if (link_start || (verdict_take ? !pending_valid[1] : !pending_valid[0])) begin
        pending_slot[0] <= candidate_slot;
      end else begin
        pending_slot[1] <= candidate_slot;
      end
    end
  end

  // Accepted flits waiting for the parser's record
  logic [4:0] await_slot [AWAIT_DEPTH];
  logic [2:0] await_write_pointer;
  logic [2:0] await_read_pointer;
  logic [3:0] await_count;
  logic       record_take;
  logic       record_keep;
  logic       record_drop;

  assign record_take = pf_valid && await_count != 4'd0;
  assign record_keep = record_take && pf_has_payload;
  assign record_drop = record_take && !pf_has_payload;

  always_ff @(posedge clk) begin
    if (rst) begin
      await_write_pointer <= '0;
      await_read_pointer <= '0;
      await_count <= '0;
    end else begin
      if (verdict_keep) begin
        await_write_pointer <= await_write_pointer + 3'd1;
      end
      if (record_take) begin
        await_read_pointer <= await_read_pointer + 3'd1;
      end
      await_count <= await_count + {3'd0, verdict_keep} - {3'd0, record_take};
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_keep) begin
      await_slot[await_write_pointer] <= pending_slot[0];
    end
  end

  // Kept flits in order for the east port
  logic [4:0] east_slot [SLOTS];
  logic [4:0] east_write_pointer;
  logic [4:0] east_read_pointer;
  logic [5:0] east_count;
  logic [4:0] read_slot;
  logic [1:0] read_beat;
  logic       read_issue;
  logic       read_last;

  assign read_slot = east_slot[east_read_pointer];
  assign read_last = read_issue && read_beat == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      east_write_pointer <= '0;
      east_read_pointer <= '0;
      east_count <= '0;
      read_beat <= '0;
    end else begin
      if (record_keep) begin
        east_write_pointer <= east_write_pointer + 5'd1;
      end
      if (read_last) begin
        east_read_pointer <= east_read_pointer + 5'd1;
      end
      if (read_issue) begin
        read_beat <= read_beat + 2'd1;
      end
      east_count <= east_count + {5'd0, record_keep} - {5'd0, read_last};
    end
  end

  always_ff @(posedge clk) begin
    if (record_keep) begin
      east_slot[east_write_pointer] <= await_slot[await_read_pointer];
    end
  end

  // Slot release
  always_comb begin
    slot_release = '0;
    if (link_start) begin
      for (int entry = 0; entry < PENDING_DEPTH; entry++) begin
        if (pending_valid[entry] && pending_ok[entry]) begin
          slot_release[pending_slot[entry]] = 1'b1;
        end
      end
    end
    if (verdict_drop) begin
      slot_release[pending_slot[0]] = 1'b1;
    end
    if (record_drop) begin
      slot_release[await_slot[await_read_pointer]] = 1'b1;
    end
    if (read_last) begin
      slot_release[read_slot] = 1'b1;
    end
  end

  // Flit storage, one 64-bit lane per register file
  logic [511:0] read_data;

  for (genvar lane = 0; lane < 8; lane++) begin : g_ram
    rxc_ram_2p_128x64 u_ram (
      .clk     (clk),
      .wr_en   (write_enable),
      .wr_addr (write_row),
      .wr_data (cap_b_data[64*lane +: 64]),
      .rd_en   (read_issue),
      .rd_addr ({read_slot, read_beat}),
      .rd_data (read_data[64*lane +: 64])
    );
  end

  // East output register
  // The beat at the register file output moves to the port register only while the ready flop
  // is set, so sw_data_valid follows sw_data_ready by two cycles. Without ready the register file
  // output holds the beat and no further read is issued.
  logic ready_q;
  logic ram_valid;
  logic ram_sof;
  logic output_pop;

  assign output_pop = ram_valid && ready_q;
  assign read_issue = east_count != 6'd0 && (!ram_valid || ready_q);

  always_ff @(posedge clk) begin
    ready_q <= sw_data_ready;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_valid <= 1'b0;
      ram_sof <= 1'b0;
      sw_data_valid <= 1'b0;
      sw_data_sof <= 1'b0;
    end else begin
      ram_valid <= read_issue || (ram_valid && !ready_q);
      if (read_issue) begin
        ram_sof <= read_beat == 2'd0;
      end
      sw_data_valid <= output_pop;
      sw_data_sof <= ram_sof && output_pop;
    end
  end

  always_ff @(posedge clk) begin
    sw_data <= read_data;
  end

  // Invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(verdict_take && vd_accept) || (pending_ok[0] && vd_slot == pending_slot[0]));
      assert (!(beat_zero && !link_start && !verdict_take) || !pending_valid[PENDING_DEPTH-1]);
      assert (!verdict_keep || record_take || await_count != 4'(AWAIT_DEPTH));
      assert (!(pf_valid && await_count == 4'd0));
    end
  end

endmodule
