module cell_clock_div #(
  parameter int DIVIDE = 2,
  parameter int INPUT_KHZ = 100000
) (
  input  logic clk_in,
  input  logic rst_n,
  output logic clk_out,
  output logic locked
);

  // feedback from CLKOP, so the output is the input divided by CLKI_DIV
  localparam int OUTPUT_KHZ = INPUT_KHZ / DIVIDE;
  localparam int OUTPUT_DIV = (600000 + OUTPUT_KHZ / 2) / OUTPUT_KHZ;
  localparam int VCO_KHZ    = OUTPUT_KHZ * OUTPUT_DIV;

  if (DIVIDE < 1 || DIVIDE > 128) begin : g_bad_divide
    $error("cell_clock_div: DIVIDE %0d is outside the PLL input divider", DIVIDE);
  end

  if (OUTPUT_KHZ < 10000 || VCO_KHZ < 400000 || VCO_KHZ > 800000 || OUTPUT_DIV > 128) begin : g_bad_output
    $error("cell_clock_div: no PLL setting gives %0d kHz", OUTPUT_KHZ);
  end

  // The output stops while the cell is in reset, as in the generic divider. It is not defined
  // while the PLL acquires lock, so locked is the PLL's LOCK, and every reset released on the
  // output is held until it rises.
  logic feedback;

  EHXPLLL #(
    .PLLRST_ENA      ("ENABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (DIVIDE),
    .CLKFB_DIV       (1),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (OUTPUT_DIV),
    .CLKOP_CPHASE    (OUTPUT_DIV / 2 - 1),
    .CLKOP_FPHASE    (0),
    .FEEDBK_PATH     ("CLKOP")
  ) u_pll (
    .RST          (~rst_n),
    .STDBY        (1'b0),
    .CLKI         (clk_in),
    .CLKFB        (feedback),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (feedback),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .CLKINTFB     (),
    .LOCK         (locked),
    .INTLOCK      (),
    .REFCLK       ()
  );

  assign clk_out = feedback;

endmodule
