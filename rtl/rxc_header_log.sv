// AER header log: 64 entries of 512 bits behind a four-entry staging queue.
// Up to seven record requests a cycle are accepted in source order while the staging queue and the log
// have room, and the staging queue writes at most one entry a cycle into the log RAM. The head entry is
// mirrored in flops, loaded straight from the staging queue when the log was empty or read back from the
// RAM after a removal, so register reads never wait for the RAM. Writing 1 to the uncorrectable status
// bit at the First Error Pointer removes the head.
module rxc_header_log (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic [6:0]        record_valid,
  input  logic [6:0][4:0]   record_bit,
  input  logic [6:0]        record_has_header,
  input  logic [6:0][223:0] record_header,
  input  logic              cfg_mhr_en,

  input  logic              write_uncor_status,
  input  logic [31:0]       write_data,

  output logic              log_overflow,
  output logic              head_valid,
  output logic [4:0]        head_bit,
  output logic [223:0]      head_header,
  output logic [5:0]        entries_held
);

  localparam int SOURCES = 7;
  localparam int STAGES  = 4;
  localparam int ENTRIES = 64;

  // Entry layout: DW0..DW3 and the bit index in g_half[0], DW4..DW6 in g_half[1]
  function automatic logic [1:0][255:0] pack_entry(input logic [223:0] header, input logic [4:0] index);
    pack_entry = '0;
    pack_entry[0][127:0]   = header[127:0];
    pack_entry[0][132:128] = index;
    pack_entry[1][95:0]    = header[223:128];
  endfunction

  logic [STAGES-1:0][223:0] stage_header;
  logic [STAGES-1:0][4:0]   stage_bit;
  logic [1:0]               stage_write_pointer;
  logic [1:0]               stage_read_pointer;
  logic [2:0]               stage_count;

  logic [5:0]               ram_write_pointer;
  logic [5:0]               ram_read_pointer;
  logic [6:0]               ram_count;
  logic                     read_pending;
  logic [1:0][255:0]        ram_read_data;
  logic [1:0][255:0]        ram_write_data;
  logic                     ram_read;
  logic                     ram_write;
  logic                     head_pop;
  logic                     head_through;
  logic                     head_load;

  // Room for new records
  // The room for the next cycle is worked out for every possible accept count from the registered
  // counts and then selected, to keep the adders off the path from the record inputs.
  logic [6:0] held;
  logic [2:0] room;
  logic       log_empty;
  logic [2:0] room_now;
  logic [2:0] stage_count_next;
  logic [6:0] ram_count_next;
  logic [7:0][2:0] room_choice;

  assign held = ram_count + 7'(stage_count);

  // Accept counts above STAGES never occur. They select no room, so that every index of the
  // select is defined and synthesis cannot choose a value of its own.
  always_comb begin
    room_choice = '0;
    for (int count = 0; count <= STAGES; count++) begin
      logic [6:0] held_after;
      logic [6:0] log_room_after;
      logic [2:0] stage_room_after;
      held_after       = held + 7'(count) - 7'(head_pop);
      log_room_after   = 7'(ENTRIES) - held_after;
      stage_room_after = 3'(STAGES) - (stage_count + 3'(count) - 3'(ram_write));
      if (log_room_after < 7'(stage_room_after)) begin
        room_choice[count] = log_room_after[2:0];
      end else begin
        room_choice[count] = stage_room_after;
      end
    end
  end

  // The register keeps the room with Multiple Header Recording Enable set. With the enable clear
  // the room needs only the counts, so it is formed in the cycle, and a change of the enable
  // applies from the cycle after the write.
  assign log_empty = (ram_count == '0) && (stage_count == '0);
  assign room_now  = cfg_mhr_en ? room : {2'b0, log_empty};

  // Acceptance in source order
  logic [SOURCES-1:0]      accept;
  logic [SOURCES-1:0][2:0] order;
  logic [2:0]              accept_count;
  logic                    overflow;

  always_comb begin
    logic [2:0] ahead;
    ahead = '0;
    for (int source = 0; source < SOURCES; source++) begin
      order[source]  = ahead;
      accept[source] = record_valid[source] && (ahead < room_now);
      ahead          = ahead + 3'(record_valid[source]);
    end
    accept_count = (ahead < room_now) ? ahead : room_now;
    overflow     = cfg_mhr_en && |(record_valid & ~accept);
  end

  // Staging slot loads
  logic [STAGES-1:0]              stage_load;
  logic [STAGES-1:0][SOURCES-1:0] stage_select;

  always_comb begin
    for (int slot = 0; slot < STAGES; slot++) begin
      for (int source = 0; source < SOURCES; source++) begin
        stage_select[slot][source] = accept[source]
                                  && (2'(stage_write_pointer + order[source][1:0]) == 2'(slot));
      end
      stage_load[slot] = |stage_select[slot];
    end
  end

  for (genvar slot = 0; slot < STAGES; slot++) begin : g_stage
    logic         stage_clk;
    logic [223:0] header_q;
    logic [4:0]   bit_q;

    rxc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      logic [223:0] header_mux;
      logic [4:0]   bit_mux;
      header_mux = '0;
      bit_mux    = '0;
      for (int source = 0; source < SOURCES; source++) begin
        header_mux = header_mux | ((stage_select[slot][source] && record_has_header[source])
                                   ? record_header[source] : 224'b0);
        bit_mux    = bit_mux | (stage_select[slot][source] ? record_bit[source] : 5'b0);
      end
      header_q <= header_mux;
      bit_q    <= bit_mux;
    end

    assign stage_header[slot] = header_q;
    assign stage_bit[slot]    = bit_q;
  end

  // RAM port: a head refill read goes before a staging write
  assign ram_read       = !head_valid && ram_count != 7'd0 && !read_pending;
  assign ram_write      = stage_count != 3'd0 && !ram_read;
  assign ram_write_data = pack_entry(stage_header[stage_read_pointer], stage_bit[stage_read_pointer]);
  assign head_through   = ram_write && ram_count == 7'd0;
  assign head_load      = head_through || read_pending;

  // The removal is applied one cycle after the status write. The head cannot change in between,
  // because it is valid and only an invalid head is loaded.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_pop <= 1'b0;
    end else begin
      head_pop <= write_uncor_status && head_valid && write_data[head_bit];
    end
  end

  assign stage_count_next = stage_count + accept_count - 3'(ram_write);
  assign ram_count_next   = ram_count + 7'(ram_write) - 7'(head_pop);

  for (genvar half = 0; half < 2; half++) begin : g_half
    rxc_ram_1p_64x256 u_ram (
      .clk     (clk),
      .en      (ram_read || ram_write),
      .we      (ram_write),
      .addr    (ram_read ? ram_read_pointer : ram_write_pointer),
      .wr_data (ram_write_data[half]),
      .rd_data (ram_read_data[half])
    );
  end

  // Pointers and counts
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_write_pointer <= '0;
      stage_read_pointer  <= '0;
      stage_count         <= '0;
      room                <= 3'd1;
      ram_write_pointer   <= '0;
      ram_read_pointer    <= '0;
      ram_count           <= '0;
      read_pending        <= 1'b0;
      head_valid          <= 1'b0;
      log_overflow        <= 1'b0;
    end else begin
      stage_write_pointer <= stage_write_pointer + accept_count[1:0];
      stage_count         <= stage_count_next;
      room                <= room_choice[accept_count];
      read_pending        <= ram_read;
      log_overflow        <= overflow;
      if (ram_write) begin
        stage_read_pointer <= stage_read_pointer + 2'd1;
        ram_write_pointer  <= ram_write_pointer + 6'd1;
      end
      if (head_pop) begin
        ram_read_pointer <= ram_read_pointer + 6'd1;
      end
      ram_count <= ram_count_next;
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (head_pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  // Head entry
  logic head_clk;

  rxc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (read_pending) begin
      head_header <= {ram_read_data[1][95:0], ram_read_data[0][127:0]};
      head_bit    <= ram_read_data[0][132:128];
    end else begin
      head_header <= stage_header[stage_read_pointer];
      head_bit    <= stage_bit[stage_read_pointer];
    end
  end

  assign entries_held = (held > 7'd63) ? 6'd63 : held[5:0];

  // Queue invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (stage_count <= 3'(STAGES));
      assert (held <= 7'(ENTRIES));
      assert (room <= 3'(STAGES) - stage_count);
      assert (!(head_through && read_pending));
      assert (!(head_load && head_pop));
      assert (!head_pop || head_valid);
    end
  end

endmodule
