module parser_core
  import parser_pkg::*;
(
  input  logic        board_rst_n,
  input  logic        fast_clk,
  output logic        core_clk,
  input  logic        tx_clk,
  input  logic        usb_clk,
  input  logic        usb_clk_launch,
  // high while usb_clk and usb_clk_launch are defined, the lock of the PLL that makes them
  input  logic        usb_clk_locked,
  // high while core_clk is defined
  output logic        core_clk_locked,

  // rgmii, after the ddr cells
  input  logic [7:0]  rx_clk,
  input  logic [4:0]  rx_rise [PORTS],
  input  logic [4:0]  rx_fall [PORTS],
  output logic [4:0]  tx_rise [PORTS],
  output logic [4:0]  tx_fall [PORTS],

  // receive delay controllers, outside the core
  output logic        rx_delay_write,
  output port_t       rx_delay_write_port,
  output logic [6:0]  rx_delay_write_target,
  input  logic [6:0]  rx_delay_count [PORTS],
  input  logic [6:0]  rx_delay_target [PORTS],
  input  logic [7:0]  rx_delay_busy,

  // phy management
  output logic [1:0]  mdc,
  output logic [1:0]  mdio_out,
  output logic [1:0]  mdio_oe,
  input  logic [1:0]  mdio_in,
  output logic [7:0]  phy_rst_n,
  input  logic [7:0]  phy_int_n,

  // sdram
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_dqm,
  output logic [15:0] sdram_dq_out,
  output logic        sdram_dq_oe,
  input  logic [15:0] sdram_dq_in,

  // usb fifo
  output logic [7:0]  usb_d_out,
  output logic        usb_d_oe,
  input  logic [7:0]  usb_d_in,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,

  output logic [3:0]  led
);

  // core clock
  cell_clock_div #(.DIVIDE(2), .INPUT_KHZ(100000)) u_core_divider (
    .clk_in  (fast_clk),
    .rst_n   (board_rst_n),
    .clk_out (core_clk),
    .locked  (core_clk_locked)
  );

  // resets
  logic [RESET_DOMAINS-1:0] host_reset_request;
  logic [7:0] port_down;
  logic [7:0] rx_rst_n;
  logic       core_rst_n;
  logic       board_core_rst_n;
  logic       usb_board_rst_n;
  logic [7:0] tx_rst_n;
  logic       fast_rst_n;
  logic       readback_fast_rst_n;
  logic       usb_rst_n;
  logic       stamp_rst_n;

  reset_ctrl u_reset_ctrl (
    .board_rst_n        (board_rst_n),
    .host_reset_request (host_reset_request),
    .port_down          (port_down),
    .core_clk_locked    (core_clk_locked),
    .usb_clk_locked     (usb_clk_locked),
    .rx_clk             (rx_clk),
    .core_clk           (core_clk),
    .tx_clk             (tx_clk),
    .fast_clk           (fast_clk),
    .usb_clk            (usb_clk),
    .rx_rst_n           (rx_rst_n),
    .core_rst_n         (core_rst_n),
    .board_core_rst_n   (board_core_rst_n),
    .tx_rst_n           (tx_rst_n),
    .fast_rst_n         (fast_rst_n),
    .readback_fast_rst_n (readback_fast_rst_n),
    .usb_rst_n          (usb_rst_n),
    .stamp_rst_n        (stamp_rst_n)
  );

  clock_monitor u_clock_monitor (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .rx_clk    (rx_clk),
    .host_hold (host_reset_request[RESET_RX_BASE +: 8]),
    .port_down (port_down)
  );

  // core cycle count
  cycle_t core_cycle;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      core_cycle <= '0;
    else
      core_cycle <= core_cycle + 1'b1;

  // start stamp
  stamp_t stamp_count;
  stamp_t stamp_gray;

  stamp_counter u_stamp_counter (
    .tx_clk     (tx_clk),
    .rst_n      (stamp_rst_n),
    .count      (stamp_count),
    .count_gray (stamp_gray)
  );

  // configuration
  logic [14:0] unit_enable;
  logic [15:0] pause_quanta;
  logic [12:0] pause_high;
  logic [12:0] pause_low;
  logic [47:0] mac_address;
  logic [4:0]  ecc_inject;

  // gate enables, registered so the fpga flow can duplicate them
  logic [7:0] port_gate;
  logic       fifo_gate;
  logic [3:0] engine_gate;
  logic       rejoin_gate;
  logic       trace_gate;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      port_gate   <= '1;
      fifo_gate   <= 1'b1;
      engine_gate <= '1;
      rejoin_gate <= 1'b1;
      trace_gate  <= 1'b1;
    end else begin
      port_gate   <= unit_enable[7:0];
      fifo_gate   <= unit_enable[8];
      engine_gate <= unit_enable[12:9];
      rejoin_gate <= unit_enable[13];
      trace_gate  <= unit_enable[14];
    end

  // gate states, the lane runs on its port's gate
  logic [7:0] lane_gate;
  logic [7:0] port_clocked;
  logic [7:0] port_stopping;
  logic [7:0] lane_idle;
  logic [7:0] sequence_busy;
  logic       rejoin_run;
  logic       rejoin_clocked;
  logic       fifo_closed;
  logic [3:0] engine_closed;

  // ports
  logic [7:0]       bw_valid;
  logic [7:0]       bw_ready;
  bridge_word_t     bw [PORTS];
  mac_events_t      mac_events [PORTS];
  logic [7:0]       runt_event;

  logic [7:0]       hf_slot_free;
  logic [7:0]       hf_write;
  window_word_t     hf_word [PORTS];
  logic [7:0]       hf_close;
  window_status_t   hf_status [PORTS];

  logic [7:0]       alloc_valid;
  alloc_t           alloc [PORTS];
  logic [7:0]       lane_res_valid;
  parse_result_t    lane_res [PORTS];
  logic [7:0]       lane_res_ready;
  logic [7:0]       lane_end_valid;
  end_record_t      lane_end [PORTS];
  logic [7:0]       credit;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    // Each port takes its own registered copy of the settings. Without the kept copies synthesis
    // shares the PAUSE image logic that derives from them between ports on both sides of the die.
    // The keep sits on the process, because Yosys merges equal flops even when their wires are kept.
    logic [15:0] port_pause_quanta;
    logic [12:0] port_pause_high;
    logic [12:0] port_pause_low;
    logic [47:0] port_mac_address;
    logic        port_rejoin_open;

    (* keep *)
    always_ff @(posedge core_clk) begin
      port_pause_quanta <= pause_quanta;
      port_pause_high   <= pause_high;
      port_pause_low    <= pause_low;
      port_mac_address  <= mac_address;
      port_rejoin_open  <= rejoin_gate;
    end

    mac_port #(.PORT(p)) u_mac (
      .clk          (core_clk),
      .enable       (port_gate[p]),
      .rst_n        (core_rst_n),
      .lane_idle    (lane_idle[p]),
      .unit_run     (lane_gate[p]),
      .unit_clocked (port_clocked[p]),
      .stopping     (port_stopping[p]),
      .rx_clk       (rx_clk[p]),
      .rx_rst_n     (rx_rst_n[p]),
      .tx_clk       (tx_clk),
      .tx_rst_n     (tx_rst_n[p]),
      .rx_rise      (rx_rise[p]),
      .rx_fall      (rx_fall[p]),
      .tx_rise      (tx_rise[p]),
      .tx_fall      (tx_fall[p]),
      .stamp_gray   (stamp_gray),
      .port_down    (port_down[p]),
      .pause_quanta (port_pause_quanta),
      .pause_high   (port_pause_high),
      .pause_low    (port_pause_low),
      .mac_address  (port_mac_address),
      .bw_valid     (bw_valid[p]),
      .bw_ready     (bw_ready[p]),
      .bw           (bw[p]),
      .events       (mac_events[p])
    );

    front_lane #(.PORT(p)) u_lane (
      .clk            (core_clk),
      .gate_enable    (lane_gate[p]),
      .rst_n          (core_rst_n),
      .core_cycle     (core_cycle),
      .bw_valid       (bw_valid[p]),
      .bw_ready       (bw_ready[p]),
      .bw             (bw[p]),
      .hf_slot_free   (hf_slot_free[p]),
      .rejoin_open    (port_rejoin_open),
      .rejoin_run     (rejoin_run),
      .rejoin_clocked (rejoin_clocked),
      .hf_write       (hf_write[p]),
      .hf_word        (hf_word[p]),
      .hf_close       (hf_close[p]),
      .hf_status      (hf_status[p]),
      .alloc_valid    (alloc_valid[p]),
      .alloc          (alloc[p]),
      .res_valid      (lane_res_valid[p]),
      .res            (lane_res[p]),
      .res_ready      (lane_res_ready[p]),
      .end_valid      (lane_end_valid[p]),
      .end_rec        (lane_end[p]),
      .credit         (credit[p]),
      .runt_event     (runt_event[p]),
      .sequence_busy  (sequence_busy[p]),
      .idle           (lane_idle[p])
    );
  end

  // header fifos
  logic [7:0]       ticket_valid;
  window_ticket_t   ticket [PORTS];
  logic [7:0]       ticket_take;
  logic [3:0]       rd_valid;
  window_read_t     rd_request [ENGINES];
  logic [3:0]       rd_grant;
  logic [3:0]       rsp_valid;
  window_response_t rsp [ENGINES];
  logic [3:0]       release_valid;
  window_release_t  release_slot [ENGINES];
  logic             ecc_inject_done;
  logic [2:0]       ecc_fixed_event;
  logic [2:0]       ecc_fatal_event;

  header_fifo u_header_fifo (
    .clk             (core_clk),
    .gate_enable     (fifo_gate),
    .rst_n           (core_rst_n),
    .core_cycle      (core_cycle),
    .hf_slot_free    (hf_slot_free),
    .hf_write        (hf_write),
    .hf_word         (hf_word),
    .hf_close        (hf_close),
    .hf_status       (hf_status),
    .ticket_valid    (ticket_valid),
    .ticket          (ticket),
    .ticket_take     (ticket_take),
    .rd_valid        (rd_valid),
    .rd_request      (rd_request),
    .rd_grant        (rd_grant),
    .rsp_valid       (rsp_valid),
    .rsp             (rsp),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .ecc_inject      (ecc_inject),
    .ecc_inject_done (ecc_inject_done),
    .ecc_fixed_event (ecc_fixed_event),
    .ecc_fatal_event (ecc_fatal_event),
    .gate_closed     (fifo_closed)
  );

  // deep engines
  logic [3:0]       eng_res_valid;
  parse_result_t    eng_res [ENGINES];
  logic [3:0]       eng_res_ready;

  deep_pool u_deep_pool (
    .clk           (core_clk),
    .gate_enable   (engine_gate),
    .rst_n         (core_rst_n),
    .ticket_valid  (ticket_valid),
    .ticket        (ticket),
    .ticket_take   (ticket_take),
    .rd_valid      (rd_valid),
    .rd_request    (rd_request),
    .rd_grant      (rd_grant),
    .rsp_valid     (rsp_valid),
    .rsp           (rsp),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .eng_res_valid (eng_res_valid),
    .eng_res       (eng_res),
    .eng_res_ready (eng_res_ready),
    .engine_closed (engine_closed)
  );

  // class arbiter and rejoin
  logic [7:0]       result_valid;
  result_t          result [PORTS];
  logic [7:0]       end_valid;
  end_record_t      end_rec [PORTS];

  rejoin u_rejoin (
    .clk            (core_clk),
    .gate_enable    (rejoin_gate),
    .rst_n          (core_rst_n),
    .core_cycle     (core_cycle),
    .run            (rejoin_run),
    .clocked        (rejoin_clocked),
    .lane_run       (lane_gate),
    .lane_clocked   (port_clocked),
    .lane_busy      (sequence_busy),
    .alloc_valid    (alloc_valid),
    .alloc          (alloc),
    .lane_res_valid (lane_res_valid),
    .lane_res       (lane_res),
    .lane_res_ready (lane_res_ready),
    .lane_end_valid (lane_end_valid),
    .lane_end       (lane_end),
    .credit         (credit),
    .eng_res_valid  (eng_res_valid),
    .eng_res        (eng_res),
    .eng_res_ready  (eng_res_ready),
    .result_valid   (result_valid),
    .result         (result),
    .end_valid      (end_valid),
    .end_rec        (end_rec)
  );

  // gate status, registered because its sources are spread over the die
  logic [24:0] gate_status;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      gate_status <= '0;
    else
      gate_status <= {!rejoin_gate && rejoin_run, port_stopping, 1'b0, !trace_gate, !rejoin_run, engine_closed,
                      fifo_closed, ~lane_gate};

  // host bridge
  logic          reg_req_valid;
  reg_request_t  reg_req;
  logic          reg_rsp_valid;
  reg_response_t reg_rsp;
  logic          readback_start;
  trace_index_t  readback_first;
  logic [12:0]   readback_count;
  logic          readback_valid;
  logic [63:0]   readback_record;
  logic          readback_room;

  // the bridge's board-only registers are on usb_clk, so they too wait for its lock
  assign usb_board_rst_n = board_rst_n & usb_clk_locked;

  host_bridge u_host_bridge (
    .board_rst_n        (usb_board_rst_n),
    .usb_clk            (usb_clk),
    .usb_clk_launch     (usb_clk_launch),
    .usb_rst_n          (usb_rst_n),
    .usb_d_in           (usb_d_in),
    .usb_rxf_n          (usb_rxf_n),
    .usb_txe_n          (usb_txe_n),
    .usb_d_out          (usb_d_out),
    .usb_d_oe           (usb_d_oe),
    .usb_rd_n           (usb_rd_n),
    .usb_wr_n           (usb_wr_n),
    .usb_oe_n           (usb_oe_n),
    .host_reset_request (host_reset_request),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .reg_req_valid      (reg_req_valid),
    .reg_req            (reg_req),
    .reg_rsp_valid      (reg_rsp_valid),
    .reg_rsp            (reg_rsp),
    .fast_clk           (fast_clk),
    .fast_rst_n         (readback_fast_rst_n),
    .readback_start     (readback_start),
    .readback_first     (readback_first),
    .readback_count     (readback_count),
    .readback_valid     (readback_valid),
    .readback_record    (readback_record),
    .readback_room      (readback_room)
  );

  // registers
  logic          trace_req_valid;
  logic          trace_rsp_valid;
  reg_response_t trace_rsp;
  logic          stats_req_valid;
  logic          stats_rsp_valid;
  reg_response_t stats_rsp;

  register_block u_register_block (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .board_rst_n     (board_core_rst_n),
    .req_valid       (reg_req_valid),
    .req             (reg_req),
    .rsp_valid       (reg_rsp_valid),
    .rsp             (reg_rsp),
    .trace_req_valid (trace_req_valid),
    .trace_rsp_valid (trace_rsp_valid),
    .trace_rsp       (trace_rsp),
    .stats_req_valid (stats_req_valid),
    .stats_rsp_valid (stats_rsp_valid),
    .stats_rsp       (stats_rsp),
    .unit_enable     (unit_enable),
    .gate_status     (gate_status),
    .pause_quanta    (pause_quanta),
    .pause_high      (pause_high),
    .pause_low       (pause_low),
    .mac_address     (mac_address),
    .ecc_inject      (ecc_inject),
    .ecc_inject_done (ecc_inject_done),
    .ecc_fixed_event (ecc_fixed_event),
    .ecc_fatal_event (ecc_fatal_event),
    .port_down       (port_down),
    .host_hold       (host_reset_request[RESET_RX_BASE +: 8]),
    .mdc             (mdc),
    .mdio_out        (mdio_out),
    .mdio_oe         (mdio_oe),
    .mdio_in         (mdio_in),
    .phy_rst_n       (phy_rst_n),
    .phy_int_n       (phy_int_n),
    .delay_write     (rx_delay_write),
    .delay_port      (rx_delay_write_port),
    .delay_value     (rx_delay_write_target),
    .delay_count     (rx_delay_count),
    .delay_target    (rx_delay_target),
    .delay_busy      (rx_delay_busy)
  );

  // statistics
  statistics u_statistics (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .core_cycle     (core_cycle),
    .mac_events     (mac_events),
    .runt_event     (runt_event),
    .port_clocked   (port_clocked),
    .result_valid   (result_valid),
    .result         (result),
    .end_valid      (end_valid),
    .end_rec        (end_rec),
    .rejoin_clocked (rejoin_clocked),
    .req_valid      (stats_req_valid),
    .req            (reg_req),
    .rsp_valid      (stats_rsp_valid),
    .rsp            (stats_rsp)
  );

  // trace
  logic         trace_armed;
  logic         trace_triggered;
  logic         entry_valid;
  trace_entry_t entry;
  logic         entry_ready;
  logic [9:0]   entry_count;

  trace_capture u_trace_capture (
    .clk          (core_clk),
    .gate_enable  (trace_gate),
    .rst_n        (core_rst_n),
    .board_rst_n  (board_core_rst_n),
    .core_cycle   (core_cycle),
    .result_valid (result_valid),
    .result       (result),
    .end_valid    (end_valid),
    .end_rec      (end_rec),
    .req_valid    (trace_req_valid),
    .req          (reg_req),
    .rsp_valid    (trace_rsp_valid),
    .rsp          (trace_rsp),
    .armed        (trace_armed),
    .triggered    (trace_triggered),
    .fast_clk     (fast_clk),
    .fast_rst_n   (fast_rst_n),
    .entry_valid  (entry_valid),
    .entry        (entry),
    .entry_ready  (entry_ready),
    .entry_count  (entry_count)
  );

  sdram_ctrl u_sdram_ctrl (
    .clk             (fast_clk),
    .rst_n           (fast_rst_n),
    .entry_valid     (entry_valid),
    .entry           (entry),
    .entry_ready     (entry_ready),
    .entry_count     (entry_count),
    .readback_start  (readback_start),
    .readback_first  (readback_first),
    .readback_count  (readback_count),
    .readback_valid  (readback_valid),
    .readback_record (readback_record),
    .readback_room   (readback_room),
    .sdram_cke       (sdram_cke),
    .sdram_cs_n      (sdram_cs_n),
    .sdram_ras_n     (sdram_ras_n),
    .sdram_cas_n     (sdram_cas_n),
    .sdram_we_n      (sdram_we_n),
    .sdram_ba        (sdram_ba),
    .sdram_a         (sdram_a),
    .sdram_dqm       (sdram_dqm),
    .sdram_dq_out    (sdram_dq_out),
    .sdram_dq_oe     (sdram_dq_oe),
    .sdram_dq_in     (sdram_dq_in)
  );

  // status leds
  assign led[0] = core_cycle[15];
  assign led[1] = |port_down;
  assign led[2] = trace_armed;
  assign led[3] = trace_triggered;

endmodule
