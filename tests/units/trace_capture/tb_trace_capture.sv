`timescale 1ps/1ps

module tb_trace_capture;
  import parser_pkg::*;

  localparam int REG_CONTROL       = 16'h0040;
  localparam int REG_MATCH         = 16'h0041;
  localparam int REG_PRETRIGGER    = 16'h0042;
  localparam int REG_STATUS        = 16'h0043;
  localparam int REG_WRITE_INDEX   = 16'h0044;
  localparam int REG_TRIGGER_INDEX = 16'h0045;
  localparam int REG_DROPS         = 16'h0046;
  localparam int REG_DEPTH         = 16'h0047;
  localparam int REG_VALID         = 16'h0048;

  // clocks, the fast clock drifts against the core clock
  logic clk = 1'b0;
  logic fast_clk = 1'b0;

  always #10000 clk = ~clk;
  always #4850 fast_clk = ~fast_clk;

  logic          rst_n = 1'b0;
  logic          board_rst_n = 1'b0;

  initial #1 board_rst_n = 1'b1;
  logic          fast_rst_n = 1'b0;
  logic          gate_enable = 1'b1;
  cycle_t        core_cycle;
  logic [7:0]    result_valid;
  result_t       result [PORTS];
  logic [7:0]    end_valid;
  end_record_t   end_rec [PORTS];
  logic          req_valid = 1'b0;
  reg_request_t  req = '0;
  logic          rsp_valid;
  reg_response_t rsp;
  logic          armed;
  logic          triggered;
  logic          entry_valid;
  trace_entry_t  entry;
  logic          entry_ready;
  logic [9:0]    entry_count;

  trace_capture dut (.*);

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endfunction

  // stimulus, a rejoin model per port
  typedef struct packed {
    logic [31:0] result_time;
    logic [31:0] end_time;
    logic [15:0] latency;
    stamp_t      stamp;
    logic [2:0]  cls;
    logic [7:0]  flags;
    end_status_t status;
  } frame_t;

  // may_skip marks a record that the gate rule drops
  typedef struct packed {
    trace_record_t record;
    seq_t          seq;
    logic          may_skip;
  } expected_t;

  frame_t    planned [PORTS][$];
  frame_t    awaiting [PORTS][$];
  expected_t expected [PORTS][$];
  seq_t      result_seq [PORTS];
  seq_t      end_seq [PORTS];
  int        now = 0;
  int        released_ends = 0;
  logic      freeze = 1'b0;
  cycle_t    cycle_start = 16'hF000;
  stamp_t    next_stamp = 32'h1000;

  function automatic trace_record_t record_of(int p, frame_t f);
    trace_record_t r;
    r.stamp                  = f.stamp;
    r.port                   = port_t'(p);
    r.cls                    = f.cls;
    r.length                 = f.status.length;
    r.latency                = f.latency > 16'd127 ? 7'd127 : f.latency[6:0];
    r.flags                  = '0;
    r.flags[TRACE_FCS_ERROR] = f.status.fcs_error;
    r.flags[TRACE_RX_ERROR]  = f.status.rx_error;
    r.flags[TRACE_GIANT]     = f.status.giant;
    r.flags[TRACE_ABORT]     = f.status.abort;
    r.flags[TRACE_PTP_EVENT] = f.flags[FLAG_PTP_EVENT];
    r.flags[TRACE_TRUNCATED] = f.flags[FLAG_TRUNCATED];
    r.flags[TRACE_ECC_ERROR] = f.flags[FLAG_ECC_FIXED] | f.flags[FLAG_ECC_FATAL];
    return r;
  endfunction

  function automatic logic [15:0] random_latency();
    int pick = $urandom_range(0, 19);
    if (pick < 12)
      return 16'($urandom_range(0, 100));
    case (pick)
      12: return 16'd126;
      13: return 16'd127;
      14: return 16'd128;
      15: return 16'd300;
      16: return 16'd65535;
      17: return 16'd32768;
      default: return 16'($urandom_range(101, 2000));
    endcase
  endfunction

  function automatic frame_t new_frame(int result_time, int end_time);
    frame_t f;
    f.result_time = result_time;
    f.end_time    = end_time;
    f.latency     = random_latency();
    f.stamp       = next_stamp;
    next_stamp   += 32'd83;
    f.cls         = 3'($urandom_range(0, 7));
    f.flags       = 8'($urandom);
    f.status      = '0;
    f.status.length    = 11'($urandom_range(60, 2000));
    f.status.fcs_error = $urandom_range(0, 9) == 0;
    f.status.rx_error  = $urandom_range(0, 9) == 0;
    f.status.giant     = $urandom_range(0, 19) == 0;
    f.status.abort     = $urandom_range(0, 9) == 0;
    return f;
  endfunction

  function automatic void plan_frame(int p, int result_time, int end_time);
    planned[p].push_back(new_frame(result_time, end_time));
  endfunction

  // frames every gap cycles per port, ends lag their results by lag cycles
  task automatic plan_traffic(int frames, int gap_low, int gap_high, int lag_low, int lag_high, bit aligned);
    int start = now + 4;
    for (int p = 0; p < PORTS; p++) begin
      int result_time = start + (aligned ? 0 : $urandom_range(0, gap_high));
      int end_time = 0;
      for (int k = 0; k < frames; k++) begin
        int candidate = result_time + $urandom_range(lag_low, lag_high);
        end_time = candidate > end_time ? candidate : end_time + 1;
        plan_frame(p, result_time, end_time);
        result_time += $urandom_range(gap_low, gap_high);
      end
    end
  endtask

  // every port releases count results in back-to-back cycles, then the ends the same way
  task automatic plan_bursts(int bursts, int count, int spacing);
    int start = now + 4;
    for (int b = 0; b < bursts; b++)
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < count; k++)
          plan_frame(p, start + b * spacing + k, start + b * spacing + k + 1);
  endtask

  always @(posedge clk)
    if (!rst_n)
      core_cycle <= cycle_start;
    else
      core_cycle <= core_cycle + 1'b1;

  always @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= '0;
      end_valid    <= '0;
      for (int p = 0; p < PORTS; p++) begin
        result_seq[p] = '0;
        end_seq[p]    = '0;
        awaiting[p].delete();
      end
    end else if (!freeze) begin
      now++;
      for (int p = 0; p < PORTS; p++) begin
        frame_t f;
        result_valid[p] <= 1'b0;
        end_valid[p]    <= 1'b0;
        if (planned[p].size() != 0 && planned[p][0].result_time <= now && awaiting[p].size() < IN_FLIGHT) begin
          f = planned[p].pop_front();
          result[p].port         <= port_t'(p);
          result[p].seq          <= result_seq[p];
          result[p].frame_number <= 16'($urandom);
          result[p].stamp        <= f.stamp;
          result[p].parse        <= '0;
          result[p].parse.cls    <= frame_class_t'(f.cls);
          result[p].parse.flags  <= f.flags;
          result[p].parse.header_cycle <= core_cycle + 1'b1 - f.latency;
          result[p].parse.header_last  <= 8'($urandom);
          result_valid[p] <= 1'b1;
          result_seq[p]    = result_seq[p] + 1'b1;
          awaiting[p].push_back(f);
        end
        if (awaiting[p].size() != 0 && awaiting[p][0].end_time <= now) begin
          expected_t e;
          f = awaiting[p].pop_front();
          end_rec[p].port   <= port_t'(p);
          end_rec[p].seq    <= end_seq[p];
          end_rec[p].status <= f.status;
          end_valid[p]      <= 1'b1;
          end_seq[p]         = end_seq[p] + 1'b1;
          e.record   = record_of(p, f);
          e.seq      = end_seq[p] - 1'b1;
          e.may_skip = 1'b0;
          expected[p].push_back(e);
          released_ends++;
        end
      end
    end
  end

  // The gate rule on what the unit samples at each edge. A fresh end record is dropped when the
  // edge misses the gated clock or its result came at an edge that did; an entry that repeats
  // in consecutive cycles is not fresh.
  bit               result_missed [PORTS][IN_FLIGHT];
  int               gate_marked = 0;
  logic [PORTS-1:0] result_seen_last;
  logic [PORTS-1:0] end_seen_last;
  seq_t             result_seq_last [PORTS];
  seq_t             end_seq_last [PORTS];

  function automatic void mark_gate_drop(int p, seq_t seq);
    for (int i = expected[p].size() - 1; i >= 0; i--)
      if (expected[p][i].seq == seq) begin
        expected[p][i].may_skip = 1'b1;
        gate_marked++;
        return;
      end
    fail($sformatf("gate model: port %0d end record %0d not found", p, seq));
  endfunction

  always @(posedge clk)
    if (!rst_n) begin
      result_seen_last = '0;
      end_seen_last    = '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        bit result_fresh;
        bit end_fresh;
        bit same_cycle;
        result_fresh = result_valid[p] && !(result_seen_last[p] && result_seq_last[p] == result[p].seq);
        end_fresh    = end_valid[p] && !(end_seen_last[p] && end_seq_last[p] == end_rec[p].seq);
        same_cycle   = result_fresh && result[p].seq == end_rec[p].seq;
        if (end_fresh && (!gate_enable || (!same_cycle && result_missed[p][end_rec[p].seq])))
          mark_gate_drop(p, end_rec[p].seq);
        if (result_fresh)
          result_missed[p][result[p].seq] = !gate_enable;
        result_seen_last[p] = result_valid[p];
        end_seen_last[p]    = end_valid[p];
        result_seq_last[p]  = result[p].seq;
        end_seq_last[p]     = end_rec[p].seq;
      end
    end

  function automatic bit traffic_done();
    for (int p = 0; p < PORTS; p++)
      if (planned[p].size() != 0 || awaiting[p].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // record fifo reader and a model of the capture rules on the entry stream
  int          stall_percent = 0;
  bit          allow_skip = 1'b0;
  bit          allow_gap = 1'b0;
  int          ring_bits = 22;
  int          pretrigger = 1024;
  logic [23:0] match_masks = '0;
  logic [2:0]  control = '0;

  int          model_next;
  bit          model_triggered;
  bit          model_stopped;
  bit          model_wrapped;
  int          model_trigger_index;
  int          model_after;
  bit          model_memory_reset;
  int          model_valid;
  int          stored;
  int          skipped;
  int          skipped_allowed;
  int          gaps;
  logic [2:0]  entry_ports [$];

  function automatic int ring_mask();
    return (1 << ring_bits) - 1;
  endfunction

  function automatic bit record_matches(trace_record_t r);
    logic [7:0] flag_mask = match_masks[23:16];
    return match_masks[r.port] && match_masks[8 + r.cls] &&
           (flag_mask == '0 || (flag_mask & r.flags) != '0);
  endfunction

  function automatic void model_clear();
    model_next          = 0;
    model_triggered     = 1'b0;
    model_stopped       = 1'b0;
    model_wrapped       = 1'b0;
    model_trigger_index = 0;
    model_after         = 0;
    model_memory_reset  = 1'b0;
    model_valid         = 0;
    stored              = 0;
    skipped             = 0;
    skipped_allowed     = 0;
    gaps                = 0;
    gate_marked         = 0;
    entry_ports.delete();
  endfunction

  function automatic void take_entry(trace_entry_t e);
    int p = int'(e.record.port);
    int found = -1;
    trace_record_t plain = e.record;
    bit fire;
    plain.flags[TRACE_TRIGGER] = 1'b0;

    for (int i = 0; i < expected[p].size(); i++)
      if (expected[p][i].record == plain) begin
        found = i;
        break;
      end
    if (found < 0) begin
      fail($sformatf("entry %0d: record of port %0d stamp %h matches no released frame", e.index, p, plain.stamp));
      return;
    end
    for (int i = 0; i < found; i++) begin
      expected_t x = expected[p].pop_front();
      skipped++;
      if (x.may_skip)
        skipped_allowed++;
      else if (!allow_skip)
        fail($sformatf("port %0d: record stamp %h lost before stamp %h", p, x.record.stamp, plain.stamp));
    end
    if (expected[p][0].may_skip)
      fail($sformatf("entry %0d: port %0d record %0d stored, though the gate dropped it", e.index, p,
                     expected[p][0].seq));
    void'(expected[p].pop_front());

    if (model_stopped)
      fail($sformatf("entry %0d stored after the capture stopped", e.index));
    if (int'(e.index) != model_next) begin
      if (allow_gap)
        gaps += (int'(e.index) - model_next) & ring_mask();
      else
        fail($sformatf("entry index %0d, expected %0d", e.index, model_next));
    end
    model_next = (int'(e.index) + 1) & ring_mask();
    if (model_next == 0 && !control[2])
      model_wrapped = 1'b1;

    fire = !model_triggered && (record_matches(plain) || control[1]);
    if (e.record.flags[TRACE_TRIGGER] != fire)
      fail($sformatf("entry %0d: trigger flag %0d, expected %0d", e.index, e.record.flags[TRACE_TRIGGER], fire));
    if (fire) begin
      model_triggered     = 1'b1;
      model_trigger_index = int'(e.index);
      model_after         = 0;
      if ((pretrigger & ring_mask()) == ring_mask())
        model_stopped = 1'b1;
    end else if (model_triggered) begin
      model_after++;
      if (model_after == ring_mask() - (pretrigger & ring_mask()))
        model_stopped = 1'b1;
    end
    if (control[2] && int'(e.index) == ring_mask())
      model_stopped = 1'b1;
    if (model_valid <= ring_mask())
      model_valid++;
    stored++;
    entry_ports.push_back(e.record.port);
  endfunction

  bit late_first = 1'b0;

  always @(posedge fast_clk) begin
    if (fast_rst_n && entry_valid && entry_ready)
      take_entry(entry);
    // a late first access holds the reader off through the reset and the first edge
    entry_ready <= !(late_first && !fast_rst_n) && $urandom_range(0, 99) >= stall_percent;
  end

  always @(posedge fast_clk)
    if (!fast_rst_n && entry_valid)
      fail("entry_valid while the fast domain is in reset");

  // Every record that the reader takes after a fast reset was stored after the relink, so the
  // valid count restarts at the reset. A fast reset that overlaps a core reset is not reported.
  always @(negedge fast_rst_n)
    if (rst_n) begin
      model_memory_reset = 1'b1;
      model_valid        = 0;
    end

  // fast edges since the release, the ready at the first one and the first entry offered
  int  fast_edges = 0;
  bit  ready_at_first_edge;
  int  first_offer_edge;
  bit  first_offer_taken;

  always @(posedge fast_clk)
    if (!fast_rst_n) begin
      fast_edges = 0;
      first_offer_edge = 0;
    end else begin
      fast_edges++;
      if (fast_edges == 1)
        ready_at_first_edge = entry_ready;
      if (entry_valid && first_offer_edge == 0) begin
        first_offer_edge  = fast_edges;
        first_offer_taken = entry_ready;
      end
    end

  // core edges since the release, and the first request, result and end record after it
  int core_edges = 0;
  int first_request_edge;
  int first_result_edge;
  int first_end_edge;

  always @(posedge clk)
    if (!rst_n) begin
      core_edges = 0;
      first_request_edge = 0;
      first_result_edge = 0;
      first_end_edge = 0;
    end else begin
      core_edges++;
      if (req_valid && first_request_edge == 0)
        first_request_edge = core_edges;
      if (result_valid != '0 && first_result_edge == 0)
        first_result_edge = core_edges;
      if (end_valid != '0 && first_end_edge == 0)
        first_end_edge = core_edges;
    end

  // register bus
  reg_response_t responses [$];
  int            outstanding = 0;

  always @(posedge clk)
    if (rsp_valid) begin
      if (outstanding == 0)
        fail($sformatf("response without a request, status %0d", rsp.status));
      else
        outstanding--;
      responses.push_back(rsp);
    end

  task automatic access(input bit write, input int address, input logic [31:0] data,
                        output host_status_t status, output logic [31:0] read_data, output bit answered);
    @(negedge clk);
    req_valid   <= 1'b1;
    req.write   <= write;
    req.address <= 16'(address);
    req.data    <= data;
    outstanding++;
    responses.delete();
    @(negedge clk);
    req_valid <= 1'b0;
    answered = 1'b0;
    for (int i = 0; i < 300 && !answered; i++) begin
      if (responses.size() != 0) begin
        answered  = 1'b1;
        status    = responses[0].status;
        read_data = responses[0].data;
      end else begin
        @(negedge clk);
      end
    end
    // hold the next request back until req has been stable for the whole response
    @(negedge clk);
    if (!answered) begin
      outstanding--;
      status    = STATUS_OK;
      read_data = '0;
    end
  endtask

  task automatic write_register(int address, logic [31:0] data);
    host_status_t status;
    logic [31:0]  read_data;
    bit           answered;
    access(1'b1, address, data, status, read_data, answered);
    if (!answered || status != STATUS_OK)
      fail($sformatf("write %h: answered %0d status %0d", address, answered, status));
  endtask

  task automatic expect_register(int address, logic [31:0] value);
    host_status_t status;
    logic [31:0]  read_data;
    bit           answered;
    access(1'b0, address, '0, status, read_data, answered);
    if (!answered || status != STATUS_OK || read_data != value)
      fail($sformatf("read %h: answered %0d status %0d data %h, expected %h", address, answered, status, read_data, value));
  endtask

  task automatic expect_status(bit write, int address, host_status_t expected_status, bit expect_answer);
    host_status_t status;
    logic [31:0]  read_data;
    bit           answered;
    access(write, address, 32'hFFFF_FFFF, status, read_data, answered);
    if (answered != expect_answer)
      fail($sformatf("%s %h: answered %0d, expected %0d", write ? "write" : "read", address, answered, expect_answer));
    else if (answered && (status != expected_status || read_data != '0))
      fail($sformatf("%s %h: status %0d data %h, expected status %0d and zero", write ? "write" : "read",
                     address, status, read_data, expected_status));
  endtask

  // scenario steps
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain();
    int limit = 200000;
    while (!traffic_done() && limit > 0) begin
      @(negedge clk);
      limit--;
    end
    if (limit == 0)
      fail("traffic did not finish");
    cycles(300);
  endtask

  task automatic configure(int bits, int pre, logic [23:0] masks);
    ring_bits   = bits;
    pretrigger  = pre;
    match_masks = masks;
    write_register(REG_DEPTH, bits);
    write_register(REG_PRETRIGGER, pre);
    write_register(REG_MATCH, masks);
  endtask

  task automatic arm(logic [2:0] bits);
    control = bits;
    for (int p = 0; p < PORTS; p++)
      expected[p].delete();
    model_clear();
    released_ends = 0;
    write_register(REG_CONTROL, bits);
  endtask

  function automatic int remaining();
    int count = 0;
    for (int p = 0; p < PORTS; p++)
      count += expected[p].size();
    return count;
  endfunction

  function automatic int remaining_skippable();
    int count = 0;
    for (int p = 0; p < PORTS; p++)
      foreach (expected[p][i])
        count += int'(expected[p][i].may_skip);
    return count;
  endfunction

  task automatic check_capture(int drops, bit host_armed);
    logic [31:0] status;
    status = {27'd0, model_memory_reset, model_wrapped, model_stopped, model_triggered,
              host_armed && !model_stopped};
    expect_register(REG_STATUS, status);
    expect_register(REG_WRITE_INDEX, model_next);
    expect_register(REG_TRIGGER_INDEX, model_trigger_index);
    expect_register(REG_DROPS, drops);
    expect_register(REG_VALID, model_valid);
    if (armed != status[0] || triggered != status[1])
      fail($sformatf("leds armed %0d triggered %0d, expected %0d %0d", armed, triggered, status[0], status[1]));
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n <= 1'b0;
    cycles(5);
    for (int p = 0; p < PORTS; p++) begin
      planned[p].delete();
      expected[p].delete();
    end
    model_clear();
    control     = '0;
    ring_bits   = 22;
    pretrigger  = 1024;
    match_masks = '0;
  endtask

  // Release the core reset with a register request already driven, and with arming, also a
  // result and its end record on port 0, so all of them meet the first edge.
  task automatic release_core(bit arm_now);
    frame_t    f;
    expected_t e;
    rst_n <= 1'b1;
    if (late_first)
      @(negedge clk);
    req_valid   <= 1'b1;
    req.write   <= arm_now;
    req.address <= arm_now ? REG_CONTROL : REG_DEPTH;
    req.data    <= 32'd1;
    outstanding++;
    responses.delete();
    if (arm_now) begin
      control = 3'b001;
      f = new_frame(now, now);
      result[0].port         <= '0;
      result[0].seq          <= '0;
      result[0].frame_number <= 16'($urandom);
      result[0].stamp        <= f.stamp;
      result[0].parse        <= '0;
      result[0].parse.cls    <= frame_class_t'(f.cls);
      result[0].parse.flags  <= f.flags;
      result[0].parse.header_cycle <= core_cycle - f.latency;
      result[0].parse.header_last  <= 8'($urandom);
      result_valid[0]        <= 1'b1;
      end_rec[0].port        <= '0;
      end_rec[0].seq         <= '0;
      end_rec[0].status      <= f.status;
      end_valid[0]           <= 1'b1;
      result_seq[0]           = 1;
      end_seq[0]              = 1;
      e.record   = record_of(0, f);
      e.seq      = '0;
      e.may_skip = 1'b0;
      expected[0].push_back(e);
      released_ends = 1;
    end
    @(negedge clk);
    req_valid <= 1'b0;
  endtask

  function automatic void check_first_edges(string what, bit with_record);
    if (first_request_edge != 1)
      fail($sformatf("%s: first request at edge %0d after the release", what, first_request_edge));
    if (with_record && (first_result_edge != 1 || first_end_edge != 1))
      fail($sformatf("%s: first result at edge %0d and end record at edge %0d after the release", what,
                     first_result_edge, first_end_edge));
  endfunction

  // tests
  int passed = 0;
  int failed = 0;
  int errors_before;

  task automatic begin_test();
    errors_before = errors;
  endtask

  task automatic end_test(string name);
    if (errors == errors_before) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  task automatic test_reset_values();
    begin_test();
    expect_register(REG_CONTROL, 0);
    expect_register(REG_MATCH, 0);
    expect_register(REG_PRETRIGGER, 1024);
    expect_register(REG_STATUS, 0);
    expect_register(REG_WRITE_INDEX, 0);
    expect_register(REG_TRIGGER_INDEX, 0);
    expect_register(REG_DROPS, 0);
    expect_register(REG_DEPTH, 22);
    expect_register(REG_VALID, 0);
    end_test("reset_values");
  endtask

  task automatic test_addresses();
    begin_test();
    for (int a = 16'h0049; a <= 16'h004F; a++) begin
      expect_status(1'b0, a, STATUS_BAD_ADDRESS, 1'b1);
      expect_status(1'b1, a, STATUS_BAD_ADDRESS, 1'b1);
    end
    for (int a = REG_STATUS; a <= REG_DROPS; a++)
      expect_status(1'b1, a, STATUS_BAD_ADDRESS, 1'b1);
    expect_status(1'b1, REG_VALID, STATUS_BAD_ADDRESS, 1'b1);
    expect_register(REG_STATUS, 0);
    expect_register(REG_WRITE_INDEX, 0);
    expect_register(REG_TRIGGER_INDEX, 0);
    expect_register(REG_DROPS, 0);
    expect_register(REG_VALID, 0);
    expect_status(1'b0, 16'h003F, STATUS_OK, 1'b0);
    expect_status(1'b0, 16'h0050, STATUS_OK, 1'b0);
    expect_status(1'b1, 16'h1040, STATUS_OK, 1'b0);
    expect_status(1'b0, 16'h8047, STATUS_OK, 1'b0);
    end_test("addresses");
  endtask

  task automatic test_readback();
    int depths [8] = '{0, 3, 4, 5, 22, 23, 31, 32'hFFFF_FFE9};
    int taken  [8] = '{4, 4, 4, 5, 22, 22, 22, 9};
    begin_test();
    for (int i = 0; i < 8; i++) begin
      write_register(REG_DEPTH, depths[i]);
      expect_register(REG_DEPTH, taken[i]);
    end
    write_register(REG_MATCH, 32'hFFFF_FFFF);
    expect_register(REG_MATCH, 32'h00FF_FFFF);
    write_register(REG_PRETRIGGER, 32'hDEAD_BEEF);
    expect_register(REG_PRETRIGGER, 32'hDEAD_BEEF);
    write_register(REG_CONTROL, 32'hFFFF_FFFA);
    expect_register(REG_CONTROL, 32'h2);
    expect_register(REG_STATUS, 0);
    write_register(REG_CONTROL, 0);
    end_test("register_readback");
  endtask

  task automatic test_line_rate();
    begin_test();
    configure(22, 1024, '0);
    arm(3'b001);
    plan_traffic(300, 33, 34, 1, 3, 1'b1);
    drain();
    if (stored != released_ends || remaining() != 0)
      fail($sformatf("line rate: %0d stored of %0d, %0d left", stored, released_ends, remaining()));
    check_capture(0, 1'b1);
    end_test("line_rate_aligned");
  endtask

  task automatic test_bursts();
    int first_ports;
    begin_test();
    configure(22, 1024, '0);
    arm(3'b001);
    plan_bursts(6, 16, 600);
    drain();
    if (stored != released_ends || remaining() != 0)
      fail($sformatf("bursts: %0d stored of %0d, %0d left", stored, released_ends, remaining()));
    check_capture(0, 1'b1);
    end_test("bursts_of_16_on_every_port");
  endtask

  task automatic test_lagging_ends();
    begin_test();
    stall_percent = 40;
    configure(22, 1024, '0);
    arm(3'b001);
    plan_traffic(120, 30, 45, 0, 1400, 1'b0);
    drain();
    stall_percent = 0;
    cycles(200);
    if (stored != released_ends || remaining() != 0)
      fail($sformatf("lagging ends: %0d stored of %0d, %0d left", stored, released_ends, remaining()));
    check_capture(0, 1'b1);
    end_test("ends_lagging_and_same_cycle");
  endtask

  task automatic test_trigger(string name, int bits, int pre, logic [23:0] masks, logic [2:0] bits_control, int frames);
    begin_test();
    configure(bits, pre, masks);
    arm(bits_control);
    plan_traffic(frames, 20, 50, 1, 60, 1'b0);
    drain();
    if (!model_triggered || !model_stopped)
      fail($sformatf("%s: triggered %0d stopped %0d after %0d entries", name, model_triggered, model_stopped, stored));
    $display("INFO %s: %0d stored, trigger index %0d, next %0d, wrapped %0d", name, stored, model_trigger_index,
             model_next, model_wrapped);
    check_capture(0, 1'b1);
    end_test(name);
  endtask

  task automatic test_stop_when_full();
    begin_test();
    configure(4, 0, '0);
    arm(3'b101);
    plan_traffic(10, 30, 40, 1, 10, 1'b0);
    drain();
    if (stored != 16 || !model_stopped || model_wrapped)
      fail($sformatf("stop when full: %0d stored, stopped %0d wrapped %0d", stored, model_stopped, model_wrapped));
    check_capture(0, 1'b1);
    end_test("stop_when_full");
  endtask

  task automatic test_wrap();
    begin_test();
    configure(4, 0, '0);
    arm(3'b001);
    plan_traffic(5, 30, 40, 1, 10, 1'b0);
    drain();
    if (stored != 40 || !model_wrapped || model_next != 8)
      fail($sformatf("wrap: %0d stored, wrapped %0d next %0d", stored, model_wrapped, model_next));
    check_capture(0, 1'b1);
    end_test("wrap_without_trigger");
  endtask

  task automatic test_fifo_full();
    int peak = 0;
    begin_test();
    stall_percent = 100;
    configure(22, 1024, '0);
    arm(3'b001);
    plan_traffic(75, 30, 40, 1, 10, 1'b0);
    drain();
    peak = entry_count;
    expect_register(REG_WRITE_INDEX, 512);
    expect_register(REG_DROPS, 600 - 512);
    stall_percent = 0;
    cycles(1500);
    if (peak != 512)
      fail($sformatf("fifo full: entry_count %0d, expected 512", peak));
    if (entry_count != 0)
      fail($sformatf("fifo full: entry_count %0d after draining", entry_count));
    if (stored != 512 || remaining() != 600 - 512)
      fail($sformatf("fifo full: %0d stored, %0d never stored", stored, remaining()));
    check_capture(600 - 512, 1'b1);
    end_test("fifo_full_drops");
  endtask

  task automatic test_disarm();
    int stored_before;
    begin_test();
    configure(22, 1024, '0);
    arm(3'b001);
    plan_traffic(40, 30, 40, 1, 10, 1'b0);
    cycles(600);
    write_register(REG_CONTROL, 0);
    control = '0;
    cycles(20);
    stored_before = stored;
    drain();
    if (stored != stored_before || stored == 0)
      fail($sformatf("disarm: %0d stored before, %0d after", stored_before, stored));
    check_capture(0, 1'b0);
    end_test("disarm_keeps_status");
  endtask

  task automatic test_fast_reset();
    logic [31:0] drops;
    host_status_t status;
    bit answered;
    begin_test();
    allow_skip = 1'b1;
    allow_gap  = 1'b1;
    configure(22, 1024, '0);
    arm(3'b001);
    plan_traffic(200, 30, 40, 1, 10, 1'b0);
    cycles(2000);
    @(negedge fast_clk);
    fast_rst_n <= 1'b0;
    cycles(700);
    @(negedge fast_clk);
    fast_rst_n <= 1'b1;
    drain();
    access(1'b0, REG_DROPS, '0, status, drops, answered);
    $display("INFO fast reset: %0d stored, %0d dropped, %0d indices lost in the fifo", stored, drops, gaps);
    // The fifo is empty after the reset and refills only once the core side sees the fast domain
    // up, so the reader is ready from the first edge and the first entry must go when offered.
    $display("INFO fast reset: reader ready at the first fast edge %0d, first entry offered at edge %0d and %s",
             ready_at_first_edge, first_offer_edge, first_offer_taken ? "taken in that cycle" : "not taken");
    if (!ready_at_first_edge || first_offer_edge == 0 || !first_offer_taken)
      fail("fast reset: reader not ready at the first edge, or the first entry not taken when offered");
    if (drops == 0 || skipped + remaining() != int'(drops) || gaps > int'(drops))
      fail($sformatf("fast reset: drops %0d, records missing %0d, indices lost %0d", drops, skipped + remaining(), gaps));
    if (stored + drops != released_ends)
      fail($sformatf("fast reset: %0d stored, %0d dropped of %0d", stored, drops, released_ends));
    allow_skip = 1'b0;
    allow_gap  = 1'b0;
    end_test("fast_reset_mid_traffic");
  endtask

  int total_cut = 0;

  // Fast resets from one fast cycle to 300, asserted at phases 0.83 ns apart against the core
  // clock while the record fifo holds records. Every record is stored or counted, a record cut
  // from the fifo keeps its index, and the capture goes on after the reset.
  task automatic check_fast_reset(string name, int length, int phase);
    logic [31:0]  drops;
    host_status_t status;
    bit           answered;
    int           stored_before;
    int           peak = 0;
    begin_test();
    allow_skip    = 1'b1;
    allow_gap     = 1'b1;
    stall_percent = 70;
    configure(22, 1024, '0);
    arm(3'b001);
    plan_traffic(30, 9, 13, 1, 4, 1'b0);
    cycles(120);
    peak = entry_count;
    stored_before = stored;
    #(phase);
    fast_rst_n <= 1'b0;
    repeat (length) @(posedge fast_clk);
    @(negedge fast_clk);
    fast_rst_n <= 1'b1;
    drain();
    stall_percent = 0;
    cycles(400);
    access(1'b0, REG_DROPS, '0, status, drops, answered);
    if (skipped + remaining() != int'(drops) || gaps > int'(drops))
      fail($sformatf("%s: drops %0d, records missing %0d, indices cut from the fifo %0d", name, drops,
                     skipped + remaining(), gaps));
    if (stored + int'(drops) != released_ends)
      fail($sformatf("%s: %0d stored and %0d dropped of %0d", name, stored, drops, released_ends));
    if (peak == 0 || stored == stored_before || entry_count != 0)
      fail($sformatf("%s: fifo held %0d at the reset, %0d stored after it, %0d left", name, peak,
                     stored - stored_before, entry_count));
    check_capture(int'(drops), 1'b1);
    allow_skip = 1'b0;
    allow_gap  = 1'b0;
    total_cut += gaps;
    end_test(name);
  endtask

  task automatic test_fast_reset_edges();
    int lengths [8] = '{1, 2, 3, 4, 6, 9, 40, 300};
    total_cut = 0;
    for (int i = 0; i < 24; i++)
      check_fast_reset($sformatf("fast_reset_length_%0d_phase_%0d", lengths[i % 8], i * 830), lengths[i % 8], i * 830);
    $display("INFO fast reset edges: %0d records cut from the record fifo in 24 resets", total_cut);
    begin_test();
    if (total_cut == 0)
      fail("fast reset edges: no reset found a record in the fifo");
    end_test("fast_reset_cuts_fifo_records");
  endtask

  // records of an earlier capture that a fast reset cuts from the fifo do not count for the new one
  task automatic test_fast_reset_after_rearm();
    begin_test();
    stall_percent = 100;
    configure(22, 1024, '0);
    arm(3'b001);
    plan_traffic(3, 30, 40, 1, 10, 1'b0);
    drain();
    if (entry_count != 24)
      fail($sformatf("fast reset after arming: fifo holds %0d records, expected 24", entry_count));
    arm(3'b001);
    @(negedge fast_clk);
    fast_rst_n <= 1'b0;
    repeat (20) @(negedge fast_clk);
    fast_rst_n <= 1'b1;
    stall_percent = 0;
    cycles(200);
    if (entry_count != 0 || stored != 0)
      fail($sformatf("fast reset after arming: %0d left in the fifo, %0d stored", entry_count, stored));
    check_capture(0, 1'b1);
    end_test("fast_reset_after_rearm");
  endtask

  // a fast reset after the capture stopped clears the valid count and sets memory reset alone
  task automatic test_memory_reset_after_stop();
    begin_test();
    configure(4, 0, '0);
    arm(3'b101);
    plan_traffic(3, 30, 40, 1, 10, 1'b0);
    drain();
    if (stored != 16 || model_valid != 16)
      fail($sformatf("reset after stop: %0d stored, valid count %0d in the model", stored, model_valid));
    check_capture(0, 1'b1);
    @(negedge fast_clk);
    fast_rst_n <= 1'b0;
    cycles(30);
    check_capture(0, 1'b1);
    fast_rst_n <= 1'b1;
    cycles(100);
    check_capture(0, 1'b1);
    arm(3'b001);
    check_capture(0, 1'b1);
    write_register(REG_CONTROL, 0);
    end_test("memory_reset_after_stop");
  endtask

  // Arming while the fast domain is held in reset clears memory reset. Records are refused
  // until the relink, and the valid count starts there.
  task automatic test_arm_during_fast_reset();
    logic [31:0]  drops;
    host_status_t status;
    bit           answered;
    begin_test();
    allow_skip = 1'b1;
    configure(22, 1024, '0);
    @(negedge fast_clk);
    fast_rst_n <= 1'b0;
    cycles(20);
    arm(3'b001);
    plan_traffic(40, 20, 30, 1, 10, 1'b0);
    cycles(300);
    expect_register(REG_STATUS, 1);
    expect_register(REG_VALID, 0);
    fast_rst_n <= 1'b1;
    drain();
    access(1'b0, REG_DROPS, '0, status, drops, answered);
    if (drops == 0 || stored == 0 || skipped + remaining() != int'(drops) || stored + int'(drops) != released_ends)
      fail($sformatf("arm during fast reset: %0d stored and %0d dropped of %0d, %0d missing", stored, drops,
                     released_ends, skipped + remaining()));
    check_capture(int'(drops), 1'b1);
    allow_skip = 1'b0;
    end_test("arm_during_fast_reset");
  endtask

  // Gate pulses of one to five cycles in traffic whose end records lag their results by up to
  // 30 cycles, so that results and end records fall on both sides of every gap.
  task automatic test_gate_edges();
    begin_test();
    configure(22, 1024, '0);
    arm(3'b001);
    plan_traffic(100, 9, 14, 0, 30, 1'b0);
    cycles(40);
    for (int i = 0; i < 60; i++) begin
      gate_enable <= 1'b0;
      cycles(1 + i % 5);
      gate_enable <= 1'b1;
      cycles(2 + (i * 7) % 13);
    end
    drain();
    check_gate("gate_pulses");
  endtask

  task automatic check_gate(string name);
    logic [31:0]  drops;
    host_status_t status;
    bit           answered;
    access(1'b0, REG_DROPS, '0, status, drops, answered);
    $display("INFO %s: %0d stored, %0d dropped by the gate rule, %0d counted", name, stored, gate_marked, drops);
    if (int'(drops) != gate_marked || gate_marked == 0)
      fail($sformatf("%s: %0d counted, %0d dropped by the gate rule", name, drops, gate_marked));
    if (remaining() != remaining_skippable() || skipped != skipped_allowed)
      fail($sformatf("%s: %0d records missing, %0d of them dropped by the gate rule", name,
                     skipped + remaining(), skipped_allowed + remaining_skippable()));
    if (stored + gate_marked != released_ends)
      fail($sformatf("%s: %0d stored and %0d dropped of %0d", name, stored, gate_marked, released_ends));
    check_capture(gate_marked, 1'b1);
    end_test(name);
  endtask

  task automatic test_core_reset();
    begin_test();
    stall_percent = 90;
    configure(22, 1024, '0);
    arm(3'b001);
    plan_traffic(100, 30, 40, 1, 10, 1'b0);
    cycles(1500);
    core_reset();
    stall_percent = 0;

    // arming and a whole frame in the first cycle, the record captured at index 0
    release_core(1'b1);
    cycles(3);
    check_first_edges("core reset", 1'b1);
    if (responses.size() != 1 || responses[0].status != STATUS_OK)
      fail("core reset: no normal answer to arming in the first cycle");
    drain();
    if (stored != 1 || remaining() != 0)
      fail($sformatf("core reset: %0d records stored of the frame released in the first cycle", stored));
    check_capture(0, 1'b1);
    end_test("core_reset_first_cycle_record");

    // a read in the first cycle, then the reset values
    begin_test();
    core_reset();
    release_core(1'b0);
    cycles(3);
    check_first_edges("second core reset", 1'b0);
    if (responses.size() != 1 || responses[0].status != STATUS_OK || responses[0].data != 22)
      fail("core reset: no normal answer to a read in the first cycle");
    end_test("core_reset_first_cycle_read");
    test_reset_values();
    begin_test();
    released_ends = 0;
    arm(3'b001);
    plan_traffic(20, 30, 40, 1, 10, 1'b0);
    drain();
    if (stored != released_ends || remaining() != 0)
      fail($sformatf("core reset: %0d stored of %0d, %0d left", stored, released_ends, remaining()));
    check_capture(0, 1'b1);
    end_test("core_reset_mid_traffic");
  endtask

  // Core and fast resets together, the fast one released from one cycle before the core reset to
  // 30 cycles after it, as a board reset can be. Memory reset stays clear and a capture follows.
  task automatic test_board_reset();
    int offsets [5] = '{-1, 0, 1, 3, 30};
    foreach (offsets[i]) begin
      begin_test();
      core_reset();
      fast_rst_n <= 1'b0;
      cycles(3);
      if (offsets[i] < 0) begin
        fast_rst_n <= 1'b1;
        cycles(-offsets[i]);
        rst_n <= 1'b1;
      end else begin
        rst_n <= 1'b1;
        cycles(offsets[i]);
        fast_rst_n <= 1'b1;
      end
      cycles(40);
      expect_register(REG_STATUS, 0);
      expect_register(REG_VALID, 0);
      released_ends = 0;
      configure(22, 1024, '0);
      arm(3'b001);
      plan_traffic(10, 30, 40, 1, 10, 1'b0);
      drain();
      if (stored != released_ends || remaining() != 0)
        fail($sformatf("board reset: %0d stored of %0d, %0d left", stored, released_ends, remaining()));
      check_capture(0, 1'b1);
      end_test($sformatf("board_reset_fast_offset_%0d", offsets[i]));
    end
  endtask

  task automatic test_gate();
    begin_test();
    configure(22, 1024, '0);
    arm(3'b001);
    plan_traffic(150, 30, 40, 1, 200, 1'b0);
    cycles(1500);
    gate_enable <= 1'b0;
    cycles(2);
    expect_register(REG_STATUS, 1);
    expect_register(REG_DEPTH, 22);
    cycles(400);
    gate_enable <= 1'b1;
    cycles(1000);
    // a rejoin whose clock stops holds its outputs, here with a result and an end record
    do
      @(negedge clk);
    while (end_valid == '0 || result_valid == '0);
    freeze = 1'b1;
    cycles(50);
    @(negedge clk);
    freeze = 1'b0;
    drain();
    check_gate("gated_clock_and_frozen_rejoin");
  endtask

  // with every port backlogged the merge takes the ports in turn
  task automatic test_fairness();
    begin_test();
    configure(22, 1024, '0);
    arm(3'b001);
    plan_bursts(1, 16, 0);
    drain();
    if (stored != PORTS * 16)
      fail($sformatf("fairness: %0d stored", stored));
    for (int i = 1; i < stored; i++)
      if (entry_ports[i] != 3'(entry_ports[i - 1] + 1))
        fail($sformatf("fairness: entry %0d from port %0d after port %0d", i, entry_ports[i], entry_ports[i - 1]));
    end_test("merge_round_robin");
  endtask

  initial begin
    model_clear();
    late_first = $test$plusargs("late_first");

    repeat (5) @(negedge clk);
    fast_rst_n <= 1'b1;
    repeat (2) @(negedge clk);
    rst_n <= 1'b1;
    repeat (20) @(negedge clk);

    test_reset_values();
    test_addresses();
    test_readback();
    test_line_rate();
    test_bursts();
    test_lagging_ends();
    test_trigger("trigger_pretrigger", 4, 5, 24'h00_04_08, 3'b001, 30);
    test_trigger("trigger_pretrigger_wrapped", 5, 3, 24'h00_FF_40, 3'b001, 60);
    test_trigger("trigger_now", 4, 2, 24'h00_00_00, 3'b011, 20);
    test_trigger("trigger_flag_mask", 6, 40, 24'h08_FF_FF, 3'b001, 40);
    test_trigger("pretrigger_modulo_ring", 4, 1024 + 15, 24'h00_FF_FF, 3'b001, 10);
    test_trigger("stop_when_full_before_trigger_end", 5, 0, 24'h08_FF_FF, 3'b101, 30);
    test_stop_when_full();
    test_wrap();
    test_fifo_full();
    test_disarm();
    test_fast_reset();
    test_fast_reset_edges();
    test_fast_reset_after_rearm();
    test_memory_reset_after_stop();
    test_arm_during_fast_reset();
    test_core_reset();
    test_board_reset();
    test_gate();
    test_gate_edges();
    test_fairness();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2s;
    $display("ERROR time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
