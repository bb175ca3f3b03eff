// Self-checking top-level testbench of rxc_top, run on the case files in tests/cases/NAME (+test=NAME).
`timescale 1ns/1ps

module rxc_tb;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_COMMANDS = 8192;
  localparam int MAX_SENDS = 4096;
  localparam int MAX_DATA = 4096;
  localparam int MAX_HEADERS = 4096;
  localparam int MAX_CREDITS = 2048;
  localparam int MAX_MESSAGES = 256;
  localparam int QUEUE_DEPTH = 64;
  localparam int QUIET_TIMEOUT = 8000;
  // The watchdog fires only once a run is past both limits. The core-timed parts of a run take a fixed number
  // of core cycles and its ring accesses a fixed time, so either limit alone fails a run at a slow clock.
  localparam longint WATCHDOG_CYCLES = 60000;
  localparam real WATCHDOG_NS = 60000.0;
  localparam int RING_TIMEOUT = 1500;
  localparam int RING_SILENCE = 120;
  localparam longint DRAIN_LATENCY = 48;
  localparam int OPTIONAL_WAIT = 300;
  localparam longint LINK_LOW_MIN = 32;
  localparam longint ACKNAK_EDGES = 5;
  localparam int MAX_FAILURES = 12;
  localparam logic [4:0] NODE_ID = 5'd9;

  localparam logic [7:0] OP_END = 8'd0;
  localparam logic [7:0] OP_SEND = 8'd1;
  localparam logic [7:0] OP_RELEASE = 8'd2;
  localparam logic [7:0] OP_QUIET = 8'd3;
  localparam logic [7:0] OP_READY = 8'd4;
  localparam logic [7:0] OP_MSG_READY = 8'd5;
  localparam logic [7:0] OP_MSG_DRAIN = 8'd6;
  localparam logic [7:0] OP_LINK = 8'd7;
  localparam logic [7:0] OP_TX = 8'd8;
  localparam logic [7:0] OP_CORE_RESET = 8'd9;
  localparam logic [7:0] OP_RING_RESET = 8'd10;
  localparam logic [7:0] OP_RING_ACCESS = 8'd11;
  localparam logic [7:0] OP_RING_WAIT = 8'd12;
  localparam logic [7:0] OP_RING_TRAFFIC = 8'd13;
  localparam logic [7:0] OP_FIGURE = 8'd14;
  localparam logic [7:0] OP_PHASE = 8'd16;
  localparam logic [7:0] OP_CREDIT_DEADLINE = 8'd17;
  localparam logic [7:0] OP_GAPLESS = 8'd18;
  localparam logic [7:0] OP_OWNED = 8'd19;
  localparam logic [7:0] OP_AHEAD = 8'd20;
  localparam logic [7:0] OP_ALIGN = 8'd21;
  localparam int ALIGN_TIMEOUT = 64;

  // Clocks and resets

  real period_ns = 1.0;
  real ring_period_ns = 2.5;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // Rising edges of each clock, and the count at the last fall and rise of each reset pin. The logic
  // behind a synchronizer is in reset from the second edge after its pin falls to the fourth edge after
  // it rises, so its outputs are 0 from the third edge after the fall through the fourth after the rise.
  longint core_edges = 0;
  longint ring_edges = 0;
  longint core_fall_edge = 0;
  longint core_rise_edge = 0;
  longint ring_fall_edge = 0;
  longint ring_rise_edge = 0;

  always @(posedge core_clk) begin
    core_edges++;
  end

  always @(posedge ring_clk) begin
    ring_edges++;
  end

  function automatic bit core_outputs_held();
    return core_edges - core_fall_edge >= 3 && (!core_rst_n || core_edges - core_rise_edge <= 4);
  endfunction

  function automatic bit ring_outputs_held();
    return ring_edges - ring_fall_edge >= 3 && (!ring_rst_n || ring_edges - ring_rise_edge <= 4);
  endfunction

  // Each period is a low and a high half in whole ps, the low one the longer where the period is an odd
  // number of ps (455 and 454 ps at 0.909 ns). Two halves of period / 2 would both round to 455 ps, and
  // the clock would run at 910 ps.
  function automatic longint period_ps(real period);
    return longint'(period * 1000.0);
  endfunction

  initial begin
    longint low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    low_ps = (period_ps(period_ns) + 1) / 2;
    forever begin
      #(real'(low_ps) / 1000.0);
      core_clk = 1'b1;
      #(real'(period_ps(period_ns) - low_ps) / 1000.0);
      core_clk = 1'b0;
    end
  end

  // The ring clock starts off phase so that its edges never meet the core edges at 1 ns.
  initial begin
    longint low_ps;
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns)) begin
      ring_period_ns = 2.5;
    end
    low_ps = (period_ps(ring_period_ns) + 1) / 2;
    #0.37;
    forever begin
      #(real'(low_ps) / 1000.0);
      ring_clk = 1'b1;
      #(real'(period_ps(ring_period_ns) - low_ps) / 1000.0);
      ring_clk = 1'b0;
    end
  end

  // Edge grids in ps
  // The ring write predictions use the periods as measured here, and every later edge must stay on its
  // grid.
  localparam int CORE_RISE = 0;
  localparam int CORE_FALL = 1;
  localparam int RING_RISE = 2;
  localparam int RING_FALL = 3;

  longint edge_first [4] = '{0, 0, 0, 0};
  longint edge_period [4] = '{0, 0, 0, 0};
  longint edge_count [4] = '{0, 0, 0, 0};
  string edge_names [4] = '{"core_clk rising", "core_clk falling", "ring_clk rising", "ring_clk falling"};

  // $realtime comes in whole time units in Verilator, so the time is read in a module whose unit is 1 ps.
  rxc_tb_time clock_time ();

  function automatic longint now_ps();
    return clock_time.now_ps();
  endfunction

  task automatic note_edge(int kind);
    longint time_ps;
    longint expected;
    time_ps = now_ps();
    if (edge_count[kind] == 0) begin
      edge_first[kind] = time_ps;
    end else if (edge_count[kind] == 1) begin
      edge_period[kind] = time_ps - edge_first[kind];
    end else begin
      expected = edge_first[kind] + edge_count[kind] * edge_period[kind];
      if (time_ps != expected) begin
        fail($sformatf("%s edge at %0d ps, off its grid (%0d ps)", edge_names[kind], time_ps, expected));
      end
    end
    edge_count[kind]++;
  endtask

  function automatic longint edge_high(int rise, int fall);
    return edge_first[fall] > edge_first[rise] ? edge_first[fall] - edge_first[rise]
           : edge_first[fall] + edge_period[fall] - edge_first[rise];
  endfunction

  always @(posedge core_clk) begin
    note_edge(CORE_RISE);
  end

  always @(negedge core_clk) begin
    note_edge(CORE_FALL);
  end

  always @(posedge ring_clk) begin
    note_edge(RING_RISE);
  end

  always @(negedge ring_clk) begin
    note_edge(RING_FALL);
  end

  // Device under test

  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;
  logic [511:0] phy_rx_data = '0;
  logic phy_rx_valid = 1'b0;
  logic phy_rx_sof = 1'b0;
  logic phy_rx_fec_uncorr = 1'b0;
  logic dl_link_up = 1'b0;
  logic [9:0] dl_tx_next_seq = 10'd1;
  logic [9:0] dl_tx_ackd_seq = 10'd1;
  logic dl_acknak_valid;
  logic dl_acknak_nak;
  logic [9:0] dl_acknak_seq;
  logic dl_ackd_valid;
  logic dl_ackd_nak;
  logic [9:0] dl_ackd_seq;
  logic dl_fc_valid;
  logic dl_fc_vc;
  logic [1:0] dl_fc_type;
  logic [7:0] dl_fc_hdr;
  logic [11:0] dl_fc_data;
  logic [511:0] sw_data;
  logic sw_data_valid;
  logic sw_data_sof;
  logic sw_data_ready = 1'b0;
  logic [255:0] sw_hdr;
  logic sw_hdr_valid;
  logic sw_hdr_ready = 1'b0;
  logic sw_msg_valid;
  logic [1:0] sw_msg_type;
  logic sw_msg_ready = 1'b0;
  logic sw_fc_release_valid = 1'b0;
  logic sw_fc_release_vc = 1'b0;
  logic [1:0] sw_fc_release_type = 2'd0;
  logic [2:0] sw_fc_release_hdr = 3'd0;
  logic [8:0] sw_fc_release_data = 9'd0;
  logic [31:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_out_data;
  logic ring_out_valid;
  logic [4:0] ring_node_id = NODE_ID;

  rxc_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .phy_rx_data(phy_rx_data),
    .phy_rx_valid(phy_rx_valid),
    .phy_rx_sof(phy_rx_sof),
    .phy_rx_fec_uncorr(phy_rx_fec_uncorr),
    .dl_link_up(dl_link_up),
    .dl_tx_next_seq(dl_tx_next_seq),
    .dl_tx_ackd_seq(dl_tx_ackd_seq),
    .dl_acknak_valid(dl_acknak_valid),
    .dl_acknak_nak(dl_acknak_nak),
    .dl_acknak_seq(dl_acknak_seq),
    .dl_ackd_valid(dl_ackd_valid),
    .dl_ackd_nak(dl_ackd_nak),
    .dl_ackd_seq(dl_ackd_seq),
    .dl_fc_valid(dl_fc_valid),
    .dl_fc_vc(dl_fc_vc),
    .dl_fc_type(dl_fc_type),
    .dl_fc_hdr(dl_fc_hdr),
    .dl_fc_data(dl_fc_data),
    .sw_data(sw_data),
    .sw_data_valid(sw_data_valid),
    .sw_data_sof(sw_data_sof),
    .sw_data_ready(sw_data_ready),
    .sw_hdr(sw_hdr),
    .sw_hdr_valid(sw_hdr_valid),
    .sw_hdr_ready(sw_hdr_ready),
    .sw_msg_valid(sw_msg_valid),
    .sw_msg_type(sw_msg_type),
    .sw_msg_ready(sw_msg_ready),
    .sw_fc_release_valid(sw_fc_release_valid),
    .sw_fc_release_vc(sw_fc_release_vc),
    .sw_fc_release_type(sw_fc_release_type),
    .sw_fc_release_hdr(sw_fc_release_hdr),
    .sw_fc_release_data(sw_fc_release_data),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_node_id(ring_node_id)
  );

  // Case files

  logic [511:0] beat_memory [MAX_BEATS];
  logic [191:0] command_memory [MAX_COMMANDS];
  logic [31:0] data_expected [MAX_DATA];
  logic [275:0] header_expected [MAX_HEADERS];
  logic [31:0] credit_expected [MAX_CREDITS];
  logic [31:0] message_expected [MAX_MESSAGES];
  string test_name = "";

  function automatic bit file_present(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // Failure reporting

  int unsigned failures = 0;
  longint core_cycle = 0;
  longint ring_cycle = 0;
  int unsigned phase_number = 0;
  bit finished = 1'b0;

  task automatic fail(string message);
    failures++;
    $display("BENCH FAIL phase %0d cycle %0d: %s", phase_number, core_cycle, message);
    if (failures >= MAX_FAILURES) begin
      finish_run();
    end
  endtask

  // Figures

  bit rate_active = 1'b0;
  longint rate_first = -1;
  longint rate_last = -1;
  longint rate_beats = 0;
  bit rate_printed = 1'b0;
  real rate_percent = 0.0;
  bit drain_active = 1'b0;
  bit drain_printed = 1'b0;
  longint drain_eligible = 0;
  longint drain_moved = 0;
  int drain_sure = 0;
  bit latency_printed = 1'b0;
  longint latency_max = 0;

  // Alignments of the timed ECRC Check Enable writes, keyed by write value, read-out gap and landing cycle
  // from the TLP's start: the ones the case files declare and the cases the header log showed at each
  bit alignment_declared [int];
  int alignment_cases [int];

  function automatic int alignment_key(bit enable, bit gapped, int landing);
    return (int'(enable) << 20) | (int'(gapped) << 16) | ((landing + 2048) & 16'hFFFF);
  endfunction

  function automatic string alignment_name(int key);
    int landing;
    landing = (key & 16'hFFFF) - 2048;
    return $sformatf("ECRC Check Enable %s, read-outs %s, landing %s", key[20] ? "set" : "cleared",
                     key[16] ? "gapped" : "through it", landing < -1000 ? "before the read-outs"
                     : landing > 1000 ? "after the read-outs" : $sformatf("in cycle %0d of the TLP", landing));
  endfunction

  task automatic report_alignments();
    int keys [int];
    foreach (alignment_declared[key]) begin
      keys[key] = 1;
    end
    foreach (alignment_cases[key]) begin
      keys[key] = 1;
    end
    foreach (keys[key]) begin
      int count;
      count = alignment_cases.exists(key) ? alignment_cases[key] : 0;
      $display("ALIGNMENT %s: %0d case%s%s", alignment_name(key), count, count == 1 ? "" : "s",
               alignment_declared.exists(key) ? "" : " (not declared)");
    end
    foreach (alignment_declared[key]) begin
      if (!alignment_cases.exists(key)) begin
        fail($sformatf("no case reached the declared alignment: %s", alignment_name(key)));
      end
    end
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (rate_printed) begin
      $display("FIGURE line_rate_pct %0.1f", rate_percent);
    end
    if (latency_printed) begin
      $display("FIGURE acknak_latency_cycles %0d", latency_max);
    end
    if (drain_printed) begin
      $display("FIGURE hdr_drain_pct %0.1f", drain_eligible == 0 ? 0.0 : 100.0 * drain_moved / drain_eligible);
    end
    $display("FIGURE cycles %0d", core_cycle);
    report_alignments();
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d failures)", failures);
      $fatal(1, "bench run failed");
    end
  endtask

  // West driver state

  int send_flit [MAX_SENDS];
  int send_flags [MAX_SENDS];
  logic [16:0] send_acknak [MAX_SENDS];
  logic [16:0] send_ackd [MAX_SENDS];
  longint beat3_cycle [MAX_SENDS];
  int send_head = 0;
  int send_tail = 0;
  int west_send = -1;
  int west_beat = 0;
  int west_gap = 0;
  bit west_gap_done = 1'b0;

  // Ack/Nak and forwarded Ack/Nak expectations, each due in one exact cycle

  longint acknak_due [QUEUE_DEPTH];
  logic [10:0] acknak_value [QUEUE_DEPTH];
  longint acknak_origin [QUEUE_DEPTH];
  int acknak_head = 0;
  int acknak_count = 0;
  longint ackd_due [QUEUE_DEPTH];
  logic [10:0] ackd_value [QUEUE_DEPTH];
  int ackd_head = 0;
  int ackd_count = 0;

  // Fields of dl_acknak_* and dl_ackd_* between pulses: 0 after core reset and link start, else the last pulse's
  logic [10:0] acknak_held = '0;
  logic [10:0] acknak_held_before = '0;
  logic [10:0] ackd_held = '0;
  logic [10:0] ackd_held_before = '0;
  longint south_settle_end = 0;

  // Scoreboard positions and limits

  int data_index = 0;
  int data_beat = 0;
  int data_limit = 0;
  int header_index = 0;
  int header_limit = 0;
  bit credit_done [MAX_CREDITS];
  int credit_base = 0;
  int credit_limit = 0;
  bit credit_deadline_active = 1'b0;
  logic credit_deadline_vc;
  logic [1:0] credit_deadline_type;
  longint credit_deadline_at = 0;
  int message_index = 0;
  int message_limit = 0;

  // Last descriptor seen, for the landing report
  logic [255:0] last_descriptor = '0;

  // Ready history: the block may assert a valid only two cycles after the matching ready was 1

  logic [1:0] data_ready_history = 2'b00;
  logic [1:0] header_ready_history = 2'b00;
  logic [1:0] message_ready_history = 2'b00;

  // East ready generators, index 0 for sw_data, 1 for sw_hdr and 2 for sw_msg while messages are drained

  int ready_mode [3] = '{1, 1, 1};
  int ready_first [3] = '{0, 0, 0};
  int ready_second [3] = '{1, 1, 1};
  int ready_low_left [3] = '{0, 0, 0};
  int ready_high_run [3] = '{0, 0, 0};
  int ready_period [3] = '{0, 0, 0};
  int message_mode = 0;
  int message_drain_target = -1;

  // Gapless windows: while a port's index is below its target, a ready of 1 two cycles back must
  // bring an item
  int gapless_target [3] = '{-1, -1, -1};

  // Credits owned by the bench core: header and data credits of the descriptors it took, less its releases
  bit owned_active = 1'b0;
  int owned_header [6];
  int owned_data [6];

  // Forwarded flits ahead of the next descriptor with data
  bit ahead_active = 1'b0;
  int ahead_max = 0;
  int kept_count = 0;

  // Sequencer state

  typedef enum int {RUN, QUIET_WAIT, QUIET_IDLE, RING_HOLD, DRAIN_HOLD, ALIGN_HOLD, ALIGN_RESUME,
                    DONE} sequencer_state_t;
  sequencer_state_t sequencer = RUN;
  int program_counter = 0;
  int wait_left = 0;
  int quiet_timer = 0;
  int quiet_idle = 0;
  int quiet_data = 0;
  int quiet_header = 0;
  int quiet_credit = 0;
  int quiet_message = 0;
  bit flush_pending = 1'b0;
  logic [191:0] flush_entry;
  int flush_program_counter = 0;
  longint link_low_since = -1000;
  bit started = 1'b0;

  // Timed ring write, or a read aligned the same way. The sequencer holds at the alignment until a core
  // cycle from which some post,
  // now or later, is predicted to apply the write exactly the given distance ahead, and runs on from
  // there while the write waits for its post cycle. Where even a post at once lands further ahead than
  // that (a fast core clock against the ring clock), the write is posted at once and the sequencer
  // resumes the given distance ahead of its landing.
  longint align_distance = 0;
  int align_timer = 0;
  longint align_resume = -1;
  longint timed_post_cycle = -1;
  bit timed_pending = 1'b0;
  longint landing_target = -1;
  longint landing_seen = -1;

  // Ring engine requests from the sequencer

  bit ring_post = 1'b0;
  logic [31:0] ring_post_header;
  logic [31:0] ring_post_data;
  logic [31:0] ring_post_expected;
  logic [31:0] ring_post_flags;
  logic [31:0] ring_post_extra;
  bit ring_busy = 1'b0;
  bit traffic_post = 1'b0;
  bit ring_release_post = 1'b0;
  int ring_probe_post = 0;
  int traffic_post_count = 0;
  int traffic_post_idle = 0;
  int access_edge_post = 0;

  function automatic logic [7:0] op_of(logic [191:0] entry);
    return entry[191:184];
  endfunction

  function automatic int wait_of(logic [191:0] entry);
    return int'(entry[183:160]);
  endfunction

  function automatic logic [31:0] argument(logic [191:0] entry, int number);
    return entry[159 - 32 * number -: 32];
  endfunction

  // Limits come from the next command that carries marks.
  task automatic load_limits(int start);
    for (int index = start; index < MAX_COMMANDS; index++) begin
      logic [191:0] entry;
      entry = command_memory[index];
      if (op_of(entry) == OP_QUIET || (op_of(entry) == OP_CORE_RESET && entry[128])) begin
        data_limit = int'(argument(entry, op_of(entry) == OP_QUIET ? 0 : 1));
        header_limit = int'(argument(entry, op_of(entry) == OP_QUIET ? 1 : 2));
        credit_limit = int'(argument(entry, op_of(entry) == OP_QUIET ? 2 : 3));
        message_limit = int'(argument(entry, op_of(entry) == OP_QUIET ? 3 : 4));
        return;
      end
      if (op_of(entry) == OP_END) begin
        return;
      end
    end
  endtask

  function automatic bit quiet_reached();
    if (send_head != send_tail || west_send >= 0) return 1'b0;
    if (acknak_count != 0 || ackd_count != 0) return 1'b0;
    if (data_index != quiet_data || data_beat != 0) return 1'b0;
    if (header_index != quiet_header) return 1'b0;
    if (credit_base < quiet_credit) return 1'b0;
    if (message_index != quiet_message) return 1'b0;
    if (ring_post || ring_busy || timed_pending) return 1'b0;
    return 1'b1;
  endfunction

  task automatic skip_optional_data(int mark);
    while (data_index < mark && data_beat == 0 && data_expected[data_index][31]) begin
      data_index++;
    end
  endtask

  task automatic skip_optional_headers(int mark);
    while (header_index < mark && header_expected[header_index][272]) begin
      header_index++;
    end
  endtask

  task automatic advance_credit_base();
    while (credit_base < MAX_CREDITS && credit_done[credit_base]) begin
      credit_base++;
    end
  endtask

  // The per-link reset reaches the south flops a few cycles after dl_link_up rises or the core reset ends;
  // until then either the old fields or 0 may show.
  task automatic south_restart();
    acknak_held_before = acknak_held;
    ackd_held_before = ackd_held;
    acknak_held = '0;
    ackd_held = '0;
    south_settle_end = core_cycle + 6;
  endtask

  task automatic flush_core(logic [191:0] entry);
    send_head = send_tail;
    west_send = -1;
    west_beat = 0;
    acknak_count = 0;
    ackd_count = 0;
    if (data_index < int'(argument(entry, 1)) || data_beat != 0) begin
      data_index = int'(argument(entry, 1));
    end
    data_beat = 0;
    header_index = int'(argument(entry, 2));
    for (int index = credit_base; index < int'(argument(entry, 3)); index++) begin
      credit_done[index] = 1'b1;
    end
    advance_credit_base();
    message_index = int'(argument(entry, 4));
    drain_sure = header_index;
    kept_count = 0;
    for (int port = 0; port < 3; port++) begin
      gapless_target[port] = -1;
    end
  endtask

  // One command; returns 1 when the sequencer must stop for this cycle.
  task automatic execute(logic [191:0] entry, output bit hold);
    logic [31:0] a0;
    logic [31:0] a1;
    logic [31:0] a2;
    logic [31:0] a3;
    logic [31:0] a4;
    a0 = argument(entry, 0);
    a1 = argument(entry, 1);
    a2 = argument(entry, 2);
    a3 = argument(entry, 3);
    a4 = argument(entry, 4);
    hold = 1'b0;
    case (op_of(entry))
      OP_SEND: begin
        send_flit[send_tail % MAX_SENDS] = int'(a0);
        send_flags[send_tail % MAX_SENDS] = int'(a1);
        send_acknak[send_tail % MAX_SENDS] = a2[16:0];
        send_ackd[send_tail % MAX_SENDS] = a3[16:0];
        if (int'(a4) != send_tail) begin
          fail($sformatf("case files out of step: send %0d numbered %0d", send_tail, a4));
        end
        send_tail++;
      end
      OP_RELEASE: begin
        if (owned_active && a0[23:22] != 2'b11) begin
          int index;
          index = 3 * int'(a0[24]) + int'(a0[23:22]);
          if (owned_header[index] < int'(a0[14:12]) || owned_data[index] < int'(a0[8:0])) begin
            fail($sformatf("case files release VC%0d type %0d credits %0d/%0d that the core has not taken (%0d/%0d)",
                           a0[24], a0[23:22], a0[14:12], a0[8:0], owned_header[index], owned_data[index]));
          end
          owned_header[index] -= int'(a0[14:12]);
          owned_data[index] -= int'(a0[8:0]);
        end
        sw_fc_release_valid = 1'b1;
        sw_fc_release_vc = a0[24];
        sw_fc_release_type = a0[23:22];
        sw_fc_release_hdr = a0[14:12];
        sw_fc_release_data = a0[8:0];
      end
      OP_QUIET: begin
        quiet_data = int'(a0);
        quiet_header = int'(a1);
        quiet_credit = int'(a2);
        quiet_message = int'(a3);
        quiet_idle = int'(a4);
        quiet_timer = 0;
        sequencer = QUIET_WAIT;
        hold = 1'b1;
      end
      OP_READY: begin
        for (int port = 0; port < 3; port++) begin
          if (a0[port]) begin
            ready_mode[port] = int'(a1);
            ready_first[port] = int'(a2);
            ready_second[port] = int'(a3);
            ready_low_left[port] = 0;
            ready_period[port] = 0;
          end
        end
      end
      OP_MSG_READY: begin
        message_mode = int'(a0);
      end
      OP_MSG_DRAIN: begin
        message_drain_target = int'(a0);
        sequencer = DRAIN_HOLD;
        quiet_timer = 0;
        hold = 1'b1;
      end
      OP_LINK: begin
        if (a0[0] && !dl_link_up && core_cycle - link_low_since < LINK_LOW_MIN) begin
          fail("case files raise dl_link_up less than 32 cycles after it fell");
        end
        if (!a0[0] && dl_link_up) begin
          link_low_since = core_cycle;
        end
        if (a0[0] && !dl_link_up) begin
          south_restart();
        end
        dl_link_up = a0[0];
      end
      OP_TX: begin
        dl_tx_next_seq = a0[9:0];
        dl_tx_ackd_seq = a1[9:0];
      end
      OP_CORE_RESET: begin
        if (!a0[1] && dl_link_up) begin
          link_low_since = core_cycle;
        end
        if (a0[1] && !dl_link_up && core_cycle - link_low_since < LINK_LOW_MIN) begin
          fail("case files raise dl_link_up less than 32 cycles after it fell");
        end
        dl_link_up = a0[1];
        south_restart();
        if (a0[0]) begin
          // The scoreboard is flushed once the reset holds the outputs; until then they are checked.
          core_rst_n = 1'b0;
          core_fall_edge = core_edges;
          flush_pending = 1'b1;
          flush_entry = entry;
          flush_program_counter = program_counter + 1;
        end else begin
          core_rst_n = 1'b1;
          core_rise_edge = core_edges;
        end
      end
      OP_RING_RESET: begin
        if (a0[0]) begin
          ring_rst_n = 1'b0;
          ring_fall_edge = ring_edges;
        end else begin
          ring_release_post = 1'b1;
          ring_probe_post = int'(a1);
          access_edge_post = int'(a2);
        end
      end
      OP_RING_ACCESS: begin
        if (ring_post || timed_pending) begin
          fail("case files post a ring access while another one waits");
        end
        ring_post_header = a0;
        ring_post_data = a1;
        ring_post_expected = a2;
        ring_post_flags = a3;
        ring_post_extra = a4;
        if (!a3[13]) begin
          ring_post = 1'b1;
        end else if (timed_post_cycle < core_cycle) begin
          fail("case files time a ring write without an alignment just ahead of it");
          timed_post_cycle = -1;
        end else begin
          timed_pending = 1'b1;
          post_timed_write();
        end
        if (a3[0]) begin
          sequencer = RING_HOLD;
          quiet_timer = 0;
          hold = 1'b1;
        end
      end
      OP_RING_WAIT: begin
        sequencer = RING_HOLD;
        quiet_timer = 0;
        hold = 1'b1;
      end
      OP_RING_TRAFFIC: begin
        traffic_post_count = int'(a0);
        traffic_post_idle = int'(a1);
        traffic_post = 1'b1;
      end
      OP_FIGURE: begin
        case (a0)
          1: begin
            rate_active = 1'b1;
            rate_first = -1;
            rate_beats = 0;
          end
          2: begin
            rate_active = 1'b0;
            rate_printed = 1'b1;
            if (rate_first >= 0) begin
              rate_percent = 100.0 * rate_beats / (rate_last - rate_first + 1);
            end
          end
          3: begin
            drain_active = 1'b1;
          end
          4: begin
            drain_active = 1'b0;
            drain_printed = 1'b1;
          end
          5: begin
            latency_printed = 1'b1;
          end
          default: fail($sformatf("unknown figure %0d", a0));
        endcase
      end
      OP_PHASE: begin
        phase_number = int'(a0);
      end
      OP_CREDIT_DEADLINE: begin
        credit_deadline_active = 1'b1;
        credit_deadline_vc = a0[2];
        credit_deadline_type = a0[1:0];
        credit_deadline_at = core_cycle + longint'(a1);
      end
      OP_GAPLESS: begin
        gapless_target[a0[1:0]] = int'(a1);
      end
      OP_OWNED: begin
        owned_active = a0[0];
        for (int index = 0; index < 6; index++) begin
          owned_header[index] = 0;
          owned_data[index] = 0;
        end
      end
      OP_AHEAD: begin
        if (a0[0]) begin
          ahead_active = 1'b1;
          ahead_max = 0;
        end else begin
          ahead_active = 1'b0;
          $display("DATA AHEAD phase %0d: at most %0d forwarded flits ahead of the next descriptor", phase_number,
                   ahead_max);
        end
      end
      OP_ALIGN: begin
        logic [191:0] next_entry;
        logic [31:0] next_flags;
        next_entry = command_memory[program_counter + 1];
        next_flags = argument(next_entry, 3);
        if (op_of(next_entry) != OP_RING_ACCESS || !next_flags[13] || wait_of(next_entry) != 0) begin
          fail("case files align no timed ring write");
        end
        align_distance = longint'(a0);
        align_timer = 0;
        sequencer = ALIGN_HOLD;
        hold = 1'b1;
      end
      OP_END: begin
        sequencer = DONE;
        hold = 1'b1;
      end
      default: begin
        fail($sformatf("unknown command %0d at %0d", op_of(entry), program_counter));
        sequencer = DONE;
        hold = 1'b1;
      end
    endcase
  endtask

  task automatic post_timed_write();
    if (timed_pending && core_cycle == timed_post_cycle) begin
      ring_post = 1'b1;
      timed_pending = 1'b0;
      timed_post_cycle = -1;
    end
  endtask

  task automatic run_sequencer();
    bit hold;
    int budget;
    post_timed_write();
    case (sequencer)
      QUIET_WAIT: begin
        // Optional entries are given up only once the outputs had time to show them.
        if (quiet_timer > OPTIONAL_WAIT) begin
          skip_optional_data(quiet_data);
          skip_optional_headers(quiet_header);
        end
        quiet_timer++;
        if (quiet_reached()) begin
          sequencer = QUIET_IDLE;
          quiet_timer = 0;
        end else if (quiet_timer > QUIET_TIMEOUT) begin
          fail($sformatf("time-out waiting for quiet: data %0d/%0d headers %0d/%0d credits %0d/%0d messages %0d/%0d west %0d acknak %0d ackd %0d ring %0d",
                         data_index, quiet_data, header_index, quiet_header, credit_base, quiet_credit,
                         message_index, quiet_message, send_tail - send_head, acknak_count, ackd_count, ring_busy));
          // Where only east or credit items are missing, the run goes on from the marks, so that the register
          // reads after this point compare what the block holds and can name the lost item.
          if (send_head == send_tail && west_send < 0 && acknak_count == 0 && ackd_count == 0 && !ring_post
              && !ring_busy && !timed_pending && data_beat == 0 && data_index <= quiet_data
              && header_index <= quiet_header && message_index <= quiet_message) begin
            data_index = quiet_data;
            header_index = quiet_header;
            message_index = quiet_message;
            for (int index = credit_base; index < quiet_credit; index++) begin
              credit_done[index] = 1'b1;
            end
            advance_credit_base();
            sequencer = QUIET_IDLE;
            quiet_timer = 0;
          end else begin
            finish_run();
          end
        end
      end
      QUIET_IDLE: begin
        quiet_timer++;
        if (quiet_timer >= quiet_idle) begin
          if (!quiet_reached()) begin
            fail("outputs moved during the quiet window");
          end
          sequencer = RUN;
          load_limits(program_counter);
        end
      end
      RING_HOLD: begin
        quiet_timer++;
        if (!ring_post && !ring_busy && !timed_pending) begin
          sequencer = RUN;
        end else if (quiet_timer > 4 * QUIET_TIMEOUT) begin
          fail("time-out waiting for the ring access");
          finish_run();
        end
      end
      ALIGN_HOLD: begin
        longint post;
        longint landing_now;
        post = find_post(core_cycle + align_distance);
        landing_now = predict_landing(core_cycle);
        align_timer++;
        if (post >= 0) begin
          landing_target = core_cycle + align_distance;
          landing_seen = -1;
          timed_post_cycle = post;
          sequencer = RUN;
        end else if (landing_now > core_cycle + align_distance) begin
          bit held;
          landing_target = landing_now;
          landing_seen = -1;
          timed_post_cycle = core_cycle;
          align_resume = landing_now - align_distance;
          execute(command_memory[program_counter], held);
          program_counter++;
          wait_left = wait_of(command_memory[program_counter]);
          sequencer = ALIGN_RESUME;
        end else if (align_timer > ALIGN_TIMEOUT) begin
          fail($sformatf("no post cycle applies a ring write exactly %0d cycles ahead", align_distance));
          finish_run();
        end
      end
      ALIGN_RESUME: begin
        if (core_cycle >= align_resume) begin
          sequencer = RUN;
        end
      end
      DRAIN_HOLD: begin
        quiet_timer++;
        if (message_index >= message_drain_target) begin
          message_drain_target = -1;
          sequencer = RUN;
        end else if (quiet_timer > QUIET_TIMEOUT) begin
          fail($sformatf("time-out draining messages: %0d of %0d", message_index, message_drain_target));
          finish_run();
        end
      end
      default: begin
      end
    endcase

    budget = 64;
    while (sequencer == RUN && budget > 0) begin
      if (wait_left > 0) begin
        wait_left--;
        break;
      end
      execute(command_memory[program_counter], hold);
      program_counter++;
      wait_left = wait_of(command_memory[program_counter]);
      budget--;
      if (hold) begin
        break;
      end
    end
    if (sequencer == DONE) begin
      finish_run();
    end
  endtask

  // West beats

  task automatic drive_west();
    int flags;
    phy_rx_valid = 1'b0;
    phy_rx_sof = 1'b0;
    phy_rx_fec_uncorr = 1'b0;
    if (west_send < 0 && send_head != send_tail) begin
      west_send = send_head;
      send_head++;
      west_beat = 0;
      west_gap_done = 1'b0;
    end
    if (west_send < 0) begin
      return;
    end
    flags = send_flags[west_send % MAX_SENDS];
    if (flags[8 + west_beat] && !west_gap_done) begin
      west_gap = (flags >> 12) & 15;
      west_gap_done = 1'b1;
    end
    if (west_gap > 0) begin
      west_gap--;
      return;
    end
    phy_rx_valid = 1'b1;
    phy_rx_data = beat_memory[4 * send_flit[west_send % MAX_SENDS] + west_beat];
    phy_rx_sof = (west_beat == 0) ^ flags[4 + west_beat];
    phy_rx_fec_uncorr = (west_beat == 3) && flags[0];
    if (west_beat == 3) begin
      beat3_cycle[west_send % MAX_SENDS] = core_cycle;
      if (send_acknak[west_send % MAX_SENDS][16]) begin
        acknak_due[(acknak_head + acknak_count) % QUEUE_DEPTH] = core_cycle + ACKNAK_EDGES;
        acknak_value[(acknak_head + acknak_count) % QUEUE_DEPTH] = {send_acknak[west_send % MAX_SENDS][12], send_acknak[west_send % MAX_SENDS][9:0]};
        acknak_origin[(acknak_head + acknak_count) % QUEUE_DEPTH] = core_cycle;
        acknak_count++;
      end
      if (send_ackd[west_send % MAX_SENDS][16]) begin
        ackd_due[(ackd_head + ackd_count) % QUEUE_DEPTH] = core_cycle + ACKNAK_EDGES;
        ackd_value[(ackd_head + ackd_count) % QUEUE_DEPTH] = {send_ackd[west_send % MAX_SENDS][12], send_ackd[west_send % MAX_SENDS][9:0]};
        ackd_count++;
      end
      west_send = -1;
    end else begin
      west_beat++;
      west_gap_done = 1'b0;
    end
  endtask

  // East ready patterns

  function automatic logic next_ready(int port);
    logic ready;
    case (ready_mode[port])
      0: ready = 1'b0;
      1: ready = 1'b1;
      2: begin
        // Random stalls of 1 to 16 cycles, each after at least three times its length of ready cycles.
        if (ready_low_left[port] > 0) begin
          ready_low_left[port]--;
          ready = 1'b0;
        end else begin
          ready_high_run[port]++;
          ready = 1'b1;
          if (ready_high_run[port] > 48 && ($urandom % 24) == 0) begin
            ready_low_left[port] = 1 + ($urandom % 16);
            ready_high_run[port] = 0;
          end
        end
      end
      3: begin
        ready = ready_period[port] >= ready_first[port];
        ready_period[port] = (ready_period[port] + 1) % ready_second[port];
      end
      // Bit pattern, bit 0 first
      4: begin
        ready = ready_first[port][ready_period[port]];
        ready_period[port] = (ready_period[port] + 1) % ready_second[port];
      end
      default: ready = 1'b1;
    endcase
    return ready;
  endfunction

  // South checks

  task automatic check_south();
    if (acknak_count > 0 && acknak_due[acknak_head] < core_cycle) begin
      fail($sformatf("missing %s %0d for the flit ending in cycle %0d", acknak_value[acknak_head][10] ? "Nak" : "Ack",
                     acknak_value[acknak_head][9:0], acknak_origin[acknak_head]));
      acknak_head = (acknak_head + 1) % QUEUE_DEPTH;
      acknak_count--;
    end
    if (dl_acknak_valid !== 1'b0) begin
      if (dl_acknak_valid !== 1'b1) begin
        fail("dl_acknak_valid unknown");
      end else if (acknak_count == 0 || acknak_due[acknak_head] != core_cycle) begin
        fail($sformatf("unexpected %s %0d", dl_acknak_nak ? "Nak" : "Ack", dl_acknak_seq));
      end else begin
        if ({dl_acknak_nak, dl_acknak_seq} !== acknak_value[acknak_head]) begin
          fail($sformatf("%s %0d seen, %s %0d expected", dl_acknak_nak ? "Nak" : "Ack", dl_acknak_seq,
                         acknak_value[acknak_head][10] ? "Nak" : "Ack", acknak_value[acknak_head][9:0]));
        end
        if (core_cycle - acknak_origin[acknak_head] > latency_max) begin
          latency_max = core_cycle - acknak_origin[acknak_head];
        end
        acknak_head = (acknak_head + 1) % QUEUE_DEPTH;
        acknak_count--;
      end
    end

    if (ackd_count > 0 && ackd_due[ackd_head] < core_cycle) begin
      fail($sformatf("missing forwarded %s %0d", ackd_value[ackd_head][10] ? "Nak" : "Ack", ackd_value[ackd_head][9:0]));
      ackd_head = (ackd_head + 1) % QUEUE_DEPTH;
      ackd_count--;
    end
    if (dl_ackd_valid !== 1'b0) begin
      if (dl_ackd_valid !== 1'b1) begin
        fail("dl_ackd_valid unknown");
      end else if (ackd_count == 0 || ackd_due[ackd_head] != core_cycle) begin
        fail($sformatf("unexpected forwarded %s %0d", dl_ackd_nak ? "Nak" : "Ack", dl_ackd_seq));
      end else begin
        if ({dl_ackd_nak, dl_ackd_seq} !== ackd_value[ackd_head]) begin
          fail($sformatf("forwarded %s %0d seen, %s %0d expected", dl_ackd_nak ? "Nak" : "Ack", dl_ackd_seq,
                         ackd_value[ackd_head][10] ? "Nak" : "Ack", ackd_value[ackd_head][9:0]));
        end
        ackd_head = (ackd_head + 1) % QUEUE_DEPTH;
        ackd_count--;
      end
    end

    if (dl_acknak_valid === 1'b1) begin
      acknak_held = {dl_acknak_nak, dl_acknak_seq};
    end
    if (dl_ackd_valid === 1'b1) begin
      ackd_held = {dl_ackd_nak, dl_ackd_seq};
    end
    check_held("dl_acknak", {dl_acknak_nak, dl_acknak_seq}, acknak_held, acknak_held_before);
    check_held("dl_ackd", {dl_ackd_nak, dl_ackd_seq}, ackd_held, ackd_held_before);

    if (credit_deadline_active && core_cycle > credit_deadline_at) begin
      fail($sformatf("credit update for VC%0d type %0d waited too long behind other classes", credit_deadline_vc,
                     credit_deadline_type));
      credit_deadline_active = 1'b0;
    end
    if (dl_fc_valid !== 1'b0) begin
      if (dl_fc_valid !== 1'b1) begin
        fail("dl_fc_valid unknown");
      end else begin
        check_credit_update();
      end
    end
  endtask

  task automatic check_held(string name, logic [10:0] seen, logic [10:0] held, logic [10:0] earlier);
    if (seen === held || (core_cycle <= south_settle_end && seen === earlier)) begin
      return;
    end
    fail($sformatf("%s_nak/seq read %0d/%0d between pulses, %0d/%0d expected", name, seen[10], seen[9:0], held[10],
                   held[9:0]));
  endtask

  // A credit update may stand for several releases of its class, but never skips a link start update
  // and never goes back.
  task automatic check_credit_update();
    int first;
    int match;
    first = -1;
    match = -1;
    for (int index = credit_base; index < credit_limit; index++) begin
      if (!credit_done[index] && credit_expected[index][24] == dl_fc_vc && credit_expected[index][23:22] == dl_fc_type) begin
        if (first < 0) begin
          first = index;
        end
        if (credit_expected[index][19:12] == dl_fc_hdr && credit_expected[index][11:0] == dl_fc_data) begin
          match = index;
          break;
        end
      end
    end
    if (match < 0) begin
      fail($sformatf("unexpected credit update VC%0d type %0d header %0d data %0d", dl_fc_vc, dl_fc_type, dl_fc_hdr, dl_fc_data));
      return;
    end
    for (int index = first; index < match; index++) begin
      if (!credit_done[index] && credit_expected[index][24] == dl_fc_vc && credit_expected[index][23:22] == dl_fc_type) begin
        if (credit_expected[index][31]) begin
          fail($sformatf("link start credit update VC%0d type %0d skipped", dl_fc_vc, dl_fc_type));
        end
        credit_done[index] = 1'b1;
      end
    end
    if (credit_expected[match][31]) begin
      $display("LINK START UPDATE phase %0d cycle %0d: VC%0d type %0d header %0d data %0d", phase_number, core_cycle,
               dl_fc_vc, dl_fc_type, dl_fc_hdr, dl_fc_data);
      for (int index = credit_base; index < match; index++) begin
        if (!credit_done[index] && credit_expected[index][31]) begin
          fail($sformatf("link start credit update VC%0d type %0d out of order", dl_fc_vc, dl_fc_type));
          break;
        end
      end
    end
    credit_done[match] = 1'b1;
    advance_credit_base();
    if (credit_deadline_active && dl_fc_vc == credit_deadline_vc && dl_fc_type == credit_deadline_type) begin
      credit_deadline_active = 1'b0;
    end
  endtask

  // East checks

  task automatic check_gapless();
    if (gapless_target[0] >= 0 && data_index < gapless_target[0] && data_ready_history[1]
        && sw_data_valid !== 1'b1) begin
      fail($sformatf("no sw_data beat two cycles after sw_data_ready was 1, flit %0d of %0d waiting", data_index,
                     gapless_target[0]));
    end
    if (gapless_target[1] >= 0 && header_index < gapless_target[1] && header_ready_history[1]
        && sw_hdr_valid !== 1'b1) begin
      fail($sformatf("no descriptor two cycles after sw_hdr_ready was 1, descriptor %0d of %0d waiting", header_index,
                     gapless_target[1]));
    end
    if (gapless_target[2] >= 0 && message_index < gapless_target[2] && message_ready_history[1]
        && sw_msg_valid !== 1'b1) begin
      fail($sformatf("no message two cycles after sw_msg_ready was 1, message %0d of %0d waiting", message_index,
                     gapless_target[2]));
    end
  endtask

  task automatic check_east();
    check_gapless();
    if (sw_data_valid === 1'b1) begin
      if (!data_ready_history[1]) begin
        fail("sw_data_valid two cycles after sw_data_ready was low");
      end
      check_data_beat();
      if (rate_active) begin
        if (rate_first < 0) begin
          rate_first = core_cycle;
        end
        rate_last = core_cycle;
        rate_beats++;
      end
    end else if (sw_data_valid !== 1'b0) begin
      fail("sw_data_valid unknown");
    end

    if (drain_active) begin
      while (drain_sure < header_limit && beat3_cycle[int'(header_expected[drain_sure][271:256]) % MAX_SENDS] >= 0
             && beat3_cycle[int'(header_expected[drain_sure][271:256]) % MAX_SENDS] + DRAIN_LATENCY <= core_cycle) begin
        drain_sure++;
      end
      if (drain_sure > header_index && header_ready_history[1]) begin
        drain_eligible++;
        if (sw_hdr_valid === 1'b1) begin
          drain_moved++;
        end else begin
          fail($sformatf("no descriptor while %0d were due and sw_hdr_ready was high", drain_sure - header_index));
        end
      end
    end
    if (sw_hdr_valid === 1'b1) begin
      if (!header_ready_history[1]) begin
        fail("sw_hdr_valid two cycles after sw_hdr_ready was low");
      end
      check_descriptor();
    end else if (sw_hdr_valid !== 1'b0) begin
      fail("sw_hdr_valid unknown");
    end

    if (ahead_active) begin
      measure_ahead();
    end

    if (sw_msg_valid === 1'b1) begin
      if (!message_ready_history[1]) begin
        fail("sw_msg_valid two cycles after sw_msg_ready was low");
      end
      check_message();
    end else if (sw_msg_valid !== 1'b0) begin
      fail("sw_msg_valid unknown");
    end
    close_gapless();
  endtask

  task automatic check_data_beat();
    if (data_beat == 0) begin
      while (data_index < data_limit && data_expected[data_index][31]
             && sw_data !== beat_memory[4 * int'(data_expected[data_index][30:0])]) begin
        data_index++;
      end
      if (data_index >= data_limit) begin
        fail("unexpected flit on sw_data");
        return;
      end
    end
    if (data_beat == 0) begin
      kept_count++;
    end
    if (sw_data_sof !== (data_beat == 0)) begin
      fail($sformatf("sw_data_sof %b on beat %0d of forwarded flit %0d", sw_data_sof, data_beat, data_index));
    end
    if (sw_data !== beat_memory[4 * int'(data_expected[data_index][30:0]) + data_beat]) begin
      fail($sformatf("sw_data beat %0d of forwarded flit %0d (case flit %0d) differs", data_beat, data_index,
                     data_expected[data_index][30:0]));
    end
    data_beat++;
    if (data_beat == 4) begin
      data_beat = 0;
      data_index++;
    end
  endtask

  task automatic check_descriptor();
    while (header_index < header_limit && header_expected[header_index][272]
           && sw_hdr !== header_expected[header_index][255:0]) begin
      header_index++;
    end
    if (header_index >= header_limit) begin
      fail($sformatf("unexpected descriptor %h", sw_hdr));
      return;
    end
    if (sw_hdr !== header_expected[header_index][255:0]) begin
      fail($sformatf("descriptor %0d is %h, expected %h", header_index, sw_hdr, header_expected[header_index][255:0]));
    end
    last_descriptor = sw_hdr;
    if (owned_active) begin
      int index;
      index = 3 * int'(sw_hdr[2]) + int'(sw_hdr[1:0]);
      owned_header[index]++;
      owned_data[index] += sw_hdr[5] ? (int'(sw_hdr[16:6]) + 3) / 4 : 0;
    end
    header_index++;
  endtask

  // Flits already on sw_data past the one that holds the first payload DW of the next descriptor to come
  task automatic measure_ahead();
    for (int index = header_index; index < header_limit && index < header_index + 8; index++) begin
      if (header_expected[index][5]) begin
        int ahead;
        ahead = int'(8'(kept_count - 1 - int'(header_expected[index][24:17])));
        if (ahead < 128 && ahead > ahead_max) begin
          ahead_max = ahead;
        end
        break;
      end
    end
  endtask

  task automatic check_message();
    if (message_index >= message_limit) begin
      fail($sformatf("unexpected error message type %0d", sw_msg_type));
      return;
    end
    if (sw_msg_type !== message_expected[message_index][1:0]) begin
      fail($sformatf("error message type %0d, expected %0d", sw_msg_type, message_expected[message_index][1:0]));
    end
    // A message with a cycle is due a fixed number of cycles after beat 3 of a given send.
    if (message_expected[message_index][31]) begin
      int send;
      longint due;
      send = int'(message_expected[message_index][27:16]);
      due = beat3_cycle[send % MAX_SENDS] + longint'(message_expected[message_index][15:8]);
      if (beat3_cycle[send % MAX_SENDS] < 0 || core_cycle != due) begin
        fail($sformatf("error message type %0d in cycle %0d, due in cycle %0d (%0d after beat 3 of send %0d)",
                       sw_msg_type, core_cycle, due, message_expected[message_index][15:8], send));
      end else begin
        $display("MESSAGE TIMING phase %0d: type %0d %0d cycles after beat 3 of send %0d", phase_number, sw_msg_type,
                 message_expected[message_index][15:8], send);
      end
    end
    message_index++;
  endtask

  task automatic close_gapless();
    if (gapless_target[0] >= 0 && data_index >= gapless_target[0]) gapless_target[0] = -1;
    if (gapless_target[1] >= 0 && header_index >= gapless_target[1]) gapless_target[1] = -1;
    if (gapless_target[2] >= 0 && message_index >= gapless_target[2]) gapless_target[2] = -1;
  endtask

  // Core clock process: drive inputs and check outputs at the falling edge

  always @(negedge core_clk) begin
    if (!finished) begin
      core_cycle++;
      if (core_cycle > WATCHDOG_CYCLES && real'(core_cycle) * period_ns > WATCHDOG_NS) begin
        fail("watchdog: the run did not finish");
        finish_run();
      end
      sw_fc_release_valid = 1'b0;

      if (core_outputs_held()) begin
        if (flush_pending) begin
          flush_pending = 1'b0;
          flush_core(flush_entry);
          load_limits(flush_program_counter);
        end
        if (sw_data_valid !== 1'b0 || sw_hdr_valid !== 1'b0 || sw_msg_valid !== 1'b0 || dl_acknak_valid !== 1'b0
            || dl_ackd_valid !== 1'b0 || dl_fc_valid !== 1'b0) begin
          fail($sformatf("a valid output is not 0 %0d edges after core_rst_n %s", core_rst_n ? core_edges - core_rise_edge
                         : core_edges - core_fall_edge, core_rst_n ? "rose" : "fell"));
        end
      end

      if (!core_rst_n) begin
        phy_rx_valid = 1'b0;
        if (started) begin
          if (!core_outputs_held()) begin
            check_south();
            check_east();
          end
          run_sequencer();
        end
      end else begin
        if (started) begin
          check_south();
          check_east();
          run_sequencer();
        end
        drive_west();
      end

      // Ready for this cycle, kept two cycles for the checks; it runs on in reset too
      sw_data_ready = next_ready(0);
      sw_hdr_ready = next_ready(1);
      sw_msg_ready = message_drain_target >= 0 ? next_ready(2) : message_mode != 0;
      data_ready_history = {data_ready_history[0], sw_data_ready};
      header_ready_history = {header_ready_history[0], sw_hdr_ready};
      message_ready_history = {message_ready_history[0], sw_msg_ready};
    end
  end

  // Ring engine and checker

  typedef enum int {RING_IDLE, RING_SEND_HEADER, RING_SEND_DATA, RING_SEND_AGAIN, RING_SEND_AGAIN_DATA,
                    RING_WAIT_RESPONSE} ring_state_t;
  ring_state_t ring_state = RING_IDLE;
  logic [31:0] access_header;
  logic [31:0] access_data;
  logic [31:0] access_expected;
  logic [31:0] access_flags;
  logic [31:0] access_extra;
  int access_timer = 0;
  logic [31:0] remembered_read = '0;
  bit response_open = 1'b0;
  logic [31:0] response_header;
  bit predicted_valid [4];
  logic [31:0] predicted_word [4];
  int traffic_left = 0;
  int traffic_idle = 0;
  bit packet_open = 1'b0;
  logic [31:0] packet_data;
  int ring_quiet = 0;
  int release_age = 0;
  int probe_edge = 0;
  int access_edge = 0;
  logic [1:0] last_status = 2'b00;
  logic [1:0] previous_status = 2'b00;

  task automatic ring_check_output(int slot);
    if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
      fail("ring_out_valid unknown");
    end
    if (predicted_valid[slot]) begin
      if (ring_out_valid !== 1'b1 || ring_out_data !== predicted_word[slot]) begin
        fail($sformatf("ring pass-through word %h missing (seen %b %h)", predicted_word[slot], ring_out_valid, ring_out_data));
      end
      if (response_open) begin
        fail("ring response data word displaced by pass-through traffic");
        response_open = 1'b0;
      end
    end else if (response_open) begin
      if (ring_out_valid !== 1'b1) begin
        fail("ring response data word missing");
      end else begin
        check_response_data(ring_out_data);
      end
      response_open = 1'b0;
      ring_state = RING_IDLE;
      ring_busy = 1'b0;
    end else if (ring_out_valid === 1'b1) begin
      if (ring_state != RING_WAIT_RESPONSE) begin
        fail($sformatf("unexpected ring word %h", ring_out_data));
      end else if (access_flags[4]) begin
        fail($sformatf("ring response %h to request %h, which the node must have lost", ring_out_data, access_header));
      end else begin
        check_response_header(ring_out_data);
        response_header = ring_out_data;
        last_status = ring_out_data[19:18];
        response_open = 1'b1;
      end
    end
    predicted_valid[slot] = 1'b0;
  endtask

  function automatic logic [31:0] random_packet_header();
    logic [1:0] kind;
    logic [4:0] destination;
    kind = 2'($urandom % 4);
    destination = 5'($urandom % 32);
    if (!kind[1] && destination == NODE_ID) begin
      destination = destination + 5'd1;
    end
    return {kind, destination, 5'($urandom % 32), 2'($urandom % 4), 6'($urandom % 64), 12'($urandom % 4096)};
  endfunction

  task automatic ring_drive_word(logic [31:0] word, bit pass);
    ring_in_valid = 1'b1;
    ring_in_data = word;
    predicted_valid[(ring_cycle + 2) % 4] = pass;
    predicted_word[(ring_cycle + 2) % 4] = word;
  endtask

  task automatic check_response_header(logic [31:0] word);
    logic [1:0] kind;
    kind = {1'b1, access_header[30]};
    if (word[31:30] !== kind || word[29:25] !== access_header[24:20] || word[24:20] !== NODE_ID
        || word[17:12] !== access_header[17:12] || word[11:0] !== access_header[11:0]) begin
      fail($sformatf("ring response header %h does not answer request %h", word, access_header));
    end
    if (word[19:18] !== access_flags[2:1] && !(access_flags[3] && word[19:18] === 2'b01)) begin
      fail($sformatf("ring response status %0d, expected %0d (request %h)", word[19:18], access_flags[2:1], access_header));
    end
    if (access_flags[3]) begin
      $display("RING STATUS phase %0d cycle %0d: request %h answered with status %0d", phase_number, core_cycle,
               access_header, word[19:18]);
    end
  endtask

  task automatic check_response_data(logic [31:0] word);
    logic [31:0] expected;
    logic [31:0] mask;
    mask = access_flags[7] ? access_extra : 32'hFFFF_FFFF;
    expected = access_header[30] ? 32'd0 : access_expected;
    // A read can be kept unchecked and a later one expected at a multiple of it, for counts that only
    // the timing inside the block fixes.
    if (access_flags[9]) begin
      remembered_read = word & mask;
      return;
    end
    if (access_flags[10]) begin
      expected = remembered_read * access_expected;
    end
    // A read after a write whose answer was left open: the written value if the write was answered OK,
    // the old one if it was answered with an error
    if (access_flags[11]) begin
      expected = previous_status == 2'b00 ? access_extra : access_expected;
    end
    if (response_header[19:18] == 2'b01 && access_flags[3]) begin
      expected = 32'd0;
      mask = 32'hFFFF_FFFF;
    end
    if ((word & mask) !== (expected & mask)
        && !(access_flags[6] && !access_header[30] && response_header[19:18] != 2'b01 && word === access_extra)) begin
      fail($sformatf("ring response data %h, expected %h (mask %h) for request %h", word, expected, mask, access_header));
    end
    if (access_flags[12]) begin
      report_landing(word);
    end
  endtask

  // A header log status read after a timed write of ECRC Check Enable that lands while a TLP passes. The
  // same write cleared Multiple Header Recording Enable while the header queue showed a poisoned descriptor
  // in each of six cycles, so the entries held count the read-outs ahead of the change. With bit 30 set the
  // write set that enable instead, and the log, empty at the start, holds the first read-out and those from
  // the change on. With bit 31 set a checked TLP's ECRC error is logged too. Whether the TLP was checked is
  // taken from the ECRC verdict of its descriptor, the last one on sw_hdr before this read, and not from the
  // expected landing, because a late or early landing moves both the verdict and the count. The extra word
  // also gives, in cycles from the TLP's start at its header slot, the landing [7:0], the TLP's last beat at
  // the gate [15:8] and its ECRC result at the header queue [23:16]. The read-outs start [29:26] cycles
  // ahead of the landing, and with bit 24 set they skip one cycle after the third, the cycle in which the
  // write is meant to land. Bit 25 is the written ECRC Check Enable.
  task automatic report_landing(logic [31:0] word);
    int offsets [7];
    int position;
    int first;
    int count;
    bit open_below;
    bit open_above;
    bit checked;
    int earliest;
    int latest;
    int last_beat;
    int result;
    longint tlp_start;
    longint low;
    longint high;
    string place;
    string seen;
    string seen_cycles;
    int key;
    for (int index = 0; index < 6; index++) begin
      offsets[index] = index + (access_extra[24] && index >= 3 ? 1 : 0);
    end
    offsets[6] = 1000;
    position = int'($signed(access_extra[7:0]));
    first = position - int'(access_extra[29:26]);
    count = int'(word[5:0]) - int'(access_extra[31] && last_descriptor[4]);
    if (access_extra[30]) begin
      count = 7 - count;
    end
    last_beat = int'(access_extra[15:8]);
    result = int'(access_extra[23:16]);
    if (count > 6) begin
      count = 6;
    end else if (count < 0) begin
      count = 0;
    end
    // One read-out is logged either way where none or one came before the change: the first error enters
    // an empty log with the enable clear.
    open_below = count <= 1;
    open_above = count == 6;
    earliest = open_below ? -1000 : first + offsets[count - 1] + 1;
    latest = first + offsets[count];

    // The TLP is checked by the value that stands when its start is served in cycle 0, so its verdict
    // says on which side of that cycle the write applied.
    checked = last_descriptor[4];
    if (checked == access_extra[25] && latest > 0) begin
      latest = 0;
      open_above = 1'b0;
    end else if (checked != access_extra[25] && earliest < 1) begin
      earliest = 1;
      open_below = 1'b0;
    end
    if (earliest > latest) begin
      fail($sformatf("the header log (%0d entries) and the TLP's ECRC verdict (%0d) give no common landing cycle",
                     word[5:0], checked));
      return;
    end
    if (latest <= 0) begin
      place = latest == 0 ? "at the latest with the TLP's start at its header slot" : "before the TLP's start";
    end else if (earliest > 0 && latest <= last_beat) begin
      place = "while the TLP's beats pass the verdict gate";
    end else if (earliest > last_beat && latest < result) begin
      place = "after the TLP's last beat and before its ECRC result";
    end else if (earliest == result && latest == result) begin
      place = "with the TLP's ECRC result at the header queue";
    end else if (earliest > result) begin
      place = "after the TLP's ECRC result";
    end else begin
      place = "across two of these steps";
    end
    $display("ECRC ENABLE LANDING phase %0d: %0d read-outs logged before the write took effect, so it applies from cycle %0d%s of the TLP (beats at the gate in cycles 0 to %0d, ECRC result in cycle %0d), %s",
             phase_number, count, earliest, latest == earliest ? "" : $sformatf(" or %0d", latest), last_beat,
             result, place);

    // Cycles as counted by the bench, against the window of the write's ring phase. Edge K+4 is the core
    // edge at which a synchronizer that resolves at once hands the write to the configuration flops; a
    // toggle that meets the flop's hold or setup window moves it to K+3 or K+5, which only silicon does.
    if (landing_seen < 0) begin
      fail("landing read without a timed ring write ahead of it");
      return;
    end
    tlp_start = landing_target - position;
    low = tlp_start + earliest;
    high = tlp_start + latest;
    if (open_below) begin
      seen = $sformatf("edge K+%0d or earlier", high - landing_seen + 4);
      seen_cycles = $sformatf("cycle %0d or earlier", high);
    end else if (open_above) begin
      seen = $sformatf("edge K+%0d or later", low - landing_seen + 4);
      seen_cycles = $sformatf("cycle %0d or later", low);
    end else if (low == high) begin
      seen = $sformatf("edge K+%0d", low - landing_seen + 4);
      seen_cycles = $sformatf("cycle %0d", low);
    end else begin
      seen = $sformatf("edge K+%0d or K+%0d", low - landing_seen + 4, high - landing_seen + 4);
      seen_cycles = $sformatf("cycle %0d or %0d", low, high);
    end
    if (open_below || open_above || low < landing_seen - 1 || high > landing_seen + 1) begin
      fail($sformatf("ECRC Check Enable write applies from core %s, outside the interface's window of edges K+3 to K+5 for its ring phase (%s)",
                     seen, seen_cycles));
    end
    if (open_below || open_above || low > landing_seen || high < landing_seen) begin
      fail($sformatf("ECRC Check Enable write applies from core %s, not from edge K+4, where the simulator's synchronizer takes the toggle (%s, not %0d)",
                     seen, seen_cycles, landing_seen));
    end
    if (open_below) begin
      earliest = -3000;
    end else if (open_above) begin
      earliest = 3000;
    end
    key = alignment_key(access_extra[25], access_extra[24], earliest);
    alignment_cases[key] = alignment_cases.exists(key) ? alignment_cases[key] + 1 : 1;
  endtask

  // Ring write landing
  // The node samples the data word of a request at ring edge t_L and flips its request toggle three ring
  // cycles later. A core edge exactly at the toggle's edge still samples the old value, so the synchronizer
  // takes the toggle at the first core edge after it (always the first in a zero-delay simulation). The
  // request is captured two edges later and the configuration flops take the write at the edge after that,
  // core edge K + 4 after t_L. The write applies from the cycle whose falling edge follows that edge.

  function automatic longint floor_div(longint value, longint divisor);
    return value >= 0 ? value / divisor : -((divisor - 1 - value) / divisor);
  endfunction

  // First edge of a grid strictly after a time
  function automatic longint edge_after(int kind, longint time_ps);
    return edge_first[kind] + (floor_div(time_ps - edge_first[kind], edge_period[kind]) + 1) * edge_period[kind];
  endfunction

  function automatic longint write_landing(longint sample_ps);
    longint landing_edge;
    landing_edge = edge_after(CORE_RISE, sample_ps + 3 * edge_period[RING_RISE]) + 3 * edge_period[CORE_RISE];
    return floor_div(landing_edge - edge_first[CORE_FALL], edge_period[CORE_FALL]) + 2;
  endfunction

  // Landing of a timed write posted at the falling edge of core cycle post_cycle, or -1 where none can be
  // given. The engine takes a post at its next falling edge only when it is idle with no packet open and no
  // probe due. A falling ring edge at the post's own edge gives none, because the core and ring processes
  // then race on ring_post.
  function automatic longint predict_landing(longint post_cycle);
    longint post_ps;
    longint header_ps;
    if (edge_count[CORE_RISE] < 2 || edge_count[CORE_FALL] < 2 || edge_count[RING_RISE] < 2
        || edge_count[RING_FALL] < 2) begin
      return -1;
    end
    if (ring_state != RING_IDLE || ring_post || ring_busy || packet_open || probe_edge != 0 || ring_release_post
        || traffic_post || traffic_left > 0 || access_edge != 0 || !ring_rst_n) begin
      return -1;
    end
    post_ps = edge_first[CORE_FALL] + (post_cycle - 1) * edge_period[CORE_FALL];
    header_ps = edge_after(RING_FALL, post_ps);
    if (header_ps - edge_period[RING_FALL] == post_ps) begin
      return -1;
    end
    return write_landing(edge_after(RING_RISE, header_ps + edge_period[RING_FALL]));
  endfunction

  function automatic longint find_post(longint target);
    longint landing;
    for (longint post = core_cycle; post <= target; post++) begin
      landing = predict_landing(post);
      if (landing == target) begin
        return post;
      end
      if (landing > target) begin
        break;
      end
    end
    return -1;
  endfunction

  // The data word of a timed write goes out now and is sampled at the next rising ring edge.
  task automatic check_timed_slot();
    landing_seen = write_landing(edge_after(RING_RISE, now_ps()));
    if (landing_seen != landing_target) begin
      fail($sformatf("timed ring write applies from cycle %0d, aligned to cycle %0d", landing_seen, landing_target));
    end
  endtask

  always @(negedge ring_clk) begin
    int slot;
    if (!finished) begin
      ring_cycle++;
      slot = ring_cycle % 4;
      ring_in_valid = 1'b0;
      ring_in_data = '0;

      // The ring reset is released at a falling ring clock edge, so the edges after it can be counted.
      if (ring_release_post) begin
        ring_release_post = 1'b0;
        ring_rst_n = 1'b1;
        ring_rise_edge = ring_edges;
        release_age = 0;
        probe_edge = ring_probe_post;
        access_edge = access_edge_post;
      end

      if (ring_outputs_held() && ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid is not 0 %0d edges after ring_rst_n %s", ring_rst_n ? ring_edges - ring_rise_edge
                       : ring_edges - ring_fall_edge, ring_rst_n ? "rose" : "fell"));
      end

      if (!ring_rst_n && !ring_outputs_held()) begin
        // The reset has not reached the node yet: words already sent still pass, nothing new is sent.
        if (started) begin
          ring_check_output(slot);
        end
      end else if (!ring_rst_n) begin
        for (int index = 0; index < 4; index++) begin
          predicted_valid[index] = 1'b0;
        end
        packet_open = 1'b0;
        response_open = 1'b0;
        ring_quiet = 0;
        if (ring_state != RING_IDLE && ring_state != RING_SEND_HEADER) begin
          if (!access_flags[5]) begin
            fail($sformatf("ring access %h cut by the ring reset", access_header));
          end
          ring_state = RING_IDLE;
          ring_busy = 1'b0;
        end
      end else begin
        ring_quiet++;
        ring_check_output(slot);

        // Requests from the sequencer; one posted with an edge number waits until its header meets that
        // rising edge after the release
        if (ring_post && ring_state == RING_IDLE && (access_edge == 0 || release_age >= access_edge - 1)) begin
          access_header = ring_post_header;
          access_data = ring_post_data;
          access_expected = ring_post_expected;
          access_flags = ring_post_flags;
          access_extra = ring_post_extra;
          access_edge = 0;
          previous_status = last_status;
          ring_post = 1'b0;
          ring_busy = 1'b1;
          ring_state = RING_SEND_HEADER;
          access_timer = 0;
        end
        if (traffic_post) begin
          traffic_left = traffic_post_count;
          traffic_idle = traffic_post_idle;
          traffic_post = 1'b0;
        end

        // Input drive; packets never split and nothing is sent in the first cycles after reset
        // A probe packet has its header sampled at rising edge probe_edge after the release. The node takes
        // words from the fifth edge on, so an earlier probe is lost together with its data word.
        if (probe_edge > 0 && release_age == probe_edge - 1) begin
          ring_drive_word({2'b10, NODE_ID + 5'd1, NODE_ID, 2'b00, 6'(probe_edge), 12'h5A4}, probe_edge >= 5);
        end else if (probe_edge > 0 && release_age == probe_edge) begin
          ring_drive_word(32'hC0DE_0000 + 32'(probe_edge), probe_edge >= 5);
          probe_edge = 0;
        end else if (packet_open) begin
          ring_drive_word(packet_data, 1'b1);
          packet_open = 1'b0;
        end else begin
          case (ring_state)
            RING_SEND_HEADER: begin
              ring_drive_word(access_header, 1'b0);
              ring_state = RING_SEND_DATA;
            end
            RING_SEND_DATA: begin
              ring_drive_word(access_header[30] ? access_data : 32'd0, 1'b0);
              if (access_flags[13]) begin
                check_timed_slot();
              end
              ring_state = access_flags[8] ? RING_SEND_AGAIN : RING_WAIT_RESPONSE;
            end
            RING_SEND_AGAIN: begin
              ring_drive_word({access_header[31:18], access_header[17:12] + 6'd1, access_header[11:0]}, 1'b0);
              ring_state = RING_SEND_AGAIN_DATA;
            end
            RING_SEND_AGAIN_DATA: begin
              ring_drive_word(access_header[30] ? ~access_data : 32'd0, 1'b0);
              ring_state = RING_WAIT_RESPONSE;
            end
            default: begin
              if (ring_quiet > 4 && traffic_left > 0 && ($urandom % 100) >= traffic_idle) begin
                logic [31:0] word;
                word = random_packet_header();
                ring_drive_word(word, 1'b1);
                packet_data = $urandom;
                packet_open = 1'b1;
                traffic_left--;
              end
            end
          endcase
        end

        release_age++;

        // Response wait
        if (ring_state == RING_WAIT_RESPONSE && !response_open) begin
          access_timer++;
          if (access_flags[5]) begin
            if (access_timer > RING_SILENCE) begin
              ring_state = RING_IDLE;
              ring_busy = 1'b0;
            end
          end else if (access_timer > RING_TIMEOUT) begin
            fail($sformatf("no ring response to request %h", access_header));
            ring_state = RING_IDLE;
            ring_busy = 1'b0;
          end
        end
      end
    end
  end

  // Start-up: load the run, hold both resets, then let the sequencer go

  string file_names [6] = '{"beats.hex", "commands.hex", "data.hex", "headers.hex", "credits.hex", "messages.hex"};

  initial begin
    string directory;
    #0.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_fall_edge = core_edges;
    ring_fall_edge = ring_edges;
    for (int index = 0; index < MAX_SENDS; index++) begin
      beat3_cycle[index] = -1;
    end
    for (int index = 0; index < MAX_CREDITS; index++) begin
      credit_done[index] = 1'b0;
    end
    for (int index = 0; index < 4; index++) begin
      predicted_valid[index] = 1'b0;
      predicted_word[index] = '0;
    end
    for (int index = 0; index < MAX_COMMANDS; index++) begin
      command_memory[index] = '0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $fatal(1, "no run named");
    end
    directory = {"tests/cases/", test_name, "/"};
    foreach (file_names[index]) begin
      if (!file_present({directory, file_names[index]})) begin
        $display("BENCH FAIL: case file %s%s missing", directory, file_names[index]);
        $fatal(1, "case file missing");
      end
    end
    $readmemh({directory, "beats.hex"}, beat_memory);
    $readmemh({directory, "commands.hex"}, command_memory);
    $readmemh({directory, "data.hex"}, data_expected);
    $readmemh({directory, "headers.hex"}, header_expected);
    $readmemh({directory, "credits.hex"}, credit_expected);
    $readmemh({directory, "messages.hex"}, message_expected);
    wait_left = wait_of(command_memory[0]);
    load_limits(0);
    for (int index = 0; index < MAX_COMMANDS && op_of(command_memory[index]) != OP_END; index++) begin
      logic [31:0] flags;
      logic [31:0] extra;
      flags = argument(command_memory[index], 3);
      extra = argument(command_memory[index], 4);
      if (op_of(command_memory[index]) == OP_RING_ACCESS && flags[12]) begin
        alignment_declared[alignment_key(extra[25], extra[24], int'($signed(extra[7:0])))] = 1'b1;
      end
    end

    repeat (10) @(negedge core_clk);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    core_rise_edge = core_edges;
    ring_rise_edge = ring_edges;
    repeat (6) @(negedge core_clk);
    $display("CLOCKS core_clk period %0d ps (high %0d ps), ring_clk period %0d ps (high %0d ps)", edge_period[CORE_RISE],
             edge_high(CORE_RISE, CORE_FALL), edge_period[RING_RISE], edge_high(RING_RISE, RING_FALL));
    started = 1'b1;
  end

endmodule

// Simulation time in ps for the testbench
module rxc_tb_time;
  timeunit 1ps;
  timeprecision 1ps;

  function automatic longint now_ps();
    return longint'($time);
  endfunction

endmodule
