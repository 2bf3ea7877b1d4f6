module sdram_ctrl
  import parser_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          entry_valid,
  input  trace_entry_t  entry,
  output logic          entry_ready,
  input  logic [9:0]    entry_count,
  input  logic          readback_start,
  input  trace_index_t  readback_first,
  input  logic [12:0]   readback_count,
  output logic          readback_valid,
  output logic [63:0]   readback_record,
  input  logic          readback_room,
  output logic          sdram_cke,
  output logic          sdram_cs_n,
  output logic          sdram_ras_n,
  output logic          sdram_cas_n,
  output logic          sdram_we_n,
  output logic [1:0]    sdram_ba,
  output logic [12:0]   sdram_a,
  output logic [1:0]    sdram_dqm,
  output logic [15:0]   sdram_dq_out,
  output logic          sdram_dq_oe,
  input  logic [15:0]   sdram_dq_in
);

  // Waits count decision cycles and a command may go when its counter is zero, so a gap of n
  // cycles loads n - 1. At 100 MHz the part figures give tRAS 5, tRFC 7, tMRD 2 and tWR 2 cycles
  // after the last beat, and tRC is tRAS + tRP. tRCD, tRP and tRRD (not among the figures) are 2
  // cycles each, which holds because no command in the run state follows another in the next
  // cycle. A refresh is due 761 cycles after the last one and waits at most 6 more (tRAS or tWR,
  // then tRP), so refreshes are at most 767 cycles apart against 781 (7,812 ns).
`ifdef FORMAL
  // the proof's base case reaches the run state within its depth; no assertion depends on this count
  localparam logic [13:0] INIT_CYCLES     = 14'd4;
`else
  localparam logic [13:0] INIT_CYCLES     = 14'd10_240;
