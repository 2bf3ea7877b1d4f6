module tb_mdio_reset;

  localparam int HALF_PERIOD  = 12;
  localparam int BIT_CYCLES   = 2 * HALF_PERIOD;
  localparam int FRAME_CYCLES = 64 * BIT_CYCLES;
  localparam int DETAILED     = 20;

  logic clk = 1'b0;
  logic clock_stopped = 1'b0;

  // a stopped clock ends its high half and stays low
  always #10 if (!clock_stopped || clk) clk = !clk;

  int unsigned edges = 0;

  always @(posedge clk) edges++;

  // inputs of both masters
  logic        board_rst_n = 1'b0;
  logic        dut_rst_n = 1'b0;
  logic        ref_rst_n = 1'b0;
  logic        dut_start = 1'b0;
  logic        ref_start = 1'b0;
  logic        read = 1'b0;
  logic [4:0]  phy_address = '0;
  logic [4:0]  register_address = '0;
  logic [15:0] write_data = '0;

  // mdio_in is noise in the equivalence runs, otherwise a phy that puts bit k of the pattern on the
  // line after the k-th rising edge of its own master's mdc
  logic        random_mdio = 1'b0;
  logic        noise = 1'b1;
  logic [63:0] pattern = '1;
  int          dut_bit = 0;
  int          ref_bit = 0;

  logic        dut_busy, ref_busy;
  logic [15:0] dut_read_data, ref_read_data;
  logic        dut_mdc, ref_mdc;
  logic        dut_mdio_out, ref_mdio_out;
  logic        dut_mdio_oe, ref_mdio_oe;
  logic        dut_mdio_in, ref_mdio_in;

  assign dut_mdio_in = random_mdio ? noise : dut_bit < 64 ? pattern[dut_bit] : 1'b1;
  assign ref_mdio_in = random_mdio ? noise : ref_bit < 64 ? pattern[ref_bit] : 1'b1;

  always @(posedge dut_mdc) dut_bit <= dut_bit + 1;
  always @(posedge ref_mdc) ref_bit <= ref_bit + 1;

