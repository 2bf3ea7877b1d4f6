`timescale 1ps/1ps

// Behavioural models for simulation only. Synthesis takes the primitives from the tool's own library.
// The models use blocking updates, computed delays and string parameters on purpose.
/* verilator lint_off BLKSEQ */
/* verilator lint_off LATCH */
/* verilator lint_off SYNCASYNCNET */
/* verilator lint_off ZERODLY */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */

module EHXPLLL #(
  parameter integer CLKI_DIV         = 1,
  parameter integer CLKFB_DIV        = 1,
  parameter integer CLKOP_DIV        = 8,
  parameter integer CLKOS_DIV        = 8,
  parameter integer CLKOS2_DIV       = 8,
  parameter integer CLKOS3_DIV       = 8,
  parameter         CLKOP_ENABLE     = "ENABLED",
  parameter         CLKOS_ENABLE     = "DISABLED",
  parameter         CLKOS2_ENABLE    = "DISABLED",
  parameter         CLKOS3_ENABLE    = "DISABLED",
  parameter integer CLKOP_CPHASE     = 0,
  parameter integer CLKOS_CPHASE     = 0,
  parameter integer CLKOS2_CPHASE    = 0,
  parameter integer CLKOS3_CPHASE    = 0,
  parameter integer CLKOP_FPHASE     = 0,
  parameter integer CLKOS_FPHASE     = 0,
  parameter integer CLKOS2_FPHASE    = 0,
  parameter integer CLKOS3_FPHASE    = 0,
  parameter         FEEDBK_PATH      = "CLKOP",
  parameter         CLKOP_TRIM_POL   = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter         CLKOS_TRIM_POL   = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter         OUTDIVIDER_MUXA  = "DIVA",
  parameter         OUTDIVIDER_MUXB  = "DIVB",
  parameter         OUTDIVIDER_MUXC  = "DIVC",
  parameter         OUTDIVIDER_MUXD  = "DIVD",
  parameter integer PLL_LOCK_MODE    = 0,
  parameter integer PLL_LOCK_DELAY   = 200,
  parameter         STDBY_ENABLE     = "DISABLED",
  parameter         REFIN_RESET      = "DISABLED",
  parameter         SYNC_ENABLE      = "DISABLED",
  parameter         INT_LOCK_STICKY  = "ENABLED",
  parameter         DPHASE_SOURCE    = "DISABLED",
  parameter         PLLRST_ENA       = "DISABLED",
  parameter         INTFB_WAKE       = "DISABLED"
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output wire CLKOP,
  output wire CLKOS,
  output wire CLKOS2,
  output wire CLKOS3,
  output wire LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);

  localparam integer LOCK_EDGES = 16;

  // output parameters by index: 0 CLKOP, 1 CLKOS, 2 CLKOS2, 3 CLKOS3
  function automatic integer divider(input integer index);
    case (index)
      0: divider = CLKOP_DIV;
      1: divider = CLKOS_DIV;
      2: divider = CLKOS2_DIV;
      default: divider = CLKOS3_DIV;
    endcase
  endfunction

  function automatic real phase_steps(input integer index);
    case (index)
      0: phase_steps = CLKOP_CPHASE + CLKOP_FPHASE / 8.0;
      1: phase_steps = CLKOS_CPHASE + CLKOS_FPHASE / 8.0;
      2: phase_steps = CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0;
      default: phase_steps = CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0;
    endcase
  endfunction

  function automatic bit enabled(input integer index);
    case (index)
      0: enabled = CLKOP_ENABLE == "ENABLED";
      1: enabled = CLKOS_ENABLE == "ENABLED";
      2: enabled = CLKOS2_ENABLE == "ENABLED";
      default: enabled = CLKOS3_ENABLE == "ENABLED";
    endcase
  endfunction

  function automatic integer feedback_index();
    if (FEEDBK_PATH == "CLKOP" || FEEDBK_PATH == "INT_OP")
      feedback_index = 0;
    else if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS")
      feedback_index = 1;
    else if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2")
      feedback_index = 2;
    else if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3")
      feedback_index = 3;
    else
      feedback_index = -1;
  endfunction

  // vco periods per reference period
  localparam integer VCO_RATIO = CLKFB_DIV * divider(feedback_index());

  // The model places output edges from the last reference edge, so an output must run a whole
  // number of its own cycles per reference period. Every setting used here does.
  initial begin
    if (feedback_index() < 0)
      $fatal(1, "EHXPLLL %m: feedback path %s is not modelled", FEEDBK_PATH);
    for (int index = 0; index < 4; index++)
      if (enabled(index) && (VCO_RATIO % divider(index)) != 0)
        $fatal(1, "EHXPLLL %m: output %0d is not a whole multiple of the reference", index);
  end

  // reference edges after the input divider
  logic       reset_active;
  integer     input_count;
  logic       reference_tick;
  realtime    reference_time;
  realtime    reference_period;
  realtime    measured;
  integer     stable_edges;
  logic       locked;

  // +pll_unlocked_run: an enabled output runs UNLOCKED_RATIO times too fast, in a phase of its own,
  // while LOCK is low, once a reference period has been measured, as a VCO still acquiring lock
  // would. The VCO runs on when the reference stops.
  localparam real UNLOCKED_RATIO = 1.37;
  bit         unlocked_run;
  realtime    free_period;

  assign reset_active = (PLLRST_ENA == "ENABLED") && (RST === 1'b1);

  initial begin
    input_count      = 0;
    reference_tick   = 1'b0;
    reference_time   = 0.0;
    reference_period = 0.0;
    stable_edges     = 0;
    free_period      = 0.0;
    unlocked_run     = $test$plusargs("pll_unlocked_run");
  end

  // lock leaves its unknown power-up value after 1 ps, so logic reset by its falling edge starts defined
  initial begin
    locked = 1'bx;
    #1;
    locked = 1'b0;
  end

  always @(posedge CLKI or posedge reset_active)
    if (reset_active) begin
      input_count  = 0;
      stable_edges = 0;
      locked       = 1'b0;
      free_period  = 0.0;
    end else begin
      input_count = input_count + 1;
      if (input_count >= CLKI_DIV) begin
        input_count = 0;
        measured    = $realtime - reference_time;
        if (reference_time > 0.0 && measured > 0.99 * reference_period && measured < 1.01 * reference_period)
          stable_edges = stable_edges + 1;
        else
          stable_edges = 0;
        // an interval of more than twice the one before is a stop of the reference, which the VCO ignores
        if (measured < 2.0 * reference_period)
          free_period = measured;
        reference_period = measured;
        reference_time   = $realtime;
        if (stable_edges >= LOCK_EDGES)
          locked = 1'b1;
        else if (stable_edges == 0)
          locked = 1'b0;
        reference_tick = ~reference_tick;
      end
    end

  // Lock is lost when the reference stops. With +pll_unlocked_run the check follows the period
  // that the VCO runs on, because the first interval after a late start or a stop is a long one.
  initial
    forever begin
      if (unlocked_run)
        #(free_period > 0.0 ? free_period / 2.0 : 1000.0);
      else if (reference_period > 0.0)
        #(reference_period / 2.0);
      else
        #(1000.0);
      if (locked === 1'b1 && $realtime - reference_time > 1.5 * reference_period) begin
        locked       = 1'b0;
        stable_edges = 0;
      end
    end

  // outputs, each edge placed from the last reference edge, so the outputs follow the reference phase
  logic [3:0] clock_out;

  for (genvar index = 0; index < 4; index++) begin : g_output
    realtime period;
    realtime offset;
    realtime next_rise;
    realtime last_fall;

    initial begin
      clock_out[index] = 1'b0;
      last_fall        = 0.0;
      forever begin
        if (unlocked_run && locked !== 1'b1 && enabled(index) && !reset_active && free_period > 0.0) begin
          period = free_period / VCO_RATIO * divider(index) / UNLOCKED_RATIO;
          #(period / 2.0);
          clock_out[index] = 1'b1;
          #(period / 2.0);
          clock_out[index] = 1'b0;
          last_fall = $realtime;
        end else if (locked !== 1'b1 || !enabled(index)) begin
          @(reference_tick);
        end else begin
          period = reference_period / VCO_RATIO * divider(index);
          offset = (phase_steps(index) - phase_steps(feedback_index())) * reference_period / VCO_RATIO;
          while (offset < 0.0)
            offset = offset + period;
          while (offset >= period)
            offset = offset - period;
          next_rise = reference_time + offset;
          while (next_rise < $realtime - 0.001)
            next_rise = next_rise + period;
          // the first locked rise after an unlocked run leaves the output low for a quarter period at least
          while (unlocked_run && next_rise < last_fall + period / 4.0)
            next_rise = next_rise + period;
          #(next_rise - $realtime);
          clock_out[index] = 1'b1;
          #(period / 2.0);
          clock_out[index] = 1'b0;
          last_fall = $realtime;
        end
      end
    end
  end

  assign CLKOP    = clock_out[0];
  assign CLKOS    = clock_out[1];
  assign CLKOS2   = clock_out[2];
  assign CLKOS3   = clock_out[3];
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

endmodule

module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0,
  output reg  Q1
);

  reg rise_sample;
  reg fall_sample;

  initial begin
    rise_sample = 1'b0;
    fall_sample = 1'b0;
    Q0          = 1'b0;
    Q1          = 1'b0;
  end

  always @(negedge SCLK or posedge RST)
    if (RST)
      fall_sample <= 1'b0;
    else
      fall_sample <= D;

  // both halves of one cycle leave together on the next rising edge
  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_sample <= 1'b0;
      Q0          <= 1'b0;
      Q1          <= 1'b0;
    end else begin
      rise_sample <= D;
      Q0          <= rise_sample;
      Q1          <= fall_sample;
    end

endmodule

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire D0,
  input  wire D1,
  input  wire SCLK,
  input  wire RST,
  output reg  Q
);

  reg falling_half;

  initial begin
    falling_half = 1'b0;
    Q            = 1'b0;
  end

  // D0 leaves on the rising edge that samples it, D1 on the falling edge after
  always @(posedge SCLK or negedge SCLK or posedge RST)
    if (RST) begin
      falling_half <= 1'b0;
      Q            <= 1'b0;
    end else if (SCLK) begin
      falling_half <= D1;
      Q            <= D0;
    end else begin
      Q <= falling_half;
    end

endmodule

module DELAYF #(
  parameter         DEL_MODE  = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output wire Z,
  output wire CFLAG
);

  // Assumed control timing in ps, half of what the controller gives, because the technical note
  // states none. A core_clk period a picosecond short must not read as a violation.
  localparam longint DIRECTION_SETUP_PS = 10_000;
  localparam longint DIRECTION_HOLD_PS  = 10_000;
  localparam longint MOVE_HIGH_PS       = 20_000;
  localparam longint MOVE_LOW_PS        = 40_000;

  // Zero delay at every count, because the taps only offset a clock insertion delay that the
  // models do not have. The testbench reads count to place the eye.
  integer count;
  longint direction_changed;
  longint move_rose;
  longint move_fell;
  integer violations;

  initial begin
    count             = DEL_VALUE;
    direction_changed = -1_000_000;
    move_rose         = -1_000_000;
    move_fell         = -1_000_000;
    violations        = 0;
  end

  assign Z     = A;
  assign CFLAG = DIRECTION ? count == 0 : count == 127;

  task automatic violation(string text);
    violations = violations + 1;
    $display("DELAYF %m: %s at %0t ps", text, $time);
  endtask

  // the count moves on the falling edge of MOVE, up with DIRECTION low, and stops at 0 and 127
  always @(negedge LOADN)
    count = DEL_VALUE;

  always @(posedge LOADN)
    if (MOVE !== 1'b0)
      violation("LOADN released with MOVE high");

  always @(DIRECTION)
    if ($time > 0) begin
      if (MOVE === 1'b1)
        violation("DIRECTION changed with MOVE high");
      else if (longint'($time) - move_fell < DIRECTION_HOLD_PS)
        violation("DIRECTION changed too soon after MOVE fell");
      direction_changed = $time;
    end

  always @(posedge MOVE)
    if ($time > 0) begin
      if (LOADN !== 1'b1)
        violation("MOVE rose with LOADN low");
      if (DIRECTION !== 1'b0 && DIRECTION !== 1'b1)
        violation("MOVE rose with DIRECTION unknown");
      if (longint'($time) - direction_changed < DIRECTION_SETUP_PS)
        violation("MOVE rose too soon after DIRECTION changed");
      if (longint'($time) - move_fell < MOVE_LOW_PS)
        violation("MOVE low for too short a time");
      move_rose = $time;
    end

  always @(negedge MOVE)
    if ($time > 0 && LOADN === 1'b1) begin
      if (longint'($time) - move_rose < MOVE_HIGH_PS)
        violation("MOVE high for too short a time");
      move_fell = $time;
      if (DIRECTION === 1'b0 && count < 127)
        count = count + 1;
      else if (DIRECTION === 1'b1 && count > 0)
        count = count - 1;
    end

endmodule

module BB (
  input  wire I,
  input  wire T,
  output wire O,
  inout  wire B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
