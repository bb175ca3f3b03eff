// Credit check and round-robin credit updates for three classes on two VCs.
// Up to four TLPs a cycle ask for credits in slot order, and a refused TLP
// consumes nothing, so each slot's need is summed for every choice of earlier
// same-class slots. Each of these sums is checked against the class's credits
// and turned into the counters it would leave, all in parallel, and the earlier
// slots' grants then select the verdict and the counters that apply.
module rxc_credit (
  input  logic            clk,
  input  logic            rst,
  input  logic            link_start,
  input  logic [3:0]      credit_valid,
  input  logic [3:0]      credit_vc,
  input  logic [3:0][1:0] credit_type,
  input  logic [3:0][8:0] credit_data,
  output logic [3:0]      credit_overflow,
  input  logic            sw_fc_release_valid,
  input  logic            sw_fc_release_vc,
  input  logic [1:0]      sw_fc_release_type,
  input  logic [2:0]      sw_fc_release_hdr,
  input  logic [8:0]      sw_fc_release_data,
  output logic            dl_fc_valid,
  output logic            dl_fc_vc,
  output logic [1:0]      dl_fc_type,
  output logic [7:0]      dl_fc_hdr,
  output logic [11:0]     dl_fc_data
);

  localparam logic [5:0][7:0]  ADVERTISED_HDR  = {8'd32, 8'd32, 8'd48, 8'd32, 8'd32, 8'd48};
  localparam logic [5:0][11:0] ADVERTISED_DATA = {12'd256, 12'd16, 12'd256, 12'd256, 12'd16, 12'd256};

  // Requests with their sums over every subset of earlier same-class slots
  logic [3:0]            request_valid;
  logic [3:0][5:0]       request_class;
  logic [3:0][7:0][10:0] request_sum;
  logic [3:0][3:0]       same_class;

  always_ff @(posedge clk) begin
    logic [10:0] sum;
    for (int j = 0; j < 4; j++) begin
      for (int subset = 0; subset < 8; subset++) begin
        sum = {2'd0, credit_data[j]};
        for (int i = 0; i < j; i++)
          if (subset[i] && credit_vc[i] == credit_vc[j] && credit_type[i] == credit_type[j])
            sum = sum + {2'd0, credit_data[i]};
        request_sum[j][subset] <= sum;
      end
      for (int i = 0; i < 4; i++)
        same_class[j][i] <= (credit_vc[i] == credit_vc[j]) && (credit_type[i] == credit_type[j]);
    end
    for (int j = 0; j < 4; j++)
      request_class[j] <= 6'd1 << ({2'd0, credit_type[j]} + (credit_vc[j] ? 4'd3 : 4'd0));
    if (rst || link_start)
      request_valid <= 4'd0;
    else
      request_valid <= credit_valid;
  end

  // Release registered first
  // The pins go straight into flops. A release sampled while the core reset is asserted is
  // ignored, through a flop that remembers the reset at the same edge.
  logic        release_pin_valid;
  logic        release_vc;
  logic [1:0]  release_type;
  logic [2:0]  release_hdr;
  logic [8:0]  release_data;
  logic        release_open;
  logic        release_valid;
  logic [5:0]  release_class;

  always_ff @(posedge clk) begin
    release_pin_valid <= sw_fc_release_valid;
    release_vc        <= sw_fc_release_vc;
    release_type      <= sw_fc_release_type;
    release_hdr       <= sw_fc_release_hdr;
    release_data      <= sw_fc_release_data;
    release_open      <= !rst;
  end

  assign release_valid = release_pin_valid && release_open && release_type != 2'b11;
  assign release_class = 6'd1 << ({2'd0, release_type} + (release_vc ? 4'd3 : 4'd0));

  // Credits left and allocated, per class
  logic [5:0][7:0]  available_hdr;
  logic [5:0][11:0] available_data;
  logic [5:0][7:0]  allocated_hdr;
  logic [5:0][11:0] allocated_data;

  // Credits after this cycle's release, per class
  logic [5:0][7:0]  add_hdr;
  logic [5:0][11:0] add_data;
  logic [5:0][7:0]  base_hdr;
  logic [5:0][11:0] base_data;

  always_comb
    for (int c = 0; c < 6; c++) begin
      add_hdr[c]   = (release_valid && release_class[c]) ? {5'd0, release_hdr} : 8'd0;
      add_data[c]  = (release_valid && release_class[c]) ? {3'd0, release_data} : 12'd0;
      base_hdr[c]  = available_hdr[c] + add_hdr[c];
      base_data[c] = available_data[c] + add_data[c];
    end

  // Fit and next counters of each subset
  // Slot j reads only subsets of the slots before it, so entries from 2**j up stay 0.
  // request_class is loaded on every edge with one bit set at most, so the class
  // selects are AND-OR trees without priority.
  logic [3:0][7:0]       subset_fits;
  logic [3:0][7:0][7:0]  subset_next_hdr;
  logic [3:0][7:0][11:0] subset_next_data;

  always_comb begin
    logic [7:0]  left_hdr;
    logic [11:0] left_data;
    logic [7:0]  slot_base_hdr;
    logic [11:0] slot_base_data;
    logic [2:0]  count;
    subset_fits      = '0;
    subset_next_hdr  = '0;
    subset_next_data = '0;
    for (int j = 0; j < 4; j++) begin
      left_hdr       = 8'd0;
      left_data      = 12'd0;
      slot_base_hdr  = 8'd0;
      slot_base_data = 12'd0;
      for (int c = 0; c < 6; c++) begin
        left_hdr       = left_hdr | (available_hdr[c] & {8{request_class[j][c]}});
        left_data      = left_data | (available_data[c] & {12{request_class[j][c]}});
        slot_base_hdr  = slot_base_hdr | (base_hdr[c] & {8{request_class[j][c]}});
        slot_base_data = slot_base_data | (base_data[c] & {12{request_class[j][c]}});
      end

      for (int subset = 0; subset < (1 << j); subset++) begin
        count = 3'($countones(subset)) + 3'd1;
        subset_fits[j][subset] = request_valid[j] && ({5'd0, count} <= left_hdr) &&
                                 ({1'b0, request_sum[j][subset]} <= left_data);
        subset_next_hdr[j][subset]  = slot_base_hdr - {5'd0, count};
        subset_next_data[j][subset] = slot_base_data - {1'b0, request_sum[j][subset]};
      end
    end
  end

  // Grants in slot order
  // A slot's next counters are taken from its chosen subset by an AND-OR with that
  // subset's fit, not by an index. An index lets synthesis share one subtractor
  // behind the select, which puts the subtraction back after the grants.
  logic [3:0]       granted;
  logic [3:0][7:0]  slot_next_hdr;
  logic [3:0][11:0] slot_next_data;

  always_comb begin
    logic [2:0] subset;
    logic       chosen;
    logic [3:0] fits;
    fits = 4'd0;
    for (int j = 0; j < 4; j++) begin
      subset = 3'd0;
      for (int i = 0; i < j; i++)
        if (fits[i] && same_class[j][i])
          subset[i] = 1'b1;
      fits[j] = subset_fits[j][subset];

      slot_next_hdr[j]  = 8'd0;
      slot_next_data[j] = 12'd0;
      for (int k = 0; k < (1 << j); k++) begin
        chosen            = subset == 3'(k) && subset_fits[j][k];
        slot_next_hdr[j]  = slot_next_hdr[j] | (subset_next_hdr[j][k] & {8{chosen}});
        slot_next_data[j] = slot_next_data[j] | (subset_next_data[j][k] & {12{chosen}});
      end
    end
    granted = fits;
  end

  assign credit_overflow = request_valid & ~granted;

  // Counter update
  always_ff @(posedge clk) begin
    logic [7:0]  next_hdr;
    logic [11:0] next_data;
    if (rst) begin
      available_hdr  <= ADVERTISED_HDR;
      available_data <= ADVERTISED_DATA;
      allocated_hdr  <= ADVERTISED_HDR;
      allocated_data <= ADVERTISED_DATA;
    end else begin
      for (int c = 0; c < 6; c++) begin
        next_hdr  = base_hdr[c];
        next_data = base_data[c];
        for (int j = 0; j < 4; j++)
          if (granted[j] && request_class[j][c]) begin
            next_hdr  = slot_next_hdr[j];
            next_data = slot_next_data[j];
          end

        // A new link starts with received at zero, so allocated drops to what
        // is still available. The parser drops the TLPs granted in this cycle,
        // so their credits are not taken, while a release still counts.
        if (link_start) begin
          available_hdr[c]  <= base_hdr[c];
          available_data[c] <= base_data[c];
          allocated_hdr[c]  <= base_hdr[c];
          allocated_data[c] <= base_data[c];
        end else begin
          available_hdr[c]  <= next_hdr;
          available_data[c] <= next_data;
          allocated_hdr[c]  <= allocated_hdr[c] + add_hdr[c];
          allocated_data[c] <= allocated_data[c] + add_data[c];
        end
      end
    end
  end

  // Credit updates, round robin from the class after the one sent last
  logic [5:0] update_pending;
  logic [5:0] update_after;
  logic [5:0] update_candidates;
  logic [5:0] update_pick;

  assign update_candidates = (|(update_pending & update_after)) ? update_pending & update_after
                                                                : update_pending;
  assign update_pick = update_candidates & (~update_candidates + 6'd1);

  always_ff @(posedge clk) begin
    for (int c = 0; c < 6; c++)
      if (update_pick[c]) begin
        dl_fc_vc   <= (c >= 3);
        dl_fc_type <= 2'(c % 3);
        dl_fc_hdr  <= allocated_hdr[c];
        dl_fc_data <= allocated_data[c];
      end
    if (rst) begin
      update_pending <= 6'd0;
      update_after   <= 6'd0;
      dl_fc_valid    <= 1'b0;
      dl_fc_vc       <= 1'b0;
      dl_fc_type     <= 2'd0;
    end else if (link_start) begin
      update_pending <= 6'b111111;
      update_after   <= 6'd0;
      dl_fc_valid    <= 1'b0;
    end else begin
      update_pending <= (update_pending & ~update_pick) | (release_valid ? release_class : 6'd0);
      if (update_pick != 6'd0)
        update_after <= ~(update_pick | (update_pick - 6'd1));
      dl_fc_valid    <= |update_pick;
    end
  end

endmodule