`endif
  localparam logic [9:0]  REFRESH_DUE     = 10'd760;
  localparam logic [2:0]  WAIT_RAS        = 3'd4;
  localparam logic [2:0]  WAIT_WRITE_PRE  = 3'd4;
  localparam logic [2:0]  WAIT_READ_PRE   = 3'd3;
  localparam logic [2:0]  WAIT_RP         = 3'd1;
  localparam logic [2:0]  WAIT_RFC        = 3'd6;
  localparam logic [2:0]  WAIT_MRD        = 3'd1;
  localparam logic [1:0]  WAIT_BURST      = 2'd3;
  localparam logic [2:0]  WAIT_READ_WRITE = 3'd7;
  localparam logic [4:0]  READS_IN_FLIGHT = 5'd16;
  localparam logic [9:0]  READBACK_HOLD   = 10'd64;

  // burst length 4, sequential, cas latency 2, burst writes
  localparam logic [12:0] MODE_REGISTER = 13'h022;

  typedef enum logic [3:0] {
    COMMAND_MODE      = 4'b0000,
    COMMAND_REFRESH   = 4'b0001,
    COMMAND_PRECHARGE = 4'b0010,
    COMMAND_ACTIVATE  = 4'b0011,
    COMMAND_WRITE     = 4'b0100,
    COMMAND_READ      = 4'b0101,
    COMMAND_INHIBIT   = 4'b1111
  } command_t;

  typedef enum logic [2:0] {
    STATE_POWER_UP,
    STATE_INIT_PRECHARGE,
    STATE_INIT_REFRESH,
    STATE_INIT_MODE,
    STATE_RUN
  } state_t;

  state_t      state;
  logic [13:0] init_count;
  logic        init_second_refresh;
  logic [9:0]  refresh_count;
  logic        refresh_due;

  // bank state and waits
  logic [3:0]       bank_open;
  logic [3:0][12:0] bank_row;
  logic [3:0][2:0]  precharge_wait;
  logic [2:0]       command_wait;
  logic [1:0]       burst_wait;
  logic [2:0]       read_write_wait;
  logic             all_precharge_free;

  assign all_precharge_free = precharge_wait == '0;

  // write holding register, filled from the record fifo
  logic          running;
  logic          write_valid;
  trace_index_t  write_index;
  trace_record_t write_record;

  assign entry_ready = running && !write_valid;

  // readback
  trace_index_t read_index;
  logic [12:0]  read_remaining;
  logic [4:0]   read_in_flight;
  logic [7:0]   read_pipe;

  // look-ahead target: the row after the last write, one bank on
  logic        ahead_valid;
  logic [1:0]  ahead_bank;
  logic [12:0] ahead_row;

  // candidate burst, record i at bank i[8:7], row i[21:9], column 4 i[6:0]
  logic         candidate_valid;
  trace_index_t candidate_index;
  logic [1:0]   candidate_bank;
  logic [12:0]  candidate_row;
  logic         ahead_free;

  assign candidate_valid = write_valid || read_remaining != 0;
  assign candidate_index = write_valid ? write_index : read_index;
  assign candidate_bank  = candidate_index[8:7];
  assign candidate_row   = candidate_index[21:9];
  assign ahead_free      = ahead_valid && !(candidate_valid && ahead_bank == candidate_bank);

  // plan, registered from the bank state for the candidate and the look-ahead row
  logic        plan_burst;
  logic        plan_activate;
  logic        plan_precharge;
  logic        plan_precharge_free;
  logic        plan_write;
  logic [1:0]  plan_bank;
  logic [12:0] plan_row;
  logic [8:0]  plan_column;
  logic        ahead_activate;
  logic        ahead_precharge;
  logic        ahead_precharge_free;
  logic        burst_free;
  logic        write_turn_free;
  logic        command_free;
  logic        reads_free;
  logic        plan_fresh;

  // A plan is one cycle old and is used only if no command went out and no readback started in
  // the cycle it was made. A wait of 1 then is 0 now, so the plan also records each wait <= 1.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      plan_burst           <= 1'b0;
      plan_activate        <= 1'b0;
      plan_precharge       <= 1'b0;
      plan_precharge_free  <= 1'b0;
      ahead_activate       <= 1'b0;
      ahead_precharge      <= 1'b0;
      ahead_precharge_free <= 1'b0;
      burst_free           <= 1'b0;
      write_turn_free      <= 1'b0;
      command_free         <= 1'b0;
      reads_free           <= 1'b0;
    end else begin
      plan_burst           <= candidate_valid && bank_open[candidate_bank] &&
                              bank_row[candidate_bank] == candidate_row;
      plan_precharge       <= candidate_valid && bank_open[candidate_bank] &&
                              bank_row[candidate_bank] != candidate_row;
      plan_activate        <= candidate_valid && !bank_open[candidate_bank];
      plan_precharge_free  <= precharge_wait[candidate_bank] <= 3'd1;
      ahead_precharge      <= ahead_free && bank_open[ahead_bank] && bank_row[ahead_bank] != ahead_row;
      ahead_activate       <= ahead_free && !bank_open[ahead_bank];
      ahead_precharge_free <= precharge_wait[ahead_bank] <= 3'd1;
      burst_free           <= burst_wait <= 2'd1;
      write_turn_free      <= read_write_wait <= 3'd1;
      command_free         <= command_wait <= 3'd1;
      reads_free           <= read_in_flight < READS_IN_FLIGHT && entry_count < READBACK_HOLD && !entry_valid;
    end

  always_ff @(posedge clk) begin
    plan_write  <= write_valid;
    plan_bank   <= candidate_bank;
    plan_row    <= candidate_row;
    plan_column <= {candidate_index[6:0], 2'b00};
  end

  // command decision
  command_t    next_command;
  logic [1:0]  next_bank;
  logic [12:0] next_address;
  logic        plan_go;
  logic        plan_ready;
  logic        read_ready;
  logic        ahead_go;
  logic        plan_activate_go;
  logic        plan_precharge_go;
  logic        issue_write;
  logic        issue_read;
  logic        issue_activate;
  logic        issue_precharge;
  logic        issue_precharge_all;
  logic        issue_refresh;
  logic        issue_mode;
  logic        issue_any;

  // Writes go first: a read waits for an empty holding register, and for a fifo that was empty in
  // the previous cycle. The fifo's output is taken from a register so that its route across the die
  // stays out of the command decision.
  assign read_ready = reads_free && readback_room && !write_valid;
  assign plan_go    = running && !refresh_due && plan_fresh && command_free;
  assign plan_ready = plan_write || read_ready;

  // At most one issue term is true in any cycle, so the command, bank and address are ors of the
  // terms with no priority among them:
  // - a write or read needs plan_burst, an activate or precharge of the plan needs plan_activate or
  //   plan_precharge, and the plan flops take at most one of the three;
  // - the look-ahead slot goes only when the plan's own burst, activate or precharge does not, and
  //   takes an activate or a precharge by ahead_activate;
  // - the plan goes only while running and no refresh is due, the refresh steps only in an init
  //   state or with a refresh due, and running is set with the run state (one flop each, set in the
  //   same cycle); precharge all, refresh and mode need different states, or in the run state an
  //   open and a closed set of banks.
  // tests/formal/sdram_issue proves this on the RTL by induction, which lets the command skip the
  // masks of a priority chain and keeps the decision at a depth of 6 LUTs in the whole design.
  always_comb begin
    issue_write     = plan_go && plan_burst && plan_write && burst_free && write_turn_free;
    issue_read      = plan_go && plan_burst && !plan_write && burst_free && read_ready;
    plan_activate_go  = plan_go && plan_activate && plan_ready;
    plan_precharge_go = plan_go && plan_precharge && plan_ready && plan_precharge_free;

    // Open the next row in a command slot that the candidate leaves free. The slot test is written
    // from the plan flops, not from the issue terms above, so that it does not add to their depth.
    ahead_go = plan_go &&
               !(plan_burst && burst_free && (plan_write ? write_turn_free : read_ready)) &&
               !(plan_ready && (plan_activate || (plan_precharge && plan_precharge_free))) &&
               (ahead_activate || (ahead_precharge && ahead_precharge_free));

    issue_activate  = plan_activate_go || (ahead_go && ahead_activate);
    issue_precharge = plan_precharge_go || (ahead_go && !ahead_activate);

    // init steps, and the refresh once every bank has closed after its own waits
    issue_precharge_all = command_wait == 0 &&
                          (state == STATE_INIT_PRECHARGE ||
                           (state == STATE_RUN && refresh_due && bank_open != 0 && all_precharge_free));
    issue_refresh       = command_wait == 0 &&
                          (state == STATE_INIT_REFRESH || (state == STATE_RUN && refresh_due && bank_open == 0));
    issue_mode          = command_wait == 0 && state == STATE_INIT_MODE;

    issue_any = issue_write || issue_read || issue_activate || issue_precharge || issue_precharge_all ||
                issue_refresh || issue_mode;

    // each pin of the command is low for the commands whose code has a zero there
    next_command = command_t'({!issue_any,
                               !(issue_mode || issue_refresh || issue_precharge || issue_precharge_all ||
                                 issue_activate),
                               !(issue_mode || issue_refresh || issue_write || issue_read),
                               !(issue_mode || issue_precharge || issue_precharge_all || issue_write)});
    next_bank    = issue_mode ? 2'b00 : ahead_go ? ahead_bank : plan_bank;

    // a10 selects precharge all; a single bank precharge, a refresh and no command drive zero
    next_address = ({13{issue_write || issue_read}} & {4'b0000, plan_column}) |
                   ({13{issue_activate}} & (ahead_go ? ahead_row : plan_row)) |
                   ({13{issue_precharge_all}} & 13'h0400) | ({13{issue_mode}} & MODE_REGISTER);
  end

`ifdef FORMAL
  // tests/formal/sdram_issue: in every state reachable from reset, the issue terms exclude each other,
  // running is set exactly in the run state, and the command, bank and address are those of the
  // priority chain in which the later decision wins (mode, refresh, precharge all, precharge,
  // activate, then the column command), the form of this decision before release 1.2.
  logic        chain_mode, chain_refresh, chain_precharge_all, chain_precharge, chain_activate;
  logic        chain_column, chain_read, chain_write, chain_address_all, chain_address_row;
  logic        chain_address_column;
  command_t    chain_command;
  logic [1:0]  chain_bank;
  logic [12:0] chain_address;

  always_comb begin
    chain_mode           = issue_mode;
    chain_refresh        = issue_refresh && !issue_mode;
    chain_precharge_all  = issue_precharge_all && !issue_refresh && !issue_mode;
    chain_precharge      = issue_precharge && !issue_precharge_all && !issue_refresh && !issue_mode;
    chain_activate       = issue_activate && !issue_precharge && !issue_precharge_all && !issue_refresh &&
                           !issue_mode;
    chain_column         = (issue_write || issue_read) && !issue_activate && !issue_precharge &&
                           !issue_precharge_all && !issue_refresh && !issue_mode;
    chain_read           = issue_read && chain_column;
    chain_write          = issue_write && !issue_read && chain_column;
    chain_address_all    = issue_precharge_all && !issue_mode;
    chain_address_row    = issue_activate && !issue_precharge_all && !issue_mode;
    chain_address_column = (issue_write || issue_read) && !issue_activate && !issue_precharge_all &&
                           !issue_mode;
    chain_command = command_t'(({4{chain_write}} & COMMAND_WRITE) | ({4{chain_read}} & COMMAND_READ) |
                               ({4{chain_activate}} & COMMAND_ACTIVATE) |
                               ({4{chain_precharge || chain_precharge_all}} & COMMAND_PRECHARGE) |
                               ({4{chain_refresh}} & COMMAND_REFRESH) | ({4{chain_mode}} & COMMAND_MODE) |
                               ({4{!issue_any}} & COMMAND_INHIBIT));
    chain_bank    = chain_mode ? 2'b00 : ahead_go ? ahead_bank : plan_bank;
    chain_address = ({13{chain_address_column}} & {4'b0000, plan_column}) |
                    ({13{chain_address_row}} & (ahead_go ? ahead_row : plan_row)) |
                    ({13{chain_address_all}} & 13'h0400) | ({13{issue_mode}} & MODE_REGISTER);
    if (rst_n) begin
      assert (3'(issue_write) + 3'(issue_read) + 3'(issue_activate) + 3'(issue_precharge) +
              3'(issue_precharge_all) + 3'(issue_refresh) + 3'(issue_mode) <= 3'd1);
      assert (running == (state == STATE_RUN));
      assert (next_command == chain_command);
      assert (next_bank == chain_bank);
      assert (next_address == chain_address);
    end
  end
`endif

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      plan_fresh <= 1'b0;
    else
      plan_fresh <= !issue_any && !readback_start;

  // init sequence and refresh timer
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state               <= STATE_POWER_UP;
      init_count          <= '0;
      init_second_refresh <= 1'b0;
      running             <= 1'b0;
      refresh_count       <= '0;
      refresh_due         <= 1'b0;
    end else begin
      case (state)
        STATE_POWER_UP:
          if (init_count == INIT_CYCLES - 1'b1)
            state <= STATE_INIT_PRECHARGE;
          else
            init_count <= init_count + 1'b1;
        STATE_INIT_PRECHARGE:
          if (issue_precharge_all)
            state <= STATE_INIT_REFRESH;
        STATE_INIT_REFRESH:
          if (issue_refresh) begin
            init_second_refresh <= 1'b1;
            if (init_second_refresh)
              state <= STATE_INIT_MODE;
          end
        STATE_INIT_MODE:
          if (issue_mode) begin
            state   <= STATE_RUN;
            running <= 1'b1;
          end
        default: ;
      endcase

      if (issue_refresh) begin
        refresh_count <= '0;
        refresh_due   <= 1'b0;
      end else begin
        refresh_count <= refresh_count + 1'b1;
        if (refresh_count == REFRESH_DUE - 1'b1)
          refresh_due <= 1'b1;
      end
    end

  // bank state and waits
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bank_open       <= '0;
      precharge_wait  <= '0;
      command_wait    <= '0;
      burst_wait      <= '0;
      read_write_wait <= '0;
    end else begin
      command_wait    <= command_wait != 0 ? command_wait - 1'b1 : '0;
      burst_wait      <= burst_wait != 0 ? burst_wait - 1'b1 : '0;
      read_write_wait <= read_write_wait != 0 ? read_write_wait - 1'b1 : '0;
      for (int b = 0; b < 4; b++)
        precharge_wait[b] <= precharge_wait[b] != 0 ? precharge_wait[b] - 1'b1 : '0;

      // the plan and the look-ahead row are in different banks
      for (int b = 0; b < 4; b++) begin
        if ((plan_activate_go && plan_bank == 2'(b)) || (ahead_go && ahead_activate && ahead_bank == 2'(b))) begin
          bank_open[b]      <= 1'b1;
          precharge_wait[b] <= WAIT_RAS;
        end
        if ((plan_precharge_go && plan_bank == 2'(b)) || (ahead_go && !ahead_activate && ahead_bank == 2'(b)))
          bank_open[b] <= 1'b0;
        if (issue_write && plan_bank == 2'(b))
          precharge_wait[b] <= WAIT_WRITE_PRE;
        if (issue_read && plan_bank == 2'(b))
          precharge_wait[b] <= WAIT_READ_PRE;
      end
      if (issue_write || issue_read)
        burst_wait <= WAIT_BURST;
      if (issue_read)
        read_write_wait <= WAIT_READ_WRITE;

      if (issue_precharge_all) begin
        bank_open    <= '0;
        command_wait <= WAIT_RP;
      end
      if (issue_refresh)
        command_wait <= WAIT_RFC;
      if (issue_mode)
        command_wait <= WAIT_MRD;
    end

  always_ff @(posedge clk)
    for (int b = 0; b < 4; b++)
      if (plan_activate_go && plan_bank == 2'(b))
        bank_row[b] <= plan_row;
      else if (ahead_go && ahead_activate && ahead_bank == 2'(b))
        bank_row[b] <= ahead_row;

  // write holding register and look-ahead target
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_valid <= 1'b0;
      ahead_valid <= 1'b0;
    end else begin
      if (entry_valid && entry_ready)
        write_valid <= 1'b1;
      else if (issue_write)
        write_valid <= 1'b0;
      if (issue_write)
        ahead_valid <= 1'b1;
    end

  always_ff @(posedge clk) begin
    if (entry_valid && entry_ready) begin
      write_index  <= entry.index;
      write_record <= entry.record;
    end
    if (issue_write)
      {ahead_row, ahead_bank} <= 15'({plan_row, plan_bank} + 1'b1);
  end

  // readback requests and the read data pipeline
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_index     <= '0;
      read_remaining <= '0;
      read_in_flight <= '0;
      read_pipe      <= '0;
      readback_valid <= 1'b0;
    end else begin
      if (readback_start) begin
        read_index     <= readback_first;
        read_remaining <= readback_count;
      end else if (issue_read) begin
        read_index     <= read_index + 1'b1;
        read_remaining <= read_remaining - 1'b1;
      end
      read_in_flight <= read_in_flight + 5'(issue_read) - 5'(readback_valid);
      read_pipe      <= {read_pipe[6:0], issue_read};
      readback_valid <= read_pipe[7];
    end

  // data of a read is at sdram_dq_in 4 to 7 cycles after the command leaves, beat 0 lowest
  always_ff @(posedge clk)
    if (read_pipe[7:4] != 0)
      readback_record <= {sdram_dq_in, readback_record[63:16]};

  // command and data outputs
  logic [47:0] write_beats;
  logic [1:0]  beats_left;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sdram_cke   <= 1'b0;
      {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_INHIBIT;
      sdram_ba    <= '0;
      sdram_a     <= '0;
      sdram_dqm   <= 2'b11;
      sdram_dq_oe <= 1'b0;
      beats_left  <= '0;
    end else begin
      sdram_cke <= 1'b1;
      {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= next_command;
      sdram_ba  <= next_bank;
      sdram_a   <= next_address;
      sdram_dqm <= running ? 2'b00 : 2'b11;
      if (issue_write) begin
        sdram_dq_oe <= 1'b1;
        beats_left  <= 2'd3;
      end else begin
        sdram_dq_oe <= beats_left != 0;
        beats_left  <= beats_left != 0 ? beats_left - 1'b1 : '0;
      end
    end

  always_ff @(posedge clk)
    if (issue_write) begin
      sdram_dq_out <= write_record[15:0];
      write_beats  <= write_record[63:16];
    end else begin
      sdram_dq_out <= write_beats[15:0];
      write_beats  <= {16'h0000, write_beats[47:16]};
    end

endmodule
