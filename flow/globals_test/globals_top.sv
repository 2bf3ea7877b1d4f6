module globals_top (
  input  logic       ref_clk,
  input  logic       usb_clkout,
  input  logic [3:0] usb_d,
  output logic [3:0] led,
  input  logic       rgmii_rxc_0, rgmii_rxc_1, rgmii_rxc_2, rgmii_rxc_3,
  input  logic       rgmii_rxc_4, rgmii_rxc_5, rgmii_rxc_6, rgmii_rxc_7,
  input  logic [3:0] rgmii_rxd_0, rgmii_rxd_1, rgmii_rxd_2, rgmii_rxd_3,
  input  logic [3:0] rgmii_rxd_4, rgmii_rxd_5, rgmii_rxd_6, rgmii_rxd_7,
  output logic [3:0] rgmii_txd_0, rgmii_txd_1, rgmii_txd_2, rgmii_txd_3,
  output logic [3:0] rgmii_txd_4, rgmii_txd_5, rgmii_txd_6, rgmii_txd_7
);
  logic tx_clk, fast_clk, core_clk, lock;

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "100" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("INT_OP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(4), .CLKOS_FPHASE(0)
  ) u_pll_a (
    .CLKI(ref_clk), .CLKFB(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(tx_clk), .CLKOS(fast_clk), .CLKOS2(), .CLKOS3(), .LOCK(lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  cell_clock_div #(.DIVIDE(2), .INPUT_KHZ(100000)) u_div (.clk_in(fast_clk), .rst_n(lock), .clk_out(core_clk), .locked());

  // nine flop-only clocks from pins
  logic [8:0] pin_clk;
  logic [3:0] data_in [9];
  logic [3:0] data_out [9];
  assign pin_clk = {usb_clkout, rgmii_rxc_7, rgmii_rxc_6, rgmii_rxc_5, rgmii_rxc_4,
                    rgmii_rxc_3, rgmii_rxc_2, rgmii_rxc_1, rgmii_rxc_0};
  assign data_in = '{rgmii_rxd_0, rgmii_rxd_1, rgmii_rxd_2, rgmii_rxd_3, rgmii_rxd_4,
                     rgmii_rxd_5, rgmii_rxd_6, rgmii_rxd_7, usb_d};
  assign {rgmii_txd_0, rgmii_txd_1, rgmii_txd_2, rgmii_txd_3} = {data_out[0], data_out[1], data_out[2], data_out[3]};
  assign {rgmii_txd_4, rgmii_txd_5, rgmii_txd_6, rgmii_txd_7} = {data_out[4], data_out[5], data_out[6], data_out[7]};

  for (genvar p = 0; p < 9; p++) begin : g_pin
    logic [31:0] shift;
    always_ff @(posedge pin_clk[p]) shift <= {shift[30:0], ^data_in[p]} ^ {28'd0, data_in[p]};
    assign data_out[p] = shift[31:28];
  end

  // tx domain
  logic [47:0] tx_shift;
  always_ff @(posedge tx_clk) tx_shift <= {tx_shift[46:0], ^data_out[8]} ^ {44'd0, data_out[0]};
  assign led[3] = ^tx_shift;

  // fast domain, also the divider input
  logic [39:0] fast_shift;
  always_ff @(posedge fast_clk) fast_shift <= {fast_shift[38:0], ^data_out[1]} ^ {36'd0, data_out[2]};
  assign led[2] = ^fast_shift;

  // The core domain has the most clock loads, so nextpnr promotes it first, as in the full design.
  logic [287:0] core_shift;
  logic [8:0]   address;
  logic [35:0]  read_data;
  always_ff @(posedge core_clk) begin
    core_shift <= {core_shift[286:0], ^data_out[3]} ^ {284'd0, data_out[4]};
    address <= address + 1'b1;
  end
  cell_sram_2p #(.WIDTH(36), .DEPTH(512)) u_ram (
    .clk(core_clk), .wr_en(core_shift[0]), .wr_addr(address), .wr_data(core_shift[35:0]),
    .rd_en(1'b1), .rd_addr(~address), .rd_data(read_data));
  assign led[1] = ^core_shift ^ ^read_data;
  assign led[0] = lock;
endmodule
