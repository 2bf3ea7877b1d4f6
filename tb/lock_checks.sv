`timescale 1ps/1ps

// The outputs of a PLL are not defined while its LOCK is low, so every reset on them must be asserted
// then. Each check runs 1 ps after the clock edge, when a reset asserted by a loss of lock at the edge
// itself has reached its flops.
module lock_checks (
  input logic usb_clk,
  input logic usb_clk_launch,
  input logic usb_clk_locked,
  input logic usb_rst_n,
  input logic usb_board_rst_n,
  input logic bridge_board_rst_n,
  input logic usb_pad_rst_n,
  input logic usb_rd_n,
  input logic usb_wr_n,
  input logic usb_oe_n,
  input logic core_clk,
  input logic core_clk_locked,
  input logic core_rst_n,
  input logic board_core_rst_n,
  input logic delay_rst_n
);

  function automatic string released(string name, logic rst_n);
    return rst_n === 1'b0 ? "" : $sformatf(" %s %b", name, rst_n);
  endfunction

  // pll c
  task automatic check_usb(string clock);
    #1;
    if ({usb_rst_n, usb_board_rst_n, bridge_board_rst_n, usb_pad_rst_n} !== '0)
      $error("lock check: %s edge with LOCK of pll c %b, released:%s%s%s%s", clock, usb_clk_locked,
             released("usb_rst_n", usb_rst_n), released("usb_board_rst_n", usb_board_rst_n),
             released("host bridge board_usb_rst_n", bridge_board_rst_n), released("usb_pad_rst_n", usb_pad_rst_n));
  endtask

  always @(posedge usb_clk)
    if (usb_clk_locked !== 1'b1)
      check_usb("usb_clk");

  always @(posedge usb_clk_launch)
    if (usb_clk_locked !== 1'b1)
      check_usb("usb_clk_launch");

  // the usb fifo strobes at the pins
  always @(usb_clk_locked, usb_rd_n, usb_wr_n, usb_oe_n) begin
    #1;
    if (usb_clk_locked !== 1'b1 && {usb_rd_n, usb_wr_n, usb_oe_n} !== 3'b111)
      $error("lock check: RD# %b WR# %b OE# %b at the pins with LOCK of pll c %b", usb_rd_n, usb_wr_n, usb_oe_n,
             usb_clk_locked);
  end

  // pll b
  always @(posedge core_clk)
    if (core_clk_locked !== 1'b1) begin
      #1;
      if ({core_rst_n, board_core_rst_n, delay_rst_n} !== '0)
        $error("lock check: core_clk edge with core_clk_locked %b, released:%s%s%s", core_clk_locked,
               released("core_rst_n", core_rst_n), released("board_core_rst_n", board_core_rst_n),
               released("delay_rst_n", delay_rst_n));
    end

endmodule

// bound into fpga_top by the rtl build of the testbench only
bind fpga_top lock_checks u_lock_checks (
  .usb_clk            (usb_clk),
  .usb_clk_launch     (usb_clk_launch),
  .usb_clk_locked     (u_pll_c.LOCK),
  .usb_rst_n          (u_core.usb_rst_n),
  .usb_board_rst_n    (u_core.u_reset_ctrl.usb_board_rst_n),
  .bridge_board_rst_n (u_core.u_host_bridge.board_usb_rst_n),
  .usb_pad_rst_n      (usb_pad_rst_n),
  .usb_rd_n           (usb_rd_n),
  .usb_wr_n           (usb_wr_n),
  .usb_oe_n           (usb_oe_n),
  .core_clk           (core_clk),
  .core_clk_locked    (core_clk_locked),
  .core_rst_n         (u_core.core_rst_n),
  .board_core_rst_n   (u_core.board_core_rst_n),
  .delay_rst_n        (delay_rst_n)
);
