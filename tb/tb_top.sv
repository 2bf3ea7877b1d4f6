`timescale 1ps/1ps

`define RGMII_PINS(p) \
  .rgmii_rxc_``p    (rxc[p]), \
  .rgmii_rxd_``p    (rxd[p]), \
  .rgmii_rx_ctl_``p (rx_ctl[p]), \
  .rgmii_txc_``p    (txc[p]), \
  .rgmii_txd_``p    (txd[p]), \
  .rgmii_tx_ctl_``p (tx_ctl[p]),

module tb_top #(
  // board delays, the middle of the ranges of the clock and reset plan's budgets
  parameter int SDRAM_CLOCK_DELAY_PS  = 2_200,
  parameter int SDRAM_OUTPUT_DELAY_PS = 3_700,
  parameter int SDRAM_INPUT_DELAY_PS  = 2_200,
  parameter int USB_OUTPUT_DELAY_PS   = 6_500
);

  import parser_pkg::*;
  import tb_pkg::*;

  localparam longint DEFAULT_END_NS = 20_000;
  localparam longint HOST_END_NS    = 2_000;

  // board clock and reset, usb_clkout comes from the usb fifo model
  logic ref_clk = 1'b0;
  logic usb_clkout;
  logic board_rst_n = 1'b0;

  always #20000 ref_clk = ~ref_clk;

  // rgmii
  logic [7:0] rxc;
  logic [3:0] rxd [PORTS];
  logic [7:0] rx_ctl;
  logic [7:0] txc;
  logic [3:0] txd [PORTS];
  logic [7:0] tx_ctl;

  // management, sdram and usb
  logic [3:0]  led;
  logic        mdc_left, mdc_right;
  wire         mdio_left, mdio_right;
  logic [7:0]  phy_rst_n;
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [1:0]  sdram_dqm;
  wire  [15:0] sdram_dq;
  wire  [7:0]  usb_d;
  logic        usb_rxf_n, usb_txe_n;
  logic        usb_rd_n, usb_wr_n, usb_oe_n;

  pullup (mdio_left);
  pullup (mdio_right);
  for (genvar i = 0; i < 16; i++) begin : g_dq_pull
    pullup (sdram_dq[i]);
  end
  for (genvar i = 0; i < 8; i++) begin : g_usb_pull
    pullup (usb_d[i]);
  end

  fpga_top u_dut (
    `RGMII_PINS(0)
    `RGMII_PINS(1)
    `RGMII_PINS(2)
    `RGMII_PINS(3)
    `RGMII_PINS(4)
    `RGMII_PINS(5)
    `RGMII_PINS(6)
    `RGMII_PINS(7)
    .ref_clk     (ref_clk),
    .board_rst_n (board_rst_n),
    .led         (led),
    .mdc_left    (mdc_left),
    .mdc_right   (mdc_right),
    .mdio_left   (mdio_left),
    .mdio_right  (mdio_right),
    .phy_rst_n   (phy_rst_n),
    .phy_int_n   (8'hFF),
    .sdram_clk   (sdram_clk),
    .sdram_cke   (sdram_cke),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_ba    (sdram_ba),
    .sdram_a     (sdram_a),
    .sdram_dqm   (sdram_dqm),
    .sdram_dq    (sdram_dq),
    .usb_clkout  (usb_clkout),
    .usb_d       (usb_d),
    .usb_rxf_n   (usb_rxf_n),
    .usb_txe_n   (usb_txe_n),
    .usb_rd_n    (usb_rd_n),
    .usb_wr_n    (usb_wr_n),
    .usb_oe_n    (usb_oe_n)
  );

  // first transfers after a reset, set from events.stim
  int rx_first_edge_frame [PORTS] = '{default: -1};
  bit tx_first_take [PORTS];

  // tap counts of the receive delay cells, read from their models
  int rx_taps [PORTS][5];
  int rx_violations [PORTS][5];

  for (genvar p = 0; p < PORTS; p++) begin : g_taps
    for (genvar b = 0; b < 5; b++) begin : g_bit
      assign rx_taps[p][b]       = u_dut.g_port[p].g_bit[b].u_delay.count;
      assign rx_violations[p][b] = u_dut.g_port[p].g_bit[b].u_delay.violations;
    end
  end

  // RX_CTL of the phy, with RX_DV raised on idle bytes from events.stim
  logic [7:0] rx_ctl_phy;
  logic [7:0] rx_dv_extra = '0;
  assign rx_ctl = rx_ctl_phy | rx_dv_extra;

  // the phy drives RX_CTL from 2 ns before a rising edge to 2 ns before the next
  int rx_dv_requests [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_rx_dv
    always begin
      wait (rx_dv_requests[p] > 0);
      @(posedge rxc[p]);
      #6000 rx_dv_extra[p] = 1'b1;
      #8000 rx_dv_extra[p] = 1'b0;
      rx_dv_requests[p]--;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_phy
    rgmii_phy #(.PORT(p)) u_phy (
      .rxc              (rxc[p]),
      .rxd              (rxd[p]),
      .rx_ctl           (rx_ctl_phy[p]),
      .txc              (txc[p]),
      .txd              (txd[p]),
      .tx_ctl           (tx_ctl[p]),
      .stamp_count      (u_dut.u_core.stamp_count),
      .rx_rst_n         (u_dut.u_core.rx_rst_n[p]),
      .first_edge_frame (rx_first_edge_frame[p]),
      .taps             (rx_taps[p])
    );
  end

  // the five cells of a port must move together
  int delay_errors;

  for (genvar p = 0; p < PORTS; p++) begin : g_tap_check
    always @(rx_taps[p][0], rx_taps[p][1], rx_taps[p][2], rx_taps[p][3], rx_taps[p][4])
      #1 if (rx_taps[p][1] != rx_taps[p][0] || rx_taps[p][2] != rx_taps[p][0] || rx_taps[p][3] != rx_taps[p][0]
             || rx_taps[p][4] != rx_taps[p][0]) begin
        delay_errors++;
        $display("[%0t] port %0d: delay cells at different counts %p", $time, p, rx_taps[p]);
      end
  end

  function automatic int delay_violations();
    int total = delay_errors;
    for (int p = 0; p < PORTS; p++)
      for (int b = 0; b < 5; b++)
        total += rx_violations[p][b];
    return total;
  endfunction

  // sdram on the board
  // the fpga's output enables are read at its pad buffers, because a resolved pin cannot tell
  // which side drives it
  logic [15:0] sdram_release;
  logic        sdram_fpga_drives;

  for (genvar i = 0; i < 16; i++) begin : g_sdram_release
    assign sdram_release[i] = u_dut.g_sdram_dq[i].u_pad.T;
  end
  assign sdram_fpga_drives = ~&sdram_release;

  logic        sdram_chip_clk;
  logic [21:0] sdram_chip_control;
  logic [15:0] sdram_chip_dq_in;
  logic        sdram_chip_dq_driven;
  logic [15:0] sdram_chip_dq_out;
  logic [1:0]  sdram_chip_dq_oe;
  logic [15:0] sdram_board_dq;
  logic [1:0]  sdram_board_dq_oe;

  assign #(SDRAM_CLOCK_DELAY_PS) sdram_chip_clk = sdram_clk;
  assign #(SDRAM_OUTPUT_DELAY_PS) sdram_chip_control =
      {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm};
  assign #(SDRAM_OUTPUT_DELAY_PS) sdram_chip_dq_in = sdram_fpga_drives ? sdram_dq : 16'hFFFF;
  assign #(SDRAM_OUTPUT_DELAY_PS) sdram_chip_dq_driven = sdram_fpga_drives;
  assign #(SDRAM_INPUT_DELAY_PS) sdram_board_dq = sdram_chip_dq_out;
  assign #(SDRAM_INPUT_DELAY_PS) sdram_board_dq_oe = sdram_chip_dq_oe;

  for (genvar i = 0; i < 16; i++) begin : g_sdram_drive
    assign sdram_dq[i] = sdram_board_dq_oe[i / 8] ? sdram_board_dq[i] : 1'bz;
  end

  sdram_model u_sdram (
    .clk              (sdram_chip_clk),
    .cke              (sdram_chip_control[21]),
    .cs_n             (sdram_chip_control[20]),
    .ras_n            (sdram_chip_control[19]),
    .cas_n            (sdram_chip_control[18]),
    .we_n             (sdram_chip_control[17]),
    .ba               (sdram_chip_control[16:15]),
    .a                (sdram_chip_control[14:2]),
    .dqm              (sdram_chip_control[1:0]),
    .dq_in            (sdram_chip_dq_in),
    .dq_in_driven     (sdram_chip_dq_driven),
    .dq_out           (sdram_chip_dq_out),
    .dq_oe            (sdram_chip_dq_oe),
    .controller_reset (!u_dut.u_core.fast_rst_n),
    .fifo_clk         (u_dut.u_core.fast_clk),
    .fifo_count       (u_dut.u_core.entry_count)
  );

  // usb fifo chip
  // the launch and capture phases of pll c carry no clock insertion in simulation, so the fpga
  // outputs are delayed by insertion, clock-to-output and trace together, and the chip's outputs
  // reach the capture registers early enough with no delay
  logic [7:0] usb_release;
  logic       usb_fpga_drives;

  for (genvar i = 0; i < 8; i++) begin : g_usb_release
    assign usb_release[i] = u_dut.g_usb_d[i].u_pad.T;
  end
  assign usb_fpga_drives = ~&usb_release;

  logic [2:0] usb_chip_strobes = 3'b111;
  logic [7:0] usb_chip_d_in = 8'hFF;
  logic       usb_chip_d_driven = 1'b0;
  logic [7:0] usb_chip_d_out;
  logic       usb_chip_d_oe;
  logic       host_traffic_done = 1'b0;
  logic       host_timed_done;
  logic       host_done;
  logic       usb_reset_force;
  logic       fast_reset_force;

  // the chip's side starts idle, as the pins are before the strobe pad registers are loaded
  always @(usb_rd_n, usb_wr_n, usb_oe_n)
    usb_chip_strobes <= #(USB_OUTPUT_DELAY_PS) {usb_rd_n, usb_wr_n, usb_oe_n};

  always @(usb_fpga_drives, usb_d) begin
    usb_chip_d_in <= #(USB_OUTPUT_DELAY_PS) usb_fpga_drives ? usb_d : 8'hFF;
    usb_chip_d_driven <= #(USB_OUTPUT_DELAY_PS) usb_fpga_drives;
  end
  assign usb_d = usb_chip_d_oe ? usb_chip_d_out : 8'bz;

  usb_fifo_model u_usb (
    .clkout       (usb_clkout),
    .d_out        (usb_chip_d_out),
    .d_oe         (usb_chip_d_oe),
    .d_in         (usb_chip_d_in),
    .d_in_driven  (usb_chip_d_driven),
    .rxf_n        (usb_rxf_n),
    .txe_n        (usb_txe_n),
    .rd_n         (usb_chip_strobes[2]),
    .wr_n         (usb_chip_strobes[1]),
    .oe_n         (usb_chip_strobes[0]),
    .traffic_done (host_traffic_done),
    .timed_done   (host_timed_done),
    .host_done    (host_done),
    .usb_reset_force  (usb_reset_force),
    .fast_reset_force (fast_reset_force)
  );

  // A DOMAIN_RESET write is answered only after the response before it, so it can never reset a domain in
  // the middle of a response. The model's reset_at directive forces the bridge's reset request instead.
  always @(usb_reset_force)
    if (usb_reset_force)
      force u_dut.u_core.host_reset_request[RESET_USB] = 1'b1;
    else
      release u_dut.u_core.host_reset_request[RESET_USB];

  always @(fast_reset_force)
    if (fast_reset_force)
      force u_dut.u_core.host_reset_request[RESET_FAST] = 1'b1;
    else
      release u_dut.u_core.host_reset_request[RESET_FAST];

  // mdio phys, addresses 0 to 3 on the left bus and 4 to 7 on the right
  logic [1:0] phy_mdio_out;
  logic [1:0] phy_mdio_oe;

  assign mdio_left  = phy_mdio_oe[0] ? phy_mdio_out[0] : 1'bz;
  assign mdio_right = phy_mdio_oe[1] ? phy_mdio_out[1] : 1'bz;

  mdio_phy #(.FIRST_ADDRESS(0), .NAME("left")) u_mdio_left (
    .mdc           (mdc_left),
    .mdio_in       (mdio_left),
    .master_drives (!u_dut.u_mdio_left.T),
    .mdio_out      (phy_mdio_out[0]),
    .mdio_oe       (phy_mdio_oe[0]),
    .phy_rst_n     (phy_rst_n[3:0])
  );

  mdio_phy #(.FIRST_ADDRESS(4), .NAME("right")) u_mdio_right (
    .mdc           (mdc_right),
    .mdio_in       (mdio_right),
    .master_drives (!u_dut.u_mdio_right.T),
    .mdio_out      (phy_mdio_out[1]),
    .mdio_oe       (phy_mdio_oe[1]),
    .phy_rst_n     (phy_rst_n[7:4])
  );

  // observation of the core
  logic         obs_core_clk;
  logic         obs_core_rst_n;
  cycle_t       obs_core_cycle;
  logic [7:0]   obs_bw_valid;
  logic [7:0]   obs_bw_ready;
  bridge_word_t obs_bw [PORTS];
  logic [7:0]   obs_result_valid;
  result_t      obs_result [PORTS];
  logic [7:0]   obs_end_valid;
  end_record_t  obs_end_rec [PORTS];
  mac_events_t  obs_mac_events [PORTS];
  logic [7:0]   obs_runt_event;
  logic [7:0]   obs_lane_gate;

  assign obs_core_clk     = u_dut.u_core.core_clk;
  assign obs_core_rst_n   = u_dut.u_core.core_rst_n;
  assign obs_core_cycle   = u_dut.u_core.core_cycle;
  assign obs_bw_valid     = u_dut.u_core.bw_valid;
  assign obs_bw_ready     = u_dut.u_core.bw_ready;
  assign obs_bw           = u_dut.u_core.bw;
  assign obs_result_valid = u_dut.u_core.result_valid;
  assign obs_result       = u_dut.u_core.result;
  assign obs_end_valid    = u_dut.u_core.end_valid;
  assign obs_end_rec      = u_dut.u_core.end_rec;
  assign obs_mac_events   = u_dut.u_core.mac_events;
  assign obs_runt_event   = u_dut.u_core.runt_event;
  assign obs_lane_gate    = u_dut.u_core.lane_gate;

  // enables at the clock gate cells, which decide each edge of the gated units
  logic [7:0]   obs_port_gate_enable;
  int           obs_in_flight [PORTS];
  for (genvar p = 0; p < PORTS; p++) begin : g_gate_probe
    assign obs_port_gate_enable[p] = u_dut.u_core.g_port[p].u_lane.u_gate.enable;
    assign obs_in_flight[p]        = int'(u_dut.u_core.g_port[p].u_lane.in_flight);
  end

  scoreboard u_scoreboard (
    .core_clk        (obs_core_clk),
    .core_rst_n      (obs_core_rst_n),
    .board_rst_n     (board_rst_n),
    .core_cycle      (obs_core_cycle),
    .bw_valid        (obs_bw_valid),
    .bw_ready        (obs_bw_ready),
    .bw              (obs_bw),
    .result_valid    (obs_result_valid),
    .result          (obs_result),
    .end_valid       (obs_end_valid),
    .end_rec         (obs_end_rec),
    .mac_events      (obs_mac_events),
    .runt_event      (obs_runt_event),
    .lane_gate       (obs_lane_gate),
    .port_gate_enable (obs_port_gate_enable),
    .rejoin_gate_enable (u_dut.u_core.u_rejoin.u_gate.enable),
    .unit_port_enable (u_dut.u_core.unit_enable[7:0]),
    .reg_req_valid   (u_dut.u_core.reg_req_valid),
    .fast_clk        (u_dut.u_core.fast_clk),
    .fast_rst_n      (u_dut.u_core.fast_rst_n),
    .readback_start  (u_dut.u_core.readback_start),
    .usb_clk         (u_dut.u_core.usb_clk),
    .usb_rst_n       (u_dut.u_core.usb_rst_n),
    .usb_oe_n        (u_dut.u_core.usb_oe_n),
    .usb_rxf_pin     (usb_rxf_n),
    .usb_chip_oe_n   (usb_chip_strobes[0]),
    .usb_chip_reads  (u_usb.bytes_read),
    .rx_clock_pins   (rxc),
    .rx_ctl_pins     (rx_ctl),
    .rxd_pins        (rxd),
    .rx_rst_n        (u_dut.u_core.rx_rst_n),
    .first_edge_frame (rx_first_edge_frame),
    .tx_clock_pins   (txc),
    .tx_ctl_pins     (tx_ctl),
    .tx_rst_n        (u_dut.u_core.tx_rst_n),
    .tx_request      (u_dut.u_core.host_reset_request[RESET_TX]),
    .first_take      (tx_first_take)
  );

  // board resets from events.stim, the other domains are reset through host.stim
  task automatic hold_board_reset(longint length_ns);
    tx_reset_seen = 1'b1;
    fork
      begin
        board_rst_n = 1'b0;
        #(length_ns * 1000);
        board_rst_n = 1'b1;
      end
    join_none
  endtask

  always @(posedge u_dut.u_core.host_reset_request[RESET_TX])
    tx_reset_seen = 1'b1;

  // events, timed from the start of the run
  longint end_ns = DEFAULT_END_NS;
  bit     events_done;

  task automatic run_events();
    string path = {case_dir, "/events.stim"};
    int fd = $fopen(path, "r");
    string time_text;
    if (fd == 0) begin
      events_done = 1'b1;
      return;
    end
    while ($fscanf(fd, "%s", time_text) == 1) begin
      string kind;
      string argument;
      string value_text;
      longint time_ns;
      longint value;
      longint delay;
      if (!parse_decimal(time_text, time_ns) || $fscanf(fd, "%s %s %s", kind, argument, value_text) != 3
          || !parse_decimal(value_text, value))
        $fatal(1, "%s: cannot parse the event '%s'", path, time_text);
      delay = time_ns * 1000 - $time;
      if (delay > 0)
        #(delay);
      case (kind)
        "ppm", "pause", "rx_first_edge", "tx_first_take", "eye_low", "eye_high", "rx_dv": begin
          longint port;
          if (!parse_decimal(argument, port) || port < 0 || port >= PORTS)
            $fatal(1, "%s: bad port '%s'", path, argument);
          case (kind)
            "ppm":           port_ppm[port] = real'(value);
            "pause":         pause_reaction_ns[port] = value;
            "rx_first_edge": rx_first_edge_frame[port] = int'(value);
            "eye_low":       eye_low[port] = int'(value);
            "eye_high":      eye_high[port] = int'(value);
            "rx_dv": begin
              if (value != 1)
                $fatal(1, "%s: rx_dv of port %0d raises RX_DV for one byte only", path, port);
              rx_dv_requests[port]++;
            end
            default: begin
              if (value != 1)
                $fatal(1, "%s: tx_first_take of port %0d must be 1", path, port);
              tx_first_take[port] = 1'b1;
            end
          endcase
        end
        "reset": begin
          if (argument != "board")
            $fatal(1, "%s: a reset of '%s' belongs in host.stim", path, argument);
          hold_board_reset(value);
        end
        "unit_enable": $fatal(1, "%s: unit_enable belongs in host.stim", path);
        "end":   end_ns = value;
        default: $fatal(1, "%s: unknown event '%s'", path, kind);
      endcase
    end
    $fclose(fd);
    events_done = 1'b1;
  endtask

  function automatic bit all_sent();
    for (int p = 0; p < PORTS; p++)
      if (!phy_done[p])
        return 1'b0;
    return 1'b1;
  endfunction

  // run
  initial begin
    #1000000;
    board_rst_n = 1'b1;
  end

  initial begin
    bit timed_out;
    #1;
    u_sdram.fill_unwritten = sdram_fill;
    fork
      run_events();
    join_none

    #(start_ns * 1000 - $time);
    traffic_started = 1'b1;
    $display("[%0t ps] traffic starts, core_rst_n %b port_down %b", $time,
             u_dut.u_core.core_rst_n, u_dut.u_core.port_down);

    fork
      begin
        while (!(all_sent() && events_done && host_timed_done))
          #100000;
        #(end_ns * 1000);
        host_traffic_done = 1'b1;
        wait (host_done);
        while (longint'($time) - u_usb.last_write_ps < HOST_END_NS * 1000)
          #(HOST_END_NS * 1000 - (longint'($time) - u_usb.last_write_ps));
        timed_out = 1'b0;
      end
      begin
        #(u_scoreboard.timeout_ns * 1000 - $time);
        timed_out = 1'b1;
      end
    join_any
    disable fork;

    finish_run(timed_out);
  end

  // end of run
  task automatic finish_run(bit timed_out);
    int model_errors;
    real efficiency;

    u_sdram.finish($time);
    u_usb.finish();
    model_errors = u_sdram.errors + u_usb.errors + u_mdio_left.errors + u_mdio_right.errors + delay_violations();
    $display("models: sdram %0d errors in %0d checks, usb %0d errors in %0d checks, mdio %0d errors in %0d checks",
             u_sdram.errors, u_sdram.checks, u_usb.errors, u_usb.checks, u_mdio_left.errors + u_mdio_right.errors,
             u_mdio_left.checks + u_mdio_right.checks);
    begin
      string counts = "";
      for (int p = 0; p < PORTS; p++)
        counts = {counts, $sformatf(" %0d", rx_taps[p][0])};
      $display("delay cells: %0d errors, port counts%s", delay_violations(), counts);
    end
    $display("host: %0d bytes sent, %0d of %0d response bytes received, %0d MDIO frames", u_usb.bytes_read,
             u_usb.bytes_written, u_usb.response_expected, u_mdio_left.frames + u_mdio_right.frames);

    efficiency = u_sdram.busy_cycles == 0 ? 0.0 : real'(u_sdram.busy_beats) / real'(u_sdram.busy_cycles);
    u_usb.summary("sdram_write_efficiency", $sformatf("%.4f", efficiency));
    u_usb.summary("record_fifo_peak", $sformatf("%0d", u_sdram.fifo_peak));
    u_usb.summary("sdram_checks", $sformatf("%0d", u_sdram.checks));
    u_usb.summary("sdram_errors", $sformatf("%0d", u_sdram.errors));
    u_usb.summary("usb_errors", $sformatf("%0d", u_usb.errors));
    u_usb.summary("mdio_errors", $sformatf("%0d", u_mdio_left.errors + u_mdio_right.errors));
    u_usb.summary("delay_errors", $sformatf("%0d", delay_violations()));
    u_usb.close_log();

    // every credit has returned once the traffic has drained
    for (int p = 0; p < PORTS; p++)
      if (obs_in_flight[p] != 0) begin
        $display("port %0d: %0d frames in flight at the end of the run", p, obs_in_flight[p]);
        u_scoreboard.mismatch($sformatf("port %0d: %0d frames in flight at the end of the run", p, obs_in_flight[p]));
      end

    u_scoreboard.finish(timed_out, $time / 1000, model_errors);
    if (u_scoreboard.mismatches != 0 || model_errors != 0)
      $fatal(1, "case failed");
    $finish;
  endtask

endmodule
