`timescale 1ps/1ps

module sdram_model #(
  parameter longint T_AC_PS  = 6_000,
  parameter longint T_OH_PS  = 2_700,
  parameter longint T_IS_PS  = 1_500,
  parameter longint T_IH_PS  = 800,
  parameter longint T_RCD_PS = 20_000,
  parameter longint T_RP_PS  = 20_000,
  parameter longint T_RAS_MIN_PS = 42_000,
  parameter longint T_RAS_MAX_PS = 100_000_000,
  parameter longint T_RC_PS  = 63_000,
  parameter longint T_RFC_PS = 70_000,
  parameter longint T_REFRESH_PS = 7_812_000,
  parameter longint T_INIT_PS = 100_000_000,
  parameter int     T_WR_CYCLES  = 2,
  parameter int     T_MRD_CYCLES = 2
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [1:0]  dqm,
  input  logic [15:0] dq_in,
  input  logic        dq_in_driven,
  output logic [15:0] dq_out,
  output logic [1:0]  dq_oe,
  input  logic        controller_reset,
  input  logic        fifo_clk,
  input  logic [9:0]  fifo_count
);

  localparam int  DETAILED = 20;
  localparam logic [15:0] UNWRITTEN = 16'hDEAD;

  typedef enum int {POWER_UP, NEED_PRECHARGE, NEED_REFRESH, NEED_MODE, READY} init_state_t;

  // results read by the testbench
  int     errors;
  int     checks;
  longint write_beats;
  longint busy_cycles;
  longint busy_beats;
  int     fifo_peak;

  // memory, one word per bank, row and column
  logic [15:0] memory [int unsigned];

  // device state
  init_state_t init_state = POWER_UP;
  int          init_refreshes;
  longint      first_edge_ps = -1;
  longint      edge_index;
  longint      last_edge_ps = -1;
  bit          in_reset;

  int burst_length = 1;
  int cas_latency = 2;
  bit interleaved;
  bit single_write;

  bit     bank_open [4];
  int     bank_row [4];
  longint bank_activate_ps [4] = '{default: -1_000_000_000};
  longint bank_precharge_ps [4] = '{default: -1_000_000_000};
  longint bank_write_edge [4] = '{default: -1_000_000};
  longint bank_auto_precharge_edge [4] = '{default: -1};
  bit     bank_late_reported [4];

  longint last_refresh_ps = -1_000_000_000;
  longint last_refresh_command_ps = -1_000_000_000;
  longint last_mode_edge = -1_000_000;
  bit     refresh_late_reported;

  // write burst in progress
  bit     write_active;
  int     write_bank;
  int     write_row;
  int     write_column;
  longint write_start_edge;

  // read data by the edge at which it is valid, and the dqm mask for that edge
  logic [15:0] read_slot [longint];
  int          read_slot_bank [longint];
  logic [1:0]  read_mask [longint];

  // pin change times for setup and hold
  longint control_change_ps = -1_000_000_000;
  longint address_change_ps = -1_000_000_000;
  longint mask_change_ps    = -1_000_000_000;
  longint data_change_ps    = -1_000_000_000;
  bit     hold_address;
  bit     hold_data;

  logic   fifo_busy;

  function automatic void error(string text);
    errors++;
    if (errors <= DETAILED)
      $display("SDRAM ERROR [%0t ps] %s", $time, text);
  endfunction

  // the caller formats its message only on a failure, because formatting on every edge
  // costs more than the model itself
  function automatic bit passes(bit good);
    checks++;
    return good;
  endfunction

  function automatic int unsigned word_key(int bank, int row, int column);
    return (32'(bank) << 22) | (32'(row) << 9) | 32'(column);
  endfunction

  // with fill_unwritten set, a word never written reads as a pattern of its address, which the host checker
  // computes for every record of the ring
  bit fill_unwritten;

  function automatic logic [15:0] unwritten(int unsigned key);
    return fill_unwritten ? 16'((longint'(key) * 40503) >> 8) : UNWRITTEN;
  endfunction

  function automatic logic [15:0] peek(int bank, int row, int column);
    int unsigned key = word_key(bank, row, column);
    return memory.exists(key) ? memory[key] : unwritten(key);
  endfunction

  function automatic int burst_column(int start, int beat);
    int mask = burst_length - 1;
    if (interleaved)
      return (start & ~mask) | ((start ^ beat) & mask);
    return (start & ~mask) | ((start + beat) & mask);
  endfunction

  function automatic string bank_name(int bank);
    return $sformatf("bank %0d", bank);
  endfunction

  // controller reset: the device keeps power but the controller starts over, so the contents are
  // lost and the whole initialization is required again
  function automatic void restart();
    memory.delete();
    read_slot.delete();
    read_slot_bank.delete();
    read_mask.delete();
    init_state = POWER_UP;
    init_refreshes = 0;
    first_edge_ps = -1;
    write_active = 1'b0;
    for (int b = 0; b < 4; b++) begin
      bank_open[b] = 1'b0;
      bank_auto_precharge_edge[b] = -1;
      bank_late_reported[b] = 1'b0;
    end
    refresh_late_reported = 1'b0;
    dq_oe = 2'b00;
  endfunction

  always @(controller_reset)
    if (controller_reset === 1'b1) begin
      in_reset = 1'b1;
      restart();
    end else begin
      in_reset = 1'b0;
    end

  // setup and hold at the pins
  always @(cke, cs_n, ras_n, cas_n, we_n) begin
    control_change_ps = $time;
    if (!in_reset && last_edge_ps >= 0)
      if (!passes($time - last_edge_ps >= T_IH_PS))
        error($sformatf("control pins change %0d ps after the clock edge, tIH %0d ps", $time - last_edge_ps, T_IH_PS));
  end

  always @(ba, a) begin
    address_change_ps = $time;
    if (!in_reset && hold_address)
      if (!passes($time - last_edge_ps >= T_IH_PS))
        error($sformatf("address pins change %0d ps after the clock edge, tIH %0d ps", $time - last_edge_ps, T_IH_PS));
  end

  always @(dqm) begin
    mask_change_ps = $time;
    if (!in_reset && last_edge_ps >= 0)
      if (!passes($time - last_edge_ps >= T_IH_PS))
        error($sformatf("dqm changes %0d ps after the clock edge, tIH %0d ps", $time - last_edge_ps, T_IH_PS));
  end

  always @(dq_in, dq_in_driven) begin
    data_change_ps = $time;
    if (!in_reset && hold_data)
      if (!passes($time - last_edge_ps >= T_IH_PS))
        error($sformatf("write data changes %0d ps after the clock edge, tIH %0d ps", $time - last_edge_ps, T_IH_PS));
  end

  function automatic void check_setup(longint change_ps, string what);
    if (!passes($time - change_ps >= T_IS_PS))
      error($sformatf("%s change %0d ps before the clock edge, tIS %0d ps", what, $time - change_ps, T_IS_PS));
  endfunction

  // bus contention, judged after every driver has settled
  always @(dq_in_driven, dq_oe) begin
    #1;
    if (!in_reset && dq_in_driven === 1'b1 && dq_oe != 2'b00)
      error("bus contention: the controller drives dq while the SDRAM drives read data");
  end

  // write efficiency and record fifo fill
  always @(posedge fifo_clk) begin
    fifo_busy = fifo_count != 0;
    if (fifo_busy)
      busy_cycles++;
    if (int'(fifo_count) > fifo_peak)
      fifo_peak = int'(fifo_count);
  end

  function automatic void write_beat(longint now_ps);
    int beat = int'(edge_index - write_start_edge);
    int column = single_write ? write_column : burst_column(write_column, beat);
    int unsigned key = word_key(write_bank, write_row, column);
    logic [15:0] word = memory.exists(key) ? memory[key] : unwritten(key);

    hold_data = dqm != 2'b11;
    if (dqm == 2'b11)
      return;
    check_setup(data_change_ps, "write data");
    if (!passes(dq_in_driven === 1'b1))
      error("write beat with dq not driven by the controller");
    if (!dqm[0])
      word[7:0] = dq_in[7:0];
    if (!dqm[1])
      word[15:8] = dq_in[15:8];
    memory[key] = word;
    bank_write_edge[write_bank] = edge_index;
    write_beats++;
    if (fifo_busy)
      busy_beats++;
  endfunction

  function automatic void drop_reads(longint from_edge, int bank);
    longint edges [$];
    foreach (read_slot[slot_edge])
      if (slot_edge >= from_edge && (bank < 0 || read_slot_bank[slot_edge] == bank))
        edges.push_back(slot_edge);
    foreach (edges[k]) begin
      read_slot.delete(edges[k]);
      read_slot_bank.delete(edges[k]);
    end
  endfunction

  function automatic void end_write_burst();
    write_active = 1'b0;
  endfunction

  function automatic void close_bank(int bank, longint now_ps);
    if (bank_open[bank] && bank_auto_precharge_edge[bank] < 0) begin
      if (!passes(now_ps - bank_activate_ps[bank] >= T_RAS_MIN_PS))
        error($sformatf("tRAS: %s precharged %0d ps after activate", bank_name(bank), now_ps - bank_activate_ps[bank]));
      if (!passes(edge_index - bank_write_edge[bank] >= T_WR_CYCLES))
        error($sformatf("tWR: %s precharged %0d cycles after the last write data", bank_name(bank),
                        edge_index - bank_write_edge[bank]));
    end
    bank_open[bank] = 1'b0;
    bank_auto_precharge_edge[bank] = -1;
    bank_precharge_ps[bank] = now_ps;
    if (write_active && write_bank == bank)
      end_write_burst();
    drop_reads(edge_index + cas_latency, bank);
  endfunction

  function automatic void all_banks_idle(string command, longint now_ps);
    for (int b = 0; b < 4; b++) begin
      if (!passes(!bank_open[b]))
        error($sformatf("%s with %s open", command, bank_name(b)));
      if (!passes(now_ps - bank_precharge_ps[b] >= T_RP_PS))
        error($sformatf("tRP: %s %0d ps after precharge of %s", command, now_ps - bank_precharge_ps[b], bank_name(b)));
    end
  endfunction

  function automatic void load_mode(logic [12:0] value);
    case (value[2:0])
      3'd0: burst_length = 1;
      3'd1: burst_length = 2;
      3'd2: burst_length = 4;
      3'd3: burst_length = 8;
      default: error($sformatf("mode register: burst length code %0d not supported", value[2:0]));
    endcase
    interleaved = value[3];
    if (value[6:4] == 3'd2 || value[6:4] == 3'd3)
      cas_latency = int'(value[6:4]);
    else
      error($sformatf("mode register: CAS latency code %0d not supported", value[6:4]));
    if (value[8:7] != 2'd0 || value[12:10] != 3'd0)
      error($sformatf("mode register: reserved bits set in 0x%04h", value));
    single_write = value[9];
  endfunction

  function automatic void start_burst(bit is_write, longint now_ps);
    int bank = int'(ba);
    int column = int'(a[8:0]);
    string what = is_write ? "write" : "read";

    if (write_active)
      end_write_burst();
    if (!bank_open[bank]) begin
      error($sformatf("%s to %s, which is not open", what, bank_name(bank)));
      return;
    end
    if (bank_auto_precharge_edge[bank] >= 0) begin
      error($sformatf("%s to %s during its auto precharge", what, bank_name(bank)));
      return;
    end
    if (!passes(now_ps - bank_activate_ps[bank] >= T_RCD_PS))
      error($sformatf("tRCD: %s %0d ps after activate of %s", what, now_ps - bank_activate_ps[bank], bank_name(bank)));

    // a new read or write cuts the read burst in flight where its own data begins
    drop_reads(edge_index + (is_write ? 1 : cas_latency), -1);

    if (is_write) begin
      write_active = 1'b1;
      write_bank = bank;
      write_row = bank_row[bank];
      write_column = column;
      write_start_edge = edge_index;
      write_beat(now_ps);
      if (single_write || burst_length == 1)
        end_write_burst();
    end else begin
      for (int beat = 0; beat < burst_length; beat++) begin
        longint data_edge = edge_index + cas_latency + beat;
        int unsigned key = word_key(bank, bank_row[bank], burst_column(column, beat));
        read_slot[data_edge] = memory.exists(key) ? memory[key] : unwritten(key);
        read_slot_bank[data_edge] = bank;
      end
    end

    if (a[10]) begin
      longint last_edge = edge_index + ((is_write && single_write) ? 0 : burst_length - 1);
      longint period = last_edge_ps >= 0 ? now_ps - last_edge_ps : 10_000;
      longint ras_edges = (T_RAS_MIN_PS - (now_ps - bank_activate_ps[bank]) + period - 1) / period;
      longint start = is_write ? last_edge + T_WR_CYCLES : last_edge + 1;
      if (start < edge_index + ras_edges)
        start = edge_index + ras_edges;
      bank_auto_precharge_edge[bank] = start;
    end
  endfunction

  function automatic void command_edge(longint now_ps);
    bit [2:0] code = {ras_n, cas_n, we_n};
    bit command = cke && !cs_n && code != 3'b111;
    string name;

    case (code)
      3'b011: name = "activate";
      3'b101: name = "read";
      3'b100: name = "write";
      3'b010: name = "precharge";
      3'b001: name = "refresh";
      3'b000: name = "load mode register";
      3'b110: name = "burst terminate";
      default: name = "nop";
    endcase

    // internal auto precharge
    for (int b = 0; b < 4; b++)
      if (bank_auto_precharge_edge[b] >= 0 && edge_index >= bank_auto_precharge_edge[b]) begin
        bank_open[b] = 1'b0;
        bank_auto_precharge_edge[b] = -1;
        bank_precharge_ps[b] = now_ps;
      end

    // tRAS maximum and refresh interval
    for (int b = 0; b < 4; b++)
      if (bank_open[b] && now_ps - bank_activate_ps[b] > T_RAS_MAX_PS && !bank_late_reported[b]) begin
        bank_late_reported[b] = 1'b1;
        error($sformatf("tRAS: %s open for more than %0d ns", bank_name(b), T_RAS_MAX_PS / 1000));
      end
    if (init_state == READY) begin
      checks++;
      if (now_ps - last_refresh_command_ps > T_REFRESH_PS && !refresh_late_reported) begin
        refresh_late_reported = 1'b1;
        error($sformatf("refresh interval: no refresh for more than %0d ns", T_REFRESH_PS / 1000));
      end
    end

    hold_address = command && code != 3'b001 && code != 3'b110;
    hold_data = 1'b0;

    if (!cke) begin
      if (!passes(cs_n || code == 3'b111))
        error($sformatf("%s with cke low", name));
      if (!passes(!write_active))
        error("clock suspend during a write burst");
      return;
    end

    if (command) begin
      if (hold_address)
        check_setup(address_change_ps, "address");
      if (!passes(edge_index - last_mode_edge >= T_MRD_CYCLES))
        error($sformatf("tMRD: %s %0d cycles after load mode register", name, edge_index - last_mode_edge));
      if (!passes(now_ps - last_refresh_ps >= T_RFC_PS))
        error($sformatf("tRFC: %s %0d ps after refresh", name, now_ps - last_refresh_ps));
    end

    // initialization order
    case (init_state)
      POWER_UP:
        if (command) begin
          if (!passes(now_ps - first_edge_ps >= T_INIT_PS))
            error($sformatf("initialization: %s after %0d ns of nop, 100 us required", name,
                            (now_ps - first_edge_ps) / 1000));
          if (code == 3'b010 && a[10])
            init_state = NEED_REFRESH;
          else
            error($sformatf("initialization: %s where precharge all is required", name));
        end
      NEED_REFRESH:
        if (command && code != 3'b001 && code != 3'b010)
          error($sformatf("initialization: %s before two refreshes", name));
      NEED_MODE:
        if (command && code != 3'b001 && code != 3'b010 && code != 3'b000)
          error($sformatf("initialization: %s before load mode register", name));
      default: ;
    endcase

    if (command)
      case (code)
        3'b011: begin
          int bank = int'(ba);
          if (bank_open[bank]) begin
            error($sformatf("activate of %s, which is open", bank_name(bank)));
          end else begin
            if (!passes(now_ps - bank_precharge_ps[bank] >= T_RP_PS))
              error($sformatf("tRP: activate %0d ps after precharge of %s", now_ps - bank_precharge_ps[bank], bank_name(bank)));
            if (!passes(now_ps - bank_activate_ps[bank] >= T_RC_PS))
              error($sformatf("tRC: activate %0d ps after activate of %s", now_ps - bank_activate_ps[bank], bank_name(bank)));
            if (!passes(now_ps - last_refresh_ps >= T_RC_PS))
              error($sformatf("tRC: activate %0d ps after refresh", now_ps - last_refresh_ps));
          end
          bank_open[bank] = 1'b1;
          bank_row[bank] = int'(a);
          bank_activate_ps[bank] = now_ps;
          bank_late_reported[bank] = 1'b0;
          bank_write_edge[bank] = -1_000_000;
        end
        3'b101: start_burst(1'b0, now_ps);
        3'b100: start_burst(1'b1, now_ps);
        3'b010: begin
          for (int b = 0; b < 4; b++)
            if (a[10] || b == int'(ba))
              close_bank(b, now_ps);
        end
        3'b001: begin
          all_banks_idle("refresh", now_ps);
          if (!passes(now_ps - last_refresh_ps >= T_RC_PS))
            error($sformatf("tRC: refresh %0d ps after refresh", now_ps - last_refresh_ps));
          if (write_active)
            end_write_burst();
          last_refresh_ps = now_ps;
          last_refresh_command_ps = now_ps;
          refresh_late_reported = 1'b0;
          if (init_state == NEED_REFRESH) begin
            init_refreshes++;
            if (init_refreshes == 2)
              init_state = NEED_MODE;
          end
        end
        3'b000: begin
          all_banks_idle("load mode register", now_ps);
          load_mode(a);
          last_mode_edge = edge_index;
          if (init_state == NEED_MODE)
            init_state = READY;
        end
        default: error($sformatf("%s is not supported", name));
      endcase

    // the write burst continues on the edges after its command
    if (write_active && edge_index > write_start_edge) begin
      write_beat(now_ps);
      if (edge_index - write_start_edge == burst_length - 1)
        end_write_burst();
    end
  endfunction

  // read data: the beat for the next edge appears tAC after this one, the current beat holds for tOH
  task automatic drive_read(logic [15:0] current, logic [15:0] value, logic [1:0] enable);
    #(T_OH_PS);
    if (in_reset)
      return;
    dq_out = current ^ value ^ 16'h5A5A;
    dq_oe = enable;
    #(T_AC_PS - T_OH_PS);
    if (in_reset)
      return;
    dq_out = value;
  endtask

  always @(posedge clk) begin
    longint now_ps;
    logic [15:0] next_value;
    logic [1:0]  next_enable;

    // an edge at time zero is the start of the simulation, not a clock edge
    now_ps = $time;
    if (controller_reset !== 1'b0 && !in_reset) begin
      in_reset = 1'b1;
      restart();
    end
    if (!in_reset && now_ps > 0) begin
      edge_index++;
      if (first_edge_ps < 0)
        first_edge_ps = now_ps;
      check_setup(control_change_ps, "control");
      check_setup(mask_change_ps, "dqm");
      command_edge(now_ps);
      read_mask[edge_index + 2] = dqm;

      next_value = read_slot.exists(edge_index + 1) ? read_slot[edge_index + 1] : 16'h0000;
      next_enable = 2'b00;
      if (read_slot.exists(edge_index + 1))
        next_enable = read_mask.exists(edge_index + 1) ? ~read_mask[edge_index + 1] : 2'b11;
      read_slot.delete(edge_index);
      read_slot_bank.delete(edge_index);
      read_mask.delete(edge_index + 1);
      last_edge_ps = now_ps;
      if (next_enable != 2'b00 || dq_oe != 2'b00)
        fork
          drive_read(dq_out, next_value, next_enable);
        join_none
    end
  end

  // end of run
  function automatic void finish(longint now_ps);
    if (!in_reset && init_state == READY) begin
      checks++;
      if (now_ps - last_refresh_command_ps > T_REFRESH_PS && !refresh_late_reported)
        error($sformatf("refresh interval: no refresh for more than %0d ns at the end", T_REFRESH_PS / 1000));
    end
  endfunction

  initial begin
    dq_out = '0;
    dq_oe = 2'b00;
  end

endmodule
