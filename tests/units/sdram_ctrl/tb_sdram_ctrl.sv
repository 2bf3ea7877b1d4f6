`timescale 1ps/1ps

module tb_sdram_ctrl;
  import parser_pkg::*;

  localparam longint PERIOD          = 10_000;
  localparam int     INIT_NOP_CYCLES = 10_000;
  localparam int     REFRESH_LIMIT   = 781;
  localparam int     RAS_MAX_CYCLES  = 10_000;
  localparam int     IN_FLIGHT_LIMIT = 16;
  localparam int     FIFO_DEPTH      = 512;
  localparam logic [15:0] UNWRITTEN  = 16'hDEAD;

  typedef int unsigned key_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  int passed = 0;
  int failed = 0;
  int errors = 0;

  function automatic void error(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR [cycle %0d] %s", cycle, text);
  endfunction

  function automatic void result(bit good, string name, string detail);
    if (good) begin
      passed++;
      $display("PASS %s %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s %s", name, detail);
    end
  endfunction

  // dut
  logic          entry_valid;
  trace_entry_t  entry;
  logic          entry_ready;
  logic [9:0]    entry_count;
  logic          readback_start;
  trace_index_t  readback_first;
  logic [12:0]   readback_count;
  logic          readback_valid;
  logic [63:0]   readback_record;
  logic          readback_room;
  logic          sdram_cke;
  logic          sdram_cs_n;
  logic          sdram_ras_n;
  logic          sdram_cas_n;
  logic          sdram_we_n;
  logic [1:0]    sdram_ba;
  logic [12:0]   sdram_a;
  logic [1:0]    sdram_dqm;
  logic [15:0]   sdram_dq_out;
  logic          sdram_dq_oe;
  logic [15:0]   sdram_dq_in;

  sdram_ctrl u_dut (.*);

  // pad registers of the fpga top
  logic        pin_cke = 1'b0;
  logic [3:0]  pin_command = 4'b1111;
  logic [1:0]  pin_ba;
  logic [12:0] pin_a;
  logic [1:0]  pin_dqm = 2'b11;
  logic [15:0] pin_dq_out;
  logic        pin_dq_oe = 1'b0;
  logic [15:0] pin_dq_in;
  logic        model_drive = 1'b0;
  logic [15:0] model_dq;

  always_ff @(posedge clk) begin
    pin_cke     <= sdram_cke;
    pin_command <= {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
    pin_ba      <= sdram_ba;
    pin_a       <= sdram_a;
    pin_dqm     <= sdram_dqm;
    pin_dq_out  <= sdram_dq_out;
    pin_dq_oe   <= sdram_dq_oe;
    pin_dq_in   <= model_drive ? model_dq : (pin_dq_oe ? pin_dq_out : 16'h0000);
  end

  assign sdram_dq_in = pin_dq_in;

  // cycle count, the cycle that starts at each rising edge
  longint cycle = 0;
  longint release_cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // sdram model, cycle based: the pins seen at an edge are those of the cycle that ends there
  typedef enum int {MODEL_POWER_UP, MODEL_NEED_REFRESH, MODEL_NEED_MODE, MODEL_READY} model_state_t;

  model_state_t   model_state = MODEL_POWER_UP;
  int             init_refreshes;
  logic [15:0]    memory [key_t];
  logic [15:0]    read_slot [longint];
  bit             no_drive [longint];
  bit             bank_open [4];
  int             bank_row [4];
  longint         bank_activate [4];
  longint         bank_precharge [4];
  longint         bank_write_data [4];
  longint         last_refresh = -1000;
  longint         last_mode = -1000;
  longint         last_burst = -1000;
  bit             write_active;
  longint         write_start;
  int             write_bank;
  int             write_column;
  longint         refresh_interval_max = 0;
  bit             refresh_started;
  int             commands_seen = 0;
  int             write_beats_seen = 0;
  bit             fault_corrupt = 1'b0;

  function automatic key_t word_key(int bank, int row, int column);
    return (key_t'(bank) << 22) | (key_t'(row) << 9) | key_t'(column);
  endfunction

  function automatic void model_reset();
    model_state = MODEL_POWER_UP;
    init_refreshes = 0;
    memory.delete();
    read_slot.delete();
    no_drive.delete();
    for (int b = 0; b < 4; b++) begin
      bank_open[b] = 1'b0;
      bank_activate[b] = -1000;
      bank_precharge[b] = -1000;
      bank_write_data[b] = -1000;
    end
    last_refresh = -1000;
    last_mode = -1000;
    last_burst = -1000;
    write_active = 1'b0;
    refresh_started = 1'b0;
  endfunction

  function automatic void close_bank(int b, longint now);
    if (bank_open[b]) begin
      if (now - bank_activate[b] < 5)
        error($sformatf("tRAS: bank %0d precharged %0d cycles after activate", b, now - bank_activate[b]));
      if (now - bank_write_data[b] < 2)
        error($sformatf("tWR: bank %0d precharged %0d cycles after its last write data", b, now - bank_write_data[b]));
    end
    bank_open[b] = 1'b0;
    bank_precharge[b] = now;
  endfunction

  function automatic void all_idle(string what, longint now);
    for (int b = 0; b < 4; b++) begin
      if (bank_open[b])
        error($sformatf("%s with bank %0d open", what, b));
      if (now - bank_precharge[b] < 2)
        error($sformatf("tRP: %s %0d cycles after precharge of bank %0d", what, now - bank_precharge[b], b));
    end
  endfunction

  function automatic void model_edge(longint now);
    logic [2:0] code;
    bit         command;

    // write beats of a burst in progress
    if (write_active) begin
      int beat = int'(now - write_start);
      if (!pin_dq_oe)
        error("write beat with dq not driven");
      if (pin_dqm != 2'b00)
        error("write beat masked");
      memory[word_key(write_bank, bank_row[write_bank], write_column + beat)] =
          (fault_corrupt && beat == 2) ? pin_dq_out ^ 16'h0100 : pin_dq_out;
      bank_write_data[write_bank] = now;
      write_beats_seen++;
      if (beat == 3)
        write_active = 1'b0;
    end

    // bus contention
    if (pin_dq_oe && no_drive.exists(now))
      error("bus contention: dq driven while the sdram drives read data");
    no_drive.delete(now);

    code = pin_command[2:0];
    command = !pin_command[3] && code != 3'b111;
    if (!pin_cke) begin
      if (command)
        error("command with cke low");
      return;
    end

    if (refresh_started && now - last_refresh > REFRESH_LIMIT) begin
      error($sformatf("refresh interval: %0d cycles without refresh", now - last_refresh));
      last_refresh = now;
    end
    for (int b = 0; b < 4; b++)
      if (bank_open[b] && now - bank_activate[b] > RAS_MAX_CYCLES) begin
        error($sformatf("tRAS: bank %0d open %0d cycles", b, now - bank_activate[b]));
        bank_activate[b] = now;
      end

    if (!command)
      return;
    commands_seen++;

    if (now - last_refresh < 7)
      error($sformatf("tRFC: command %0d cycles after refresh", now - last_refresh));
    if (now - last_mode < 2)
      error($sformatf("tMRD: command %0d cycles after load mode register", now - last_mode));

    case (model_state)
      MODEL_POWER_UP: begin
        if (now - release_cycle < INIT_NOP_CYCLES)
          error($sformatf("initialization: first command after %0d cycles", now - release_cycle));
        if (code == 3'b010 && pin_a[10])
          model_state = MODEL_NEED_REFRESH;
        else
          error("initialization: first command is not precharge all");
      end
      MODEL_NEED_REFRESH:
        if (code != 3'b001)
          error("initialization: command before two refreshes");
      MODEL_NEED_MODE:
        if (code != 3'b000)
          error("initialization: command before load mode register");
      default: ;
    endcase

    case (code)
      3'b011: begin
        int b = int'(pin_ba);
        if (bank_open[b])
          error($sformatf("activate of open bank %0d", b));
        if (now - bank_precharge[b] < 2)
          error($sformatf("tRP: activate %0d cycles after precharge", now - bank_precharge[b]));
        if (now - bank_activate[b] < 7)
          error($sformatf("tRC: activate %0d cycles after activate", now - bank_activate[b]));
        if (now - last_refresh < 7)
          error("tRC: activate too soon after refresh");
        bank_open[b] = 1'b1;
        bank_row[b] = int'(pin_a);
        bank_activate[b] = now;
      end
      3'b100, 3'b101: begin
        int b = int'(pin_ba);
        bit is_write = code == 3'b100;
        if (!bank_open[b])
          error($sformatf("%s to closed bank %0d", is_write ? "write" : "read", b));
        if (now - bank_activate[b] < 2)
          error($sformatf("tRCD: burst %0d cycles after activate", now - bank_activate[b]));
        if (pin_a[10])
          error("auto precharge is not used");
        if (pin_a[1:0] != 2'b00)
          error("burst does not start at a record boundary");
        if (now - last_burst < 4)
          error("burst cut short by the next burst");
        last_burst = now;
        if (is_write) begin
          write_active = 1'b1;
          write_start = now;
          write_bank = b;
          write_column = int'(pin_a[8:0]);
          model_edge_write_first(now);
        end else begin
          for (int beat = 0; beat < 4; beat++) begin
            key_t key = word_key(b, bank_row[b], int'(pin_a[8:0]) + beat);
            read_slot[now + 2 + beat] = memory.exists(key) ? memory[key] : UNWRITTEN;
          end
          for (longint c = now; c <= now + 5; c++)
            no_drive[c] = 1'b1;
          note_read(b, bank_row[b], int'(pin_a[8:0]));
        end
      end
      3'b010: begin
        for (int b = 0; b < 4; b++)
          if (pin_a[10] || b == int'(pin_ba))
            close_bank(b, now);
      end
      3'b001: begin
        all_idle("refresh", now);
        if (refresh_started && now - last_refresh > refresh_interval_max)
          refresh_interval_max = now - last_refresh;
        last_refresh = now;
        refresh_started = 1'b1;
        if (model_state == MODEL_NEED_REFRESH) begin
          init_refreshes++;
          if (init_refreshes == 2)
            model_state = MODEL_NEED_MODE;
        end
      end
      3'b000: begin
        all_idle("load mode register", now);
        if (pin_a != 13'h022)
          error($sformatf("mode register 0x%03h, burst 4 and cas latency 2 expected", pin_a));
        last_mode = now;
        if (model_state == MODEL_NEED_MODE)
          model_state = MODEL_READY;
      end
      default: error($sformatf("command code %b not supported", code));
    endcase
  endfunction

  // the first beat goes with the write command
  function automatic void model_edge_write_first(longint now);
    if (!pin_dq_oe)
      error("write beat with dq not driven");
    if (pin_dqm != 2'b00)
      error("write beat masked");
    memory[word_key(write_bank, bank_row[write_bank], write_column)] = pin_dq_out;
    bank_write_data[write_bank] = now;
    write_beats_seen++;
  endfunction

  always @(posedge clk) begin
    longint now = cycle - 1;
    if (rst_n)
      model_edge(now);
    model_drive <= read_slot.exists(cycle);
    model_dq    <= read_slot.exists(cycle) ? read_slot[cycle] : 16'h0000;
    read_slot.delete(cycle);
  end

  // record fifo and producer
  typedef enum int {PRODUCE_OFF, PRODUCE_RATE, PRODUCE_FULL} produce_t;

  trace_entry_t  fifo [$];
  produce_t      produce = PRODUCE_OFF;
  int            produce_gap = 8;
  int            produce_left = 0;
  trace_index_t  next_index = '0;
  trace_index_t  ring_mask = '1;
  trace_record_t expected [key_t];
  int            records_taken = 0;

  initial begin
    entry_valid = 1'b0;
    entry = '0;
    entry_count = '0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      fifo.delete();
    end else begin
      if (entry_valid && entry_ready) begin
        expected[key_t'(fifo[0].index)] = fifo[0].record;
        void'(fifo.pop_front());
        records_taken++;
      end
      if (produce != PRODUCE_OFF && produce_left > 0 && fifo.size() < FIFO_DEPTH &&
          (produce == PRODUCE_FULL || $urandom_range(produce_gap - 1) == 0)) begin
        trace_entry_t item;
        item.index = next_index;
        item.record = {$urandom, $urandom};
        fifo.push_back(item);
        next_index = (next_index + 1'b1) & ring_mask;
        produce_left--;
      end
    end
    entry_valid <= rst_n && fifo.size() != 0;
    entry       <= fifo.size() != 0 ? fifo[0] : '0;
    entry_count <= rst_n ? 10'(fifo.size()) : '0;
  end

  // readback requests and checks
  trace_index_t  read_expect_index [$];
  trace_record_t read_expect_record [$];
  int            readback_delivered = 0;
  int            reads_in_flight = 0;
  int            reads_in_flight_max = 0;
  int            reads_issued = 0;
  logic          previous_entry_valid;
  logic          earlier_entry_valid;
  logic [9:0]    previous_entry_count;
  logic          previous_room;

  initial begin
    readback_start = 1'b0;
    readback_first = '0;
    readback_count = '0;
    readback_room = 1'b1;
  end

  function automatic void note_read(int bank, int row, int column);
    trace_index_t index = {13'(row), 2'(bank), 7'(column >> 2)};
    key_t key = key_t'(index);
    if (read_expect_index.size() == 0) begin
      error("read with no readback pending");
      return;
    end
    if (index != read_expect_index[0])
      error($sformatf("readback of index %0d where %0d is next", index, read_expect_index[0]));
    void'(read_expect_index.pop_front());
    read_expect_record.push_back(expected.exists(key) ? expected[key] : {4{UNWRITTEN}});
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if ({sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} == 4'b0101) begin
        reads_issued++;
        reads_in_flight++;
        // the decision cycle may see a record that arrived in it, never one from the cycle before
        if (earlier_entry_valid || previous_entry_count >= 64)
          error($sformatf("read while the record fifo holds %0d records", previous_entry_count));
        if (!previous_room)
          error("read without room in the readback fifo");
      end
      if (readback_valid) begin
        reads_in_flight--;
        readback_delivered++;
        if (read_expect_record.size() == 0)
          error("readback record with no read");
        else begin
          if (readback_record != read_expect_record[0])
            error($sformatf("readback 0x%016h, expected 0x%016h", readback_record, read_expect_record[0]));
          void'(read_expect_record.pop_front());
        end
      end
      if (reads_in_flight > reads_in_flight_max)
        reads_in_flight_max = reads_in_flight;
      if (reads_in_flight > IN_FLIGHT_LIMIT)
        error($sformatf("%0d records read and not delivered", reads_in_flight));
    end
    previous_entry_valid <= entry_valid;
    earlier_entry_valid  <= previous_entry_valid;
    previous_entry_count <= entry_count;
    previous_room <= readback_room;
  end

  task automatic request_readback(trace_index_t first, int count);
    @(negedge clk);
    readback_start = 1'b1;
    readback_first = first;
    readback_count = 13'(count);
    read_expect_index.delete();
    for (int i = 0; i < count; i++)
      read_expect_index.push_back(first + trace_index_t'(i));
    @(negedge clk);
    readback_start = 1'b0;
  endtask

  task automatic wait_idle(int limit);
    int waited = 0;
    while ((fifo.size() != 0 || entry_valid || read_expect_index.size() != 0 || reads_in_flight != 0 ||
            produce_left != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
  endtask

  // edges since the release, and the edge of the first entry and readback request after it
  int edges_since_release = 0;
  int first_entry_edge = 0;
  int first_start_edge = 0;
  bit late_first = 1'b0;

  always @(posedge clk)
    if (!rst_n) begin
      edges_since_release = 0;
      first_entry_edge = 0;
      first_start_edge = 0;
    end else begin
      edges_since_release++;
      if (entry_valid && first_entry_edge == 0)
        first_entry_edge = edges_since_release;
      if (readback_start && first_start_edge == 0)
        first_start_edge = edges_since_release;
    end

  // Release the reset with a record entry and a readback request already driven, so both meet
  // the first edge. The entry waits for the end of initialization, and the readback, which starts
  // at the entry's own index, must return it because writes go first.
  trace_record_t first_record;

  task automatic release_with_access(int read_count);
    trace_entry_t item;
    rst_n = 1'b1;
    release_cycle = cycle;
    if (late_first)
      @(negedge clk);
    item.index = next_index;
    item.record = {$urandom, $urandom};
    first_record = item.record;
    fifo.push_back(item);
    next_index = (next_index + 1'b1) & ring_mask;
    entry_valid = 1'b1;
    entry = item;
    entry_count = 10'd1;
    readback_start = 1'b1;
    readback_first = item.index;
    readback_count = 13'(read_count);
    read_expect_index.delete();
    for (int i = 0; i < read_count; i++)
      read_expect_index.push_back(item.index + trace_index_t'(i));
    @(negedge clk);
    readback_start = 1'b0;
  endtask

  // the first readback record is the first entry
  logic [63:0] first_readback;
  bit          first_readback_seen;

  always @(posedge clk)
    if (!rst_n)
      first_readback_seen = 1'b0;
    else if (readback_valid && !first_readback_seen) begin
      first_readback = readback_record;
      first_readback_seen = 1'b1;
    end

  function automatic void check_first_access(string name, int read_count, int start_errors);
    string readback = "read back";
    if (!first_readback_seen)
      readback = "not read back";
    else if (first_readback != first_record)
      readback = "read back wrong";
    result(first_entry_edge == 1 && first_start_edge == 1 && first_readback_seen &&
           first_readback == first_record && readback_delivered == read_count && errors == start_errors,
           name, $sformatf("(entry at edge %0d, readback start at edge %0d after the release, first record %s)",
                           first_entry_edge, first_start_edge, readback));
  endfunction

  task automatic reset_dut(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    produce = PRODUCE_OFF;
    produce_left = 0;
    read_expect_index.delete();
    read_expect_record.delete();
    reads_in_flight = 0;
    expected.delete();
    model_reset();
    repeat (cycles) @(negedge clk);
  endtask

  // address map and data of every stored record against the model memory
  function automatic int check_memory();
    int bad = 0;
    foreach (expected[key]) begin
      trace_index_t index = trace_index_t'(key);
      for (int beat = 0; beat < 4; beat++) begin
        key_t word = word_key(int'(index[8:7]), int'(index[21:9]), int'({index[6:0], 2'(beat)}));
        logic [15:0] want = expected[key][16 * beat +: 16];
        if (!memory.exists(word) || memory[word] != want) begin
          bad++;
          if (bad <= 5)
            error($sformatf("record %0d beat %0d not at bank %0d row %0d column %0d", index, beat,
                            index[8:7], index[21:9], {index[6:0], 2'(beat)}));
        end
      end
    end
    return bad;
  endfunction

  initial begin
    int start_errors;
    int bad;
    longint window_start;
    int window;
    int busy_cycles;
    int beat_cycles;
    int empty_cycles;
    longint first_ready;

    if ($test$plusargs("fault_corrupt"))
      fault_corrupt = 1'b1;
    late_first = $test$plusargs("late_first");
    model_reset();

    // reset, then an entry and a readback in the first cycle after it
    repeat (5) @(negedge clk);
    release_with_access(4);
    first_ready = -1;
    while (first_ready < 0 && cycle - release_cycle < 12_000) begin
      @(posedge clk);
      if (entry_ready)
        first_ready = cycle - release_cycle;
    end
    wait_idle(2_000);
    result(model_state == MODEL_READY && errors == 0 && first_ready >= INIT_NOP_CYCLES,
           "initialization", $sformatf("(ready for records %0d cycles after reset, %0d errors)", first_ready, errors));
    check_first_access("first_cycle_access", 4, 0);
    readback_delivered = 0;

    // sequential records at the worst-case rate across rows and banks
    start_errors = errors;
    produce = PRODUCE_RATE;
    produce_gap = 8;
    produce_left = 3_000;
    wait_idle(100_000);
    bad = check_memory();
    result(errors == start_errors && bad == 0 && records_taken == 3_001, "sequential_writes",
           $sformatf("(%0d records, %0d misplaced words)", records_taken, bad));

    // readback while records keep arriving
    start_errors = errors;
    produce_left = 2_000;
    request_readback(22'd100, 1_500);
    wait_idle(200_000);
    result(errors == start_errors && readback_delivered == 1_500, "readback_live",
           $sformatf("(%0d delivered, %0d in flight at most)", readback_delivered, reads_in_flight_max));

    // readback that stalls on the bridge fifo's room
    start_errors = errors;
    readback_delivered = 0;
    fork
      request_readback(22'd7, 600);
      begin
        repeat (200) begin
          repeat ($urandom_range(40, 1)) @(negedge clk);
          readback_room = ~readback_room;
        end
        readback_room = 1'b1;
      end
    join
    wait_idle(100_000);
    result(errors == start_errors && readback_delivered == 600 && reads_in_flight_max <= IN_FLIGHT_LIMIT,
           "readback_room", $sformatf("(%0d delivered, %0d in flight at most)", readback_delivered,
                                      reads_in_flight_max));

    // full-length readback, idle writes
    start_errors = errors;
    readback_delivered = 0;
    window_start = cycle;
    request_readback(22'd0, 4_096);
    wait_idle(100_000);
    result(errors == start_errors && readback_delivered == 4_096, "readback_4096",
           $sformatf("(%0d cycles per record)", int'(cycle - window_start) / 4_096));

    // continuous writes from a full fifo, write efficiency
    start_errors = errors;
    produce = PRODUCE_FULL;
    produce_left = 1_000_000;
    repeat (2_000) @(posedge clk);
    window = 200_000;
    busy_cycles = 0;
    beat_cycles = 0;
    empty_cycles = 0;
    for (int i = 0; i < window; i++) begin
      @(posedge clk);
      busy_cycles++;
      if (sdram_dq_oe)
        beat_cycles++;
      if (!entry_valid)
        empty_cycles++;
    end
    produce = PRODUCE_OFF;
    produce_left = 0;
    wait_idle(10_000);
    $display("INFO write efficiency %0d of %0d cycles carry write data, %.2f%%, refresh at most %0d cycles apart",
             beat_cycles, busy_cycles, 100.0 * beat_cycles / busy_cycles, refresh_interval_max);
    result(errors == start_errors && empty_cycles == 0 && beat_cycles * 100 >= busy_cycles * 70,
           "write_efficiency", $sformatf("(%.2f%% against 70%%)", 100.0 * beat_cycles / busy_cycles));
    result(refresh_interval_max > 0 && refresh_interval_max <= REFRESH_LIMIT, "refresh_interval",
           $sformatf("(%0d cycles at most, limit %0d)", refresh_interval_max, REFRESH_LIMIT));

    // writes and readback across the end of the memory
    start_errors = errors;
    next_index = 22'h3F_FF00;
    produce = PRODUCE_RATE;
    produce_gap = 3;
    produce_left = 600;
    wait_idle(20_000);
    readback_delivered = 0;
    request_readback(22'h3F_FFC0, 200);
    wait_idle(20_000);
    bad = check_memory();
    result(errors == start_errors && bad == 0 && readback_delivered == 200, "wrap",
           $sformatf("(%0d delivered, %0d misplaced words)", readback_delivered, bad));

    // a small ring restarting from index 0, rows reopened
    start_errors = errors;
    next_index = '0;
    ring_mask = 22'h1FF;
    produce = PRODUCE_RATE;
    produce_gap = 2;
    produce_left = 3_000;
    wait_idle(50_000);
    ring_mask = '1;
    readback_delivered = 0;
    request_readback(22'd0, 512);
    wait_idle(20_000);
    bad = check_memory();
    result(errors == start_errors && bad == 0 && readback_delivered == 512, "small_ring",
           $sformatf("(%0d delivered, %0d misplaced words)", readback_delivered, bad));

    // reset in mid-traffic, then records and readback again
    start_errors = errors;
    next_index = 22'd5_000;
    produce = PRODUCE_RATE;
    produce_gap = 4;
    produce_left = 100_000;
    request_readback(22'd0, 4_000);
    repeat (3_000) @(posedge clk);
    reset_dut(7);
    readback_delivered = 0;
    next_index = 22'd30_000;
    release_with_access(4);
    wait_idle(20_000);
    check_first_access("reset_first_cycle_access", 4, start_errors);
    next_index = 22'd20_000;
    produce = PRODUCE_RATE;
    produce_gap = 6;
    produce_left = 1_000;
    wait_idle(40_000);
    request_readback(22'd20_000, 1_000);
    wait_idle(40_000);
    bad = check_memory();
    result(errors == start_errors && bad == 0 && readback_delivered == 1_004 && model_state == MODEL_READY,
           "reset_mid_traffic", $sformatf("(%0d delivered, %0d misplaced words)", readback_delivered, bad));

    result(errors == 0, "model_checks", $sformatf("(%0d commands, %0d write beats, %0d errors)", commands_seen,
                                                  write_beats_seen, errors));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd4_000_000 * PERIOD);
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
