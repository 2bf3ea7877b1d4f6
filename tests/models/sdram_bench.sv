`timescale 1ps/1ps

module sdram_bench;

  localparam logic [2:0] ACTIVATE  = 3'b011;
  localparam logic [2:0] READ      = 3'b101;
  localparam logic [2:0] WRITE     = 3'b100;
  localparam logic [2:0] PRECHARGE = 3'b010;
  localparam logic [2:0] REFRESH   = 3'b001;
  localparam logic [2:0] MODE      = 3'b000;
  localparam logic [2:0] NOP       = 3'b111;

  // the sdram clock trails the controller clock by half a period, so setup and hold are 5 ns
  logic fast = 1'b0;
  logic sdram_clk;
  always #5000 fast = ~fast;
  assign sdram_clk = ~fast;

  logic        cke = 1'b1;
  logic        cs_n = 1'b1;
  logic [2:0]  code = NOP;
  logic [1:0]  ba = '0;
  logic [12:0] a = '0;
  logic [1:0]  dqm = 2'b00;
  logic [15:0] dq = '0;
  logic        dq_driven = 1'b0;
  logic        controller_reset = 1'b0;
  logic [9:0]  fifo_count = '0;
  logic [15:0] dq_out;
  logic [1:0]  dq_oe;

  sdram_model u_sdram (
    .clk              (sdram_clk),
    .cke              (cke),
    .cs_n             (cs_n),
    .ras_n            (code[2]),
    .cas_n            (code[1]),
    .we_n             (code[0]),
    .ba               (ba),
    .a                (a),
    .dqm              (dqm),
    .dq_in            (dq),
    .dq_in_driven     (dq_driven),
    .dq_out           (dq_out),
    .dq_oe            (dq_oe),
    .controller_reset (controller_reset),
    .fifo_clk         (fast),
    .fifo_count       (fifo_count)
  );

  string  scenario;
  int     mismatches;
  int     cas_latency = 2;
  // one controller cycle per call, the pins change at the controller clock edge
  task automatic issue(logic [2:0] command, int bank = 0, int address = 0);
    @(posedge fast);
    cs_n = command == NOP;
    code = command;
    ba = 2'(bank);
    a = 13'(address);
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      issue(NOP);
  endtask

  task automatic load_mode(int burst_code, int latency);
    issue(MODE, 0, (latency << 4) | burst_code);
    cas_latency = latency;
  endtask

  task automatic initialize(longint wait_ns = 100_000);
    cs_n = 1'b1;
    #(wait_ns * 1000);
    issue(PRECHARGE, 0, 1 << 10);
    idle(1);
    issue(REFRESH);
    idle(6);
    issue(REFRESH);
    idle(6);
    load_mode(2, 2);
    idle(1);
  endtask

  // write a burst with data on the command edge and the edges after it
  task automatic write_burst(int bank, int column, logic [15:0] data [], logic [1:0] masks [] = '{},
                             int flags = 0);
    foreach (data[k]) begin
      if (k == 0)
        issue(WRITE, bank, column | flags);
      else
        issue(NOP);
      dq = data[k];
      dq_driven = 1'b1;
      dqm = masks.size() > k ? masks[k] : 2'b00;
    end
    @(posedge fast);
    dq_driven = 1'b0;
    dqm = 2'b00;
    cs_n = 1'b1;
    code = NOP;
  endtask

  // each beat is compared 1 ns after the sdram edge that it is valid at
  task automatic expect_beat(longint delay_ps, logic [15:0] value);
    #(delay_ps);
    if (dq_oe !== 2'b11 || dq_out !== value) begin
      mismatches++;
      $display("BENCH MISMATCH [%0t ps] dq %04h enable %b, expected %04h", $time, dq_out, dq_oe, value);
    end
  endtask

  task automatic read_burst(int bank, int column, logic [15:0] expected [], int flags = 0);
    issue(READ, bank, column | flags);
    foreach (expected[k])
      fork
        expect_beat(longint'(cas_latency + k) * 10_000 + 6_000, expected[k]);
      join_none
    idle(1);
  endtask

  task automatic refresh_all();
    issue(PRECHARGE, 0, 1 << 10);
    idle(1);
    issue(REFRESH);
    idle(6);
  endtask

  // good traffic: bursts, masks, auto precharge, CAS latency 3, refresh on time
  task automatic good_traffic();
    logic [15:0] first [] = '{16'h1111, 16'h2222, 16'h3333, 16'h4444};
    logic [15:0] second [] = '{16'hA0A1, 16'hB0B1, 16'hC0C1, 16'hD0D1};
    logic [1:0]  masks [] = '{2'b00, 2'b10, 2'b01, 2'b11};

    issue(ACTIVATE, 1, 100);
    idle(1);
    write_burst(1, 8, first);
    idle(1);
    read_burst(1, 8, first);
    idle(4);
    write_burst(1, 8, second, masks);
    idle(1);
    read_burst(1, 8, '{16'hA0A1, 16'h22B1, 16'hC033, 16'h4444});
    idle(4);
    // burst order wraps inside the burst
    read_burst(1, 10, '{16'hC033, 16'h4444, 16'hA0A1, 16'h22B1});
    idle(4);
    issue(PRECHARGE, 1);
    idle(1);

    // auto precharge, then a read of the same row
    issue(ACTIVATE, 2, 8191);
    idle(1);
    write_burst(2, 508, first, '{}, 1 << 10);
    idle(4);
    issue(ACTIVATE, 2, 8191);
    idle(1);
    read_burst(2, 508, first, 1 << 10);
    idle(6);

    refresh_all();
    load_mode(3, 3);
    idle(1);
    issue(ACTIVATE, 1, 100);
    idle(1);
    read_burst(1, 8, '{16'hA0A1, 16'h22B1, 16'hC033, 16'h4444, 16'hDEAD, 16'hDEAD, 16'hDEAD, 16'hDEAD});
    idle(10);
    issue(PRECHARGE, 0, 1 << 10);
    idle(1);
    load_mode(2, 2);
    idle(1);

    // a long stretch with refresh every 7 us
    fifo_count = 10'd5;
    for (int i = 0; i < 6; i++) begin
      issue(ACTIVATE, 3, i);
      idle(1);
      for (int column = 0; column < 512; column += 4) begin
        write_burst(3, column, '{16'(column), 16'(column + 1), 16'(column + 2), 16'(column + 3)});
      end
      idle(1);
      issue(PRECHARGE, 3);
      idle(1);
      issue(REFRESH);
      idle(6);
    end
    fifo_count = 10'd0;
    if (u_sdram.peek(3, 5, 300) !== 16'd300 || u_sdram.peek(1, 100, 9) !== 16'h22B1) begin
      mismatches++;
      $display("BENCH MISMATCH stored words %04h %04h", u_sdram.peek(3, 5, 300), u_sdram.peek(1, 100, 9));
    end
  endtask

  initial begin
    if (!$value$plusargs("scenario=%s", scenario))
      $fatal(1, "no +scenario=<name>");

    case (scenario)
      "good": begin
        initialize();
        good_traffic();
      end
      "reset": begin
        initialize();
        good_traffic();
        #3_000_000;
        controller_reset = 1'b1;
        #20_000_000;
        controller_reset = 1'b0;
        initialize();
        if (u_sdram.peek(3, 5, 300) !== 16'hDEAD) begin
          mismatches++;
          $display("BENCH MISMATCH word kept through a controller reset");
        end
        good_traffic();
      end
      "trcd": begin
        initialize();
        issue(ACTIVATE, 1, 5);
        read_burst(1, 0, '{});
      end
      "trp": begin
        initialize();
        issue(ACTIVATE, 1, 5);
        idle(5);
        issue(PRECHARGE, 1);
        issue(ACTIVATE, 1, 5);
      end
      "tras_min": begin
        initialize();
        issue(ACTIVATE, 1, 5);
        idle(2);
        issue(PRECHARGE, 1);
      end
      "tras_max": begin
        initialize();
        issue(ACTIVATE, 1, 5);
        idle(10_010);
        issue(PRECHARGE, 1);
      end
      "trc": begin
        initialize();
        issue(ACTIVATE, 1, 5);
        idle(4);
        issue(PRECHARGE, 1);
        issue(ACTIVATE, 1, 6);
      end
      "trfc": begin
        initialize();
        issue(REFRESH);
        idle(4);
        issue(ACTIVATE, 1, 5);
      end
      "twr": begin
        initialize();
        issue(ACTIVATE, 1, 5);
        idle(4);
        dq_driven = 1'b1;
        issue(WRITE, 1, 0);
        idle(3);
        issue(PRECHARGE, 1);
        dq_driven = 1'b0;
      end
      "tmrd": begin
        initialize();
        load_mode(2, 2);
        issue(ACTIVATE, 1, 5);
      end
      "refresh": begin
        initialize();
        idle(790);
      end
      "init_wait": begin
        initialize(50_000);
      end
      "init_order": begin
        #100_000_000;
        issue(PRECHARGE, 0, 1 << 10);
        idle(2);
        load_mode(2, 2);
      end
      "init_activate": begin
        #100_000_000;
        issue(PRECHARGE, 0, 1 << 10);
        idle(2);
        issue(REFRESH);
        idle(7);
        issue(REFRESH);
        idle(7);
        issue(ACTIVATE, 0, 1);
      end
      "closed_bank": begin
        initialize();
        issue(READ, 2, 0);
      end
      "open_bank": begin
        initialize();
        issue(ACTIVATE, 1, 5);
        idle(7);
        issue(ACTIVATE, 1, 6);
      end
      "bad_mode": begin
        #100_000_000;
        issue(PRECHARGE, 0, 1 << 10);
        idle(2);
        issue(REFRESH);
        idle(7);
        issue(REFRESH);
        idle(7);
        issue(MODE, 0, (1 << 4) | 2);
      end
      "setup": begin
        initialize();
        issue(ACTIVATE, 1, 5);
        #4000;
        a = 13'd6;
      end
      "hold": begin
        initialize();
        issue(ACTIVATE, 1, 5);
        #5500;
        cs_n = 1'b1;
      end
      "contention": begin
        initialize();
        issue(ACTIVATE, 1, 5);
        idle(1);
        read_burst(1, 0, '{16'hDEAD, 16'hDEAD, 16'hDEAD, 16'hDEAD});
        dq_driven = 1'b1;
        idle(4);
      end
      "undriven": begin
        initialize();
        issue(ACTIVATE, 1, 5);
        idle(1);
        issue(WRITE, 1, 0);
        idle(4);
      end
      default: $fatal(1, "unknown scenario %s", scenario);
    endcase

    idle(20);
    u_sdram.finish($time);
    $display("RESULT errors %0d checks %0d mismatches %0d write_beats %0d busy_beats %0d busy_cycles %0d",
             u_sdram.errors, u_sdram.checks, mismatches, u_sdram.write_beats, u_sdram.busy_beats, u_sdram.busy_cycles);
    $finish;
  end

endmodule
