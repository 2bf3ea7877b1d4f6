`timescale 1ns/1ps

module tb_register_block;
  import parser_pkg::*;

  localparam longint LIMIT = 64'hFFFF_FFFF;
  localparam int HALF_CYCLES  = 12;
  localparam int FRAME_CYCLES = 64 * 2 * HALF_CYCLES;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          board_rst_n = 1'b0;

  initial begin
    @(posedge rst_n);
    board_rst_n = 1'b1;
  end
  logic          req_valid;
  reg_request_t  req;
  logic          rsp_valid;
  reg_response_t rsp;
  logic          trace_req_valid;
  logic          trace_rsp_valid;
  reg_response_t trace_rsp;
  logic          stats_req_valid;
  logic          stats_rsp_valid;
  reg_response_t stats_rsp;
  logic [14:0]   unit_enable;
  logic [24:0]   gate_status;
  logic [15:0]   pause_quanta;
  logic [12:0]   pause_high;
  logic [12:0]   pause_low;
  logic [47:0]   mac_address;
  logic [4:0]    ecc_inject;
  logic          ecc_inject_done;
  logic [2:0]    ecc_fixed_event;
  logic [2:0]    ecc_fatal_event;
  logic [7:0]    port_down;
  logic [7:0]    host_hold;
  logic [1:0]    mdc;
  logic [1:0]    mdio_out;
  logic [1:0]    mdio_oe;
  logic [1:0]    mdio_in;
  logic [7:0]    phy_rst_n;
  logic [7:0]    phy_int_n;
  logic          delay_write;
  port_t         delay_port;
  logic [6:0]    delay_value;
  logic [6:0]    delay_count [PORTS];
  logic [6:0]    delay_target [PORTS];
  logic [7:0]    delay_busy;

  always #10 clk = ~clk;

  register_block dut (.*);

  int     seed;
  int     requests;
  int     bad_model;
  longint passed;
  longint failed;
  longint cycle_number;
  longint longest;

  task automatic check(input bit ok, input string what);
    if (ok)
      passed++;
    else begin
      failed++;
      if (failed <= 20)
        $display("FAIL cycle %0d: %s", cycle_number, what);
    end
  endtask

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // register model
  logic [14:0] unit_enable_model;
  logic [47:0] mac_model;
  logic [15:0] quanta_model;
  logic [12:0] high_model;
  logic [12:0] low_model;
  logic [4:0]  inject_model;
  logic [7:0]  phy_reset_model;
  longint      fixed_model;
  longint      fatal_model;
  logic [7:0]  hold_history [2];
  logic [7:0]  interrupt_history [2];

  // mdio model, per side
  longint      mdio_start [2];
  logic [10:0] mdio_setting_model [2];
  logic [15:0] mdio_data_model [2];
  logic [15:0] mdio_write_data [2];
  logic [15:0] phy_answer [2];
  logic [15:0] phy_answer_last [2];
  int          frames_seen [2];

  task automatic reset_model();
    unit_enable_model = 15'h7FFF;
    mac_model         = 48'h0200_0000_0000;
    quanta_model      = 16'hFFFF;
    high_model        = bad_model ? 13'd3071 : 13'd3072;
    low_model         = 13'd1024;
    inject_model      = '0;
    phy_reset_model   = '0;
    fixed_model       = 0;
    fatal_model       = 0;
    for (int side = 0; side < 2; side++) begin
      mdio_start[side]         = -100000;
      mdio_setting_model[side] = '0;
      mdio_data_model[side]    = '0;
    end
  endtask

  function automatic bit mdio_busy(int side);
    return cycle_number > mdio_start[side] && cycle_number <= mdio_start[side] + FRAME_CYCLES;
  endfunction

  // expected response for a local register, and the write's effect on the model
  function automatic reg_response_t local_access(reg_request_t access);
    reg_response_t answer;
    logic          read_only;
    logic          known;
    logic [31:0]   value;
    read_only = 1'b0;
    known     = 1'b1;
    value     = '0;
    case (access.address)
      16'h0005: begin
        read_only = 1'b1;
        value = {16'd0, hold_history[1], port_down};
      end
      16'h0006: value = 32'(unit_enable_model);
      16'h0008: value = 32'(mac_model[47:32]);
      16'h0009: value = mac_model[31:0];
      16'h000A: begin
        read_only = 1'b1;
        value = 32'(gate_status);
      end
      16'h0010: value = 32'(quanta_model);
      16'h0011: value = 32'(high_model);
      16'h0012: value = 32'(low_model);
      16'h0020: value = 32'(inject_model);
      16'h0021: begin
        read_only = 1'b1;
        value = 32'(fixed_model);
      end
      16'h0022: begin
        read_only = 1'b1;
        value = 32'(fatal_model);
      end
      16'h0030, 16'h0031: begin
        int side;
        side = int'(access.address[0]);
        value = {mdio_busy(side), 4'd0, mdio_setting_model[side], mdio_data_model[side]};
      end
      16'h0032: value = 32'(phy_reset_model);
      16'h0033: begin
        read_only = 1'b1;
        value = {24'd0, ~interrupt_history[1]};
      end
      16'h0050, 16'h0051, 16'h0052, 16'h0053, 16'h0054, 16'h0055, 16'h0056, 16'h0057: begin
        int port;
        port = int'(access.address[2:0]);
        value = {15'd0, delay_busy[port], 1'b0, delay_target[port], 1'b0, delay_count[port]};
      end
      default: known = 1'b0;
    endcase
    answer.status = (!known || (access.write && read_only)) ? STATUS_BAD_ADDRESS : STATUS_OK;
    answer.data   = (known && !access.write) ? value : '0;

    if (access.write && known && !read_only)
      case (access.address)
        16'h0006: unit_enable_model = access.data[14:0];
        16'h0008: mac_model[47:32] = access.data[15:0];
        16'h0009: mac_model[31:0] = access.data;
        16'h0010: quanta_model = access.data[15:0];
        16'h0011: high_model = access.data[12:0];
        16'h0012: low_model = access.data[12:0];
        16'h0020: inject_model = access.data[4:0];
        16'h0030, 16'h0031: begin
          int side;
          side = int'(access.address[0]);
          if (!mdio_busy(side)) begin
            mdio_start[side]         = cycle_number;
            mdio_setting_model[side] = access.data[26:16];
            mdio_write_data[side]    = access.data[15:0];
          end
        end
        16'h0032: phy_reset_model = access.data[7:0];
        default: ;
      endcase
    return answer;
  endfunction

  // fake trace and statistics targets
  typedef struct {
    longint        due;
    reg_response_t answer;
    logic          trace;
  } target_t;

  target_t      target_queue [$];
  reg_request_t target_seen;

  // requester and scoreboard
  reg_response_t expected [$];
  longint        issued [$];
  int            outstanding;
  int            gap;
  int            sent;

  localparam logic [15:0] ADDRESSES [42] = '{
    16'h0000, 16'h0001, 16'h0002, 16'h0003, 16'h0004, 16'h0005, 16'h0006, 16'h0007, 16'h0008,
    16'h0009, 16'h000A, 16'h000F, 16'h0010, 16'h0011, 16'h0012, 16'h0013, 16'h001F, 16'h0020,
    16'h0021, 16'h0022, 16'h0023, 16'h002F, 16'h0030, 16'h0031, 16'h0032, 16'h0033, 16'h0034,
    16'h003F, 16'h0040, 16'h0047, 16'h004F, 16'h0050, 16'h0053, 16'h0057, 16'h0058, 16'h0FFF, 16'h1000,
    16'h1015, 16'h11FF, 16'h1200, 16'h8005, 16'hFFFF};

  task automatic drive_request();
    req_valid = 1'b0;
    if (outstanding > 0 || gap > 0 || sent >= requests)
      return;
    req.address = chance(90) ? ADDRESSES[$urandom_range($size(ADDRESSES) - 1)] : 16'($urandom);
    req.write   = chance(50);
    req.data    = $urandom;
    // mdio writes mostly as reads of a phy, with a few bits above the fields set
    if (req.address == 16'h0030 || req.address == 16'h0031)
      req.data[26] = chance(60);
    req_valid = 1'b1;
    outstanding++;
    sent++;
  endtask

  always @(posedge clk) begin
    cycle_number++;
    if (rst_n) begin
      // outputs follow the model
      check(unit_enable == unit_enable_model, "unit_enable");
      check(mac_address == mac_model, "mac_address");
      check(pause_quanta == quanta_model && pause_high == high_model && pause_low == low_model,
            "pause settings");
      check(ecc_inject == inject_model, $sformatf("ecc_inject %h, expected %h", ecc_inject, inject_model));
      check(phy_rst_n == ~phy_reset_model, "phy_rst_n");
      check(delay_write == (req_valid && req.write && req.address[15:3] == 13'h000A) &&
            (!delay_write || (delay_port == req.address[2:0] && delay_value == req.data[6:0])),
            "receive delay write");

      // responses
      if (rsp_valid) begin
        check(expected.size() == 1, "response without a request");
        if (expected.size() > 0) begin
          reg_response_t head;
          longint        when;
          head = expected.pop_front();
          when = issued.pop_front();
          check(rsp == head, $sformatf("response %0d/%h, expected %0d/%h", rsp.status, rsp.data,
                                       head.status, head.data));
          if (cycle_number - when > longest)
            longest = cycle_number - when;
        end
        outstanding--;
        gap = $urandom_range(3);
      end else if (outstanding == 0 && gap > 0) begin
        gap--;
      end
      foreach (issued[i])
        check(cycle_number - issued[i] <= 300, "no response within 300 cycles");

      // forwarded requests reach exactly one target a cycle later
      if (trace_req_valid || stats_req_valid) begin
        target_t entry;
        check(!(trace_req_valid && stats_req_valid), "forwarded to both targets");
        check(req == target_seen, "request not held for the target");
        entry.trace  = trace_req_valid;
        entry.due    = cycle_number + $urandom_range(1, 40);
        entry.answer = reg_response_t'({$urandom_range(2), $urandom});
        target_queue.push_back(entry);
        expected.push_back(entry.answer);
      end

      // requests
      if (req_valid) begin
        issued.push_back(cycle_number);
        target_seen = req;
        if (req.address[15:4] != 12'h004 && req.address[15:9] != 7'h08)
          expected.push_back(local_access(req));
      end

      // ecc events after the access, the count includes events before the read cycle only
      fixed_model = fixed_model + longint'(ecc_fixed_event);
      fatal_model = fatal_model + longint'(ecc_fatal_event);
      if (fixed_model > LIMIT)
        fixed_model = LIMIT;
      if (fatal_model > LIMIT)
        fatal_model = LIMIT;
      if (ecc_inject_done)
        inject_model[4] = 1'b0;

      // mdio read data lands when the frame ends
      for (int side = 0; side < 2; side++)
        if (cycle_number == mdio_start[side] + FRAME_CYCLES && mdio_setting_model[side][10])
          mdio_data_model[side] = phy_answer_last[side];

      hold_history[1]      = hold_history[0];
      hold_history[0]      = host_hold;
      interrupt_history[1] = interrupt_history[0];
      interrupt_history[0] = phy_int_n;
    end
  end

  // receive delay controllers, new values every cycle
  always @(negedge clk) begin
    delay_busy = 8'($urandom);
    for (int p = 0; p < PORTS; p++) begin
      delay_count[p]  = 7'($urandom);
      delay_target[p] = 7'($urandom);
    end
  end

  // target responses, one cycle each
  always @(negedge clk) begin
    trace_rsp_valid = 1'b0;
    stats_rsp_valid = 1'b0;
    trace_rsp       = reg_response_t'({$urandom, $urandom});
    stats_rsp       = reg_response_t'({$urandom, $urandom});
    if (target_queue.size() > 0 && target_queue[0].due <= cycle_number) begin
      target_t head;
      head = target_queue.pop_front();
      if (head.trace) begin
        trace_rsp_valid = 1'b1;
        trace_rsp       = head.answer;
      end else begin
        stats_rsp_valid = 1'b1;
        stats_rsp       = head.answer;
      end
    end
  end

  // phy model on each mdio bus, clause 22
  logic [1:0] phy_drive;
  logic [1:0] phy_bit;

  for (genvar side = 0; side < 2; side++) begin : g_phy
    logic        line;
    logic        mdc_last;
    logic        out_last;
    logic        oe_last;
    int          low_cycles;
    int          high_cycles;
    int          ones;
    int          position;
    logic [31:0] frame;

    assign line = mdio_oe[side] ? mdio_out[side] : (phy_drive[side] ? phy_bit[side] : 1'b1);
    assign mdio_in[side] = line;

    // waveform, on the core clock
    always @(posedge clk)
      if (!rst_n) begin
        mdc_last    <= 1'b0;
        out_last    <= 1'b1;
        oe_last     <= 1'b0;
        low_cycles  <= 100;
        high_cycles <= 0;
      end else begin
        check(!(mdio_oe[side] && phy_drive[side]), "master and phy drive mdio together");

        // twelve cycles high and twelve low within a frame, low when idle
        if (mdc[side] && !mdc_last)
          check(low_cycles == HALF_CYCLES || low_cycles > HALF_CYCLES && position < 0,
                $sformatf("mdc low for %0d cycles", low_cycles));
        if (!mdc[side] && mdc_last)
          check(high_cycles == HALF_CYCLES, $sformatf("mdc high for %0d cycles", high_cycles));
        low_cycles  <= mdc[side] ? 0 : low_cycles + 1;
        high_cycles <= mdc[side] ? high_cycles + 1 : 0;

        // the master changes mdio only as mdc falls, or from idle
        if (mdio_out[side] != out_last && mdio_oe[side] || mdio_oe[side] != oe_last)
          check(!mdc[side] && (mdc_last || low_cycles >= 2 * HALF_CYCLES || !oe_last && mdio_oe[side]),
                "mdio changed away from the falling edge");
        mdc_last <= mdc[side];
        out_last <= mdio_out[side];
        oe_last  <= mdio_oe[side];
      end

    // the phy samples on the rising edge and changes its output 0 to 300 ns after it
    task automatic phy_output(logic drive, logic value);
      fork
        begin
          #($urandom_range(0, 300));
          phy_drive[side] = drive;
          phy_bit[side]   = value;
        end
      join_none
    endtask

    initial begin
      phy_drive[side] = 1'b0;
      phy_bit[side]   = 1'b1;
      ones     = 0;
      position = -1;
    end

    always @(posedge mdc[side])
      if (rst_n) begin
        if (position < 0) begin
          if (line)
            ones++;
          else begin
            check(ones == 32, $sformatf("preamble of %0d bits", ones));
            ones     = 0;
            position = 1;
            frame    = '0;
          end
        end else begin
          frame = {frame[30:0], line};
          position++;
          // read: the master releases the first turnaround bit, the phy drives the second and the data
          if (position == 15 && frame[12:11] == 2'b10)
            phy_output(1'b1, 1'b0);
          else if (position >= 16 && position < 32 && frame[position - 3 -: 2] == 2'b10)
            phy_output(1'b1, phy_answer[side][31 - position]);
          if (position == 14 && frame[11:10] == 2'b10)
            phy_answer[side] = 16'($urandom);
          if (position == 32) begin
            logic [10:0] fields;
            fields = {frame[29:28] == 2'b10, frame[27:23], frame[22:18]};
            check(frame[31:30] == 2'b01, "start bits");
            check(frame[29:28] == 2'b10 || frame[29:28] == 2'b01, "opcode");
            check(fields == mdio_setting_model[side], $sformatf("frame fields %h, expected %h", fields,
                                                                mdio_setting_model[side]));
            if (frame[29:28] == 2'b01) begin
              check(frame[17:16] == 2'b10, "write turnaround");
              check(frame[15:0] == mdio_write_data[side], "write data");
            end else begin
              check(frame[15:0] == phy_answer[side], "read data on the line");
              phy_answer_last[side] = phy_answer[side];
              phy_output(1'b0, 1'b1);
            end
            frames_seen[side]++;
            position = -1;
          end
        end
      end
  end

  // stimulus
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("requests=%d", requests))
      requests = 3000;
    bad_model = $test$plusargs("bad_model");
    void'($urandom(seed));
    passed = 0;
    failed = 0;
    longest = 0;
    cycle_number = 0;
    outstanding = 0;
    gap = 0;
    sent = 0;
    frames_seen = '{0, 0};
    req_valid = 1'b0;
    req = '0;
    ecc_inject_done = 1'b0;
    ecc_fixed_event = '0;
    ecc_fatal_event = '0;
    port_down = '0;
    gate_status = '0;
    host_hold = '0;
    phy_int_n = '1;
    hold_history = '{default: '0};
    interrupt_history = '{default: '1};
    reset_model();

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // counters close to saturation after a while
    fork
      begin
        repeat (2000) @(negedge clk);
        dut.ecc_fixed_count = 32'hFFFF_F000;
        fixed_model = 64'hFFFF_F000;
        dut.ecc_fatal_count = 32'hFFFF_FF00;
        fatal_model = 64'hFFFF_FF00;
      end
    join_none

    // the first access in the first cycle after reset
    while (sent < requests || outstanding > 0) begin
      drive_request();
      ecc_fixed_event = chance(30) ? 3'($urandom_range(4)) : 3'd0;
      ecc_fatal_event = chance(10) ? 3'($urandom_range(4)) : 3'd0;
      ecc_inject_done = ecc_inject[4] && chance(5);
      if (chance(3))
        port_down = 8'($urandom);
      if (chance(3))
        gate_status = 25'($urandom);
      if (chance(3))
        host_hold = 8'($urandom);
      if (chance(3))
        phy_int_n = 8'($urandom);
      @(negedge clk);
      req_valid = 1'b0;
    end
    ecc_fixed_event = '0;
    ecc_fatal_event = '0;
    ecc_inject_done = 1'b0;
    repeat (FRAME_CYCLES + 40) @(negedge clk);

    check(expected.size() == 0, "requests left without a response");
    check(frames_seen[0] > 3 && frames_seen[1] > 3, $sformatf("mdio frames %0d and %0d", frames_seen[0],
                                                               frames_seen[1]));
    $display("longest response %0d cycles, mdio frames %0d and %0d", longest, frames_seen[0], frames_seen[1]);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
