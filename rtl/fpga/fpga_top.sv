module fpga_top
  import parser_pkg::*;
(
  input  logic        ref_clk,
  input  logic        board_rst_n,
  output logic [3:0]  led,

  input  logic       rgmii_rxc_0,
  input  logic [3:0] rgmii_rxd_0,
  input  logic       rgmii_rx_ctl_0,
  output logic       rgmii_txc_0,
  output logic [3:0] rgmii_txd_0,
  output logic       rgmii_tx_ctl_0,

  input  logic       rgmii_rxc_1,
  input  logic [3:0] rgmii_rxd_1,
  input  logic       rgmii_rx_ctl_1,
  output logic       rgmii_txc_1,
  output logic [3:0] rgmii_txd_1,
  output logic       rgmii_tx_ctl_1,

  input  logic       rgmii_rxc_2,
  input  logic [3:0] rgmii_rxd_2,
  input  logic       rgmii_rx_ctl_2,
  output logic       rgmii_txc_2,
  output logic [3:0] rgmii_txd_2,
  output logic       rgmii_tx_ctl_2,

  input  logic       rgmii_rxc_3,
  input  logic [3:0] rgmii_rxd_3,
  input  logic       rgmii_rx_ctl_3,
  output logic       rgmii_txc_3,
  output logic [3:0] rgmii_txd_3,
  output logic       rgmii_tx_ctl_3,

  input  logic       rgmii_rxc_4,
  input  logic [3:0] rgmii_rxd_4,
  input  logic       rgmii_rx_ctl_4,
  output logic       rgmii_txc_4,
  output logic [3:0] rgmii_txd_4,
  output logic       rgmii_tx_ctl_4,

  input  logic       rgmii_rxc_5,
  input  logic [3:0] rgmii_rxd_5,
  input  logic       rgmii_rx_ctl_5,
  output logic       rgmii_txc_5,
  output logic [3:0] rgmii_txd_5,
  output logic       rgmii_tx_ctl_5,

  input  logic       rgmii_rxc_6,
  input  logic [3:0] rgmii_rxd_6,
  input  logic       rgmii_rx_ctl_6,
  output logic       rgmii_txc_6,
  output logic [3:0] rgmii_txd_6,
  output logic       rgmii_tx_ctl_6,

  input  logic       rgmii_rxc_7,
  input  logic [3:0] rgmii_rxd_7,
  input  logic       rgmii_rx_ctl_7,
  output logic       rgmii_txc_7,
  output logic [3:0] rgmii_txd_7,
  output logic       rgmii_tx_ctl_7,

  output logic        mdc_left,
  output logic        mdc_right,
  inout  wire         mdio_left,
  inout  wire         mdio_right,
  output logic [7:0]  phy_rst_n,
  input  logic [7:0]  phy_int_n,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_dqm,
  inout  wire  [15:0] sdram_dq,

  input  logic        usb_clkout,
  inout  wire  [7:0]  usb_d,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n
);

  // pll a: tx_clk, fast_clk and the shifted sdram clock from the 25 MHz reference
  logic tx_clk;
  logic fast_clk;
  logic sdram_clk_shifted;
  logic pll_a_lock;

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "100", FREQUENCY_PIN_CLKOS2 = "100" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (5),
    .FEEDBK_PATH     ("INT_OP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (4),
    .CLKOP_CPHASE    (3),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (5),
    .CLKOS_CPHASE    (4),
    .CLKOS_FPHASE    (0),
    // 3 1/4 vco periods after fast_clk, 6.5 ns, from the sdram budget
    .CLKOS2_ENABLE   ("ENABLED"),
    .CLKOS2_DIV      (5),
    .CLKOS2_CPHASE   (7),
    .CLKOS2_FPHASE   (2)
  ) u_pll_a (
    .CLKI         (ref_clk),
    .CLKFB        (1'b0),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (tx_clk),
    .CLKOS        (fast_clk),
    .CLKOS2       (sdram_clk_shifted),
    .CLKOS3       (),
    .LOCK         (pll_a_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // pll c: capture and launch phases of the usb fifo clock. usb_clkout may start late or stop
  // and start again, so the usb domain is held in reset while the pll is not locked.
  logic usb_clk;
  logic usb_clk_launch;
  logic usb_clk_locked;

  (* FREQUENCY_PIN_CLKI = "60", FREQUENCY_PIN_CLKOP = "60", FREQUENCY_PIN_CLKOS = "60", FREQUENCY_PIN_CLKOS2 = "60" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (1),
    .FEEDBK_PATH     ("INT_OP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (10),
    .CLKOP_CPHASE    (9),
    .CLKOP_FPHASE    (0),
    // capture 6 vco periods (10.0 ns) and launch 9 (15.0 ns) after the input edge
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (10),
    .CLKOS_CPHASE    (15),
    .CLKOS_FPHASE    (0),
    .CLKOS2_ENABLE   ("ENABLED"),
    .CLKOS2_DIV      (10),
    .CLKOS2_CPHASE   (18),
    .CLKOS2_FPHASE   (0)
  ) u_pll_c (
    .CLKI         (usb_clkout),
    .CLKFB        (1'b0),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (),
    .CLKOS        (usb_clk),
    .CLKOS2       (usb_clk_launch),
    .CLKOS3       (),
    .LOCK         (usb_clk_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // board reset
  // The core stays in reset until pll a locks, and the pin must hold a level for 16 fast_clk
  // cycles before it is taken, so switch bounce gives one reset.
  logic       board_level;
  logic       board_state;
  logic [3:0] board_count;
  logic       core_board_rst_n;

  cell_sync #(.WIDTH(1)) u_board_sync (
    .clk   (fast_clk),
    .rst_n (pll_a_lock),
    .d     (board_rst_n),
    .q     (board_level)
  );

  always_ff @(posedge fast_clk or negedge pll_a_lock)
    if (!pll_a_lock) begin
      board_count <= '0;
      board_state <= 1'b0;
    end else if (board_level == board_state) begin
      board_count <= '0;
    end else if (&board_count) begin
      board_count <= '0;
      board_state <= board_level;
    end else begin
      board_count <= board_count + 1'b1;
    end

  always_ff @(posedge fast_clk or negedge pll_a_lock)
    if (!pll_a_lock)
      core_board_rst_n <= 1'b0;
    else
      core_board_rst_n <= board_state;

  // rgmii pins as arrays
  logic [PORTS-1:0] rx_clk;
  logic [4:0]       rx_pins [PORTS];
  logic [4:0]       tx_pins [PORTS];
  logic [PORTS-1:0] tx_clock_pins;

  assign rx_clk = {rgmii_rxc_7, rgmii_rxc_6, rgmii_rxc_5, rgmii_rxc_4,
                   rgmii_rxc_3, rgmii_rxc_2, rgmii_rxc_1, rgmii_rxc_0};

  assign rx_pins[0] = {rgmii_rx_ctl_0, rgmii_rxd_0};
  assign rx_pins[1] = {rgmii_rx_ctl_1, rgmii_rxd_1};
  assign rx_pins[2] = {rgmii_rx_ctl_2, rgmii_rxd_2};
  assign rx_pins[3] = {rgmii_rx_ctl_3, rgmii_rxd_3};
  assign rx_pins[4] = {rgmii_rx_ctl_4, rgmii_rxd_4};
  assign rx_pins[5] = {rgmii_rx_ctl_5, rgmii_rxd_5};
  assign rx_pins[6] = {rgmii_rx_ctl_6, rgmii_rxd_6};
  assign rx_pins[7] = {rgmii_rx_ctl_7, rgmii_rxd_7};

  assign {rgmii_tx_ctl_0, rgmii_txd_0} = tx_pins[0];
  assign {rgmii_tx_ctl_1, rgmii_txd_1} = tx_pins[1];
  assign {rgmii_tx_ctl_2, rgmii_txd_2} = tx_pins[2];
  assign {rgmii_tx_ctl_3, rgmii_txd_3} = tx_pins[3];
  assign {rgmii_tx_ctl_4, rgmii_txd_4} = tx_pins[4];
  assign {rgmii_tx_ctl_5, rgmii_txd_5} = tx_pins[5];
  assign {rgmii_tx_ctl_6, rgmii_txd_6} = tx_pins[6];
  assign {rgmii_tx_ctl_7, rgmii_txd_7} = tx_pins[7];

  assign rgmii_txc_0 = tx_clock_pins[0];
  assign rgmii_txc_1 = tx_clock_pins[1];
  assign rgmii_txc_2 = tx_clock_pins[2];
  assign rgmii_txc_3 = tx_clock_pins[3];
  assign rgmii_txc_4 = tx_clock_pins[4];
  assign rgmii_txc_5 = tx_clock_pins[5];
  assign rgmii_txc_6 = tx_clock_pins[6];
  assign rgmii_txc_7 = tx_clock_pins[7];

  // receive delay control, one controller per port on the ungated core clock
  // Only the board reset and PLL B's lock clear the controllers, so a tuned count survives every domain reset.
  localparam int RX_DELAY_TAPS = 64;

  logic             core_clk;
  logic             core_clk_locked;
  logic             delay_rst_n;
  logic             delay_write;
  port_t            delay_write_port;
  logic [6:0]       delay_write_target;
  logic [6:0]       delay_count [PORTS];
  logic [6:0]       delay_target [PORTS];
  logic [PORTS-1:0] delay_busy;
  logic [PORTS-1:0] delay_loadn;
  logic [PORTS-1:0] delay_move;
  logic [PORTS-1:0] delay_direction;

  // core_clk comes from pll b, so the controllers also wait for its lock
  cell_reset_sync u_delay_reset (
    .clk       (core_clk),
    .rst_n_in  (core_board_rst_n & core_clk_locked),
    .rst_n_out (delay_rst_n)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_delay
    rx_delay_ctrl #(.START_COUNT(7'(RX_DELAY_TAPS))) u_ctrl (
      .clk          (core_clk),
      .rst_n        (delay_rst_n),
      .write        (delay_write && delay_write_port == port_t'(p)),
      .write_target (delay_write_target),
      .count        (delay_count[p]),
      .target       (delay_target[p]),
      .busy         (delay_busy[p]),
      .loadn        (delay_loadn[p]),
      .move         (delay_move[p]),
      .direction    (delay_direction[p])
    );
  end

  // rgmii ddr cells
  logic [4:0] rx_rise [PORTS];
  logic [4:0] rx_fall [PORTS];
  logic [4:0] tx_rise [PORTS];
  logic [4:0] tx_fall [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_bit
      logic delayed;

      // The phy centres its clock (rgmii-id), so the data is delayed by the clock insertion delay.
      // The open flow does not encode the calibrated modes, so the taps start at a set count and
      // the port's controller moves all five cells together.
      DELAYF #(
        .DEL_MODE  ("USER_DEFINED"),
        .DEL_VALUE (RX_DELAY_TAPS)
      ) u_delay (
        .A         (rx_pins[p][bit_index]),
        .LOADN     (delay_loadn[p]),
        .MOVE      (delay_move[p]),
        .DIRECTION (delay_direction[p]),
        .Z         (delayed),
        .CFLAG     ()
      );

      IDDRX1F u_capture (
        .D    (delayed),
        .SCLK (rx_clk[p]),
        .RST  (1'b0),
        .Q0   (rx_rise[p][bit_index]),
        .Q1   (rx_fall[p][bit_index])
      );

      ODDRX1F u_launch (
        .D0   (tx_rise[p][bit_index]),
        .D1   (tx_fall[p][bit_index]),
        .SCLK (tx_clk),
        .RST  (1'b0),
        .Q    (tx_pins[p][bit_index])
      );
    end

    ODDRX1F u_txc (
      .D0   (1'b1),
      .D1   (1'b0),
      .SCLK (tx_clk),
      .RST  (1'b0),
      .Q    (tx_clock_pins[p])
    );
  end

  // sdram clock
  ODDRX1F u_sdram_clk (
    .D0   (1'b1),
    .D1   (1'b0),
    .SCLK (sdram_clk_shifted),
    .RST  (1'b0),
    .Q    (sdram_clk)
  );

  // bidirectional pins
  logic [1:0]  mdc;
  logic [1:0]  mdio_out;
  logic [1:0]  mdio_oe;
  logic [1:0]  mdio_in;
  logic [15:0] sdram_dq_out;
  logic        sdram_dq_oe;
  logic [15:0] sdram_dq_in;
  logic [7:0]  usb_d_out;
  logic        usb_d_oe;
  logic [7:0]  usb_d_in;

  BB u_mdio_left (
    .I (mdio_out[0]),
    .T (~mdio_oe[0]),
    .O (mdio_in[0]),
    .B (mdio_left)
  );

  BB u_mdio_right (
    .I (mdio_out[1]),
    .T (~mdio_oe[1]),
    .O (mdio_in[1]),
    .B (mdio_right)
  );

  // sdram pad registers
  // Each pad flop is a scalar with keep, because Yosys merges flops that share an input and
  // nextpnr then cannot put a flop that drives more than one pin into the i/o logic. The
  // initial values are the power-up state, so commands are inhibited and the data pins released
  // until the clocks run.
  localparam logic [21:0] SDRAM_CONTROL_IDLE = {1'b0, 4'b1111, 2'b00, 13'd0, 2'b11};

  logic [21:0] sdram_control;
  logic [21:0] sdram_control_pins;

  assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm} =
      sdram_control_pins;

  for (genvar i = 0; i < 22; i++) begin : g_sdram_control
    (* keep *) logic pad;

    initial pad = SDRAM_CONTROL_IDLE[i];

    (* syn_useioff, keep *)
    always_ff @(posedge fast_clk)
      pad <= sdram_control[i];

    assign sdram_control_pins[i] = pad;
  end

  for (genvar i = 0; i < 16; i++) begin : g_sdram_dq
    (* keep *) logic pad_out;
    (* keep *) logic pad_release;
    (* keep *) logic pad_in;
    logic            pin_in;

    initial begin
      pad_out     = 1'b0;
      pad_release = 1'b1;
    end

    (* syn_useioff, keep *)
    always_ff @(posedge fast_clk) begin
      pad_out     <= sdram_dq_out[i];
      pad_release <= ~sdram_dq_oe;
      pad_in      <= pin_in;
    end

    BB u_pad (
      .I (pad_out),
      .T (pad_release),
      .O (pin_in),
      .B (sdram_dq[i])
    );

    assign sdram_dq_in[i] = pad_in;
  end

  // usb pad registers
  // An i/o logic cell has a single clock, so usb_d cannot capture on usb_clk and launch on
  // usb_clk_launch in the same cell. Its output and release flops are in the i/o logic and its
  // capture flops in the fabric, which adds the routed pin-to-flop delay to the usb budget.
  logic       usb_rxf_n_core;
  logic       usb_txe_n_core;
  logic       usb_rd_n_core;
  logic       usb_wr_n_core;
  logic       usb_oe_n_core;
  logic [1:0] usb_status;
  logic [1:0] usb_status_pins;
  logic [2:0] usb_strobe;
  logic [2:0] usb_strobe_pins;

  assign usb_status_pins = {usb_rxf_n, usb_txe_n};
  assign {usb_rxf_n_core, usb_txe_n_core} = usb_status;
  assign usb_strobe = {usb_rd_n_core, usb_wr_n_core, usb_oe_n_core};
  assign {usb_rd_n, usb_wr_n, usb_oe_n} = usb_strobe_pins;

  // the launch registers are clocked by pll c, so they are held while it is not locked as well
  logic usb_pad_rst_n;

  assign usb_pad_rst_n = core_board_rst_n & usb_clk_locked;

  for (genvar i = 0; i < 2; i++) begin : g_usb_status
    (* keep *) logic pad;

    (* syn_useioff, keep *)
    always_ff @(posedge usb_clk)
      pad <= usb_status_pins[i];

    assign usb_status[i] = pad;
  end

  for (genvar i = 0; i < 3; i++) begin : g_usb_strobe
    (* keep *) logic pad;

    initial pad = 1'b1;

    // held inactive by the board reset, so no strobe reaches the chip before the bridge's own
    // reset has been applied
    (* syn_useioff, keep *)
    always_ff @(posedge usb_clk_launch or negedge usb_pad_rst_n)
      if (!usb_pad_rst_n)
        pad <= 1'b1;
      else
        pad <= usb_strobe[i];

    assign usb_strobe_pins[i] = pad;
  end

  for (genvar i = 0; i < 8; i++) begin : g_usb_d
    (* keep *) logic pad_out;
    (* keep *) logic pad_release;
    (* keep *) logic fabric_in;
    logic            pin_in;

    initial begin
      pad_out     = 1'b1;
      pad_release = 1'b1;
    end

    // both flops of one i/o logic cell must share its reset
    (* syn_useioff, keep *)
    always_ff @(posedge usb_clk_launch or negedge usb_pad_rst_n)
      if (!usb_pad_rst_n) begin
        pad_out     <= 1'b1;
        pad_release <= 1'b1;
      end else begin
        pad_out     <= usb_d_out[i];
        pad_release <= ~usb_d_oe;
      end

    (* keep *)
    always_ff @(posedge usb_clk)
      fabric_in <= pin_in;

    BB u_pad (
      .I (pad_out),
      .T (pad_release),
      .O (pin_in),
      .B (usb_d[i])
    );

    assign usb_d_in[i] = fabric_in;
  end

  assign mdc_left  = mdc[0];
  assign mdc_right = mdc[1];

  // core
  parser_core u_core (
    .board_rst_n           (core_board_rst_n),
    .fast_clk              (fast_clk),
    .core_clk              (core_clk),
    .tx_clk                (tx_clk),
    .usb_clk               (usb_clk),
    .usb_clk_launch        (usb_clk_launch),
    .usb_clk_locked        (usb_clk_locked),
    .core_clk_locked       (core_clk_locked),
    .rx_clk                (rx_clk),
    .rx_rise               (rx_rise),
    .rx_fall               (rx_fall),
    .tx_rise               (tx_rise),
    .tx_fall               (tx_fall),
    .rx_delay_write        (delay_write),
    .rx_delay_write_port   (delay_write_port),
    .rx_delay_write_target (delay_write_target),
    .rx_delay_count        (delay_count),
    .rx_delay_target       (delay_target),
    .rx_delay_busy         (delay_busy),
    .mdc                   (mdc),
    .mdio_out              (mdio_out),
    .mdio_oe               (mdio_oe),
    .mdio_in               (mdio_in),
    .phy_rst_n             (phy_rst_n),
    .phy_int_n             (phy_int_n),
    .sdram_cke             (sdram_control[21]),
    .sdram_cs_n            (sdram_control[20]),
    .sdram_ras_n           (sdram_control[19]),
    .sdram_cas_n           (sdram_control[18]),
    .sdram_we_n            (sdram_control[17]),
    .sdram_ba              (sdram_control[16:15]),
    .sdram_a               (sdram_control[14:2]),
    .sdram_dqm             (sdram_control[1:0]),
    .sdram_dq_out          (sdram_dq_out),
    .sdram_dq_oe           (sdram_dq_oe),
    .sdram_dq_in           (sdram_dq_in),
    .usb_d_out             (usb_d_out),
    .usb_d_oe              (usb_d_oe),
    .usb_d_in              (usb_d_in),
    .usb_rxf_n             (usb_rxf_n_core),
    .usb_txe_n             (usb_txe_n_core),
    .usb_rd_n              (usb_rd_n_core),
    .usb_wr_n              (usb_wr_n_core),
    .usb_oe_n              (usb_oe_n_core),
    .led                   (led)
  );

endmodule
