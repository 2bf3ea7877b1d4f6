module statistics
  import parser_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  cycle_t        core_cycle,
  input  mac_events_t   mac_events [PORTS],
  input  logic [7:0]    runt_event,
  input  logic [7:0]    port_clocked,
  input  logic [7:0]    result_valid,
  input  result_t       result [PORTS],
  input  logic [7:0]    end_valid,
  input  end_record_t   end_rec [PORTS],
  input  logic          rejoin_clocked,
  input  logic          req_valid,
  input  reg_request_t  req,
  output logic          rsp_valid,
  output reg_response_t rsp
);

  localparam int COUNTERS      = 24;
  localparam int COUNT_CLASS   = 11;
  localparam int COUNT_BYTES   = 19;
  localparam int COUNT_LATE    = 20;
  localparam int COUNT_PEAK    = 21;
  localparam int COUNT_LOST    = 22;
  localparam int COUNT_DROPPED = 23;
  localparam int LATENCY_LIMIT = 100;

  // Every counter has a free-running pending count that the sweep folds into block RAM. The
  // word keeps the pending value seen at the last fold, so the difference is what was added.
  // A counter is folded at least every 256 cycles (192 sweep slots, one in four cycles taken by
  // a host access), so the 511 states of a 9-bit lfsr cover one event per cycle with a few
  // cycles of pipeline skew, and 20 bits cover 2,047 bytes per cycle.
  localparam int PENDING_BITS = 9;
  localparam int BYTE_BITS    = 20;
  localparam int UNITS        = 14;
  localparam int UNIT_LATE    = 11;
  localparam int UNIT_LOST    = 12;
  localparam int UNIT_DROPPED = 13;
  localparam int LFSR_STATES  = 511;

  typedef logic [PENDING_BITS-1:0] pending_t;
  typedef logic [512*PENDING_BITS-1:0] index_table_t;

  localparam pending_t LFSR_START = 9'h001;

  // x^9 + x^5 + 1, so a count costs one lut instead of a carry chain
  function automatic pending_t step(pending_t state);
    return {state[7:0], state[8] ^ state[4]};
  endfunction

  // The table is one flat vector, because Icarus has neither unpacked array parameters nor
  // variable selects of a two-dimensional packed parameter. It is unpacked into step_table below.
  function automatic index_table_t index_table();
    pending_t state;
    index_table = '0;
    state = LFSR_START;
    for (int i = 0; i < LFSR_STATES; i++) begin
      index_table[PENDING_BITS*state +: PENDING_BITS] = pending_t'(i);
      state = step(state);
    end
  endfunction

  localparam index_table_t STEPS = index_table();

  typedef struct packed {
    logic [BYTE_BITS-1:0] seen;
    logic [31:0]          count;
  } word_t;

  typedef struct packed {
    port_t      port;
    logic [4:0] index;
  } counter_t;

  typedef struct packed {
    logic     valid;
    logic     host;
    logic     clear;
    logic     first;
    counter_t counter;
  } fold_t;

  // Icarus cannot select a member of an unpacked array element, so the port arrays are read
  // through packed copies.
  mac_events_t [PORTS-1:0] events_packed;
  result_t     [PORTS-1:0] results_packed;
  end_record_t [PORTS-1:0] ends_packed;

  for (genvar p = 0; p < PORTS; p++) begin : g_packed
    assign events_packed[p]  = mac_events[p];
    assign results_packed[p] = result[p];
    assign ends_packed[p]    = end_rec[p];
  end

  // input registers
  logic [10:0] event_in [PORTS];
  logic [7:0]  result_in;
  logic [2:0]  class_in [PORTS];
  cycle_t      header_in [PORTS];
  logic [7:0]  end_in;
  logic [10:0] length_in [PORTS];
  cycle_t      release_cycle;

  // A pulse from a gated unit counts only after an edge that clocked the unit, because a pulse
  // raised at the last edge before its gate closes stays high until the gate opens again.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      result_in <= '0;
      end_in    <= '0;
      for (int p = 0; p < PORTS; p++)
        event_in[p] <= '0;
    end else begin
      result_in <= result_valid & {PORTS{rejoin_clocked}};
      end_in    <= end_valid & {PORTS{rejoin_clocked}};
      for (int p = 0; p < PORTS; p++)
        event_in[p] <= {events_packed[p].disabled_drop, events_packed[p].lost_start,
                        events_packed[p].zero_pause_sent, events_packed[p].pause_sent,
                        runt_event[p] && port_clocked[p],
                        {events_packed[p].admission_drop, events_packed[p].abort, events_packed[p].giant,
                         events_packed[p].rx_error, events_packed[p].fcs_error, events_packed[p].frame_ok} &
                        {6{port_clocked[p]}}};
    end

  always_ff @(posedge clk) begin
    release_cycle <= core_cycle;
    for (int p = 0; p < PORTS; p++) begin
      class_in[p]  <= results_packed[p].parse.cls;
      header_in[p] <= results_packed[p].parse.header_cycle;
      length_in[p] <= ends_packed[p].status.length;
    end
  end

  // fold pipeline: select, difference, sum and write
  fold_t                fold_select;
  fold_t                fold_next;
  fold_t                fold_difference;
  fold_t                fold_sum;
  logic [BYTE_BITS-1:0] sample;

  // pending counts
  pending_t             unit_pending [PORTS][UNITS];
  logic [BYTE_BITS-1:0] byte_pending [PORTS];
  cycle_t               peak_pending [PORTS];
  pending_t             class_pending [PORTS];
  logic [2:0]           class_select;

  // The class count to fold is registered with the fold select, its three bits taken apart from the
  // five of the counter index (11 is 3 modulo 8), so that no subtraction lies before the LUT RAM.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      class_select <= 3'd5;  // counter 0 less 11, modulo 8
    else
      class_select <= fold_next.counter.index[2:0] - 3'd3;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    cycle_t      latency;
    logic        late;
    logic [13:0] bump;
    logic        peak_fold;

    assign latency   = release_cycle - header_in[p];
    assign late      = |latency[15:7] || latency[6:0] > 7'(LATENCY_LIMIT);
    assign bump      = {event_in[p][10:9], result_in[p] && late, end_in[p], result_in[p], event_in[p][8:0]};
    assign peak_fold = fold_select.valid && fold_select.counter.port == port_t'(p) &&
                       fold_select.counter.index == 5'(COUNT_PEAK);

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        for (int unit = 0; unit < UNITS; unit++)
          unit_pending[p][unit] <= LFSR_START;
        byte_pending[p] <= '0;
        peak_pending[p] <= '0;
      end else begin
        for (int unit = 0; unit < UNITS; unit++)
          if (bump[unit])
            unit_pending[p][unit] <= step(unit_pending[p][unit]);
        if (end_in[p])
          byte_pending[p] <= byte_pending[p] + BYTE_BITS'(length_in[p]);
        // the peak is the one count that is cleared when folded, keeping the result of this cycle
        if (peak_fold)
          peak_pending[p] <= result_in[p] ? latency : '0;
        else if (result_in[p] && latency > peak_pending[p])
          peak_pending[p] <= latency;
      end

    // class counts, one result per cycle, so one lut ram write port serves all eight
    logic [7:0] class_written;
    pending_t   class_read;
    pending_t   class_fold_read;
    pending_t   class_now;

    assign class_now = class_written[class_in[p]] ? class_read : LFSR_START;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        class_written <= '0;
      else if (result_in[p])
        class_written[class_in[p]] <= 1'b1;

    cell_lutram #(.WIDTH(PENDING_BITS), .DEPTH(8)) u_class_count (
      .wr_clk  (clk),
      .wr_en   (result_in[p]),
      .wr_addr (class_in[p]),
      .wr_data (step(class_now)),
      .rd_addr (class_in[p]),
      .rd_data (class_read)
    );

    cell_lutram #(.WIDTH(PENDING_BITS), .DEPTH(8)) u_class_fold (
      .wr_clk  (clk),
      .wr_en   (result_in[p]),
      .wr_addr (class_in[p]),
      .wr_data (step(class_now)),
      .rd_addr (class_select),
      .rd_data (class_fold_read)
    );

    assign class_pending[p] = class_written[class_select] ? class_fold_read : LFSR_START;
  end

  // host requests
  logic     host_pending;
  logic     host_clear;
  counter_t host_counter;
  logic     host_bad;
  logic     first_pass;
  counter_t sweep;

  // The next state of the request and sweep registers is written out, because the fold select
  // register takes the selection that they will make in the next cycle.
  logic     host_pending_next;
  logic     host_clear_next;
  counter_t host_counter_next;
  logic     first_pass_next;
  counter_t sweep_next;

  always_comb begin
    if (req_valid && req.address[15:9] == 7'h08 && req.address[5:0] < 6'(COUNTERS))
      host_pending_next = 1'b1;
    else if (!first_pass)
      host_pending_next = 1'b0;
    else
      host_pending_next = host_pending;

    host_clear_next   = req_valid ? req.write : host_clear;
    host_counter_next = req_valid ? counter_t'({req.address[8:6], req.address[4:0]}) : host_counter;

    // sweep, the first pass after reset starts every counter from zero and holds host requests
    sweep_next      = sweep;
    first_pass_next = first_pass;
    if (!(host_pending && !first_pass)) begin
      if (sweep.index == 5'(COUNTERS - 1)) begin
        sweep_next.index = '0;
        sweep_next.port  = sweep.port + 1'b1;
        if (sweep.port == port_t'(PORTS - 1))
          first_pass_next = 1'b0;
      end else begin
        sweep_next.index = sweep.index + 1'b1;
      end
    end

    fold_next.valid = 1'b1;
    fold_next.first = first_pass_next;
    if (host_pending_next && !first_pass_next) begin
      fold_next.host    = 1'b1;
      fold_next.clear   = host_clear_next;
      fold_next.counter = host_counter_next;
    end else begin
      fold_next.host    = 1'b0;
      fold_next.clear   = 1'b0;
      fold_next.counter = sweep_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_bad     <= 1'b0;
      sweep        <= '0;
      first_pass   <= 1'b1;
      fold_select  <= {1'b1, 1'b0, 1'b0, 1'b1, counter_t'('0)};  // valid, host, clear, first, counter
    end else begin
      host_bad     <= req_valid && (req.address[15:9] != 7'h08 || req.address[5:0] >= 6'(COUNTERS));
      host_pending <= host_pending_next;
      sweep        <= sweep_next;
      first_pass   <= first_pass_next;
      fold_select  <= fold_next;
    end

  always_ff @(posedge clk) begin
    host_clear   <= host_clear_next;
    host_counter <= host_counter_next;
  end

  // select
  logic [BYTE_BITS-1:0] selected;

  always_comb begin
    port_t      port;
    logic [4:0] index;
    port  = fold_select.counter.port;
    index = fold_select.counter.index;
    if (index < 5'(COUNT_CLASS))
      selected = BYTE_BITS'(unit_pending[port][index[3:0]]);
    else if (index < 5'(COUNT_BYTES))
      selected = BYTE_BITS'(class_pending[port]);
    else if (index == 5'(COUNT_BYTES))
      selected = byte_pending[port];
    else if (index == 5'(COUNT_LATE))
      selected = BYTE_BITS'(unit_pending[port][UNIT_LATE]);
    else if (index == 5'(COUNT_LOST))
      selected = BYTE_BITS'(unit_pending[port][UNIT_LOST]);
    else if (index == 5'(COUNT_DROPPED))
      selected = BYTE_BITS'(unit_pending[port][UNIT_DROPPED]);
    else
      selected = BYTE_BITS'(peak_pending[port]);
  end

  word_t read_word;
  word_t write_word;

  cell_sram_2p #(.WIDTH($bits(word_t)), .DEPTH(256)) u_counters (
    .clk     (clk),
    .wr_en   (fold_sum.valid),
    .wr_addr (fold_sum.counter),
    .wr_data (write_word),
    .rd_en   (fold_select.valid),
    .rd_addr (fold_select.counter),
    .rd_data (read_word)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fold_difference <= '0;
      fold_sum        <= '0;
    end else begin
      fold_difference <= fold_select;
      fold_sum        <= fold_difference;
    end

  always_ff @(posedge clk)
    sample <= selected;

  // difference, against the value seen at the last fold of the same counter
  logic                 written_valid [2];
  counter_t             written_counter [2];
  word_t [1:0]          written_word;
  logic [BYTE_BITS-1:0] seen;
  logic [BYTE_BITS-1:0] difference;
  logic [BYTE_BITS-1:0] now_seen;
  pending_t             sample_steps;
  pending_t             unit_steps;
  logic [BYTE_BITS-1:0] sum_seen;
  logic [BYTE_BITS-1:0] sum_difference;
  logic [31:0]          read_count;

  // step number of every lfsr state
  pending_t step_table [512];

  for (genvar state = 0; state < 512; state++) begin : g_steps
    assign step_table[state] = STEPS[PENDING_BITS*state +: PENDING_BITS];
  end

  // the two writes before this read are not in the ram yet
  always_comb begin
    if (fold_difference.first)
      seen = '0;
    else if (fold_sum.valid && fold_sum.counter == fold_difference.counter)
      seen = sum_seen;
    else if (written_valid[0] && written_counter[0] == fold_difference.counter)
      seen = written_word[0].seen;
    else
      seen = read_word.seen;

    // lfsr states become step numbers, and their difference is taken modulo 511
    sample_steps = step_table[sample[PENDING_BITS-1:0]];
    unit_steps   = sample_steps - pending_t'(seen);
    if (sample_steps < pending_t'(seen))
      unit_steps = unit_steps - 1'b1;

    case (fold_difference.counter.index)
      5'(COUNT_BYTES): begin
        difference = sample - seen;
        now_seen   = sample;
      end
      5'(COUNT_PEAK): begin
        difference = sample;
        now_seen   = sample;
      end
      default: begin
        difference = BYTE_BITS'(unit_steps);
        now_seen   = BYTE_BITS'(sample_steps);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    sum_seen       <= now_seen;
    sum_difference <= difference;
    read_count     <= read_word.count;
  end

  // sum and write
  logic [31:0] count;
  logic [32:0] total;
  logic [31:0] updated;

  always_comb begin
    if (fold_sum.first)
      count = '0;
    else if (written_valid[0] && written_counter[0] == fold_sum.counter)
      count = written_word[0].count;
    else if (written_valid[1] && written_counter[1] == fold_sum.counter)
      count = written_word[1].count;
    else
      count = read_count;

    total = {1'b0, count} + 33'(sum_difference);
    if (fold_sum.clear)
      updated = '0;
    else if (fold_sum.counter.index == 5'(COUNT_PEAK))
      updated = (32'(sum_difference) > count) ? 32'(sum_difference) : count;
    else if (fold_sum.counter.index == 5'(COUNT_BYTES) || !total[32])
      updated = total[31:0];
    else
      updated = '1;
  end

  assign write_word = {sum_seen, updated};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      written_valid[0] <= 1'b0;
      written_valid[1] <= 1'b0;
    end else begin
      written_valid[0] <= fold_sum.valid;
      written_valid[1] <= written_valid[0];
    end

  always_ff @(posedge clk) begin
    written_counter[0] <= fold_sum.counter;
    written_word[0]    <= write_word;
    written_counter[1] <= written_counter[0];
    written_word[1]    <= written_word[0];
  end

  // response
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp       <= '0;
    end else begin
      rsp_valid <= host_bad || (fold_sum.valid && fold_sum.host);
      if (host_bad) begin
        rsp.status <= STATUS_BAD_ADDRESS;
        rsp.data   <= '0;
      end else if (fold_sum.valid && fold_sum.host) begin
        rsp.status <= STATUS_OK;
        rsp.data   <= fold_sum.clear ? '0 : updated;
      end
    end

  // the rest of a result and an end record is not counted
  logic unused_fields;

  always_comb begin
    unused_fields = ^{req.data, req.address[5]};
    for (int p = 0; p < PORTS; p++)
      unused_fields ^= ^{results_packed[p].port, results_packed[p].seq, results_packed[p].frame_number,
                         results_packed[p].stamp, results_packed[p].parse.flags,
                         results_packed[p].parse.header_last, results_packed[p].parse.vlan_count,
                         results_packed[p].parse.tunnel, results_packed[p].parse.outer_l3,
                         results_packed[p].parse.outer_l4, results_packed[p].parse.inner_l3,
                         results_packed[p].parse.inner_l4, ends_packed[p].port, ends_packed[p].seq,
                         ends_packed[p].status.fcs_error, ends_packed[p].status.rx_error,
                         ends_packed[p].status.giant, ends_packed[p].status.abort};
  end

`ifndef SYNTHESIS
  // one request outstanding
  always @(posedge clk)
    if (req_valid && (host_pending || fold_difference.host || fold_sum.host))
      $error("statistics: request while another is outstanding");
`endif

endmodule
