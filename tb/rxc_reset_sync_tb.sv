// Unit testbench of rxc_reset_sync: rst_n moved at random times with the clock running.
`timescale 1ns/1ps

module rxc_reset_sync_tb;

  localparam realtime PERIOD = 2.0;
  localparam realtime GUARD = 0.02;
  localparam realtime SETTLE = 0.01;
  localparam int TRIALS = 4000;
  localparam int MAX_FAILURES = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic rst;

  rxc_reset_sync dut (
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst)
  );

  // Rising edges at 1, 3, 5 ns and so on
  always #(PERIOD / 2.0) clk = ~clk;

  int failures = 0;
  bit checking = 1'b0;
  longint edges = 0;
  longint fall_edge = 0;
  longint rise_edge = 0;
  realtime edge_time = -1.0;
  logic rst_before = 1'bx;

  // Counts of what the trials exercised
  int asserted_checks = 0;
  int release_checks = 0;
  int short_pulses = 0;
  int early_reasserts = 0;

  task automatic fail(string message);
    failures++;
    $display("RESET SYNC FAIL at %0.3f ns, edge %0d: %s", $realtime, edges, message);
    if (failures >= MAX_FAILURES) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    $display("reset sync trials %0d: %0d checks in reset, %0d exact releases, %0d pulses shorter than a period, %0d reasserts before the release",
             TRIALS, asserted_checks, release_checks, short_pulses, early_reasserts);
    if (failures == 0 && (release_checks < TRIALS / 4 || short_pulses < TRIALS / 8 || early_reasserts < TRIALS / 20)) begin
      fail("the trials did not exercise every case");
    end
    if (failures == 0) begin
      $display("RESET SYNC PASS");
      $finish;
    end else begin
      $display("RESET SYNC FAIL (%0d failures)", failures);
      $fatal(1, "reset synchronizer unit bench failed");
    end
  endtask

  always @(posedge clk) begin
    edges++;
    edge_time = $realtime;
  end

  // The output may only move at a rising clock edge.
  always @(rst) begin
    if (checking && $realtime != edge_time) begin
      fail($sformatf("rst moved to %b between clock edges", rst));
    end
  end

  // Checks just after each rising edge; rst_n never moves within GUARD of an edge.
  always @(posedge clk) begin
    longint since_fall;
    longint since_rise;
    #(SETTLE);
    if (checking) begin
      since_fall = edges - fall_edge;
      since_rise = edges - rise_edge;
      if (rst !== 1'b0 && rst !== 1'b1) begin
        fail("rst unknown");
      end else if (!rst_n) begin
        if (since_fall >= 2) begin
          asserted_checks++;
          if (rst !== 1'b1) fail($sformatf("rst is 0 at edge %0d after rst_n fell", since_fall));
        end
      end else if (since_fall >= 2 && since_rise < 4) begin
        asserted_checks++;
        if (rst !== 1'b1) fail($sformatf("rst is 0 at edge %0d after rst_n rose", since_rise));
      end else if (since_rise == 4 && since_fall >= 4) begin
        release_checks++;
        if (rst_before !== 1'b1 || rst !== 1'b0) begin
          fail($sformatf("rst went %b to %b at edge 4 after rst_n rose, 1 to 0 expected", rst_before, rst));
        end
      end else if (since_rise > 4) begin
        if (rst !== 1'b0) fail($sformatf("rst is 1 at edge %0d after rst_n rose", since_rise));
      end
      rst_before = rst;
    end
  end

  // A time at least GUARD away from every rising edge
  function automatic realtime clear_of_edges(realtime moment);
    realtime phase;
    phase = moment - PERIOD * $floor(moment / PERIOD);
    if (phase > PERIOD / 2.0 - GUARD && phase < PERIOD / 2.0 + GUARD) begin
      return moment + 2.0 * GUARD;
    end
    return moment;
  endfunction

  task automatic wait_until(realtime moment);
    moment = clear_of_edges(moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  function automatic realtime random_time(realtime shortest, realtime longest);
    return shortest + (longest - shortest) * ($urandom % 100000) / 100000.0;
  endfunction

  initial begin
    realtime low_time;
    realtime high_time;

    // First reset: everything starts unknown
    wait_until(0.3);
    rst_n = 1'b0;
    fall_edge = edges;
    wait_until(6.4);
    rst_n = 1'b1;
    rise_edge = edges;
    wait_until(20.5);
    checking = 1'b1;
    rst_before = rst;

    for (int trial = 0; trial < TRIALS; trial++) begin
      case ($urandom % 8)
        0, 1: low_time = random_time(0.05, PERIOD - 0.05);
        2, 3, 4: low_time = random_time(PERIOD, 6.0 * PERIOD);
        default: low_time = random_time(6.0 * PERIOD, 20.0 * PERIOD);
      endcase
      case ($urandom % 4)
        0: high_time = random_time(0.05, 4.0 * PERIOD);
        default: high_time = random_time(4.5 * PERIOD, 12.0 * PERIOD);
      endcase

      rst_n = 1'b0;
      fall_edge = edges;
      if (low_time < PERIOD) begin
        short_pulses++;
      end
      wait_until($realtime + low_time);
      rst_n = 1'b1;
      rise_edge = edges;
      if (high_time < 3.0 * PERIOD) begin
        early_reasserts++;
      end
      wait_until($realtime + high_time);
    end

    #(10.0 * PERIOD);
    finish_run();
  end

endmodule
