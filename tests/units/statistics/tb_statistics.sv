`timescale 1ns/1ps

module tb_statistics;
  import parser_pkg::*;

  localparam int COUNTERS = 24;
  localparam longint LIMIT = 64'hFFFF_FFFF;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  cycle_t        core_cycle;
  mac_events_t   mac_events [PORTS];
  logic [7:0]    runt_event;
  logic [7:0]    port_clocked;
  logic          rejoin_clocked;
  logic [7:0]    result_valid;
  result_t       result [PORTS];
  logic [7:0]    end_valid;
  end_record_t   end_rec [PORTS];
  logic          req_valid;
  reg_request_t  req;
  logic          rsp_valid;
  reg_response_t rsp;

  always #10 clk = ~clk;

  statistics dut (.*);

  // Gate enables as at the gate cells, and the clocked flags one cycle behind them. While gating is
  // set they open and close at random, with the events driven regardless, as a held pulse would be.
  logic [7:0] port_gate = '1;
  logic       rejoin_gate = 1'b1;
  bit         gating;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      port_clocked   <= '1;
      rejoin_clocked <= 1'b1;
    end else begin
      port_clocked   <= port_gate;
      rejoin_clocked <= rejoin_gate;
    end

  for (genvar p = 0; p < PORTS; p++) begin : g_gate_check
    port_gate_checks #(.PORT(p), .CLOSURE(1'b0)) u_check (
      .clk              (clk),
      .rst_n            (rst_n),
      .gate_enable      (port_gate[p]),
      .lane_gate_enable (port_gate[p]),
      .gated_events     ({runt_event[p], mac_events[p].admission_drop, mac_events[p].abort, mac_events[p].giant,
                          mac_events[p].rx_error, mac_events[p].fcs_error, mac_events[p].frame_ok}),
      .counted_events   (dut.event_in[p][6:0]),
      .in_flight        (7'd0),
      .fifo_empty       (1'b1),
      .credit           (1'b0),
      .bw_valid         (1'b0)
    );
  end

  logic [6:0] no_frames [8] = '{default: '0};

  rejoin_gate_checks #(.CLOSURE(1'b0)) u_rejoin_check (
    .clk              (clk),
    .rst_n            (rst_n),
    .gate_enable      (rejoin_gate),
    .lane_gate_enable (port_gate),
    .alloc_valid      (8'd0),
    .lane_end_valid   (8'd0),
    .eng_res_valid    (4'd0),
    .eng_res_ready    (4'd0),
    .credit           (8'd0),
    .result_valid     (result_valid),
    .end_valid        (end_valid),
    .lane_held        (8'd0),
    .eng_held         (4'd0),
    .in_flight        (no_frames),
    .counted_results  (dut.result_in),
    .counted_ends     (dut.end_in)
  );

  // run settings
  int     seed;
  int     cycles;
  int     bad_model;
  int     density;
  int     gap_limit;
  int     focus;
  longint passed;
  longint failed;

  // reference counters
  longint model [PORTS][COUNTERS];

  // expected responses
  typedef struct {
    host_status_t status;
    logic [31:0]  data;
    longint       issued;
    logic [15:0]  address;
    logic         write;
  } expect_t;

  expect_t      expected [$];
  reg_request_t held;
  longint       held_issued;
  logic         held_valid;
  logic         clearing_ends;

  assign clearing_ends = dut.first_pass && dut.sweep == 8'(32 * (PORTS - 1) + COUNTERS - 1);
  longint  cycle_number;
  longint  longest;
  int      gap;
  int      outstanding;
  int      folds_seen;
  int      late_first;
  logic [31:0] last_data;

  task automatic check(input bit ok, input string what);
    if (ok)
      passed++;
    else begin
      failed++;
      if (failed <= 20)
        $display("FAIL cycle %0d: %s", cycle_number, what);
    end
  endtask

  function automatic longint saturate(longint value);
    return value > LIMIT ? LIMIT : value;
  endfunction

  // stimulus, driven on the falling edge
  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  task automatic drive_events();
    if (gating && chance(20))
      rejoin_gate = !rejoin_gate;
    if (!gating) begin
      port_gate   = '1;
      rejoin_gate = 1'b1;
    end
    for (int p = 0; p < PORTS; p++) begin
      mac_events[p] = '{frame_ok: chance(density), fcs_error: chance(density), rx_error: chance(density),
                        giant: chance(density), abort: chance(density),
                        admission_drop: chance(density), pause_sent: chance(density),
                        zero_pause_sent: chance(density), lost_start: chance(density),
                        disabled_drop: chance(density)};
      runt_event[p]   = chance(density);
      if (gating && chance(20))
        port_gate[p] = !port_gate[p];
      result_valid[p] = chance(density);
      end_valid[p]    = chance(density);
      result[p] = result_t'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
      result[p].parse.cls = frame_class_t'($urandom_range(7));
      if (chance(5))
        result[p].parse.header_cycle = cycle_t'($urandom);
      else
        result[p].parse.header_cycle = core_cycle - cycle_t'($urandom_range(140));
      end_rec[p] = end_record_t'($urandom);
      end_rec[p].status.length = chance(30) ? 11'd2047 : 11'($urandom_range(2000));
    end
  endtask

  task automatic quiet_events();
    for (int p = 0; p < PORTS; p++) begin
      mac_events[p]   = '0;
      result[p]       = '0;
      end_rec[p]      = '0;
    end
    runt_event   = '0;
    result_valid = '0;
    end_valid    = '0;
  endtask

  task automatic drive_request();
    int port;
    int index;
    req_valid = 1'b0;
    // now and then a new request in the very cycle of the response
    if ((outstanding > 0 && !(outstanding == 1 && rsp_valid && gap_limit == 0 && chance(50))) || gap > 0)
      return;
    port  = $urandom_range(PORTS - 1);
    index = chance(90) ? $urandom_range(COUNTERS - 1) : $urandom_range(63);
    req.write = chance(25);
    // the latency peak and byte counts, read and cleared as often as allowed
    if (focus) begin
      index     = $urandom_range(19, COUNTERS - 1);
      req.write = chance(50);
    end
    req.data    = $urandom;
    req.address = 16'h1000 + 16'(64 * port + index);
    if (chance(3))
      req.address = 16'($urandom);
    req_valid = 1'b1;
    outstanding++;
  endtask

  // model and scoreboard, on the rising edge
  always @(posedge clk) begin
    cycle_number++;
    if (!rst_n) begin
      core_cycle <= '0;
    end else begin
      core_cycle <= core_cycle + 1'b1;

      // responses
      if (rsp_valid) begin
        check(expected.size() == 1, "response without a request");
        if (expected.size() > 0) begin
          expect_t head;
          head = expected.pop_front();
          check(rsp.status == head.status, $sformatf("status %0d, expected %0d at %h", rsp.status,
                                                     head.status, head.address));
          check(rsp.data == head.data, $sformatf("data %h, expected %h at %h%s", rsp.data, head.data,
                                                 head.address, head.write ? " (clear)" : ""));
          if (cycle_number - head.issued > longest)
            longest = cycle_number - head.issued;
        end
        outstanding--;
        last_data = rsp.data;
        gap = $urandom_range(gap_limit);
      end else if (outstanding == 0 && gap > 0) begin
        gap--;
      end
      foreach (expected[i])
        check(cycle_number - expected[i].issued <= 300, "no response within 300 cycles");

      // A request sees the counts before this cycle's events. One that arrives during the
      // clearing pass after reset waits for its end, and sees the counts before the last
      // cycle of the pass. A bad address is answered at once.
      if (req_valid) begin
        held        = req;
        held_issued = cycle_number;
        held_valid  = 1'b1;
      end
      if (held_valid && (!dut.first_pass || clearing_ends || held.address[15:9] != 7'h08 ||
                         held.address[5:0] >= 6'(COUNTERS))) begin
        expect_t entry;
        int port;
        int index;
        port  = int'(held.address[8:6]);
        index = int'(held.address[5:0]);
        entry.issued  = held_issued;
        entry.address = held.address;
        entry.write   = held.write;
        held_valid    = 1'b0;
        if (held.address[15:9] != 7'h08 || index >= COUNTERS) begin
          entry.status = STATUS_BAD_ADDRESS;
          entry.data   = '0;
        end else begin
          entry.status = STATUS_OK;
          entry.data   = held.write ? 32'd0 : 32'(model[port][index]);
          if (held.write)
            model[port][index] = 0;
        end
        if (bad_model && !held.write && index == 9 && entry.status == STATUS_OK)
          entry.data = entry.data + 1;
        expected.push_back(entry);
      end

      // events
      for (int p = 0; p < PORTS; p++) begin
        logic [8:0] bits;
        cycle_t latency;
        bits = {mac_events[p].zero_pause_sent, mac_events[p].pause_sent, runt_event[p],
                mac_events[p].admission_drop, mac_events[p].abort, mac_events[p].giant,
                mac_events[p].rx_error, mac_events[p].fcs_error, mac_events[p].frame_ok} &
               {2'b11, {7{port_clocked[p]}}};
        for (int n = 0; n < 9; n++)
          if (bits[n])
            model[p][n] = saturate(model[p][n] + 1);
        if (mac_events[p].lost_start)
          model[p][22] = saturate(model[p][22] + 1);
        if (mac_events[p].disabled_drop)
          model[p][23] = saturate(model[p][23] + 1);
        if (result_valid[p] && rejoin_clocked) begin
          latency = core_cycle - result[p].parse.header_cycle;
          model[p][9] = saturate(model[p][9] + 1);
          model[p][11 + int'(result[p].parse.cls)] = saturate(model[p][11 + int'(result[p].parse.cls)] + 1);
          if (latency > 100)
            model[p][20] = saturate(model[p][20] + 1);
          if (longint'(latency) > model[p][21])
            model[p][21] = longint'(latency);
        end
        if (end_valid[p] && rejoin_clocked) begin
          model[p][10] = saturate(model[p][10] + 1);
          model[p][19] = (model[p][19] + longint'(end_rec[p].status.length)) & LIMIT;
        end
      end
    end
  end

  // fold spacing, against the 256 cycles that the pending widths are sized for
  longint last_fold [256];
  longint widest_gap;
  int     widest_difference;

  longint worst_gap;
  bit     worst_phase;

  always @(posedge clk)
    if (rst_n && !dut.first_pass) begin
      if (last_fold[dut.fold_select.counter] > 0 &&
          cycle_number - last_fold[dut.fold_select.counter] > widest_gap)
        widest_gap = cycle_number - last_fold[dut.fold_select.counter];
      if (worst_phase && last_fold[dut.fold_select.counter] > 0 &&
          cycle_number - last_fold[dut.fold_select.counter] > worst_gap)
        worst_gap = cycle_number - last_fold[dut.fold_select.counter];
      last_fold[dut.fold_select.counter] = cycle_number;
      if (dut.fold_sum.counter.index != 5'd19 && dut.fold_sum.counter.index != 5'd21 &&
          int'(dut.sum_difference) > widest_difference)
        widest_difference = int'(dut.sum_difference);
    end

  // edges since each reset release
  int edges_since_release;
  int releases;
  int first_requests;
  int on_time;
  bit request_seen;

  always @(posedge clk)
    if (!rst_n) begin
      edges_since_release = 0;
      request_seen = 1'b0;
    end else begin
      edges_since_release++;
      if (edges_since_release == 1)
        releases++;
      if (req_valid && !request_seen) begin
        request_seen = 1'b1;
        first_requests++;
        on_time += edges_since_release == 1;
        check(edges_since_release == 1, $sformatf("first request at edge %0d after the release",
                                                  edges_since_release));
      end
    end

  // every counter back to zero
  task automatic reset_model();
    for (int p = 0; p < PORTS; p++)
      for (int n = 0; n < COUNTERS; n++)
        model[p][n] = 0;
    foreach (last_fold[i])
      last_fold[i] = 0;
    expected.delete();
    held_valid = 1'b0;
    outstanding = 0;
    gap  = 0;
  endtask

  // Preload a counter through the ram, away from the fold pipeline. The caller lets a whole
  // sweep pass without events first, so nothing is pending and the ram holds the full count.
  function automatic bit in_flight(logic [7:0] address);
    return dut.fold_select.counter == address || dut.fold_difference.counter == address ||
           dut.fold_sum.counter == address || dut.written_counter[0] == address ||
           dut.written_counter[1] == address;
  endfunction

  task automatic preload(int port, int index, logic [31:0] value);
    logic [7:0]  address;
    logic [31:0] old;
    address = 8'(port * 32 + index);
    while (in_flight(address) || outstanding > 0)
      @(negedge clk);
    old = dut.u_counters.mem[address][31:0];
    check(longint'(old) == model[port][index], $sformatf("count %h before preload, expected %h", old,
                                                         model[port][index]));
    dut.u_counters.mem[address][31:0] = value;
    model[port][index] = longint'(value);
  endtask

  task automatic run_phase(int length, int events_percent, int gap_most);
    density   = events_percent;
    gap_limit = gap_most;
    repeat (length) begin
      @(negedge clk);
      drive_events();
      drive_request();
    end
  endtask

  // The worst pattern for the pending counts: a read in every fourth cycle, the most that one
  // outstanding request allows, always of the same counter, so the sweep of every other counter
  // stalls for a quarter of the time while each of them counts an event in every cycle.
  task automatic worst_pattern(int length);
    density = 100;
    worst_phase = 1'b1;
    repeat (length) begin
      @(negedge clk);
      drive_events();
      req_valid = 1'b0;
      if (outstanding == 0 || (outstanding == 1 && rsp_valid)) begin
        req_valid   = 1'b1;
        req.write   = 1'b0;
        req.address = 16'h1000;
        outstanding++;
      end
    end
    worst_phase = 1'b0;
  endtask

  task automatic drain();
    @(negedge clk);
    quiet_events();
    req_valid = 1'b0;
    while (outstanding > 0)
      @(negedge clk);
  endtask

  // Release the reset with every event and a read already driven, so both meet the first edge.
  // The read is held through the clearing pass and must include this cycle's events.
  task automatic release_with_access();
    rst_n = 1'b1;
    if (late_first)
      @(negedge clk);
    density = 100;
    drive_events();
    req_valid   = 1'b1;
    req.write   = 1'b0;
    req.address = 16'h1000 + 16'(64 * $urandom_range(PORTS - 1) + $urandom_range(10));
    outstanding++;
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    quiet_events();
    req_valid = 1'b0;
    reset_model();
    repeat (3) @(negedge clk);
    release_with_access();
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 20000;
    bad_model = $test$plusargs("bad_model");
    late_first = $test$plusargs("late_first");
    focus = 0;
    void'($urandom(seed));
    passed = 0;
    failed = 0;
    longest = 0;
    widest_gap = 0;
    widest_difference = 0;
    worst_gap = 0;
    worst_phase = 1'b0;
    cycle_number = 0;
    releases = 0;
    first_requests = 0;
    on_time = 0;
    req_valid = 1'b0;
    req = '0;
    quiet_events();
    reset_model();

    // an access in the first cycle after reset, answered after a quiet clearing pass
    repeat (3) @(negedge clk);
    release_with_access();
    drain();
    check(last_data == 32'd1, $sformatf("first-cycle event counted %0d times", last_data));
    run_phase(400, 50, 0);

    // every event every cycle, host accesses as close as allowed
    run_phase(cycles / 4, 100, 0);

    focus = 1;
    run_phase(cycles / 8, 100, 0);
    focus = 0;

    // saturation and wrap through preloaded counts
    drain();
    repeat (300) @(negedge clk);
    for (int p = 0; p < PORTS; p++)
      for (int n = 0; n < COUNTERS; n++)
        if (n != 21)
          preload(p, n, 32'hFFFF_FF80 - 32'($urandom_range(64)));
    run_phase(cycles / 4, 60, 3);
    drain();
    repeat (300) @(negedge clk);
    for (int p = 0; p < PORTS; p++)
      for (int n = 0; n < COUNTERS; n++)
        if (n != 21)
          preload(p, n, 32'hFFFF_FF80 - 32'($urandom_range(64)));
    run_phase(1000, 100, 0);

    // a core reset in mid traffic, then an access in its first cycle
    core_reset();
    run_phase(cycles / 4, 20, 20);
    core_reset();
    run_phase(cycles / 4, 70, 1);

    // gates opening and closing at random under every event
    gating = 1'b1;
    run_phase(cycles / 8, 80, 1);
    gating = 1'b0;

    // a read every four cycles and an event on every counter in every cycle, so that every
    // counter but the one read folds 256 events at a time
    drain();
    worst_pattern(1200);

    // sparse traffic, reading back every counter at the end
    run_phase(2000, 2, 5);
    drain();
    for (int p = 0; p < PORTS; p++)
      for (int n = 0; n < COUNTERS; n++) begin
        @(negedge clk);
        req_valid   = 1'b1;
        req.write   = 1'b0;
        req.address = 16'h1000 + 16'(64 * p + n);
        outstanding++;
        @(negedge clk);
        req_valid = 1'b0;
        while (outstanding > 0)
          @(negedge clk);
      end

    repeat (10) @(negedge clk);
    check(expected.size() == 0, "requests left without a response");
    $display("longest response %0d cycles", longest);
    $display("widest fold gap %0d cycles, largest folded count %0d", widest_gap, widest_difference);
    check(widest_gap <= 256, "fold gap beyond the sized 256 cycles");
    $display("worst pattern fold gap %0d cycles", worst_gap);
    check(worst_gap >= 256, $sformatf("worst access pattern reached a fold gap of %0d cycles, not 256", worst_gap));
    check(releases == 3 && first_requests == 3, $sformatf("%0d first requests after %0d releases",
                                                          first_requests, releases));
    $display("first request at the first edge after %0d of %0d releases", on_time, releases);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
