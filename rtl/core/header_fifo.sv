module header_fifo
  import parser_pkg::*;
(
  input  logic             clk,
  input  logic             gate_enable,
  input  logic             rst_n,
  input  cycle_t           core_cycle,
  output logic [7:0]       hf_slot_free,
  input  logic [7:0]       hf_write,
  input  window_word_t     hf_word [8],
  input  logic [7:0]       hf_close,
  input  window_status_t   hf_status [8],
  output logic [7:0]       ticket_valid,
  output window_ticket_t   ticket [8],
  input  logic [7:0]       ticket_take,
  input  logic [3:0]       rd_valid,
  input  window_read_t     rd_request [4],
  output logic [3:0]       rd_grant,
  output logic [3:0]       rsp_valid,
  output window_response_t rsp [4],
  input  logic [3:0]       release_valid,
  input  window_release_t  release_slot [4],
  input  logic [4:0]       ecc_inject,
  output logic             ecc_inject_done,
  // corrected and uncorrectable words among the responses of the previous cycle, 0 to 4 each
  output logic [2:0]       ecc_fixed_event,
  output logic [2:0]       ecc_fatal_event,
  output logic             gate_closed
);

  logic             unit_clk;
  logic             unit_on;
  logic             unit_on_late;
  logic             unit_run;
  logic             unit_busy;
  logic [PORTS-1:0] port_busy;
  logic [PORTS-1:0] port_busy_late;
  window_read_t    [ENGINES-1:0] request;
  window_release_t [ENGINES-1:0] releasing;

  // unit clock
  // the clock stops only once the unit bit is clear, every slot is free and no read is in flight,
  // because a take, read or release that meets a stopped clock is lost or repeated. no slot is
  // offered while the bit is clear, so no window opens. the port busy flags arrive a cycle late,
  // so the bit is held one cycle longer here to cover a window opened as the bit clears. the run
  // flop sits on the ungated clock and drives the gate directly, as the fpga gate pass requires
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      unit_on      <= 1'b1;
      unit_on_late <= 1'b1;
      unit_run     <= 1'b1;
    end else begin
      unit_on      <= gate_enable;
      unit_on_late <= unit_on;
      unit_run     <= unit_on || unit_on_late || unit_busy;
    end

  cell_clock_gate u_gate (.clk(clk), .enable(unit_run), .test_enable(1'b0), .gated_clk(unit_clk));

  assign gate_closed = !unit_run;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_request
    assign request[engine]   = rd_request[engine];
    assign releasing[engine] = release_slot[engine];
  end

  // arbitration, one read per port per cycle
  logic [ENGINES-1:0] served;
  logic [ENGINES-1:0] asking [PORTS];
  logic [ENGINES-1:0] winner [PORTS];
  logic [PORTS-1:0]   port_read;
  slot_t              port_slot [PORTS];
  logic [4:0]         port_word [PORTS];

  always_comb
    for (int port = 0; port < PORTS; port++) begin
      logic [ENGINES-1:0] eligible;
      for (int engine = 0; engine < ENGINES; engine++)
        asking[port][engine] = rd_valid[engine] && request[engine].port == port_t'(port);
      eligible     = |(asking[port] & ~served) ? asking[port] & ~served : asking[port];
      winner[port] = eligible & (~eligible + 1'b1);
      port_read[port] = |asking[port];
      port_slot[port] = '0;
      port_word[port] = '0;
      for (int engine = 0; engine < ENGINES; engine++)
        if (winner[port][engine]) begin
          port_slot[port] = request[engine].slot;
          port_word[port] = request[engine].word;
        end
    end

  always_comb
    for (int engine = 0; engine < ENGINES; engine++)
      rd_grant[engine] = rd_valid[engine] && winner[request[engine].port][engine];

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n)
      served <= '0;
    else
      served <= rd_grant;

  // the granted read is registered here and crosses to its port in the next cycle
  logic [PORTS-1:0]      command_read;
  slot_t [PORTS-1:0]     command_slot;
  logic [PORTS-1:0][4:0] command_word;

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n)
      command_read <= '0;
    else
      command_read <= port_read;

  always_ff @(posedge unit_clk)
    for (int port = 0; port < PORTS; port++) begin
      command_slot[port] <= port_slot[port];
      command_word[port] <= port_word[port];
    end

  // releases, decoded once per engine
  logic [3:0][WINDOW_SLOTS-1:0] release_mask;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_release
    assign release_mask[engine] = WINDOW_SLOTS'(1) << releasing[engine].slot;
  end

  // error injection, applied once per arming
  logic             inject_used;
  logic [PORTS-1:0] inject;

  always_comb
    for (int port = 0; port < PORTS; port++)
      inject[port] = ecc_inject[4] && !inject_used && ecc_inject[2:0] == port_t'(port);

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      inject_used     <= 1'b0;
      ecc_inject_done <= 1'b0;
    end else begin
      ecc_inject_done <= |(inject & hf_write);
      if (!ecc_inject[4])
        inject_used <= 1'b0;
      else if (|(inject & hf_write))
        inject_used <= 1'b1;
    end

  // ports
  logic [71:0]    read_code   [PORTS];
  logic [31:0]    read_cycles [PORTS];
  read_state_t    read_state  [PORTS];
  logic [8:0]     read_length [PORTS];
  logic           read_closed [PORTS];
  logic           read_aborted [PORTS];
  slot_t          head_slot   [PORTS];
  logic [5:0]     used        [PORTS];

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic [3:0] release_hit;

    // Each port keeps its own copy of the unit bit, so the slot offer to the lane starts at a flop
    // beside the port. The keep sits on the process, because Yosys merges equal flops even when
    // their wires are kept, and the copy has no reset, because Yosys drops the keep when it slices
    // a reset flop and then merges the eight. The copy follows gate_enable one cycle after reset
    // starts, while the port is still held in reset.
    logic port_on;

    (* keep *)
    always_ff @(posedge clk)
      port_on <= gate_enable;

    // busy flag registered beside the port for the run flop in the middle
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) port_busy_late[port] <= 1'b0;
      else        port_busy_late[port] <= port_busy[port];

    always_comb
      for (int engine = 0; engine < ENGINES; engine++)
        release_hit[engine] = release_valid[engine] && releasing[engine].port == port_t'(port);

    hfifo_port #(.PORT(port)) u_port (
      .clk(unit_clk),
      .rst_n(rst_n),
      .core_cycle(core_cycle),
      .unit_on(port_on),
      .slot_free(hf_slot_free[port]),
      .busy(port_busy[port]),
      .write(hf_write[port]),
      .word(hf_word[port]),
      .close(hf_close[port]),
      .status(hf_status[port]),
      .inject(inject[port]),
      .inject_double(ecc_inject[3]),
      .ticket_valid(ticket_valid[port]),
      .ticket(ticket[port]),
      .ticket_take(ticket_take[port]),
      .read(command_read[port]),
      .read_slot(command_slot[port]),
      .read_word(command_word[port]),
      .read_code(read_code[port]),
      .read_cycles(read_cycles[port]),
      .read_state(read_state[port]),
      .read_length(read_length[port]),
      .read_closed(read_closed[port]),
      .read_aborted(read_aborted[port]),
      .head_slot(head_slot[port]),
      .used(used[port]),
      .release_hit(release_hit),
      .release_mask(release_mask)
    );
  end

  // which port each granted read went to, up to the cycle its word reaches the crossbar
  logic [2:0][ENGINES-1:0] grant_valid;
  port_t [2:0][ENGINES-1:0] grant_port;

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n)
      grant_valid <= '0;
    else
      grant_valid <= {grant_valid[1:0], rd_grant};

  always_ff @(posedge unit_clk) begin
    for (int engine = 0; engine < ENGINES; engine++)
      grant_port[0][engine] <= request[engine].port;
    grant_port[2:1] <= grant_port[1:0];
  end

  // crossbar register in the middle, the decoder behind it drives the response
  logic [ENGINES-1:0]       held_valid;
  logic [ENGINES-1:0][71:0] engine_code;
  logic [ENGINES-1:0][31:0] engine_cycles;
  logic [ENGINES-1:0][1:0]  engine_state;
  logic [ENGINES-1:0][8:0]  engine_length;
  logic [ENGINES-1:0]       engine_closed;
  logic [ENGINES-1:0]       engine_aborted;
  logic [63:0]    engine_data    [ENGINES];
  logic           engine_fixed   [ENGINES];
  logic           engine_fatal   [ENGINES];
  window_response_t [ENGINES-1:0] answer;
  logic [2:0]     fixed_count;
  logic [2:0]     fatal_count;

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n)
      held_valid <= '0;
    else
      held_valid <= grant_valid[2];

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    always_ff @(posedge unit_clk) begin
      engine_code[engine]   <= read_code[grant_port[2][engine]];
      engine_cycles[engine] <= read_cycles[grant_port[2][engine]];
      engine_state[engine]  <= read_state[grant_port[2][engine]];
      engine_length[engine] <= read_length[grant_port[2][engine]];
      engine_closed[engine] <= read_closed[grant_port[2][engine]];
      engine_aborted[engine] <= read_aborted[grant_port[2][engine]];
    end

    // the encoder half is left open here
    /* verilator lint_off PINCONNECTEMPTY */
    secded_72_64 u_decode (
      .encode_data('0),
      .encode_check(),
      .decode_word(engine_code[engine]),
      .decode_data(engine_data[engine]),
      .decode_fixed(engine_fixed[engine]),
      .decode_fatal(engine_fatal[engine])
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // data and cycles count only with READ_DATA, so only the error flags are masked
    window_response_t view;

    always_comb begin
      view.state      = read_state_t'(engine_state[engine]);
      view.length     = engine_length[engine];
      view.closed     = engine_closed[engine];
      view.aborted    = engine_aborted[engine];
      view.data       = engine_data[engine];
      view.cycle_high = engine_cycles[engine][31:16];
      view.cycle_low  = engine_cycles[engine][15:0];
      view.ecc_fixed  = engine_fixed[engine] && view.state == READ_DATA;
      view.ecc_fatal  = engine_fatal[engine] && view.state == READ_DATA;
    end

    assign answer[engine] = view;
  end

  always_comb begin
    fixed_count = '0;
    fatal_count = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      fixed_count = fixed_count + 3'(held_valid[engine] && answer[engine].ecc_fixed);
      fatal_count = fatal_count + 3'(held_valid[engine] && answer[engine].ecc_fatal);
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      ecc_fixed_event <= '0;
      ecc_fatal_event <= '0;
    end else begin
      ecc_fixed_event <= fixed_count;
      ecc_fatal_event <= fatal_count;
    end

  assign rsp_valid = held_valid;

  // reads in flight and event outputs not yet back to zero
  assign unit_busy = |port_busy_late || |grant_valid || |held_valid || ecc_fixed_event != '0 ||
                     ecc_fatal_event != '0 || ecc_inject_done;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_response
    assign rsp[engine] = answer[engine];
  end

`ifndef SYNTHESIS
  always @(posedge clk or negedge rst_n)
    if (rst_n && !unit_run) begin
      assert (hf_write == '0 && hf_close == '0) else $error("header_fifo: window write while the clock is stopped");
      assert (ticket_take == '0) else $error("header_fifo: ticket taken while the clock is stopped");
      assert (rd_valid == '0 && release_valid == '0)
        else $error("header_fifo: read or release while the clock is stopped");
      assert (ticket_valid == '0 && rsp_valid == '0 && !ecc_inject_done && ecc_fixed_event == '0 &&
              ecc_fatal_event == '0)
        else $error("header_fifo: clock stopped with an output still asserted");
    end

  logic [READ_LATENCY-1:0][ENGINES-1:0] granted;

  always @(posedge unit_clk or negedge rst_n)
    if (!rst_n)
      granted <= '0;
    else
      granted <= {granted[READ_LATENCY-2:0], rd_grant};

  always @(posedge unit_clk or negedge rst_n)
    if (rst_n) begin
      assert (rsp_valid == granted[READ_LATENCY-1])
        else $error("header_fifo: responses %b, grants %0d cycles before %b", rsp_valid, READ_LATENCY,
                    granted[READ_LATENCY-1]);
      for (int engine = 0; engine < ENGINES; engine++)
        if (rd_grant[engine])
          assert ((int'(request[engine].slot) + WINDOW_SLOTS - int'(head_slot[request[engine].port])) % WINDOW_SLOTS <
                  int'(used[request[engine].port]))
            else $error("header_fifo: engine %0d reads port %0d slot %0d, which is not in use",
                        engine, request[engine].port, request[engine].slot);
    end
`endif

endmodule
