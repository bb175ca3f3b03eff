// Credit check and round-robin credit updates for three classes on two VCs.
// Up to four TLPs a cycle ask for credits in slot order, and a refused TLP
// consumes nothing, so each slot's need is summed for every choice of earlier
// same-class slots and the earlier slots' results pick the sum that applies.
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

  // Decision in slot order
  logic [3:0]      granted;
  logic [3:0][2:0] chosen_subset;
  logic [3:0][2:0] chosen_count;

  always_comb begin
    logic [7:0]  left_hdr;
    logic [11:0] left_data;
    logic [2:0]  subset;
    logic [2:0]  count;
    logic [3:0]  fits;
    fits = 4'd0;
    for (int j = 0; j < 4; j++) begin
      left_hdr  = 8'd0;
      left_data = 12'd0;
      for (int c = 0; c < 6; c++)
        if (request_class[j][c]) begin
          left_hdr  = available_hdr[c];
          left_data = available_data[c];
        end
      subset = 3'd0;
      count  = 3'd1;
      for (int i = 0; i < j; i++)
        if (fits[i] && same_class[j][i]) begin
          subset[i] = 1'b1;
          count     = count + 3'd1;
        end
      chosen_subset[j] = subset;
      chosen_count[j]  = count;
      fits[j] = request_valid[j] && ({5'd0, count} <= left_hdr) &&
                ({1'b0, request_sum[j][subset]} <= left_data);
    end
    granted = fits;
  end

  assign credit_overflow = request_valid & ~granted;

  // Counter update
  always_ff @(posedge clk) begin
    logic [7:0]  used_hdr;
    logic [11:0] used_data;
    logic [7:0]  add_hdr;
    logic [11:0] add_data;
    if (rst) begin
      available_hdr  <= ADVERTISED_HDR;
      available_data <= ADVERTISED_DATA;
      allocated_hdr  <= ADVERTISED_HDR;
      allocated_data <= ADVERTISED_DATA;
    end else begin
      for (int c = 0; c < 6; c++) begin
        used_hdr  = 8'd0;
        used_data = 12'd0;
        for (int j = 0; j < 4; j++)
          if (granted[j] && request_class[j][c]) begin
            used_hdr  = {5'd0, chosen_count[j]};
            used_data = {1'b0, request_sum[j][chosen_subset[j]]};
          end
        add_hdr  = (release_valid && release_class[c]) ? {5'd0, release_hdr} : 8'd0;
        add_data = (release_valid && release_class[c]) ? {3'd0, release_data} : 12'd0;

        // A new link starts with received at zero, so allocated drops to what
        // is still available. The parser drops the TLPs granted in this cycle,
        // so their credits are not taken, while a release still counts.
        if (link_start) begin
          available_hdr[c]  <= available_hdr[c] + add_hdr;
          available_data[c] <= available_data[c] + add_data;
          allocated_hdr[c]  <= available_hdr[c] + add_hdr;
          allocated_data[c] <= available_data[c] + add_data;
        end else begin
          available_hdr[c]  <= available_hdr[c] - used_hdr + add_hdr;
          available_data[c] <= available_data[c] - used_data + add_data;
          allocated_hdr[c]  <= allocated_hdr[c] + add_hdr;
          allocated_data[c] <= allocated_data[c] + add_data;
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
