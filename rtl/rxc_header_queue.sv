// Descriptor queue between the parser and the east header port, 256 entries in four banks.
// Up to four descriptors are written per cycle, descriptor n in bank n mod 4, and a bank is read
// only in a cycle with no write to it. Each bank keeps up to two descriptors ahead of the east port,
// one in its RAM output and one in the reorder buffer, so one descriptor per cycle leaves in order
// on a port with a ready latency of two cycles. A descriptor whose ECRC result is still outstanding
// waits in the reorder buffer.
module rxc_header_queue (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic [3:0]       desc_valid,
  input  logic [3:0][255:0] desc_data,
  input  logic [3:0]       desc_digest,
  output logic [7:0]       hq_wr_ptr,
  output logic [2:0]       hq_space,

  input  logic [3:0]       ecrc_valid,
  input  logic [3:0][7:0]  ecrc_index,
  input  logic [3:0]       ecrc_bad,

  output logic [255:0]     sw_hdr,
  output logic             sw_hdr_valid,
  input  logic             sw_hdr_ready,

  output logic             qerr_valid,
  output logic [4:0]       qerr_bit,
  output logic             qerr_routed,
  output logic [223:0]     qerr_hdr,

  output logic             qfull_ro
);

  // Queue pointers
  // Indices carry a ninth bit so that a full queue and an empty one differ.
  logic [8:0] write_pointer;
  logic [8:0] send_pointer;
  logic [8:0] send_pointer_next;
  logic [8:0] result_pointer;
  logic [2:0] space;
  logic       output_pop;

  assign hq_wr_ptr = write_pointer[7:0];
  assign hq_space  = space;

  // Write acceptance
  logic [3:0] write_accept;
  logic [2:0] write_count;
  logic       write_drop;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      write_accept[slot] = desc_valid[slot] && 3'(slot) < space;
    end
  end

  assign write_count = 3'(write_accept[0]) + 3'(write_accept[1]) + 3'(write_accept[2]) + 3'(write_accept[3]);
  assign write_drop = (desc_valid & ~write_accept) != 4'd0;

  // Bank steering
  logic [3:0]         bank_write;
  logic [5:0]         bank_write_row [4];
  logic [255:0]       bank_write_data [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] slot;
      slot = 2'(bank) - write_pointer[1:0];
      bank_write[bank] = write_accept[slot];
      bank_write_row[bank] = write_pointer[7:2] + 6'(2'(bank) < write_pointer[1:0]);
      bank_write_data[bank] = desc_data[slot];
      bank_write_data[bank][4] = desc_digest[slot];
    end
  end

  // Occupancy
  // The pop settles late in the cycle, so the space is worked out for both outcomes and the pop
  // picks one.
  logic [8:0] write_pointer_next;
  logic [8:0] count_stay;
  logic [8:0] count_pop;
  logic [2:0] space_stay;
  logic [2:0] space_pop;

  assign write_pointer_next = write_pointer + 9'(write_count);
  assign send_pointer_next = send_pointer + 9'(output_pop);
  assign count_stay = write_pointer_next - send_pointer;
  assign count_pop = count_stay - 9'd1;
  assign space_stay = count_stay > 9'd252 ? 3'(9'd256 - count_stay) : 3'd4;
  assign space_pop = count_pop > 9'd252 ? 3'(9'd256 - count_pop) : 3'd4;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      send_pointer <= '0;
      space <= 3'd4;
      qfull_ro <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      send_pointer <= send_pointer_next;
      space <= output_pop ? space_pop : space_stay;
      qfull_ro <= write_drop;
    end
  end

  // ECRC results
  // Results arrive in index order, so result_pointer moves past the newest index that has its
  // result, and every digest entry below it is resolved. A result outside the queue is ignored.
  logic [8:0] queue_span;
  logic [7:0] result_offset;
  logic       result_last_valid;
  logic [7:0] result_last_index;
  logic       result_in_queue;
  logic [255:0] ecrc_error;
  logic [255:0] ecrc_error_set;
  logic [255:0] ecrc_error_clear;

  always_comb begin
    result_last_valid = 1'b0;
    result_last_index = '0;
    for (int result = 0; result < 4; result++) begin
      if (ecrc_valid[result]) begin
        result_last_valid = 1'b1;
        result_last_index = ecrc_index[result];
      end
    end
  end

  assign queue_span = write_pointer - send_pointer + 9'(write_count);
  assign result_offset = result_last_index - send_pointer[7:0];
  assign result_in_queue = result_last_valid && {1'b0, result_offset} < queue_span;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_pointer <= '0;
    end else if (result_in_queue) begin
      result_pointer <= send_pointer + 9'(result_offset) + 9'd1;
    end else if (output_pop && result_pointer == send_pointer) begin
      result_pointer <= send_pointer + 9'd1;
    end
  end

  always_comb begin
    ecrc_error_set = '0;
    ecrc_error_clear = '0;
    for (int result = 0; result < 4; result++) begin
      if (ecrc_valid[result] && ecrc_bad[result]) begin
        ecrc_error_set[ecrc_index[result]] = 1'b1;
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_write[bank]) begin
        ecrc_error_clear[{bank_write_row[bank], 2'(bank)}] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ecrc_error <= '0;
    end else begin
      ecrc_error <= (ecrc_error & ~ecrc_error_clear) | ecrc_error_set;
    end
  end

  // Banks and reorder buffer
  logic [3:0]   bank_read;
  logic [3:0]   ram_held;
  logic [3:0]   reorder_valid;
  logic [3:0]   reorder_live;
  logic [3:0]   reorder_load;
  logic [6:0]   fetch_row [4];
  logic [255:0] reorder_word [4];
  logic [1:0]   head_bank;

  assign head_bank = send_pointer[1:0];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [8:0]   fetch_index;
    logic         fetch_present;
    logic [255:0] read_data;
    logic [255:0] reorder_data;
    logic         reorder_clk;

    assign fetch_index = {fetch_row[bank], 2'(bank)};
    assign fetch_present = 9'(write_pointer - fetch_index - 9'd1) < 9'd256;
    assign reorder_live[bank] = reorder_valid[bank] && !(output_pop && head_bank == 2'(bank));
    assign reorder_load[bank] = ram_held[bank] && !reorder_live[bank];
    assign bank_read[bank] = fetch_present && !(ram_held[bank] && reorder_live[bank]) && !bank_write[bank];

    rxc_ram_1p_64x256 u_ram (
      .clk     (clk),
      .en      (bank_write[bank] || bank_read[bank]),
      .we      (bank_write[bank]),
      .addr    (bank_write[bank] ? bank_write_row[bank] : fetch_row[bank][5:0]),
      .wr_data (bank_write_data[bank]),
      .rd_data (read_data)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        fetch_row[bank] <= '0;
        ram_held[bank] <= 1'b0;
        reorder_valid[bank] <= 1'b0;
      end else begin
        if (bank_read[bank]) begin
          fetch_row[bank] <= fetch_row[bank] + 7'd1;
        end
        ram_held[bank] <= bank_read[bank] || (ram_held[bank] && !reorder_load[bank]);
        reorder_valid[bank] <= reorder_live[bank] || reorder_load[bank];
      end
    end

    rxc_clock_gate u_reorder_gate (
      .clk         (clk),
      .enable      (reorder_load[bank]),
      .test_enable (scan_en),
      .gated_clk   (reorder_clk)
    );

    always_ff @(posedge reorder_clk) begin
      reorder_data <= read_data;
    end

    assign reorder_word[bank] = reorder_data;
  end

  // Head and east output register
  // The head leaves only while the ready flop is set, so sw_hdr_valid follows sw_hdr_ready by two
  // cycles, and every descriptor shown is taken.
  logic         head_digest;
  logic         head_ready;
  logic         ready_q;
  logic [255:0] next_data;

  assign head_digest = reorder_word[head_bank][4];
  assign head_ready = reorder_valid[head_bank] && (!head_digest || result_pointer != send_pointer);
  assign output_pop = head_ready && ready_q;

  always_comb begin
    next_data = reorder_word[head_bank];
    next_data[4] = head_digest && ecrc_error[send_pointer[7:0]];
  end

  always_ff @(posedge clk) begin
    ready_q <= sw_hdr_ready;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sw_hdr_valid <= 1'b0;
    end else begin
      sw_hdr_valid <= output_pop;
    end
  end

  always_ff @(posedge clk) begin
    sw_hdr <= next_data;
  end

  // Read-out error event, in the cycle the descriptor is on sw_hdr
  assign qerr_valid = sw_hdr_valid && (sw_hdr[4] || sw_hdr[3]);
  assign qerr_bit = sw_hdr[4] ? 5'd19 : 5'd12;
  assign qerr_routed = sw_hdr[31];
  assign qerr_hdr = sw_hdr[255:32];

  // Invariants
  // Every ECRC result names a descriptor that the queue holds or takes in the same cycle.
  logic [3:0] result_held;

  always_comb begin
    for (int result = 0; result < 4; result++)
      result_held[result] = !ecrc_valid[result] || {1'b0, 8'(ecrc_index[result] - send_pointer[7:0])} < queue_span;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (result_held == 4'hf);
      assert (9'(result_pointer - send_pointer) <= 9'(write_pointer - send_pointer));
      assert (9'(write_pointer - send_pointer) <= 9'd256);
    end
  end

endmodule