`ifdef DUT_REF
  mdio_master_ref dut (
`else
  mdio_master dut (
    .mdc_rst_n        (board_rst_n),
`endif
    .clk              (clk),
    .rst_n            (dut_rst_n),
    .start            (dut_start),
    .read             (read),
    .phy_address      (phy_address),
    .register_address (register_address),
    .write_data       (write_data),
    .busy             (dut_busy),
    .read_data        (dut_read_data),
    .mdc              (dut_mdc),
    .mdio_out         (dut_mdio_out),
    .mdio_oe          (dut_mdio_oe),
    .mdio_in          (dut_mdio_in)
  );

  mdio_master_ref reference (
    .clk              (clk),
    .rst_n            (ref_rst_n),
    .start            (ref_start),
    .read             (read),
    .phy_address      (phy_address),
    .register_address (register_address),
    .write_data       (write_data),
    .busy             (ref_busy),
    .read_data        (ref_read_data),
    .mdc              (ref_mdc),
    .mdio_out         (ref_mdio_out),
    .mdio_oe          (ref_mdio_oe),
    .mdio_in          (ref_mdio_in)
  );

  int failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= DETAILED)
      $display("FAIL [%0t ps] %s", $time, text);
  endfunction

  function automatic logic [3:0] dut_wire();
    return {dut_mdc, dut_mdio_out, dut_mdio_oe, dut_busy};
  endfunction

  function automatic logic [3:0] ref_wire();
    return {ref_mdc, ref_mdio_out, ref_mdio_oe, ref_busy};
  endfunction

  // wire and busy against the reference
  logic monitoring = 1'b0;
  logic same_resets = 1'b0;
  int   compared = 0;

  always @(negedge clk) if (monitoring) begin
    compared++;
    if (dut_wire() !== ref_wire())
      fail($sformatf("{mdc, mdio_out, mdio_oe, busy} %b, reference %b", dut_wire(), ref_wire()));
    if (same_resets && dut_read_data !== ref_read_data)
      fail($sformatf("read_data %h, reference %h", dut_read_data, ref_read_data));
    if (board_rst_n === 1'b0 && dut_wire() !== 4'b0100)
      fail($sformatf("{mdc, mdio_out, mdio_oe, busy} %b during the board reset", dut_wire()));
  end

  // expected read_data of the dut
  logic        data_model = 1'b0;
  logic        data_open = 1'b0;
  logic [15:0] expected_data = '0;
  logic        frame_owned = 1'b0;
  logic        frame_read = 1'b0;
  logic [15:0] frame_data = '0;
  logic        busy_last = 1'b0;
  int          loads = 0;

  always @(negedge clk) if (monitoring && data_model) begin
    if (busy_last === 1'b1 && dut_busy === 1'b0 && frame_owned) begin
      if (frame_read) begin
        expected_data = frame_data;
        loads++;
      end
      frame_owned = 1'b0;
    end
    if (!data_open && dut_read_data !== expected_data)
      fail($sformatf("read_data %h, expected %h", dut_read_data, expected_data));
    busy_last = dut_busy;
  end

  // mdc levels in cycles, sampled mid-cycle
  logic busy_before;
  logic level_value;
  logic level_known = 1'b0;
  logic level_exempt = 1'b0;
  int   level_cycles;
  int   levels_checked = 0;

  always @(negedge clk) if (monitoring) begin
    if (dut_mdc !== 1'b0 && dut_mdc !== 1'b1) begin
      fail("mdc is unknown");
    end else if (level_known && dut_mdc == level_value) begin
      level_cycles++;
    end else begin
      if (level_known && !level_exempt) begin
        levels_checked++;
        if (level_value && level_cycles != HALF_PERIOD)
          fail($sformatf("mdc high for %0d cycles", level_cycles));
        if (!level_value && level_cycles < HALF_PERIOD)
          fail($sformatf("mdc low for %0d cycles", level_cycles));
      end
      if (dut_mdc && busy_before !== 1'b1)
        fail("mdc rises outside a frame");
      level_known  = 1'b1;
      level_value  = dut_mdc;
      level_cycles = 1;
      level_exempt = 1'b0;
    end
    busy_before = dut_busy;
  end

  // mdc levels and period in time
  realtime last_rise = -1.0;
  realtime last_fall = -1.0;
  logic    time_exempt = 1'b0;
  logic    period_exempt = 1'b0;

  always @(dut_mdc) if (monitoring) begin
    if (dut_mdc === 1'b1) begin
      if (last_fall >= 0.0 && $realtime - last_fall < 160.0)
        fail($sformatf("mdc low for %.1f ns", $realtime - last_fall));
      if (last_rise >= 0.0 && $realtime - last_rise < 400.0 && !period_exempt)
        fail($sformatf("mdc period %.1f ns", $realtime - last_rise));
      period_exempt = 1'b0;
      last_rise = $realtime;
    end else if (dut_mdc === 1'b0) begin
      if (last_rise >= 0.0 && $realtime - last_rise < 160.0 && !time_exempt)
        fail($sformatf("mdc high for %.1f ns", $realtime - last_rise));
      time_exempt = 1'b0;
      last_fall = $realtime;
    end
  end

  // stimulus

  // the stimulus changes 100 ps after a rising edge, as the output of a flop on the clock would
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  // a point inside the clock cycle, 1 ns to 19 ns after its edge
  task automatic inside_cycle();
    #(real'($urandom_range(18900, 900)) / 1000.0);
  endtask

  function automatic logic chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic void random_fields(logic read_frame);
    read             = read_frame;
    phy_address      = 5'($urandom);
    register_address = 5'($urandom);
    write_data       = 16'($urandom);
  endfunction

  function automatic logic [15:0] pattern_data();
    logic [15:0] value;
    for (int i = 0; i < 16; i++)
      value[15 - i] = pattern[48 + i];
    return value;
  endfunction

  int          frames_started = 0;
  int unsigned start_edge;

  always @(posedge ref_busy) frames_started++;

  // new frame on both idle masters
  task automatic start_frame(logic read_frame);
    random_fields(read_frame);
    pattern   = {$urandom, $urandom};
    dut_bit   = 0;
    ref_bit   = 0;
    dut_start = 1'b1;
    ref_start = 1'b1;
    step();
    dut_start = 1'b0;
    ref_start = 1'b0;

    // Set after the edge, because the frame before may have ended at the edge before and the data model
    // takes that end at the next falling edge.
    frame_owned = dut_rst_n;
    frame_read  = read_frame;
    frame_data  = pattern_data();
    start_edge  = edges;
  endtask

  task automatic wait_idle(string label);
    int waited = 0;
    while (dut_busy !== 1'b0 || ref_busy !== 1'b0) begin
      if (waited++ > FRAME_CYCLES + 200) begin
        fail($sformatf("%s: busy %b, reference %b, for %0d cycles", label, dut_busy, ref_busy, waited));
        break;
      end
      step();
    end
  endtask

  // whole frame on both masters
  task automatic whole_frame(logic read_frame, string label);
    start_frame(read_frame);
    wait_idle(label);
    if (read_frame && ref_read_data !== frame_data)
      fail($sformatf("%s: reference read_data %h, the phy sent %h", label, ref_read_data, frame_data));
  endtask

  int high_cuts = 0;
  int low_cuts = 0;
  int async_cuts = 0;

  // core reset of the dut alone
  task automatic core_cut(string label);
    logic [3:0] wire_before = dut_wire();

    if (wire_before[3] === 1'b1)
      high_cuts++;
    else
      low_cuts++;
    dut_rst_n     = 1'b0;
    expected_data = '0;
    frame_owned   = 1'b0;
    #0.001;
    if (dut_wire() !== wire_before)
      fail($sformatf("%s: the core reset moves {mdc, mdio_out, mdio_oe, busy} from %b to %b", label, wire_before,
                     dut_wire()));
    if (dut_read_data !== '0)
      fail($sformatf("%s: read_data %h at once after the core reset", label, dut_read_data));
  endtask

  int ignored_starts = 0;

  // start during the cut frame
  task automatic ignored_start(string label);
    int left = FRAME_CYCLES - int'(edges - start_edge);

    if (left < 3)
      return;
    repeat ($urandom_range(left - 2)) step();
    random_fields(chance(50));
    dut_start = 1'b1;
    ref_start = 1'b1;
    step();
    dut_start = 1'b0;
    ref_start = 1'b0;
    ignored_starts++;
    if (dut_busy !== 1'b1)
      fail($sformatf("%s: busy %b after a start during the cut frame", label, dut_busy));
  endtask

  // modes

  int unsigned seed;
  int unsigned cycles;
  int          trials;
  string       mode;

  int board_resets = 0;

  task automatic equivalence();
    int   reset_left = 0;
    logic go;

    random_mdio = 1'b1;
    same_resets = 1'b1;
    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      step();
      if (reset_left == 1) begin
        board_rst_n = 1'b1;
        dut_rst_n   = 1'b1;
        ref_rst_n   = 1'b1;
      end
      if (reset_left > 0)
        reset_left--;

      noise = $urandom;
      random_fields($urandom);
      go        = chance(8);
      dut_start = go;
      ref_start = go;

      // the board reset asserts both resets of the master
      if (reset_left == 0 && $urandom_range(20000) == 0) begin
        inside_cycle();
        if (dut_mdc === 1'b1) begin
          level_exempt = 1'b1;
          time_exempt  = 1'b1;
        end
        period_exempt = 1'b1;
        board_rst_n   = 1'b0;
        dut_rst_n     = 1'b0;
        ref_rst_n     = 1'b0;
        board_resets++;
        reset_left = $urandom_range(100, 1);
      end
    end
    step();
    dut_start = 1'b0;
    ref_start = 1'b0;
    repeat (FRAME_CYCLES + 10) step();
    $display("compared %0d cycles: %0d frames, %0d board resets, %0d mdc levels checked", compared,
             frames_started, board_resets, levels_checked);
    if (frames_started < 100 || board_resets == 0)
      fail("too few frames or no board reset");
  endtask

  // core reset at every cycle offset of a frame and two past its end
  task automatic reset_sweep(logic read_frame, logic late);
    int short_resets = 0;
    int past_end = 0;
    int at_fall = 0;
    int after_release = 0;

    data_model = 1'b1;
    for (int offset = 0; offset < FRAME_CYCLES + 2; offset++) begin
      logic  asynchronous = late ^ offset[0];
      int    hold = chance(50) ? $urandom_range(HALF_PERIOD, 1) : $urandom_range(100, 1);
      string label = $sformatf("offset %0d, %0s core reset for %0d cycles", offset,
                               asynchronous ? "asynchronous" : "edge", hold);

      start_frame(read_frame);
      repeat (offset) step();
      if (asynchronous) begin
        inside_cycle();
        async_cuts++;
      end
      core_cut(label);

      // released just after an edge, as by the reset synchronizer's flop
      short_resets += int'(hold < HALF_PERIOD);
      repeat (hold) step();
      dut_rst_n = 1'b1;
      if (dut_busy === 1'b1 && chance(50))
        ignored_start(label);

      // next frame as soon as busy falls and the reset has ended, or later
      if (dut_busy === 1'b1)
        at_fall++;
      else
        after_release++;
      past_end += int'(offset + hold >= FRAME_CYCLES);
      wait_idle(label);
      if (late)
        repeat ($urandom_range(40, 1)) step();
      whole_frame(chance(50), {label, ", next frame"});
      repeat ($urandom_range(3)) step();
    end

    $display("swept %0d offsets of a %0s frame, next frame %0s: %0d cut while mdc high, %0d while low, %0d asynchronous",
             FRAME_CYCLES + 2, read_frame ? "read" : "write",
             late ? "1 to 40 cycles after busy falls" : "as soon as busy falls", high_cuts, low_cuts, async_cuts);
    $display("  %0d resets shorter than a half period, %0d ending after the frame, %0d ignored starts, %0d frames started at the fall of busy, %0d after the release",
             short_resets, past_end, ignored_starts, at_fall, after_release);
    $display("  %0d cycles compared, %0d read_data loads, %0d mdc levels checked", compared, loads, levels_checked);
    if (high_cuts == 0 || low_cuts == 0 || async_cuts == 0 || short_resets == 0 || past_end == 0 ||
        ignored_starts == 0 || at_fall == 0 || after_release == 0 || loads == 0)
      fail("a kind of cut was not run");
  endtask

  // board reset with the core reset or ahead of it
  task automatic board_reset(int count);
    int alone = 0;
    int stops = 0;
    int high = 0;

    data_model = 1'b1;
    for (int trial = 0; trial < count; trial++) begin
      int    offset = $urandom_range(FRAME_CYCLES - 1);
      logic  core_too = trial % 4 != 3;
      logic  stop = trial % 3 == 0;
      string label;

      // every other trial cuts a high phase
      if (trial % 2 == 1)
        offset = offset / BIT_CYCLES * BIT_CYCLES + HALF_PERIOD + $urandom_range(HALF_PERIOD - 1);
      label = $sformatf("board reset at offset %0d", offset);
      if (!core_too)
        label = {label, " alone"};
      start_frame(chance(50));
      repeat (offset) step();
      inside_cycle();

      // the reference's only reset stands for the board reset
      if (dut_mdc === 1'b1) begin
        high++;
        level_exempt = 1'b1;
        time_exempt  = 1'b1;
      end
      period_exempt = 1'b1;
      board_rst_n   = 1'b0;
      ref_rst_n     = 1'b0;
      frame_owned   = 1'b0;
      if (core_too) begin
        dut_rst_n     = 1'b0;
        expected_data = '0;
      end else begin
        data_open = 1'b1;
      end
      board_resets++;
      #0.001;
      if (dut_wire() !== 4'b0100)
        fail($sformatf("%s: {mdc, mdio_out, mdio_oe, busy} %b at once after the board reset", label, dut_wire()));

      if (stop) begin
        stops++;
        clock_stopped = 1'b1;
        #(real'($urandom_range(2000, 50)));
        clock_stopped = 1'b0;
      end

      // the core reset follows when the board reset is applied alone
      if (!core_too) begin
        alone++;
        repeat ($urandom_range(30, 1)) step();
        dut_rst_n     = 1'b0;
        expected_data = '0;
        data_open     = 1'b0;
      end
      repeat ($urandom_range(100, 1)) step();
      board_rst_n = 1'b1;
      dut_rst_n   = 1'b1;
      ref_rst_n   = 1'b1;
      whole_frame(chance(50), {label, ", next frame"});
      repeat ($urandom_range(3)) step();
    end
    $display("%0d board resets, %0d of them without the core reset, %0d while mdc high, %0d with the clock stopped",
             board_resets, alone, high, stops);
    $display("  %0d cycles compared, %0d read_data loads, %0d mdc levels checked", compared, loads, levels_checked);
    if (high == 0 || alone == 0 || stops == 0 || loads == 0)
      fail("a kind of board reset was not run");
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 1000000;
    if (!$value$plusargs("trials=%d", trials))
      trials = 200;
    if (!$value$plusargs("mode=%s", mode))
      mode = "equivalence";
    void'($urandom(seed));

    repeat (4) step();
    board_rst_n = 1'b1;
    dut_rst_n   = 1'b1;
    ref_rst_n   = 1'b1;
    repeat (2) step();
    monitoring = 1'b1;

    case (mode)
      "equivalence":  equivalence();
      "reset_read":   reset_sweep(1'b1, 1'b0);
      "reset_write":  reset_sweep(1'b0, 1'b0);
      "late_read":    reset_sweep(1'b1, 1'b1);
      "late_write":   reset_sweep(1'b0, 1'b1);
      "board":        board_reset(trials);
      default:        fail($sformatf("unknown mode %0s", mode));
    endcase

    repeat (BIT_CYCLES) step();
    $display("%0d failures", failures);
    $finish;
  end

endmodule
