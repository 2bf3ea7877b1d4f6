`timescale 1ps/1ps

module tb_rx_delay;
  import parser_pkg::*;

  localparam int  STEP_CYCLES = 8;
  localparam logic [15:0] RX_DELAY = 16'h0050;

  logic clk = 1'b0;
  logic board_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic delay_rst_n;

  always #10000 clk = ~clk;

  cell_reset_sync u_delay_reset (.clk(clk), .rst_n_in(board_rst_n), .rst_n_out(delay_rst_n));

  // register block, with the ports that this bench does not use tied off
  logic          req_valid = 1'b0;
  reg_request_t  req;
  logic          rsp_valid;
  reg_response_t rsp;
  logic          trace_req_valid;
  logic          stats_req_valid;
  logic [14:0]   unit_enable;
  logic [15:0]   pause_quanta;
  logic [12:0]   pause_high;
  logic [12:0]   pause_low;
  logic [47:0]   mac_address;
  logic [4:0]    ecc_inject;
  logic [1:0]    mdc;
  logic [1:0]    mdio_out;
  logic [1:0]    mdio_oe;
  logic [7:0]    phy_rst_n;
  logic          delay_write;
  port_t         delay_port;
  logic [6:0]    delay_value;
  logic [6:0]    delay_count [PORTS];
  logic [6:0]    delay_target [PORTS];
  logic [7:0]    delay_busy;

  register_block u_registers (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .board_rst_n        (board_rst_n),
    .req_valid          (req_valid),
    .req                (req),
    .rsp_valid          (rsp_valid),
    .rsp                (rsp),
    .trace_req_valid    (trace_req_valid),
    .trace_rsp_valid    (1'b0),
    .trace_rsp          ('0),
    .stats_req_valid    (stats_req_valid),
    .stats_rsp_valid    (1'b0),
    .stats_rsp          ('0),
    .unit_enable        (unit_enable),
    .pause_quanta       (pause_quanta),
    .pause_high         (pause_high),
    .pause_low          (pause_low),
    .mac_address        (mac_address),
    .ecc_inject         (ecc_inject),
    .ecc_inject_done    (1'b0),
    .ecc_fixed_event    ('0),
    .ecc_fatal_event    ('0),
    .port_down          ('0),
    .host_hold          ('0),
    .mdc                (mdc),
    .mdio_out           (mdio_out),
    .mdio_oe            (mdio_oe),
    .mdio_in            (2'b11),
    .phy_rst_n          (phy_rst_n),
    .phy_int_n          (8'hFF),
    .delay_write        (delay_write),
    .delay_port         (delay_port),
    .delay_value        (delay_value),
    .delay_count        (delay_count),
    .delay_target       (delay_target),
    .delay_busy         (delay_busy)
  );

  // controllers and cells as in the fpga top
  logic [PORTS-1:0] loadn;
  logic [PORTS-1:0] move;
  logic [PORTS-1:0] direction;
  int               cell_count [PORTS][5];
  int               cell_violations [PORTS][5];

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    rx_delay_ctrl u_ctrl (
      .clk          (clk),
      .rst_n        (delay_rst_n),
      .write        (delay_write && delay_port == port_t'(p)),
      .write_target (delay_value),
      .count        (delay_count[p]),
      .target       (delay_target[p]),
      .busy         (delay_busy[p]),
      .loadn        (loadn[p]),
      .move         (move[p]),
      .direction    (direction[p])
    );

    for (genvar b = 0; b < 5; b++) begin : g_bit
      DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(64)) u_delay (
        .A         (1'b0),
        .LOADN     (loadn[p]),
        .MOVE      (move[p]),
        .DIRECTION (direction[p]),
        .Z         (),
        .CFLAG     ()
      );

      assign cell_count[p][b]      = u_delay.count;
      assign cell_violations[p][b] = u_delay.violations;
    end
  end

  // results
  int passed;
  int failed;
  int bad_model;

  task automatic check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30)
        $display("FAIL at %0t ps: %s", $time, what);
    end
  endtask

  // cycle checks: cells follow their controller, direction brackets every pulse, loadn follows the board reset
  longint cycle_number;
  logic [PORTS-1:0] move_before = '0;
  logic [PORTS-1:0] direction_before = '0;
  logic [PORTS-1:0] busy_before = '0;
  longint           last_fall [PORTS];
  int               pulses [PORTS];
  int               cycle_errors;

  always @(posedge clk) begin
    cycle_number++;
    #1;
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < 5; b++)
        if (cell_count[p][b] != int'(delay_count[p])) begin
          cycle_errors++;
          if (cycle_errors <= 10)
            $display("FAIL at %0t ps: port %0d cell %0d at %0d, controller at %0d", $time, p, b,
                     cell_count[p][b], delay_count[p]);
        end
      if (direction[p] != direction_before[p] && (move[p] || move_before[p])) begin
        cycle_errors++;
        if (cycle_errors <= 10)
          $display("FAIL at %0t ps: port %0d direction changed next to a move pulse", $time, p);
      end
      if (move[p] && !move_before[p])
        pulses[p]++;
      if (!move[p] && move_before[p])
        last_fall[p] = cycle_number;
      if (!delay_busy[p] && busy_before[p] && delay_rst_n && cycle_number - last_fall[p] != 4) begin
        cycle_errors++;
        if (cycle_errors <= 10)
          $display("FAIL at %0t ps: port %0d busy cleared %0d cycles after MOVE fell", $time, p,
                   cycle_number - last_fall[p]);
      end
      if (loadn[p] != delay_rst_n) begin
        cycle_errors++;
        if (cycle_errors <= 10)
          $display("FAIL at %0t ps: port %0d loadn %b with the delay reset at %b", $time, p, loadn[p], delay_rst_n);
      end
    end
    move_before      = move;
    direction_before = direction;
    busy_before      = delay_busy;
  end

  // register access
  task automatic access(bit write, logic [15:0] address, logic [31:0] data, output reg_response_t answer);
    @(negedge clk);
    req.write   = write;
    req.address = address;
    req.data    = data;
    req_valid   = 1'b1;
    @(negedge clk);
    req_valid = 1'b0;
    while (!rsp_valid)
      @(negedge clk);
    answer = rsp;
  endtask

  task automatic write_delay(int port, int value);
    reg_response_t answer;
    access(1'b1, RX_DELAY + 16'(port), 32'(value), answer);
    check(answer.status == STATUS_OK, $sformatf("write of RX_DELAY[%0d] answered %0d", port, answer.status));
  endtask

  function automatic logic [31:0] fields(int count, int target, bit busy);
    return {15'd0, busy, 1'b0, 7'(target), 1'b0, 7'(count)};
  endfunction

  task automatic read_delay(int port, output logic [31:0] value);
    reg_response_t answer;
    access(1'b0, RX_DELAY + 16'(port), 0, answer);
    check(answer.status == STATUS_OK, $sformatf("read of RX_DELAY[%0d] answered %0d", port, answer.status));
    value = answer.data;
  endtask

  task automatic expect_delay(int port, int count, int target, bit busy, string when);
    logic [31:0] value;
    logic [31:0] expected;
    read_delay(port, value);
    expected = fields(count, target, busy) ^ (bad_model ? 32'h1 : 32'h0);
    check(value == expected, $sformatf("%s: RX_DELAY[%0d] read %h, expected %h", when, port, value, expected));
  endtask

  // wait until a port is idle, at most the time of a full move and a margin
  task automatic settle(int port, output longint cycles);
    longint start = cycle_number;
    while (delay_busy[port] && cycle_number - start < 128 * STEP_CYCLES + 100)
      @(negedge clk);
    cycles = cycle_number - start;
    check(!delay_busy[port], $sformatf("port %0d still busy after %0d cycles", port, cycles));
  endtask

  task automatic move_to(int port, int value, string name);
    longint cycles;
    int     start_count = int'(delay_count[port]);
    int     start_pulses = pulses[port];
    int     others [PORTS];
    for (int p = 0; p < PORTS; p++)
      others[p] = int'(delay_count[p]);
    write_delay(port, value);
    settle(port, cycles);
    check(int'(delay_count[port]) == value && cell_count[port][0] == value,
          $sformatf("%s: port %0d at %0d, expected %0d", name, port, delay_count[port], value));
    check(pulses[port] - start_pulses == (value > start_count ? value - start_count : start_count - value),
          $sformatf("%s: %0d pulses for %0d to %0d", name, pulses[port] - start_pulses, start_count, value));
    for (int p = 0; p < PORTS; p++)
      if (p != port)
        check(int'(delay_count[p]) == others[p], $sformatf("%s: port %0d moved", name, p));
    expect_delay(port, value, value, 1'b0, name);
    $display("%s: port %0d from %0d to %0d in %0d cycles", name, port, start_count, value, cycles);
  endtask

  task automatic board_reset(int cycles);
    board_rst_n = 1'b0;
    core_rst_n  = 1'b0;
    repeat (cycles) @(negedge clk);
    board_rst_n = 1'b1;
    repeat (3) @(negedge clk);
    core_rst_n = 1'b1;
    repeat (3) @(negedge clk);
  endtask

  int seed;
  int random_writes;

  initial begin
    logic [31:0] value;
    longint      cycles;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("writes=%d", random_writes))
      random_writes = 200;
    bad_model = $test$plusargs("bad_model");
    void'($urandom(seed));
    req = '0;

    // reset values and a first access right after the release
    board_reset(10);
    for (int p = 0; p < PORTS; p++)
      expect_delay(p, 64, 64, 1'b0, "after the board reset");
    for (int p = 0; p < PORTS; p++)
      check(cell_count[p][0] == 64, $sformatf("port %0d cells at %0d after the board reset", p, cell_count[p][0]));

    // up, down, both ends, and a write of the present count
    move_to(0, 70, "up");
    move_to(1, 10, "down");
    move_to(2, 0, "to 0");
    move_to(2, 127, "to 127");
    move_to(2, 127, "127 again");
    move_to(2, 0, "back to 0");
    write_delay(2, 32'hFFFF_FF85);
    settle(2, cycles);
    expect_delay(2, 5, 5, 1'b0, "bits above 6 ignored");

    // busy and count while a move runs
    write_delay(3, 100);
    repeat (3 * STEP_CYCLES) @(negedge clk);
    read_delay(3, value);
    check(value[16] && value[14:8] == 7'd100 && value[6:0] > 7'd64 && value[6:0] < 7'd100,
          $sformatf("read during a move gave %h", value));

    // target replaced while busy, and reversed in mid-move
    begin
      int reached;
      int count_at_write;
      int highest;
      repeat (5 * STEP_CYCLES + 3) @(negedge clk);
      count_at_write = int'(delay_count[3]);
      write_delay(3, 50);
      highest = int'(delay_count[3]);
      while (delay_busy[3]) begin
        @(negedge clk);
        if (int'(delay_count[3]) > highest)
          highest = int'(delay_count[3]);
      end
      reached = int'(delay_count[3]);
      check(reached == 50, $sformatf("reversed move ended at %0d", reached));
      check(highest <= count_at_write + 1, $sformatf("reversed move went on to %0d from %0d", highest, count_at_write));
      expect_delay(3, 50, 50, 1'b0, "after the reversal");
      write_delay(3, 80);
      repeat (2 * STEP_CYCLES) @(negedge clk);
      write_delay(3, 90);
      settle(3, cycles);
      expect_delay(3, 90, 90, 1'b0, "target raised while busy");
    end

    // a core reset in mid-move leaves the move and the count alone
    begin
      int count_before;
      int after;
      write_delay(5, 120);
      repeat (10 * STEP_CYCLES) @(negedge clk);
      count_before = int'(delay_count[5]);
      core_rst_n = 1'b0;
      repeat (20 * STEP_CYCLES) @(negedge clk);
      after = int'(delay_count[5]);
      check(after >= count_before + 19, $sformatf("move stalled in the core reset, %0d before and %0d after", count_before, after));
      core_rst_n = 1'b1;
      @(negedge clk);
      read_delay(5, value);
      check(value[14:8] == 7'd120 && value[6:0] >= 7'(after),
            $sformatf("first read after the core reset gave %h", value));
      settle(5, cycles);
      expect_delay(5, 120, 120, 1'b0, "after the core reset");
      for (int p = 0; p < 4; p++)
        check(int'(delay_count[p]) == (p == 0 ? 70 : p == 1 ? 10 : p == 2 ? 5 : 90),
              $sformatf("port %0d count %0d after the core reset", p, delay_count[p]));
    end

    // random writes on every port, mostly while busy
    for (int i = 0; i < random_writes; i++) begin
      int port;
      port = $urandom_range(PORTS - 1);
      write_delay(port, $urandom_range(127));
      repeat ($urandom_range(4 * STEP_CYCLES)) @(negedge clk);
    end
    for (int p = 0; p < PORTS; p++) begin
      settle(p, cycles);
      check(delay_count[p] == delay_target[p], $sformatf("port %0d ended at %0d for %0d", p, delay_count[p],
                                                         delay_target[p]));
    end

    // the board reset returns every cell to 64, also in mid-move
    write_delay(6, 0);
    repeat (5 * STEP_CYCLES) @(negedge clk);
    board_rst_n = 1'b0;
    #1;
    check(loadn == '0, $sformatf("loadn %b in the board reset", loadn));
    for (int p = 0; p < PORTS; p++)
      check(cell_count[p][0] == 64 && cell_count[p][4] == 64,
            $sformatf("port %0d cells at %0d in the board reset", p, cell_count[p][0]));
    repeat (5) @(negedge clk);
    board_rst_n = 1'b1;
    repeat (3) @(negedge clk);
    for (int p = 0; p < PORTS; p++)
      check(delay_count[p] == 7'd64 && delay_target[p] == 7'd64 && !delay_busy[p],
            $sformatf("port %0d at %0d for %0d after the board reset", p, delay_count[p], delay_target[p]));
    board_reset(5);
    for (int p = 0; p < PORTS; p++)
      expect_delay(p, 64, 64, 1'b0, "after the second board reset");

    // end of the run
    repeat (20) @(negedge clk);
    begin
      int violations = 0;
      for (int p = 0; p < PORTS; p++)
        for (int b = 0; b < 5; b++)
          violations += cell_violations[p][b];
      check(violations == 0, $sformatf("%0d control timing violations in the cell models", violations));
      check(cycle_errors == 0, $sformatf("%0d cycle check failures", cycle_errors));
    end
    $display("pulses per port %p", pulses);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // broken controller input for the bench's own test: a direction flip in mid-pulse
  initial
    if ($test$plusargs("flip_direction")) begin
      wait (board_rst_n && move[0]);
      force direction[0] = ~direction[0];
      @(negedge move[0]);
      #30000;
      release direction[0];
    end

  initial begin
    #1_000_000_000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
