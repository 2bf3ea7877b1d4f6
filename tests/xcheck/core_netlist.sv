// parser_core over its yosys netlist, with the rtl's unpacked array ports
module parser_core
  import parser_pkg::*;
(
  input  logic        board_rst_n,
  input  logic        fast_clk,
  input  logic        tx_clk,
  input  logic        usb_clk,
  input  logic        usb_clk_launch,
  input  logic [7:0]  rx_clk,
  input  logic [4:0]  rx_rise [PORTS],
  input  logic [4:0]  rx_fall [PORTS],
  output logic [4:0]  tx_rise [PORTS],
  output logic [4:0]  tx_fall [PORTS],
  output logic [1:0]  mdc,
  output logic [1:0]  mdio_out,
  output logic [1:0]  mdio_oe,
  input  logic [1:0]  mdio_in,
  output logic [7:0]  phy_rst_n,
  input  logic [7:0]  phy_int_n,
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

  // yosys packs element 0 of an unpacked array port into the top bits
  logic [5*PORTS-1:0] rx_rise_flat;
  logic [5*PORTS-1:0] rx_fall_flat;
  logic [5*PORTS-1:0] tx_rise_flat;
  logic [5*PORTS-1:0] tx_fall_flat;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign rx_rise_flat[5*(PORTS-1-p) +: 5] = rx_rise[p];
    assign rx_fall_flat[5*(PORTS-1-p) +: 5] = rx_fall[p];
    assign tx_rise[p] = tx_rise_flat[5*(PORTS-1-p) +: 5];
    assign tx_fall[p] = tx_fall_flat[5*(PORTS-1-p) +: 5];
  end

  parser_core_net u_net (
    .board_rst_n    (board_rst_n),
    .fast_clk       (fast_clk),
    .tx_clk         (tx_clk),
    .usb_clk        (usb_clk),
    .usb_clk_launch (usb_clk_launch),
    .rx_clk         (rx_clk),
    .rx_rise        (rx_rise_flat),
    .rx_fall        (rx_fall_flat),
    .tx_rise        (tx_rise_flat),
    .tx_fall        (tx_fall_flat),
    .mdc            (mdc),
    .mdio_out       (mdio_out),
    .mdio_oe        (mdio_oe),
    .mdio_in        (mdio_in),
    .phy_rst_n      (phy_rst_n),
    .phy_int_n      (phy_int_n),
    .sdram_cke      (sdram_cke),
    .sdram_cs_n     (sdram_cs_n),
    .sdram_ras_n    (sdram_ras_n),
    .sdram_cas_n    (sdram_cas_n),
    .sdram_we_n     (sdram_we_n),
    .sdram_ba       (sdram_ba),
    .sdram_a        (sdram_a),
    .sdram_dqm      (sdram_dqm),
    .sdram_dq_out   (sdram_dq_out),
    .sdram_dq_oe    (sdram_dq_oe),
    .sdram_dq_in    (sdram_dq_in),
    .usb_d_out      (usb_d_out),
    .usb_d_oe       (usb_d_oe),
    .usb_d_in       (usb_d_in),
    .usb_rxf_n      (usb_rxf_n),
    .usb_txe_n      (usb_txe_n),
    .usb_rd_n       (usb_rd_n),
    .usb_wr_n       (usb_wr_n),
    .usb_oe_n       (usb_oe_n),
    .led            (led)
  );

  // observed inside the core
  wire       core_clk     = u_net.core_clk;
  wire       core_rst_n   = u_net.core_rst_n;
  wire [7:0] tx_rst_n     = u_net.tx_rst_n;
  wire [7:0] rx_rst_n     = u_net.rx_rst_n;
  wire [7:0] result_valid = u_net.result_valid;
  wire [7:0] end_valid    = u_net.end_valid;
  wire [7:0] bw_valid     = u_net.bw_valid;
  wire [7:0] bw_ready     = u_net.bw_ready;

  // The rtl sets the activity dividers to zero at time 0 for simulation only (they have no
  // reset), and the netlist is read with SYNTHESIS defined, so the same value is set here.
  initial begin
    u_net.\u_clock_monitor.g_toggle[0].divider = 3'd0;
    u_net.\u_clock_monitor.g_toggle[1].divider = 3'd0;
    u_net.\u_clock_monitor.g_toggle[2].divider = 3'd0;
    u_net.\u_clock_monitor.g_toggle[3].divider = 3'd0;
    u_net.\u_clock_monitor.g_toggle[4].divider = 3'd0;
    u_net.\u_clock_monitor.g_toggle[5].divider = 3'd0;
    u_net.\u_clock_monitor.g_toggle[6].divider = 3'd0;
    u_net.\u_clock_monitor.g_toggle[7].divider = 3'd0;
  end

endmodule
