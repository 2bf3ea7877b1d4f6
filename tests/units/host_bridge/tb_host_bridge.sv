`timescale 1ps/1ps

module tb_host_bridge;
  import parser_pkg::*;

  localparam int  CHIP_LOW      = 8334;
  localparam int  CHIP_HIGH     = 8333;
  localparam int  CHIP_PERIOD   = CHIP_LOW + CHIP_HIGH;
  localparam int  CHIP_SETUP    = 8000;
  localparam int  MAX_COMMANDS  = 2048;
  localparam time DOWN_SLACK    = 300_000;
  localparam time US            = 1_000_000;

  localparam int KIND_WRITE = 0;
  localparam int KIND_READ  = 1;
  localparam int KIND_TRACE = 2;
  localparam int KIND_ECHO  = 3;
  localparam int KIND_BAD   = 4;

  // run settings
  longint unsigned seed;
  int tco_min;
  int tco_max;
  int tin_max;
  int tout_control;
  int tout_data;
  int random_commands;
  bit saturation;
  bit debug;

  // random numbers, xorshift64*
  longint unsigned rng;

  function automatic int unsigned random32();
    rng ^= rng >> 12;
    rng ^= rng << 25;
    rng ^= rng >> 27;
    return 32'((rng * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int below(int n);
    return int'(random32() % n);
  endfunction

  function automatic int between(int low, int high);
    return low + below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // check bookkeeping
  string check_names [$];
  int    failures [string];
  int    events [string];

  function automatic void fail(string check, string message);
    failures[check] = failures[check] + 1;
    if (failures[check] <= 5)
      $display("%0t FAIL %s: %s", $time, check, message);
  endfunction

  function automatic void note(string check);
    events[check] = events[check] + 1;
  endfunction

  // clocks
  logic chip_clk       = 1'b0;
  logic usb_clk        = 1'b0;
  logic usb_clk_launch = 1'b0;
  logic core_clk       = 1'b0;
  logic fast_clk       = 1'b0;

  // chip edges at 8,334 ps plus whole periods, capture 10.0 ns and launch 15.0 ns after each
  initial forever begin
    #CHIP_LOW  chip_clk = 1'b1;
    #CHIP_HIGH chip_clk = 1'b0;
  end

  initial begin
    #(CHIP_LOW + 10000);
    forever begin
      usb_clk = 1'b1;
      #CHIP_HIGH usb_clk = 1'b0;
      #CHIP_LOW;
    end
  end

  initial begin
    #(CHIP_LOW + 15000);
    forever begin
      usb_clk_launch = 1'b1;
      #CHIP_HIGH usb_clk_launch = 1'b0;
      #CHIP_LOW;
    end
  end

  initial begin
    #3217;
    forever #10007 core_clk = ~core_clk;
  end

  initial begin
    #1234;
    forever #4999 fast_clk = ~fast_clk;
  end

  // resets, as reset_ctrl makes them
  logic board_rst_n = 1'b0;
  logic force_usb   = 1'b0;
  logic force_core  = 1'b0;
  logic force_fast  = 1'b0;
  logic usb_rst_n;
  logic core_rst_n;
  logic fast_rst_n;
  logic [RESET_DOMAINS-1:0] host_reset_request;

  cell_reset_sync u_usb_reset (
    .clk       (usb_clk),
    .rst_n_in  (board_rst_n & ~host_reset_request[RESET_USB] & ~force_usb),
    .rst_n_out (usb_rst_n)
  );

  cell_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (board_rst_n & ~host_reset_request[RESET_CORE] & ~force_core),
    .rst_n_out (core_rst_n)
  );

  cell_reset_sync u_fast_reset (
    .clk       (fast_clk),
    .rst_n_in  (board_rst_n & ~host_reset_request[RESET_FAST] & ~force_fast),
    .rst_n_out (fast_rst_n)
  );

  // device under test
  logic [7:0]    usb_d_in  = 8'hFF;
  logic          usb_rxf_n = 1'b1;
  logic          usb_txe_n = 1'b0;
  logic [7:0]    usb_d_out;
  logic          usb_d_oe;
  logic          usb_rd_n;
  logic          usb_wr_n;
  logic          usb_oe_n;
  logic          reg_req_valid;
  reg_request_t  reg_req;
  logic          reg_rsp_valid = 1'b0;
  reg_response_t reg_rsp;
  logic          readback_start;
  trace_index_t  readback_first;
  logic [12:0]   readback_count;
  logic          readback_valid = 1'b0;
  logic [63:0]   readback_record;
  logic          readback_room;

  host_bridge dut (.*);

  // output pad registers and pins
  logic [7:0] pad_d_out = '0;
  logic       pad_d_oe  = 1'b0;
  logic       pad_rd_n  = 1'b1;
  logic       pad_wr_n  = 1'b1;
  logic       pad_oe_n  = 1'b1;
  logic [7:0] pin_d_out = '0;
  logic       pin_d_oe  = 1'b0;
  logic       pin_rd_n  = 1'b1;
  logic       pin_wr_n  = 1'b1;
  logic       pin_oe_n  = 1'b1;
  time        last_pin_change = 0;

  always @(posedge usb_clk_launch) begin
    pad_d_out <= usb_d_out;
    pad_d_oe  <= usb_d_oe;
    pad_rd_n  <= usb_rd_n;
    pad_wr_n  <= usb_wr_n;
    pad_oe_n  <= usb_oe_n;
  end

  // pins follow the pads by t_out, which is shorter than a period
  always @(posedge usb_clk_launch) begin
    #(tout_control);
    pin_rd_n = pad_rd_n;
    pin_wr_n = pad_wr_n;
    pin_oe_n = pad_oe_n;
  end

  always @(posedge usb_clk_launch) begin
    #(tout_data);
    pin_d_oe  = pad_d_oe;
    pin_d_out = pad_d_out;
  end

  always @(pin_rd_n or pin_wr_n or pin_oe_n or pin_d_oe or pin_d_out)
    last_pin_change = $time;

  // chip
  byte unsigned rx_fifo [$];
  logic       chip_rxf_n = 1'b1;
  logic       chip_txe_n = 1'b0;
  logic       chip_drive = 1'b0;
  logic [7:0] chip_data  = 8'hEE;
  logic       seen_rxf_n  = 1'b1;
  logic       seen_txe_n  = 1'b0;
  logic       seen_drive  = 1'b0;
  logic [7:0] seen_data   = 8'hEE;
  bit         previous_oe = 1'b0;
  int         feed_percent = 50;
  int         burst_percent = 20;
  bit         feed_enable = 1'b1;
  int         popped = 0;
  int         refused_writes = 0;
  int         empty_reads = 0;

  // chip transmit flag: refusal runs, random or planned
  localparam int HISTORY = 16;

  int  edge_now = HISTORY;
  bit  edge_write [HISTORY];
  bit  edge_taken [HISTORY];
  bit  edge_high [HISTORY];
  int  edge_byte [HISTORY];
  int  run_percent = 4;
  int  short_percent = 0;
  bit  short_runs = 1'b0;
  bit  saturating = 1'b0;
  int  run_left = 0;
  int  run_edges = 0;
  int  run_writes = 0;
  int  run_last_write = 0;
  bit  run_paced = 1'b0;
  int  planned_lengths [$];
  int  planned_after [$];
  int  run_starts [$];
  int  run_lengths [$];

  // the response being sent, as the bridge sees it: bytes not yet seen taken, in send order
  bit          response_open = 1'b0;
  bit          response_paced = 1'b0;
  int          response_size = -1;
  int          response_errors = 0;
  int          took = 0;
  int          owed [$];
  int          next_new = 0;
  int          stream_at = 0;
  bit          recovering = 1'b0;
  bit          seen_refused [int];
  logic [7:0]  sent_data [int];
  logic [7:0]  got_data [int];
  int          took_at [int];
  bit          rate_probe = 1'b0;
  bit          control_model = 1'b0;
  longint      order_total = 0;

  always @(pin_d_oe or chip_drive)
    if (pin_d_oe === 1'b1 && chip_drive === 1'b1)
      fail("bus_turnaround", "usb_d driven by both sides");

  always @(pin_d_oe or pin_oe_n)
    if (pin_d_oe === 1'b1 && pin_oe_n === 1'b0)
      fail("bus_turnaround", "usb_d driven while OE# is low at the chip");

  always @(posedge usb_clk) begin
    usb_rxf_n <= seen_rxf_n;
    usb_txe_n <= seen_txe_n;
    usb_d_in  <= pin_d_oe === 1'b1 ? pin_d_out : seen_drive ? seen_data : 8'hFF;
  end

  // outputs change t_co after the edge at the chip and t_in later at the fpga
  logic       next_rxf_n;
  logic       next_txe_n;
  logic       next_drive;
  logic [7:0] next_data;
  int         output_delay;
  int         input_delay;

  always @(posedge chip_clk)
    if (board_rst_n) begin
      chip_edge();
      #(output_delay);
      chip_rxf_n = next_rxf_n;
      chip_txe_n = next_txe_n;
      chip_drive = next_drive;
      chip_data  = next_data;
      #(input_delay);
      seen_rxf_n = next_rxf_n;
      seen_txe_n = next_txe_n;
      seen_drive = next_drive;
      seen_data  = next_data;
    end

  always @(posedge usb_clk)
    if (debug && dut.byte_arrived)
      $display("%0t bridge takes %02x in state %0d", $time, dut.usb_d_in, dut.state);

  // commands
  typedef struct {
    int          kind;
    logic [7:0]  opcode;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] first;
    logic [15:0] count;
    int          junk;
    int          expect_status;
    int          last_byte;
    bit          core_bound;
    bit          popped;
    time         pop_time;
    bit          core_seen;
    bit          core_answered;
    bit          core_cut;
    logic [1:0]  core_status;
    logic [31:0] core_data;
    bit          start_seen;
    bit          lost;
    bit          answered;
  } command_t;

  command_t     commands [MAX_COMMANDS];
  int           command_total = 0;
  int           moved_commands = 0;
  int           moved_bytes = 0;
  int           answer_index = 0;
  int           blocking_command = -1;
  byte unsigned host_stream [$];
  int           byte_owner [$];
  byte unsigned response [$];
  time          discard_until = 0;
  int           last_core_command = -1;

  // register models
  logic [31:0]  scratch_model = '0;
  logic [10:0]  domain_model = '0;
  int           reset_command = -1;

  function automatic bit local_address(logic [15:0] address);
    return address <= 16'h0004 || address == 16'h0007;
  endfunction

  function automatic logic [63:0] record_of(logic [21:0] index);
    return {index, 10'h2A5, ~index, 10'h15A};
  endfunction

  // chip edge: sample, transfer, update the host side, drive the outputs after t_co
  task automatic chip_edge();
    logic       rd_n;
    logic       wr_n;
    logic       oe_n;
    logic       drive;
    logic [7:0] data;

    if (board_rst_n && $time - last_pin_change < CHIP_SETUP)
      fail("pin_timing", $sformatf("pins changed %0d ps before the chip edge", $time - last_pin_change));

    rd_n  = pin_rd_n;
    wr_n  = pin_wr_n;
    oe_n  = pin_oe_n;
    drive = pin_d_oe;
    data  = pin_d_out;

    if (rd_n === 1'b0 && oe_n !== 1'b0)
      fail("bus_protocol", "RD# low with OE# high");
    if (rd_n === 1'b0 && oe_n === 1'b0 && !chip_rxf_n) begin
      if (!previous_oe)
        fail("bus_protocol", "byte read without OE# at the edge before");
      pop_byte();
    end else if (rd_n === 1'b0) begin
      empty_reads++;
    end

    if (wr_n === 1'b0 && !chip_txe_n && (drive !== 1'b1 || $isunknown(data)))
      fail("bus_protocol", "byte written from an undriven bus");
    if (wr_n === 1'b0 && chip_txe_n)
      refused_writes++;
    if (debug && wr_n === 1'b0)
      $display("%0t write %02x %s", $time, data, chip_txe_n ? "refused" : "taken");
    transmit_edge(wr_n === 1'b0, data);
    previous_oe = oe_n === 1'b0;

    host_step();

    output_delay = between(tco_min, tco_max);
    input_delay  = between(0, tin_max);
    next_rxf_n   = rx_fifo.size() == 0;
    next_txe_n   = refusal_next();
    next_drive   = oe_n === 1'b0;
    next_data    = rx_fifo.size() != 0 ? rx_fifo[0] : 8'hEE;
    edge_now++;
  endtask

  task automatic pop_byte();
    int owner;

    owner = byte_owner[popped];
    if (debug)
      $display("%0t pop %02x command %0d", $time, rx_fifo[0], owner);
    void'(rx_fifo.pop_front());
    if (popped == commands[owner].last_byte) begin
      commands[owner].popped   = 1'b1;
      commands[owner].pop_time = $time;
      if (commands[owner].core_bound)
        last_core_command = owner;
    end
    popped++;
  endtask

  // host: feed the receive fifo
  task automatic host_step();
    int total;

    if (!feed_enable || moved_commands >= command_total)
      return;
    if (blocking_command >= 0 && !commands[blocking_command].answered && !commands[blocking_command].lost)
      return;
    blocking_command = -1;

    total = commands[moved_commands].last_byte + 1;
    // a bad opcode and its junk go in at once and hold back what follows until answered
    if (commands[moved_commands].kind == KIND_BAD) begin
      while (moved_bytes < total)
        rx_fifo.push_back(host_stream[moved_bytes++]);
      blocking_command = moved_commands;
    end else if (chance(burst_percent)) begin
      while (moved_bytes < total)
        rx_fifo.push_back(host_stream[moved_bytes++]);
    end else if (chance(feed_percent)) begin
      rx_fifo.push_back(host_stream[moved_bytes++]);
    end
    if (moved_bytes == total) begin
      if (debug)
        $display("%0t command %0d kind %0d in the chip, blocking %0d", $time, moved_commands,
                 commands[moved_commands].kind, blocking_command);
      moved_commands++;
    end
  endtask

  task automatic queue_command(command_t command);
    byte unsigned bytes [$];

    bytes.push_back(command.opcode);
    case (command.kind)
      KIND_WRITE: begin
        bytes.push_back(command.address[15:8]);
        bytes.push_back(command.address[7:0]);
        for (int i = 3; i >= 0; i--)
          bytes.push_back(command.data[8*i +: 8]);
      end
      KIND_READ: begin
        bytes.push_back(command.address[15:8]);
        bytes.push_back(command.address[7:0]);
      end
      KIND_TRACE: begin
        for (int i = 3; i >= 0; i--)
          bytes.push_back(command.first[8*i +: 8]);
        bytes.push_back(command.count[15:8]);
        bytes.push_back(command.count[7:0]);
      end
      KIND_ECHO:
        bytes.push_back(command.data[7:0]);
      default:
        for (int i = 0; i < command.junk; i++)
          bytes.push_back(8'(between(0, 255)));
    endcase

    command.core_bound = (command.kind == KIND_WRITE || command.kind == KIND_READ) &&
                         !local_address(command.address);
    foreach (bytes[i]) begin
      host_stream.push_back(bytes[i]);
      byte_owner.push_back(command_total);
    end
    command.last_byte = host_stream.size() - 1;
    commands[command_total++] = command;
  endtask

  function automatic command_t blank(int kind, logic [7:0] opcode);
    command_t command;
    command = '{default: 0};
    command.kind          = kind;
    command.opcode        = opcode;
    command.expect_status = -1;
    return command;
  endfunction

  task automatic send_write(logic [15:0] address, logic [31:0] data, int expect_status = -1);
    command_t command = blank(KIND_WRITE, 8'h01);
    command.address       = address;
    command.data          = data;
    command.expect_status = expect_status;
    queue_command(command);
  endtask

  task automatic send_read(logic [15:0] address, int expect_status = -1);
    command_t command = blank(KIND_READ, 8'h02);
    command.address       = address;
    command.expect_status = expect_status;
    queue_command(command);
  endtask

  task automatic send_trace(logic [31:0] first, logic [15:0] count, int expect_status = -1);
    command_t command = blank(KIND_TRACE, 8'h03);
    command.first         = first;
    command.count         = count;
    command.expect_status = expect_status;
    queue_command(command);
  endtask

  task automatic send_echo(logic [7:0] value);
    command_t command = blank(KIND_ECHO, 8'h04);
    command.data = {24'd0, value};
    queue_command(command);
  endtask

  task automatic send_bad(logic [7:0] opcode, int junk);
    command_t command = blank(KIND_BAD, opcode);
    command.junk = junk;
    queue_command(command);
  endtask

  // resets seen by the checks
  time core_rise_time = 0;
  time fast_rise_time = 0;

  always @(posedge core_rst_n) core_rise_time = $time;
  always @(posedge fast_rst_n) fast_rise_time = $time;

  function automatic bit core_down_since(time since);
    return core_rst_n !== 1'b1 || core_rise_time + DOWN_SLACK >= since;
  endfunction

  function automatic bit fast_down_since(time since);
    return fast_rst_n !== 1'b1 || fast_rise_time + DOWN_SLACK >= since;
  endfunction

  always @(negedge core_rst_n)
    for (int i = answer_index; i < command_total; i++)
      if (commands[i].core_seen)
        commands[i].core_cut = 1'b1;

  // responses, put together by byte index as the chip takes them
  function automatic int response_length(int index, logic [7:0] status);
    case (commands[index].kind)
      KIND_READ:  return 6;
      KIND_TRACE: return status == 8'h00 ? 2 + 8 * int'(commands[index].count) : 2;
      default:    return 2;
    endcase
  endfunction

  function automatic int history(int back);
    return (edge_now - back) % HISTORY;
  endfunction

  function automatic bit took_write(int back);
    return edge_write[history(back)] && edge_taken[history(back)];
  endfunction

  function automatic bit steady(int edges);
    for (int i = 0; i < edges; i++)
      if (!took_write(i))
        return 1'b0;
    return 1'b1;
  endfunction

  // a HOST_CONTROL write applies from its own response on
  function automatic bit paced_for(int index);
    if (commands[index].kind == KIND_WRITE && commands[index].address == 16'h0003)
      return commands[index].data[0];
    return control_model;
  endfunction

  function automatic void forget_writes();
    for (int i = 0; i < HISTORY; i++) begin
      edge_write[i] = 1'b0;
      edge_taken[i] = 1'b0;
    end
    response_open = 1'b0;
  endfunction

  task automatic open_response();
    if (edge_write[history(1)] || edge_write[history(2)])
      fail("order", "a response started before the previous one was seen taken");
    response_open   = 1'b1;
    response_paced  = paced_for(answer_index);
    response_size   = commands[answer_index].kind == KIND_TRACE ? -1 : response_length(answer_index, 8'h00);
    response_errors = 0;
    took            = 0;
    next_new        = 0;
    stream_at       = 0;
    recovering      = 1'b0;
    owed.delete();
    seen_refused.delete();
    sent_data.delete();
    got_data.delete();
    took_at.delete();
  endtask

  // the outcome of a write reaches the bridge three edges after the chip sampled it
  task automatic bridge_sees();
    int slot = history(3);
    int index;
    int position = -1;
    bit overtaken = 1'b0;

    if (!edge_write[slot])
      return;
    index = edge_byte[slot];
    foreach (owed[i])
      if (owed[i] == index)
        position = i;
    if (position < 0) begin
      fail("order", $sformatf("byte %0d seen after it was seen taken", index));
      return;
    end

    if (!edge_taken[slot]) begin
      seen_refused[index] = 1'b1;
      if (!response_paced)
        recovering = 1'b1;
      return;
    end

    for (int i = 0; i < position; i++)
      if (seen_refused.exists(owed[i]))
        overtaken = 1'b1;
    if (overtaken) begin
      response_errors++;
      order_total++;
      note("order_error");
      if (debug)
        $display("%0t order error, byte %0d taken before byte %0d", $time, index, owed[0]);
      if (!response_open)
        fail("order", "an order error seen after the response was complete");
      if (!short_runs)
        fail("order", $sformatf("byte %0d taken before byte %0d with refusals of three edges or more", index,
                                owed[0]));
    end
    owed.delete(position);
    seen_refused.delete(index);
    if (position < stream_at)
      stream_at--;
    if (recovering && !overtaken && position == 0) begin
      recovering = 1'b0;
      stream_at  = 0;
    end
  endtask

  // which byte a write carries follows from the write modes alone
  task automatic transmit_write(logic [7:0] data, bit taken);
    int slot = history(0);
    int index;

    while (answer_index < command_total && commands[answer_index].lost)
      answer_index++;
    if (answer_index >= command_total) begin
      fail("responses", $sformatf("byte %02x with no command outstanding", data));
      return;
    end
    if (!response_open)
      open_response();

    if (response_paced || recovering) begin
      if (edge_write[history(1)] || edge_write[history(2)]) begin
        if (response_paced)
          fail("order", "a second write in flight while paced");
        else
          fail("order", "a second write in flight while recovering from a refusal");
      end
      if (owed.size() == 0)
        owed.push_back(next_new++);
      index = owed[0];
    end else begin
      if (edge_high[history(3)])
        fail("order", "a byte streamed after a refusal that the bridge had seen");
      if (stream_at == owed.size())
        owed.push_back(next_new++);
      index = owed[stream_at++];
    end

    edge_write[slot] = 1'b1;
    edge_taken[slot] = taken;
    edge_byte[slot]  = index;
    if (response_size >= 0 && index >= response_size)
      fail("order", $sformatf("byte %0d written beyond the response of %0d bytes", index, response_size));
    if (sent_data.exists(index) && sent_data[index] != data)
      fail("order", $sformatf("byte %0d sent again as %02x, first sent as %02x", index, data, sent_data[index]));
    sent_data[index] = data;
    if (!taken)
      return;

    if (got_data.exists(index))
      fail("order", $sformatf("byte %0d taken twice", index));
    if ((!short_runs || response_paced) && index != took)
      fail("order", $sformatf("byte %0d taken as byte %0d of the response", index, took));
    got_data[index] = data;
    took_at[index]  = edge_now;
    took++;
    if (index == 1 && commands[answer_index].kind == KIND_TRACE)
      response_size = response_length(answer_index, data);
    if (response_size >= 0 && took == response_size)
      response_complete();
  endtask

  task automatic response_complete();
    response.delete();
    for (int i = 0; i < response_size; i++)
      if (got_data.exists(i)) begin
        response.push_back(got_data[i]);
      end else begin
        fail("order", $sformatf("byte %0d of %0d never taken", i, response_size));
        response.push_back(8'h00);
      end
    if (debug)
      $display("%0t command %0d answered with %0d bytes, %0d order errors", $time, answer_index, response_size,
               response_errors);
    check_response(answer_index);
    if (rate_probe)
      check_rate(answer_index);
    commands[answer_index].answered = 1'b1;
    response_open = 1'b0;
    response.delete();
    answer_index++;
  endtask

  task automatic transmit_edge(bit write, logic [7:0] data);
    int slot = history(0);

    bridge_sees();
    edge_write[slot] = 1'b0;
    edge_taken[slot] = 1'b0;
    edge_high[slot]  = chip_txe_n;
    if (write && $time >= discard_until)
      transmit_write(data, !chip_txe_n);

    // where each refusal run ends against the writes it refused
    if (chip_txe_n) begin
      if (run_edges == 0)
        run_writes = 0;
      run_edges++;
      if (write) begin
        if (run_writes == 0)
          run_paced = response_paced;
        run_writes++;
        run_last_write = edge_now;
      end
    end else if (run_edges != 0) begin
      if (run_writes != 0 && run_edges >= 3) begin
        int phase = edge_now - 1 - run_last_write < 3 ? edge_now - 1 - run_last_write : 3;
        if (run_paced)
          note($sformatf("run_end_paced_%0d", phase));
        else
          note($sformatf("run_end_%0d", phase));
      end
      if (run_writes != 0 && run_edges < 3 && run_paced)
        note("short_refusal_paced");
      else if (run_writes != 0 && run_edges < 3)
        note("short_refusal");
      run_edges = 0;
    end
  endtask

  function automatic int run_length();
    int pick = below(100);
    if (pick < 60)
      return between(3, 6);
    if (pick < 95)
      return between(7, 24);
    return between(25, 80);
  endfunction

  // flag for the next edge
  function automatic bit refusal_next();
    if (run_left > 0) begin
      run_left--;
      return 1'b1;
    end

    if (planned_lengths.size() != 0 && response_open && took >= planned_after[0] && steady(8)) begin
      run_left = planned_lengths[0] - 1;
      run_starts.push_back(edge_now + 1);
      run_lengths.push_back(planned_lengths[0]);
      void'(planned_lengths.pop_front());
      void'(planned_after.pop_front());
      return 1'b1;
    end

    // one-edge refusals aimed at the first streamed write, for the most order errors per edge
    if (saturating)
      return steady(3) || (took_write(2) && !edge_write[history(1)] && !edge_write[history(0)]);

    if (run_percent != 0 && chance(run_percent)) begin
      run_left = (chance(short_percent) ? between(1, 2) : run_length()) - 1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // streaming rate with no refusal, and the cost of each planned refusal run
  task automatic check_rate(int index);
    bit taken_edge [int];
    int first;
    int last;
    int missing;

    first = took_at[0];
    last  = took_at[response_size - 1];
    if (commands[index].kind != KIND_TRACE || response_size == 2) begin
      note("rate_response");
      if (last - first != response_size - 1)
        fail("stream_rate", $sformatf("command %0d sent %0d bytes in %0d edges", index, response_size,
                                      last - first + 1));
      return;
    end

    if (took_at[1] != first + 1)
      fail("stream_rate", $sformatf("command %0d header bytes %0d edges apart", index, took_at[1] - first));
    if (run_starts.size() == 0) begin
      note("rate_full");
      for (int i = 3; i < response_size; i++)
        if (took_at[i] != took_at[i - 1] + 1) begin
          fail("stream_rate", $sformatf("command %0d byte %0d taken %0d edges after the one before", index, i,
                                        took_at[i] - took_at[i - 1]));
          break;
        end
      $display("rate: %0d bytes taken in %0d edges, %0d edges between the header and the first record",
               response_size, last - first + 1, took_at[2] - took_at[1] - 1);
      if (response_size == 32770 && last - first + 1 > 34000)
        fail("stream_rate", $sformatf("4,096 records took %0d edges", last - first + 1));
      return;
    end

    foreach (took_at[i])
      taken_edge[took_at[i]] = 1'b1;
    foreach (run_starts[k]) begin
      int start  = run_starts[k];
      int length = run_lengths[k];
      note("refusal_cost");
      missing = 0;
      for (int edge_index = start; edge_index < start + length + 14; edge_index++)
        missing += !taken_edge.exists(edge_index);
      $display("rate: refusal run of %0d edges left %0d edges without a take", length, missing);
      if (missing != length + 5 || !taken_edge.exists(start + length + 3))
        fail("stream_rate", $sformatf("refusal run of %0d edges left %0d edges without a take", length, missing));
      for (int edge_index = start + length + 6; edge_index < start + length + 14; edge_index++)
        if (!taken_edge.exists(edge_index)) begin
          fail("stream_rate", $sformatf("refusal run of %0d edges, no take %0d edges after it", length,
                                        edge_index - start - length));
          break;
        end
    end
    run_starts.delete();
    run_lengths.delete();
  endtask

  task automatic check_response(int index);
    command_t    command;
    logic [7:0]  status;
    logic [31:0] data;
    logic [63:0] record;
    bit          padded;
    string       where;

    command = commands[index];
    status  = response[1];
    where   = $sformatf("command %0d kind %0d", index, command.kind);
    if (response[0] != (command.opcode | 8'h80) && command.kind != KIND_ECHO)
      fail("responses", $sformatf("%s answered with code %02x", where, response[0]));
    if (command.expect_status >= 0 && int'(status) != command.expect_status)
      fail("responses", $sformatf("%s status %0d expected %0d", where, status, command.expect_status));

    case (command.kind)
      KIND_ECHO:
        if (response[0] != 8'h84 || response[1] != command.data[7:0])
          fail("responses", $sformatf("%s echo %02x %02x", where, response[0], response[1]));

      KIND_BAD: begin
        note("bad_opcode");
        if (status != 8'h03)
          fail("responses", $sformatf("%s status %0d for a bad opcode", where, status));
      end

      KIND_WRITE, KIND_READ: begin
        data = command.kind == KIND_READ ? {response[2], response[3], response[4], response[5]} : '0;
        if (!command.core_bound)
          check_local(command, status, data, where);
        else if (status == 8'h01) begin
          note("core_busy");
          if (!core_down_since(command.pop_time))
            fail("core_requests", $sformatf("%s BUSY while the core was up", where));
          if (command.core_seen && !command.core_cut)
            fail("core_requests", $sformatf("%s BUSY after the core took it", where));
        end else begin
          note("core_answer");
          if (!command.core_seen || !command.core_answered)
            fail("core_requests", $sformatf("%s answered without a core request", where));
          else if (status != 8'(command.core_status) || data != (command.kind == KIND_READ ? command.core_data : '0))
            fail("core_requests", $sformatf("%s answer %0d %08x, core gave %0d %08x", where,
                                            status, data, command.core_status, command.core_data));
        end
      end

      KIND_TRACE: begin
        if (command.count == 0 || command.count > 4096) begin
          if (status != 8'h02)
            fail("responses", $sformatf("%s count %0d status %0d", where, command.count, status));
        end else if (status == 8'h01) begin
          note("trace_busy");
          if (!fast_down_since(command.pop_time))
            fail("readback", $sformatf("%s BUSY while the fast domain was up", where));
          if (command.start_seen)
            fail("readback", $sformatf("%s BUSY after a start", where));
        end else if (status != 8'h00) begin
          fail("responses", $sformatf("%s status %0d", where, status));
        end else begin
          padded = 1'b0;
          for (int i = 0; i < int'(command.count); i++) begin
            for (int j = 0; j < 8; j++)
              record[63 - 8*j -: 8] = response[2 + 8*i + j];
            if (record == '0) begin
              padded = 1'b1;
            end else if (padded || record != record_of(22'(command.first + 32'(i)))) begin
              fail("readback", $sformatf("%s record %0d is %016x", where, i, record));
              break;
            end
          end
          // a fast reset can also come before the fast side took the start
          if (!command.start_seen && !(padded && record == '0))
            fail("readback", $sformatf("%s streamed with no start", where));
          if (padded) begin
            note("trace_padded");
            if (!fast_down_since(command.pop_time))
              fail("readback", $sformatf("%s padded with the fast domain up", where));
          end else begin
            note("trace_records");
          end
        end
      end

      default: ;
    endcase
  endtask

  task automatic check_local(command_t command, logic [7:0] status, logic [31:0] data, string where);
    logic [7:0]  expect_status;
    logic [31:0] expect_data;
    longint      order_before;

    // a read of ORDER_ERRORS returns the count from before its own response
    order_before  = order_total - response_errors;
    expect_status = 8'h00;
    expect_data   = '0;
    case (command.address)
      16'h0000: expect_data = 32'h5041_5253;
      16'h0001: expect_data = 32'h0001_0004;
      16'h0002: expect_data = scratch_model;
      16'h0003: expect_data = {31'd0, control_model};
      16'h0007: expect_data = order_before > 65535 ? 32'd65535 : 32'(order_before);
      default:  expect_data = {21'd0, domain_model};
    endcase

    if (command.kind == KIND_WRITE) begin
      expect_data = '0;
      case (command.address)
        16'h0000, 16'h0001: expect_status = 8'h02;
        16'h0002:           scratch_model = command.data;
        16'h0003:           control_model = command.data[0];
        16'h0007:           order_total = response_errors;
        default: begin
          domain_model = command.data[10:0];
          if (command.data[RESET_USB])
            reset_command = int'(answer_index);
        end
      endcase
    end else if (command.address == 16'h0007) begin
      note("order_read");
      if (order_before > 65535)
        note("order_saturated");
      if (status != expect_status || data != expect_data)
        fail("order_errors", $sformatf("%s ORDER_ERRORS read %0d %0d, expected %0d", where, status, data,
                                       expect_data));
      return;
    end

    note("local_register");
    if (status != expect_status || data != expect_data)
      fail("local_registers", $sformatf("%s address %04x gave %0d %08x, expected %0d %08x", where,
                                        command.address, status, data, expect_status, expect_data));
  endtask

  // core register target
  bit           target_busy = 1'b0;
  int           target_delay;
  int           target_command;
  reg_request_t target_request;
  int           latency_low = 1;
  int           latency_high = 20;
  logic [31:0]  core_registers [logic [15:0]];

  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      reg_rsp_valid <= 1'b0;
      target_busy    = 1'b0;
      core_registers.delete();
    end else begin
      reg_rsp_valid <= 1'b0;
      if (target_busy)
        target_delay--;
      if (target_busy && target_delay == 0) begin
        reg_response_t answer;
        answer.status = target_request.address[15] ? STATUS_BAD_ADDRESS : STATUS_OK;
        answer.data   = '0;
        if (!target_request.address[15]) begin
          if (target_request.write)
            core_registers[target_request.address] = target_request.data;
          else if (core_registers.exists(target_request.address))
            answer.data = core_registers[target_request.address];
        end
        reg_rsp_valid <= 1'b1;
        reg_rsp       <= answer;
        target_busy    = 1'b0;
        if (target_command >= 0) begin
          commands[target_command].core_answered = 1'b1;
          commands[target_command].core_status   = answer.status;
          commands[target_command].core_data     = answer.data;
        end
      end
      if (reg_req_valid) begin
        if (target_busy)
          fail("core_requests", "a second request while one is outstanding");
        target_busy    = 1'b1;
        target_delay   = between(latency_low, latency_high);
        target_request = reg_req;
        target_command = last_core_command;
        note("core_request");
        if (last_core_command < 0 || commands[last_core_command].core_seen)
          fail("core_requests", "a request with no command behind it");
        else begin
          command_t command;
          command = commands[last_core_command];
          if (reg_req.write != (command.kind == KIND_WRITE) || reg_req.address != command.address ||
              (reg_req.write && reg_req.data != command.data))
            fail("core_requests", $sformatf("request %0d %04x %08x does not match command %0d",
                                            reg_req.write, reg_req.address, reg_req.data, last_core_command));
          commands[last_core_command].core_seen = 1'b1;
        end
      end
    end

  // readback source, bursts of up to 32 records once room is seen
  bit          source_active = 1'b0;
  logic [21:0] source_index;
  int          source_left;
  int          burst_left;
  int          source_percent = 70;
  int          burst_percent_source = 40;

  always @(posedge fast_clk or negedge fast_rst_n)
    if (!fast_rst_n) begin
      readback_valid <= 1'b0;
      source_active   = 1'b0;
      burst_left      = 0;
    end else begin
      readback_valid <= 1'b0;
      if (readback_start) begin
        int owner;
        owner = popped > 0 ? byte_owner[popped - 1] : -1;
        if (debug)
          $display("%0t readback start %0d %0d, command %0d", $time, readback_first, readback_count, owner);
        note("readback_start");
        if (source_active)
          fail("readback", "a start while the previous read is still delivering");
        if (owner < 0 || commands[owner].kind != KIND_TRACE || !commands[owner].popped || commands[owner].start_seen)
          fail("readback", "a start with no trace command behind it");
        else begin
          if (readback_first != 22'(commands[owner].first) || readback_count != 13'(commands[owner].count))
            fail("readback", $sformatf("start %0d %0d for command first %0d count %0d", readback_first,
                                       readback_count, commands[owner].first, commands[owner].count));
          commands[owner].start_seen = 1'b1;
        end
        source_active = 1'b1;
        source_index  = readback_first;
        source_left   = int'(readback_count);
        burst_left    = 0;
      end else if (source_active) begin
        if (burst_left == 0 && readback_room && chance(burst_percent_source))
          burst_left = source_left < 32 ? source_left : 32;
        if (burst_left > 0 && chance(source_percent)) begin
          readback_valid  <= 1'b1;
          readback_record <= record_of(source_index);
          source_index++;
          source_left--;
          burst_left--;
          if (source_left == 0)
            source_active = 1'b0;
        end
      end
    end

  // ports idle in reset
  always @(posedge usb_clk_launch) begin
    automatic logic in_reset = usb_rst_n !== 1'b1;
    #1;
    if (in_reset && board_rst_n) begin
      note("reset_idle");
      if (usb_rd_n !== 1'b1 || usb_wr_n !== 1'b1 || usb_oe_n !== 1'b1 || usb_d_oe !== 1'b0)
        fail("reset_idle", "a strobe or the data driver active in reset");
    end
  end

  // The launch flops' reset release is timed to the second launch edge after the usb_clk edge that
  // releases it (the crossing check's rule), so at the first launch edge after a release the
  // capture-phase registers they copy must still hold the launch flops' reset values.
  logic launch_saw_reset = 1'b1;

  always @(posedge usb_clk_launch) begin
    if (usb_rst_n === 1'b1 && launch_saw_reset) begin
      note("launch_release");
      if (dut.oe_n_q !== 1'b1 || dut.rd_n_q !== 1'b1 || dut.wr_n_q !== 1'b1 || dut.drive_q !== 1'b0)
        fail("launch_release", $sformatf("capture registers %b%b%b%b, not the launch reset values 1110, %s",
                                         dut.oe_n_q, dut.rd_n_q, dut.wr_n_q, dut.drive_q,
                                         "at the first launch edge after the usb reset"));
    end
    launch_saw_reset = usb_rst_n !== 1'b1;
  end

  // first cycle after a usb reset: OE# at once, RD# in the next cycle when RXF# is low
  logic usb_was_up = 1'b0;

  always @(posedge usb_clk) begin
    if (usb_rst_n === 1'b1 && !usb_was_up && board_rst_n)
      fork
        begin
          logic receive_waiting;
          @(posedge usb_clk_launch);
          #1;
          if (usb_oe_n !== 1'b0)
            fail("first_cycle", "OE# not asserted in the first cycle after the usb reset");
          @(posedge usb_clk);
          receive_waiting = usb_rxf_n === 1'b0;
          @(posedge usb_clk_launch);
          #1;
          if (receive_waiting) begin
            note("first_cycle");
            if (usb_rd_n !== 1'b0)
              fail("first_cycle", "RD# not asserted in the second cycle after the usb reset");
          end
        end
      join_none
    usb_was_up = usb_rst_n === 1'b1;
  end

  // domain reset bit 11
  int usb_reset_cycles = 0;

  always @(posedge usb_clk)
    if (host_reset_request[RESET_USB] === 1'b1) begin
      usb_reset_cycles++;
    end else if (usb_reset_cycles != 0) begin
      note("usb_self_reset");
      if (usb_reset_cycles != 16)
        fail("domain_reset", $sformatf("bit 11 held for %0d usb cycles", usb_reset_cycles));
      usb_reset_cycles = 0;
    end

  always @(posedge host_reset_request[RESET_USB]) begin
    if (reset_command < 0 || !commands[reset_command].answered || response_open)
      fail("domain_reset", "usb reset before its response was sent");
    reset_command = -1;
    scratch_model = '0;
  end

  // record fifo never overfilled by a source that honours the room signal
  always @(posedge fast_clk)
    if (dut.u_readback.ready && dut.u_readback.fast_link &&
        10'(dut.u_readback.write_binary - dut.u_readback.read_binary) > 10'd512)
      fail("readback", "record fifo overfilled");

  // test sequence
  bit run_over = 1'b0;

  task automatic wait_answered(time limit);
    time start = $time;
    while (answer_index < command_total && $time - start < limit) begin
      @(posedge chip_clk);
      while (answer_index < command_total && commands[answer_index].lost)
        answer_index++;
    end
    // a hang ends the run, since every later phase would wait out its limit too
    if (answer_index < command_total) begin
      fail("completion", $sformatf("command %0d of %0d unanswered", answer_index, command_total));
      run_over = 1'b1;
      wait (!run_over);
    end
    repeat (20) @(posedge chip_clk);
  endtask

  task automatic wait_for_target();
    while (!target_busy)
      @(posedge core_clk);
  endtask

  task automatic wait_for_response(int size);
    while (!response_open || took <= size)
      @(posedge chip_clk);
  endtask

  task automatic settle_chip();
    run_percent   = chance(20) ? 0 : between(1, 12);
    feed_percent  = between(20, 100);
    burst_percent = between(0, 60);
  endtask

  task automatic random_command(bit control_writes);
    logic [15:0] core_addresses [6] = '{16'h0006, 16'h0005, 16'h0010, 16'h0041, 16'h1234, 16'h8001};
    logic [15:0] local_addresses [6] = '{16'h0000, 16'h0001, 16'h0002, 16'h0003, 16'h0004, 16'h0007};
    int choice = below(100);
    if (choice < 20)
      send_write(core_addresses[below(6)], random32());
    else if (choice < 40)
      send_read(core_addresses[below(6)]);
    else if (choice < 45)
      send_write(16'(below(3)), random32());
    else if (choice < 47)
      send_write(16'h0007, random32(), 0);
    else if (choice < 49 && control_writes)
      send_write(16'h0003, random32(), 0);
    else if (choice < 58)
      send_read(local_addresses[below(6)]);
    else if (choice < 75)
      send_trace(random32(), chance(10) ? 16'(chance(50) ? 0 : between(4097, 65535)) : 16'(between(1, 40)));
    else if (choice < 92)
      send_echo(8'(below(256)));
    else
      send_bad(8'(chance(50) ? between(5, 255) : 0), below(6));
  endtask

  // Run it with refusals of three edges or more only, because an order error seen in the
  // cycles around the reset may or may not be counted.
  task automatic force_usb_reset(time duration);
    // the command being answered is lost, and bytes already on their way to the chip are dropped
    commands[answer_index].lost = 1'b1;
    forget_writes();
    discard_until = $time + 6 * CHIP_PERIOD;
    scratch_model = '0;
    force_usb = 1'b1;
    #(duration);
    force_usb = 1'b0;
  endtask

  task automatic phase_random(int count);
    for (int i = 0; i < count; i++) begin
      if (i % 40 == 0)
        settle_chip();
      random_command(1'b1);
      if (chance(10))
        wait_answered(5_000 * US);
    end
    wait_answered(5_000 * US);
  endtask

  task automatic phase_host_resets();
    // core held by the host
    send_write(16'h0010, 32'hA5A5_0001, 0);
    send_write(16'h0004, 32'h0000_0100, 0);
    send_read(16'h0010, 1);
    send_write(16'h0010, 32'h1111_2222, 1);
    send_read(16'h0002, 0);
    send_write(16'h0004, 32'h0000_0000, 0);
    send_read(16'h0005);
    send_read(16'h0010, 0);
    wait_answered(5_000 * US);

    // fast domain held by the host
    send_write(16'h0004, 32'h0000_0400, 0);
    send_trace(32'd5, 16'd3, 1);
    send_trace(32'd5, 16'd0, 2);
    send_write(16'h0004, 32'h0000_0000, 0);
    send_trace(32'h0040_0010, 16'd20);
    wait_answered(5_000 * US);

    // usb reset by bit 11, with commands already waiting behind it
    send_write(16'h0002, 32'h1234_5678, 0);
    send_write(16'h0004, 32'h0000_0803, 0);
    send_read(16'h0004, 0);
    send_read(16'h0002, 0);
    send_echo(8'h5A);
    send_write(16'h0004, 32'h0000_0000, 0);
    wait_answered(5_000 * US);
  endtask

  task automatic phase_forced_resets();
    // core reset while the core holds a request
    latency_low  = 250;
    latency_high = 300;
    send_write(16'h0020, 32'hCAFE_0001);
    send_read(16'h0021);
    wait_for_target();
    #(between(0, 2000) * 1000);
    force_core = 1'b1;
    #1_000_000;
    force_core = 1'b0;
    wait_answered(5_000 * US);
    latency_low  = 1;
    latency_high = 40;
    send_read(16'h0020, 0);
    wait_answered(5_000 * US);

    // core resets at random points of register traffic
    for (int i = 0; i < 12; i++) begin
      send_write(16'h0030 + 16'(i), random32());
      send_read(16'h0030 + 16'(i));
      #(between(0, 3000) * 1000);
      force_core = 1'b1;
      #(between(50, 1500) * 1000);
      force_core = 1'b0;
      wait_answered(5_000 * US);
    end

    // fast reset in the middle of a record stream
    send_trace(32'h0000_1000, 16'd600);
    wait_for_response(400);
    force_fast = 1'b1;
    #1_000_000;
    force_fast = 1'b0;
    wait_answered(10_000 * US);
    force_fast = 1'b1;
    #200_000;
    send_trace(32'h0000_2000, 16'd4, 1);
    wait_answered(5_000 * US);
    force_fast = 1'b0;
    #200_000;
    send_trace(32'h003F_FFFE, 16'd4, 0);
    wait_answered(5_000 * US);

    // fast reset at random points
    for (int i = 0; i < 8; i++) begin
      send_trace(random32(), 16'(between(1, 80)));
      #(between(0, 20000) * 1000);
      force_fast = 1'b1;
      #(between(20, 1500) * 1000);
      force_fast = 1'b0;
      wait_answered(5_000 * US);
    end

    // usb reset in the middle of a record stream, with a trace read waiting behind it
    send_trace(32'h0000_3000, 16'd400);
    send_read(16'h0001, 0);
    send_trace(32'h0000_4000, 16'd30, 0);
    send_echo(8'hC3);
    wait_for_response(300);
    force_usb_reset(2_000_000);
    wait_answered(10_000 * US);

    // usb reset while a core access waits, then a read that must get its own answer
    send_write(16'h0050, 32'h0BAD_F00D, 0);
    wait_answered(5_000 * US);
    latency_low  = 200;
    latency_high = 300;
    send_read(16'h0050);
    send_read(16'h0051, 0);
    wait_for_target();
    #200_000;
    force_usb_reset(500_000);
    wait_answered(5_000 * US);
    latency_low  = 1;
    latency_high = 20;
    send_read(16'h0050, 0);
    wait_answered(5_000 * US);
  endtask

  task automatic short_commands(int count);
    for (int i = 0; i < count; i++) begin
      if (i % 40 == 0) begin
        settle_chip();
        run_percent += 3;
      end
      random_command(1'b0);
      if (commands[command_total - 1].kind == KIND_TRACE)
        send_read(16'h0007, 0);
      if (chance(10))
        wait_answered(5_000 * US);
    end
    wait_answered(5_000 * US);
  endtask

  task automatic phase_short_refusals(int count);
    // streaming with runs of one and two edges among longer ones
    send_write(16'h0003, 32'h0000_0000, 0);
    wait_answered(5_000 * US);
    short_runs    = 1'b1;
    short_percent = 50;
    short_commands(count);
    $display("short refusals while streaming: %0d order errors", order_total);

    // fast resets in the middle of record streams
    for (int i = 0; i < 4; i++) begin
      send_trace(random32(), 16'(between(20, 120)));
      send_read(16'h0007, 0);
      #(between(0, 20000) * 1000);
      force_fast = 1'b1;
      #(between(20, 1500) * 1000);
      force_fast = 1'b0;
      wait_answered(5_000 * US);
    end

    // count and paced bit kept through a usb reset by bit 11
    if (order_total == 0)
      fail("order_errors", "no order error counted before the usb resets");
    send_write(16'h0003, 32'hFFFF_FFFF, 0);
    send_write(16'h0004, 32'h0000_0800, 0);
    send_read(16'h0003, 0);
    send_read(16'h0007, 0);
    wait_answered(5_000 * US);

    // and through a forced usb reset in the middle of a paced record stream
    short_runs    = 1'b0;
    short_percent = 0;
    run_percent   = 5;
    send_trace(32'h0000_5000, 16'd200);
    send_read(16'h0003, 0);
    send_read(16'h0007, 0);
    wait_for_response(100);
    force_usb_reset(1_000_000);
    wait_answered(10_000 * US);

    // paced writing never makes an order error
    short_runs    = 1'b1;
    short_percent = 60;
    short_commands(count / 2);
    send_write(16'h0003, 32'h0000_0000, 0);
    wait_answered(5_000 * US);
    short_runs    = 1'b0;
    short_percent = 0;
  endtask

  task automatic phase_rate();
    run_percent          = 0;
    source_percent       = 100;
    burst_percent_source = 100;
    wait_answered(5_000 * US);

    // no refusal: a byte at every edge
    rate_probe = 1'b1;
    send_echo(8'h3C);
    send_read(16'h0002, 0);
    send_read(16'h0010, 0);
    send_write(16'h0011, 32'h0000_0ABC, 0);
    send_trace(32'h0010_0000, 16'd4096, 0);
    wait_answered(5_000 * US);

    // refusal runs placed in a steady record stream
    planned_lengths = '{3, 4, 6, 10};
    planned_after   = '{1000, 2500, 4000, 5500};
    send_trace(32'h0020_0000, 16'd1024, 0);
    wait_answered(5_000 * US);
    if (planned_lengths.size() != 0)
      fail("stream_rate", $sformatf("%0d planned refusal runs never started", planned_lengths.size()));
    planned_lengths.delete();
    planned_after.delete();
    rate_probe           = 1'b0;
    source_percent       = 70;
    burst_percent_source = 40;
  endtask

  task automatic phase_saturation();
    run_percent = 0;
    short_runs  = 1'b1;
    saturating  = 1'b1;
    send_write(16'h0007, 32'h0000_0000, 0);
    wait_answered(5_000 * US);
    for (int i = 0; i < 5 && order_total < 65535; i++) begin
      send_trace(32'h0030_0000 + 32'(i) * 4096, 16'd4096, 0);
      send_read(16'h0007, 0);
      wait_answered(5_000 * US);
    end

    // more errors at the limit
    send_trace(32'h0034_0000, 16'd64, 0);
    send_read(16'h0007, 0);
    wait_answered(5_000 * US);
    $display("saturation: %0d order errors made", order_total);
    if (order_total <= 65535)
      fail("order_errors", $sformatf("only %0d order errors made for the saturation", order_total));
    saturating = 1'b0;
    short_runs = 1'b0;
  endtask

  task automatic phase_board_reset();
    // a count and the paced bit for the board reset to clear
    run_percent = 0;
    short_runs  = 1'b1;
    saturating  = 1'b1;
    send_trace(32'h0035_0000, 16'd64, 0);
    wait_answered(5_000 * US);
    saturating = 1'b0;
    short_runs = 1'b0;
    if (order_total == 0)
      fail("order_errors", "no order error counted before the board reset");
    run_percent = 4;
    send_write(16'h0003, 32'h0000_0001, 0);
    send_write(16'h0002, 32'h5555_AAAA, 0);
    wait_answered(5_000 * US);
    board_rst_n = 1'b0;
    #1_000_000;
    note("board_reset");
    forget_writes();
    scratch_model = '0;
    domain_model  = '0;
    control_model = 1'b0;
    order_total   = 0;
    board_rst_n   = 1'b1;
    #500_000;
    send_read(16'h0003, 0);
    send_read(16'h0007, 0);
    send_read(16'h0002, 0);
    send_read(16'h0004, 0);
    wait_answered(5_000 * US);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("tco_min=%d", tco_min))
      tco_min = 1000;
    if (!$value$plusargs("tco_max=%d", tco_max))
      tco_max = 7150;
    if (!$value$plusargs("tin_max=%d", tin_max))
      tin_max = 2000;
    if (!$value$plusargs("commands=%d", random_commands))
      random_commands = 300;
    saturation = !$test$plusargs("no_saturation");
    debug = $test$plusargs("debug");
    rng = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'hD1B5_4A32_D192_ED03);
    if (!$value$plusargs("tout_control=%d", tout_control))
      tout_control = between(2000, 5000);
    if (!$value$plusargs("tout_data=%d", tout_data))
      tout_data = between(2000, 5000);
    $display("seed %0d t_co %0d to %0d ps, t_in up to %0d ps, t_out %0d and %0d ps",
             seed, tco_min, tco_max, tin_max, tout_control, tout_data);

    check_names = '{"pin_timing", "bus_protocol", "bus_turnaround", "reset_idle", "first_cycle", "responses",
                    "local_registers", "core_requests", "readback", "domain_reset", "order", "order_errors",
                    "stream_rate", "completion", "launch_release"};
    foreach (check_names[i]) begin
      failures[check_names[i]] = 0;
      events[check_names[i]]   = 0;
    end

    #1_000_000;
    board_rst_n = 1'b1;
    #500_000;

    // reset values of the usb-domain registers
    send_read(16'h0003, 0);
    send_read(16'h0007, 0);
    send_read(16'h0001, 0);
    wait_answered(5_000 * US);

    phase_random(random_commands);
    phase_host_resets();
    phase_forced_resets();
    phase_short_refusals(random_commands / 2);
    phase_rate();
    if (saturation)
      phase_saturation();
    phase_board_reset();
    phase_random(random_commands / 2);
    run_over = 1'b1;
  end

  initial begin
    #(200_000 * US);
    fail("completion", "simulation time limit");
    run_over = 1'b1;
  end

  // one process ends the run, so the summary is built once
  initial begin
    wait (run_over);
    finish_run();
  end

  task automatic finish_run();
    int passed = 0;
    int failed = 0;

    // the run must have reached every case it is meant to cover
    if (refused_writes == 0)           fail("bus_protocol", "no write was refused by TXE#");
    if (empty_reads == 0)              fail("bus_protocol", "no read met an empty receive fifo");
    if (events["trace_records"] == 0)  fail("readback", "no trace streamed");
    if (events["trace_padded"] == 0)   fail("readback", "no trace cut by a fast reset");
    if (events["trace_busy"] == 0)     fail("readback", "no trace answered BUSY");
    if (events["core_busy"] == 0)      fail("core_requests", "no register answered BUSY");
    if (events["core_answer"] == 0)    fail("core_requests", "no register answered by the core");
    if (events["bad_opcode"] == 0)     fail("responses", "no bad opcode");
    if (events["usb_self_reset"] == 0) fail("domain_reset", "no usb reset by bit 11");
    if (events["first_cycle"] == 0)    fail("first_cycle", "no usb reset ended with bytes waiting");
    if (events["launch_release"] < 2)  fail("launch_release", "fewer than two usb reset releases seen");
    for (int i = 0; i < 4; i++)
      if (events[$sformatf("run_end_%0d", i)] == 0)
        fail("order", $sformatf("no run of three edges or more ended %0d edges after its last write", i));
    if (events["short_refusal"] == 0)       fail("order", "no streamed write refused by a short run");
    if (events["short_refusal_paced"] == 0) fail("order", "no paced write refused by a short run");
    if (events["order_error"] == 0)         fail("order", "no order error made");
    if (events["order_read"] == 0)          fail("order_errors", "ORDER_ERRORS never read");
    if (saturation && events["order_saturated"] == 0) fail("order_errors", "ORDER_ERRORS never read saturated");
    if (events["board_reset"] == 0)         fail("local_registers", "no board reset");
    if (events["rate_full"] == 0)           fail("stream_rate", "no trace read timed");
    if (events["rate_response"] == 0)       fail("stream_rate", "no short response timed");
    if (events["refusal_cost"] != 4)        fail("stream_rate", "not every planned refusal run timed");

    $display("commands %0d, bytes read %0d, refused writes %0d, empty reads %0d, core requests %0d, starts %0d",
             command_total, popped, refused_writes, empty_reads, events["core_request"], events["readback_start"]);
    $display("runs of three edges or more ending 0, 1, 2 and 3+ edges after their last write: %0d %0d %0d %0d, %s",
             events["run_end_0"], events["run_end_1"], events["run_end_2"], events["run_end_3"],
             $sformatf("paced %0d %0d %0d %0d", events["run_end_paced_0"], events["run_end_paced_1"],
                       events["run_end_paced_2"], events["run_end_paced_3"]));
    $display("short refusals %0d streamed, %0d paced; order errors %0d, ORDER_ERRORS reads %0d",
             events["short_refusal"], events["short_refusal_paced"], events["order_error"], events["order_read"]);
    foreach (check_names[i]) begin
      if (failures[check_names[i]] == 0) begin
        passed++;
        $display("check %-16s pass", check_names[i]);
      end else begin
        failed++;
        $display("check %-16s FAIL %0d", check_names[i], failures[check_names[i]]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

endmodule
