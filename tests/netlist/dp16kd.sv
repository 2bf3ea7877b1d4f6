// Yosys ships DP16KD as a blackbox, so the netlist run needs this model. It covers the 9, 18 and 36-bit
// modes with the output register off, which are the ones synth_ecp5 maps the design's memories to.
module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter         REGMODE_A = "NOREG",
  parameter         REGMODE_B = "NOREG",
  parameter         RESETMODE = "SYNC",
  parameter         ASYNC_RESET_RELEASE = "SYNC",
  parameter         CSDECODE_A = "0b000",
  parameter         CSDECODE_B = "0b000",
  parameter         WRITEMODE_A = "NORMAL",
  parameter         WRITEMODE_B = "NORMAL",
  parameter         CLKAMUX = "CLKA",
  parameter         CLKBMUX = "CLKB",
  parameter         GSR = "ENABLED",
  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  /* verilator lint_off MULTIDRIVEN */
  // 2,048 nine-bit bytes, all zero as the flow leaves every INITVAL
  logic [8:0] bytes [2048];

  initial
    for (int i = 0; i < 2048; i++)
      bytes[i] = '0;

  logic [17:0] di_a, di_b, do_a, do_b;
  logic [13:0] ad_a, ad_b;

  assign di_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign di_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign ad_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign ad_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = do_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = do_b;

  function automatic logic [2:0] decode(string text);
    return {text.getc(2) == "1", text.getc(3) == "1", text.getc(4) == "1"};
  endfunction

  wire select_a = {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
  wire select_b = {CSB2, CSB1, CSB0} == decode(CSDECODE_B);
  wire clock_a  = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  wire clock_b  = (CLKBMUX == "INV") ? ~CLKB : CLKB;

  initial begin
    if (|{INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
          INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
          INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
          INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
          INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
          INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
          INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
          INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F})
      $fatal(1, "DP16KD model: initial contents are not modelled");
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "DP16KD model: output registers are not modelled");
    if (!(DATA_WIDTH_A inside {9, 18, 36}) || !(DATA_WIDTH_B inside {9, 18, 36})
        || ((DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36)))
      $fatal(1, "DP16KD model: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
  end

  // sampled at the clocks, because the build's --x-initial-edge fires an edge on every signal at time zero
  always @(posedge clock_a)
    if (RSTA)
      $fatal(1, "DP16KD model: output resets are not modelled");

  always @(posedge clock_b)
    if (RSTB)
      $fatal(1, "DP16KD model: output resets are not modelled");

  // the 36-bit mode writes through port a with byte enables on ADA3:0 and reads through port b,
  // with bits 17:0 on the a pins and 35:18 on the b pins
  if (DATA_WIDTH_A == 36) begin : g_wide
    always_ff @(posedge clock_a)
      if (CEA && select_a)
        for (int k = 0; k < 4; k++)
          if (WEA && ad_a[k])
            bytes[{ad_a[13:5], 2'(k)}] <= k < 2 ? di_a[9*k +: 9] : di_b[9*(k-2) +: 9];

    always_ff @(posedge clock_b)
      if (CEB && select_b)
        {do_b, do_a} <= {bytes[{ad_b[13:5], 2'd3}], bytes[{ad_b[13:5], 2'd2}],
                         bytes[{ad_b[13:5], 2'd1}], bytes[{ad_b[13:5], 2'd0}]};
  end else begin : g_ports
    // each port writes the shared array, as the two ports of the block do
    always_ff @(posedge clock_a)
      if (CEA && select_a) begin
        if (DATA_WIDTH_A == 18) begin
          for (int k = 0; k < 2; k++)
            if (WEA && ad_a[k])
              bytes[{ad_a[13:4], 1'(k)}] <= di_a[9*k +: 9];
          if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
            do_a <= {bytes[{ad_a[13:4], 1'b1}], bytes[{ad_a[13:4], 1'b0}]};
          else if (WRITEMODE_A == "WRITETHROUGH")
            do_a <= di_a;
        end else begin
          if (WEA)
            bytes[ad_a[13:3]] <= di_a[8:0];
          if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
            do_a <= {9'b0, bytes[ad_a[13:3]]};
          else if (WRITEMODE_A == "WRITETHROUGH")
            do_a <= {9'b0, di_a[8:0]};
        end
      end

    always_ff @(posedge clock_b)
      if (CEB && select_b) begin
        if (DATA_WIDTH_B == 18) begin
          for (int k = 0; k < 2; k++)
            if (WEB && ad_b[k])
              bytes[{ad_b[13:4], 1'(k)}] <= di_b[9*k +: 9];
          if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
            do_b <= {bytes[{ad_b[13:4], 1'b1}], bytes[{ad_b[13:4], 1'b0}]};
          else if (WRITEMODE_B == "WRITETHROUGH")
            do_b <= di_b;
        end else begin
          if (WEB)
            bytes[ad_b[13:3]] <= di_b[8:0];
          if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
            do_b <= {9'b0, bytes[ad_b[13:3]]};
          else if (WRITEMODE_B == "WRITETHROUGH")
            do_b <= {9'b0, di_b[8:0]};
        end
      end
  end

endmodule
