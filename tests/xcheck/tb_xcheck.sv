`timescale 1ps/1ps

`define PORT_PINS(p) \
  .rgmii_rxc_``p    (rxc[p]), \
  .rgmii_rxd_``p    (rxd[p]), \
  .rgmii_rx_ctl_``p (rx_ctl[p]), \
  .rgmii_txc_``p    (txc[p]), \
  .rgmii_txd_``p    (txd[p]), \
  .rgmii_tx_ctl_``p (tx_ctl[p]),

`define CHECK(name, signal) \
  xcheck_signal #(.NAME(name), .WIDTH($bits(signal))) u_check_``signal ( \
    .armed(armed), .sample_clk(u_dut.tx_clk), .value(signal));

module tb_xcheck;

  localparam longint TRAFFIC_PS = 5_000_000;
  localparam longint DRAIN_PS   = 5_000_000;
  localparam int     STREAM_MAX = 8192;

  // board
  logic ref_clk = 1'b0;
  logic usb_clkout = 1'b0;
  logic board_rst_n = 1'b0;

  always #20000 ref_clk = ~ref_clk;
  always #8333 usb_clkout = ~usb_clkout;

  initial #1_000_000 board_rst_n = 1'b1;

  // pins
  logic [7:0]  rxc = '0;
  logic [3:0]  rxd [8];
  logic [7:0]  rx_ctl = '0;
  logic [7:0]  txc;
  logic [3:0]  txd [8];
  logic [7:0]  tx_ctl;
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
  logic        usb_rd_n, usb_wr_n, usb_oe_n;

  pullup (mdio_left);
  pullup (mdio_right);
  for (genvar i = 0; i < 16; i++) begin : g_dq_pull
    pullup (sdram_dq[i]);
  end
  for (genvar i = 0; i < 8; i++) begin : g_usb_pull
    pullup (usb_d[i]);
  end

  initial
    for (int p = 0; p < 8; p++)
      rxd[p] = '0;

  fpga_top u_dut (
    `PORT_PINS(0)
    `PORT_PINS(1)
    `PORT_PINS(2)
    `PORT_PINS(3)
    `PORT_PINS(4)
    `PORT_PINS(5)
    `PORT_PINS(6)
    `PORT_PINS(7)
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
    .usb_rxf_n   (1'b1),
    .usb_txe_n   (1'b0),
    .usb_rd_n    (usb_rd_n),
    .usb_wr_n    (usb_wr_n),
    .usb_oe_n    (usb_oe_n)
  );

  // receive clocks, idle on ports 1 to 7, staggered by 517 ps
  for (genvar p = 1; p < 8; p++) begin : g_idle_port
    initial begin
      #(p * 517);
      forever begin
        #4000 rxc[p] = 1'b1;
        #4000 rxc[p] = 1'b0;
      end
    end
  end

  // port 0 plays one byte per clock: bit 8 is RX_DV, bits 7:0 the byte
  logic [8:0] stream [STREAM_MAX];
  int         stream_length;
  bit         stream_done;

  initial begin
    string path;
    int    fd;
    if (!$value$plusargs("stream=%s", path))
      $fatal(1, "tb_xcheck: no +stream= file");
    for (int i = 0; i < STREAM_MAX; i++)
      stream[i] = '0;
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "tb_xcheck: cannot open %s", path);
    stream_length = 0;
    while (stream_length < STREAM_MAX && $fscanf(fd, "%h", stream[stream_length]) == 1)
      stream_length++;
    $fclose(fd);
    if (stream_length == 0)
      $fatal(1, "tb_xcheck: empty stream %s", path);
  end

  // data is set a quarter period before each edge, as an rgmii-id phy delivers it
  initial begin
    int index;
    index = 0;
    stream_done = 1'b0;
    forever begin
      logic [8:0] entry;
      entry = ($time >= TRAFFIC_PS && index < stream_length) ? stream[index] : 9'd0;
      if ($time >= TRAFFIC_PS && index < stream_length)
        index++;
      else if (index >= stream_length)
        stream_done = 1'b1;
      #2000;
      rxd[0] = entry[3:0];
      rx_ctl[0] = entry[8];
      #2000 rxc[0] = 1'b1;
      #2000;
      rxd[0] = entry[7:4];
      rx_ctl[0] = entry[8];
      #2000 rxc[0] = 1'b0;
    end
  end

  // armed from the first core clock edge after every domain reset has released
  bit armed = 1'b0;

  always @(posedge u_dut.u_core.core_clk)
    if (!armed && u_dut.u_core.core_rst_n === 1'b1 && &u_dut.u_core.tx_rst_n === 1'b1
        && u_dut.u_core.rx_rst_n === 8'hFF)
      armed <= 1'b1;

  // pins
  wire [7:0] rgmii_txc    = txc;
  wire [3:0] rgmii_txd_0  = txd[0];
  wire [3:0] rgmii_txd_1  = txd[1];
  wire [3:0] rgmii_txd_2  = txd[2];
  wire [3:0] rgmii_txd_3  = txd[3];
  wire [3:0] rgmii_txd_4  = txd[4];
  wire [3:0] rgmii_txd_5  = txd[5];
  wire [3:0] rgmii_txd_6  = txd[6];
  wire [3:0] rgmii_txd_7  = txd[7];
  wire [7:0] rgmii_tx_ctl = tx_ctl;
  wire [1:0] mdc          = {mdc_right, mdc_left};
  wire [4:0] sdram_control = {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
  wire [16:0] sdram_address = {sdram_ba, sdram_a, sdram_dqm};
  wire [2:0] usb_strobes  = {usb_rd_n, usb_wr_n, usb_oe_n};

  // core strobes
  wire [7:0] result_valid = u_dut.u_core.result_valid;
  wire [7:0] end_valid    = u_dut.u_core.end_valid;
  wire [7:0] bw_valid     = u_dut.u_core.bw_valid;
  wire [7:0] bw_ready     = u_dut.u_core.bw_ready;

  `CHECK("rgmii_txc", rgmii_txc)
  `CHECK("rgmii_txd_0", rgmii_txd_0)
  `CHECK("rgmii_txd_1", rgmii_txd_1)
  `CHECK("rgmii_txd_2", rgmii_txd_2)
  `CHECK("rgmii_txd_3", rgmii_txd_3)
  `CHECK("rgmii_txd_4", rgmii_txd_4)
  `CHECK("rgmii_txd_5", rgmii_txd_5)
  `CHECK("rgmii_txd_6", rgmii_txd_6)
  `CHECK("rgmii_txd_7", rgmii_txd_7)
  `CHECK("rgmii_tx_ctl", rgmii_tx_ctl)
  `CHECK("mdc", mdc)
  `CHECK("phy_rst_n", phy_rst_n)
  `CHECK("sdram_clk", sdram_clk)
  `CHECK("sdram_control", sdram_control)
  `CHECK("sdram_address", sdram_address)
  `CHECK("usb_strobes", usb_strobes)
  `CHECK("led", led)
  `CHECK("result_valid", result_valid)
  `CHECK("end_valid", end_valid)
  `CHECK("bw_valid", bw_valid)
  `CHECK("bw_ready", bw_ready)

  // frames seen on port 0's streams
  int results = 0;
  int ends = 0;

  always @(posedge u_dut.u_core.core_clk) begin
    if (result_valid[0] === 1'b1)
      results++;
    if (end_valid[0] === 1'b1)
      ends++;
  end

  initial begin
    wait (stream_done);
    #(DRAIN_PS);
    $display("XARMED %0d", armed ? 1 : 0);
    $display("XFRAMES %0d %0d", results, ends);
    u_check_rgmii_txc.report();
    u_check_rgmii_txd_0.report();
    u_check_rgmii_txd_1.report();
    u_check_rgmii_txd_2.report();
    u_check_rgmii_txd_3.report();
    u_check_rgmii_txd_4.report();
    u_check_rgmii_txd_5.report();
    u_check_rgmii_txd_6.report();
    u_check_rgmii_txd_7.report();
    u_check_rgmii_tx_ctl.report();
    u_check_mdc.report();
    u_check_phy_rst_n.report();
    u_check_sdram_clk.report();
    u_check_sdram_control.report();
    u_check_sdram_address.report();
    u_check_usb_strobes.report();
    u_check_led.report();
    u_check_result_valid.report();
    u_check_end_valid.report();
    u_check_bw_valid.report();
    u_check_bw_ready.report();
    $finish;
  end

endmodule
