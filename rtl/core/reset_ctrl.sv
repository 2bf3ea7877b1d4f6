module reset_ctrl
  import parser_pkg::*;
(
  input  logic                     board_rst_n,
  input  logic [RESET_DOMAINS-1:0] host_reset_request,
  input  logic [PORTS-1:0]         port_down,
  // high while core_clk and usb_clk are defined: the lock of the PLLs that make them
  input  logic                     core_clk_locked,
  input  logic                     usb_clk_locked,

  input  logic [PORTS-1:0]         rx_clk,
  input  logic                     core_clk,
  input  logic                     tx_clk,
  input  logic                     fast_clk,
  input  logic                     usb_clk,

  output logic [PORTS-1:0]         rx_rst_n,
  output logic                     core_rst_n,
  output logic                     board_core_rst_n,
  output logic [PORTS-1:0]         tx_rst_n,
  output logic                     fast_rst_n,
  output logic                     readback_fast_rst_n,
  output logic                     usb_rst_n,
  output logic                     stamp_rst_n
);

  // receive domains
  for (genvar p = 0; p < PORTS; p++) begin : g_rx
    cell_reset_sync u_sync (
      .clk       (rx_clk[p]),
      .rst_n_in  (board_rst_n & ~host_reset_request[RESET_RX_BASE + p] & ~port_down[p]),
      .rst_n_out (rx_rst_n[p])
    );
  end

  // core, transmit, fast and usb domains. A reset released on core_clk or usb_clk is held
  // until the clock is locked, and a loss of lock asserts it again.
  cell_reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_n_in  (board_rst_n & core_clk_locked & ~host_reset_request[RESET_CORE]),
    .rst_n_out (core_rst_n)
  );

  // the board reset and PLL B's lock alone on core_clk, for the MDIO frames, which a core reset never cuts
  cell_reset_sync u_board_core_sync (
    .clk       (core_clk),
    .rst_n_in  (board_rst_n & core_clk_locked),
    .rst_n_out (board_core_rst_n)
  );

  // one transmit synchronizer per port, placed beside its mac, because one tree across the die misses 8 ns
  for (genvar p = 0; p < PORTS; p++) begin : g_tx
    cell_reset_sync u_sync (
      .clk       (tx_clk),
      .rst_n_in  (board_rst_n & ~host_reset_request[RESET_TX]),
      .rst_n_out (tx_rst_n[p])
    );
  end

  cell_reset_sync u_fast_sync (
    .clk       (fast_clk),
    .rst_n_in  (board_rst_n & ~host_reset_request[RESET_FAST]),
    .rst_n_out (fast_rst_n)
  );

  // The readback's fast side sits beside the host bridge, away from the sdram controller and the
  // board reset filter, so it has its own fast synchronizer there. Its input is the board reset
  // taken into usb_clk first, which makes both routes into it crossings instead of fast_clk paths
  // across the die.
  logic usb_board_rst_n;

  cell_reset_sync u_usb_board_sync (
    .clk       (usb_clk),
    .rst_n_in  (board_rst_n & usb_clk_locked),
    .rst_n_out (usb_board_rst_n)
  );

  cell_reset_sync u_readback_fast_sync (
    .clk       (fast_clk),
    .rst_n_in  (usb_board_rst_n & ~host_reset_request[RESET_FAST]),
    .rst_n_out (readback_fast_rst_n)
  );

  cell_reset_sync u_usb_sync (
    .clk       (usb_clk),
    .rst_n_in  (board_rst_n & usb_clk_locked & ~host_reset_request[RESET_USB]),
    .rst_n_out (usb_rst_n)
  );

  // the stamp counter sees the board reset alone, so stamps never run backwards
  cell_reset_sync u_stamp_sync (
    .clk       (tx_clk),
    .rst_n_in  (board_rst_n),
    .rst_n_out (stamp_rst_n)
  );

endmodule
