`timescale 1ps/1ps

module tb_readback_ring;
  import parser_pkg::*;

  // board delays as in the top-level testbench
  localparam int     SDRAM_CLOCK_DELAY_PS  = 2_200;
  localparam int     SDRAM_OUTPUT_DELAY_PS = 3_700;
  localparam int     SDRAM_INPUT_DELAY_PS  = 2_200;
  localparam int     SDRAM_CLOCK_SHIFT_PS  = 6_500;
  localparam int     USB_OUTPUT_DELAY_PS   = 6_500;
  localparam int     USB_TCO_PS            = 7_150;
  localparam int     CHIP_LOW              = 8_334;
  localparam int     CHIP_HIGH             = 8_333;
  localparam real    USB_MHZ               = 60.0;

  localparam int     READ_RECORDS  = 4096;
  localparam int     RESPONSE_SIZE = 2 + 8 * READ_RECORDS;
  localparam int     CYCLE_LIMIT   = 34_000;
  localparam int     RING_RECORDS  = 1 << TRACE_INDEX_BITS;
  localparam longint START_PS      = 120_000_000;
  localparam longint STALL_PS      = 50_000_000;

  // run settings
  int reads;
  int first_read;

  // check bookkeeping
  int passed;
  int failed;
  int mismatches;

  function automatic void fail(string message);
    failed++;
    $display("%0t FAIL %s", $time, message);
  endfunction

  function automatic void verdict(bit good, string message);
    if (good) begin
      passed++;
      $display("PASS %s", message);
    end else begin
      fail(message);
    end
  endfunction

  // clocks
  logic chip_clk       = 1'b0;
  logic usb_clk        = 1'b0;
  logic usb_clk_launch = 1'b0;
  logic fast_clk       = 1'b0;
  logic sdram_clk      = 1'b0;
  logic core_clk;

  initial forever begin
    #CHIP_LOW  chip_clk = 1'b1;
    #CHIP_HIGH chip_clk = 1'b0;
  end

  // usb_clk and usb_clk_launch 10.0 ns and 15.0 ns after the chip's edge, as pll c makes them
  initial begin
    #(CHIP_LOW + 10_000);
    forever begin
      usb_clk = 1'b1;
      #CHIP_HIGH usb_clk = 1'b0;
      #CHIP_LOW;
    end
  end

  initial begin
    #(CHIP_LOW + 15_000);
    forever begin
      usb_clk_launch = 1'b1;
      #CHIP_HIGH usb_clk_launch = 1'b0;
      #CHIP_LOW;
    end
  end

  initial begin
    #1234;
    forever #5000 fast_clk = ~fast_clk;
  end

  // the sdram clock pin is the shifted pll output through its ddr cell
  initial begin
    #(1234 + SDRAM_CLOCK_SHIFT_PS);
    forever #5000 sdram_clk = ~sdram_clk;
  end

  // resets
  logic board_rst_n = 1'b0;
  logic usb_rst_n;
  logic core_rst_n;
  logic fast_rst_n;
  logic [RESET_DOMAINS-1:0] host_reset_request;

  initial #200_000 board_rst_n = 1'b1;

  cell_clock_div #(.DIVIDE(2), .INPUT_KHZ(100000)) u_core_divider (
    .clk_in  (fast_clk),
    .rst_n   (board_rst_n),
    .clk_out (core_clk),
    .locked  ()
  );

  cell_reset_sync u_usb_reset (
    .clk       (usb_clk),
    .rst_n_in  (board_rst_n & ~host_reset_request[RESET_USB]),
    .rst_n_out (usb_rst_n)
  );

  cell_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (board_rst_n & ~host_reset_request[RESET_CORE]),
    .rst_n_out (core_rst_n)
  );

  cell_reset_sync u_fast_reset (
    .clk       (fast_clk),
    .rst_n_in  (board_rst_n & ~host_reset_request[RESET_FAST]),
    .rst_n_out (fast_rst_n)
  );

  // bridge, core side idle
  logic [7:0]    usb_d_in;
  logic          usb_rxf_n;
  logic          usb_txe_n;
  logic [7:0]    usb_d_out;
  logic          usb_d_oe;
  logic          usb_rd_n;
  logic          usb_wr_n;
  logic          usb_oe_n;
  logic          reg_req_valid;
  reg_request_t  reg_req;
  logic          readback_start;
  trace_index_t  readback_first;
  logic [12:0]   readback_count;
  logic          readback_valid;
  logic [63:0]   readback_record;
  logic          readback_room;

  host_bridge u_bridge (
    .board_rst_n        (board_rst_n),
    .usb_clk            (usb_clk),
    .usb_clk_launch     (usb_clk_launch),
    .usb_rst_n          (usb_rst_n),
    .usb_d_in           (usb_d_in),
    .usb_rxf_n          (usb_rxf_n),
    .usb_txe_n          (usb_txe_n),
    .usb_d_out          (usb_d_out),
    .usb_d_oe           (usb_d_oe),
    .usb_rd_n           (usb_rd_n),
    .usb_wr_n           (usb_wr_n),
    .usb_oe_n           (usb_oe_n),
    .host_reset_request (host_reset_request),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .reg_req_valid      (reg_req_valid),
    .reg_req            (reg_req),
    .reg_rsp_valid      (1'b0),
    .reg_rsp            ('0),
    .fast_clk           (fast_clk),
    .fast_rst_n         (fast_rst_n),
    .readback_start     (readback_start),
    .readback_first     (readback_first),
    .readback_count     (readback_count),
    .readback_valid     (readback_valid),
    .readback_record    (readback_record),
    .readback_room      (readback_room)
  );

  // sdram controller, no records to write
  logic        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [1:0]  sdram_dqm;
  logic [15:0] sdram_dq_out;
  logic        sdram_dq_oe;
  logic [15:0] sdram_dq_in;

  sdram_ctrl u_sdram_ctrl (
    .clk             (fast_clk),
    .rst_n           (fast_rst_n),
    .entry_valid     (1'b0),
    .entry           ('0),
    .entry_ready     (),
    .entry_count     (10'd0),
    .readback_start  (readback_start),
    .readback_first  (readback_first),
    .readback_count  (readback_count),
    .readback_valid  (readback_valid),
    .readback_record (readback_record),
    .readback_room   (readback_room),
    .sdram_cke       (sdram_cke),
    .sdram_cs_n      (sdram_cs_n),
    .sdram_ras_n     (sdram_ras_n),
    .sdram_cas_n     (sdram_cas_n),
    .sdram_we_n      (sdram_we_n),
    .sdram_ba        (sdram_ba),
    .sdram_a         (sdram_a),
    .sdram_dqm       (sdram_dqm),
    .sdram_dq_out    (sdram_dq_out),
    .sdram_dq_oe     (sdram_dq_oe),
    .sdram_dq_in     (sdram_dq_in)
  );

  // sdram pad registers on fast_clk, idle at power-up as in fpga_top
  logic [21:0] sdram_control_pad = {1'b0, 4'b1111, 2'b00, 13'd0, 2'b11};
  logic [15:0] sdram_out_pad     = '0;
  logic        sdram_release_pad = 1'b1;
  logic [15:0] sdram_in_pad;
  logic [15:0] sdram_pin;

  always @(posedge fast_clk) begin
    sdram_control_pad <= {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm};
    sdram_out_pad     <= sdram_dq_out;
    sdram_release_pad <= ~sdram_dq_oe;
    sdram_in_pad      <= sdram_pin;
  end

  assign sdram_dq_in = sdram_in_pad;

  // sdram on the board
  logic        sdram_chip_clk;
  logic [21:0] sdram_chip_control;
  logic [15:0] sdram_chip_dq_in;
  logic        sdram_chip_dq_driven;
  logic [15:0] sdram_chip_dq_out;
  logic [1:0]  sdram_chip_dq_oe;
  logic [15:0] sdram_board_dq;
  logic [1:0]  sdram_board_dq_oe;

  assign #(SDRAM_CLOCK_DELAY_PS) sdram_chip_clk = sdram_clk;
  assign #(SDRAM_OUTPUT_DELAY_PS) sdram_chip_control = sdram_control_pad;
  assign #(SDRAM_OUTPUT_DELAY_PS) sdram_chip_dq_in = sdram_release_pad ? 16'hFFFF : sdram_out_pad;
  assign #(SDRAM_OUTPUT_DELAY_PS) sdram_chip_dq_driven = !sdram_release_pad;
  assign #(SDRAM_INPUT_DELAY_PS) sdram_board_dq = sdram_chip_dq_out;
  assign #(SDRAM_INPUT_DELAY_PS) sdram_board_dq_oe = sdram_chip_dq_oe;

  for (genvar i = 0; i < 16; i++) begin : g_sdram_pin
    assign sdram_pin[i] = sdram_board_dq_oe[i / 8] ? sdram_board_dq[i] : !sdram_release_pad ? sdram_out_pad[i] : 1'b1;
  end

  sdram_model u_sdram (
    .clk              (sdram_chip_clk),
    .cke              (sdram_chip_control[21]),
    .cs_n             (sdram_chip_control[20]),
    .ras_n            (sdram_chip_control[19]),
    .cas_n            (sdram_chip_control[18]),
    .we_n             (sdram_chip_control[17]),
    .ba               (sdram_chip_control[16:15]),
    .a                (sdram_chip_control[14:2]),
    .dqm              (sdram_chip_control[1:0]),
    .dq_in            (sdram_chip_dq_in),
    .dq_in_driven     (sdram_chip_dq_driven),
    .dq_out           (sdram_chip_dq_out),
    .dq_oe            (sdram_chip_dq_oe),
    .controller_reset (!fast_rst_n),
    .fifo_clk         (fast_clk),
    .fifo_count       (10'd0)
  );

  // usb pad registers: inputs on usb_clk, outputs on usb_clk_launch held idle by the board reset
  logic       usb_rd_pad      = 1'b1;
  logic       usb_wr_pad      = 1'b1;
  logic       usb_oe_pad      = 1'b1;
  logic [7:0] usb_out_pad     = 8'hFF;
  logic       usb_release_pad = 1'b1;
  logic [7:0] usb_pin;

  always @(posedge usb_clk_launch or negedge board_rst_n)
    if (!board_rst_n) begin
      usb_rd_pad      <= 1'b1;
      usb_wr_pad      <= 1'b1;
      usb_oe_pad      <= 1'b1;
      usb_out_pad     <= 8'hFF;
      usb_release_pad <= 1'b1;
    end else begin
      usb_rd_pad      <= usb_rd_n;
      usb_wr_pad      <= usb_wr_n;
      usb_oe_pad      <= usb_oe_n;
      usb_out_pad     <= usb_d_out;
      usb_release_pad <= ~usb_d_oe;
    end

  logic       chip_rxf_n  = 1'b1;
  logic       chip_txe_n  = 1'b0;
  logic       chip_drive  = 1'b0;
  logic [7:0] chip_data   = 8'hFF;

  always @(posedge usb_clk) begin
    usb_rxf_n <= chip_rxf_n;
    usb_txe_n <= chip_txe_n;
    usb_d_in  <= usb_pin;
  end

  // usb fifo chip: strobes and data reach it after the board delay, its outputs change t_co after its edge
  logic       pin_rd_n    = 1'b1;
  logic       pin_wr_n    = 1'b1;
  logic       pin_oe_n    = 1'b1;
  logic [7:0] pin_data    = 8'hFF;
  logic       pin_driven  = 1'b0;

  always @(usb_rd_pad, usb_wr_pad, usb_oe_pad, usb_out_pad, usb_release_pad) begin
    pin_rd_n   <= #(USB_OUTPUT_DELAY_PS) usb_rd_pad;
    pin_wr_n   <= #(USB_OUTPUT_DELAY_PS) usb_wr_pad;
    pin_oe_n   <= #(USB_OUTPUT_DELAY_PS) usb_oe_pad;
    pin_data   <= #(USB_OUTPUT_DELAY_PS) usb_out_pad;
    pin_driven <= #(USB_OUTPUT_DELAY_PS) !usb_release_pad;
  end

  assign usb_pin = !usb_release_pad ? usb_out_pad : chip_drive ? chip_data : 8'hFF;

  always @(pin_driven, chip_drive)
    if (pin_driven && chip_drive)
      fail("usb_d driven by the chip and the FPGA");

  // host commands waiting in the chip's receive fifo
  logic [7:0] receive_fifo [$];

  function automatic void send_trace_read(int first);
    logic [31:0] field = 32'(first);
    receive_fifo.push_back(8'h03);
    for (int k = 3; k >= 0; k--)
      receive_fifo.push_back(field[8 * k +: 8]);
    receive_fifo.push_back(8'(READ_RECORDS >> 8));
    receive_fifo.push_back(8'(READ_RECORDS));
  endfunction

  // the record that the sdram model's fill pattern gives ring index, word k at bank index[8:7],
  // row index[21:9] and column 4 index[6:0] + k
  function automatic logic [63:0] fill_record(int index);
    logic [63:0] value;
    for (int beat = 0; beat < 4; beat++) begin
      longint key = longint'((index >> 7) & 3) << 22 | longint'((index >> 9) & 16'h1FFF) << 9
                    | longint'(4 * (index & 127) + beat);
      value[16 * beat +: 16] = 16'((key * 40503) >> 8);
    end
    return value;
  endfunction

  // responses as the chip takes them
  longint edge_index = 0;
  int     response_number = 0;
  int     response_bytes = 0;
  int     byte_total = 0;
  longint response_first_edge;
  longint run_first_edge;
  longint run_last_edge;
  time    run_first_time;
  time    run_last_time;
  time    last_take_time = 0;
  int     slowest = 0;
  int     slowest_read = -1;
  int     over_limit = 0;
  logic [63:0] expected;
  bit     done = 1'b0;

  function automatic logic [7:0] expected_byte(int read, int position);
    if (position == 0)
      return 8'h83;
    if (position == 1)
      return 8'h00;
    if ((position - 2) % 8 == 0)
      expected = fill_record((first_read + read) * READ_RECORDS + (position - 2) / 8);
    return expected[8 * (7 - (position - 2) % 8) +: 8];
  endfunction

  task automatic take_byte(logic [7:0] data);
    logic [7:0] wanted;

    if (response_number >= reads) begin
      fail($sformatf("byte %02x after the last response", data));
      return;
    end
    wanted = expected_byte(response_number, response_bytes);
    if (data !== wanted) begin
      mismatches++;
      if (mismatches <= 10)
        $display("%0t FAIL read %0d byte %0d: %02x, expected %02x", $time, first_read + response_number,
                 response_bytes, data, wanted);
    end
    if (response_bytes == 0) begin
      response_first_edge = edge_index;
      if (response_number == 0) begin
        run_first_edge = edge_index;
        run_first_time = $time;
      end
    end
    response_bytes++;
    byte_total++;
    last_take_time = $time;
    if (response_bytes == RESPONSE_SIZE) begin
      int cycles = int'(edge_index - response_first_edge);
      if (cycles > slowest) begin
        slowest = cycles;
        slowest_read = first_read + response_number;
      end
      if (cycles > CYCLE_LIMIT)
        over_limit++;
      run_last_edge = edge_index;
      run_last_time = $time;
      response_number++;
      response_bytes = 0;
      if (response_number < reads)
        send_trace_read((first_read + response_number) * READ_RECORDS);
      else
        done = 1'b1;
    end
  endtask

  task automatic update_chip(logic rxf_n, logic drive, logic [7:0] data);
    #(USB_TCO_PS);
    chip_rxf_n = rxf_n;
    chip_drive = drive;
    chip_data  = data;
  endtask

  always @(posedge chip_clk) begin
    logic rd_n, wr_n, oe_n, driven;
    logic [7:0] data;

    rd_n   = pin_rd_n;
    wr_n   = pin_wr_n;
    oe_n   = pin_oe_n;
    driven = pin_driven;
    data   = pin_data;
    edge_index++;

    if (rd_n === 1'b0 && oe_n !== 1'b0)
      fail("RD# low with OE# high");
    if (rd_n === 1'b0 && oe_n === 1'b0 && !chip_rxf_n)
      void'(receive_fifo.pop_front());
    if (wr_n === 1'b0 && !chip_txe_n) begin
      if (driven !== 1'b1 || $isunknown(data))
        fail("byte written from an undriven bus");
      take_byte(data);
    end

    fork
      update_chip(receive_fifo.size() == 0, oe_n === 1'b0, receive_fifo.size() != 0 ? receive_fifo[0] : 8'hFF);
    join_none
  end

  // run
  initial begin
    real    span_ns;
    longint run_cycles;

    if (!$value$plusargs("reads=%d", reads))
      reads = RING_RECORDS / READ_RECORDS;
    if (!$value$plusargs("first_read=%d", first_read))
      first_read = 0;
    if (reads < 1 || first_read < 0 || first_read + reads > RING_RECORDS / READ_RECORDS)
      $fatal(1, "+reads=%0d and +first_read=%0d do not fit the ring", reads, first_read);
    u_sdram.fill_unwritten = 1'b1;

    #(START_PS);
    send_trace_read(first_read * READ_RECORDS);
    while (!done) begin
      #(STALL_PS);
      if (!done && $time - last_take_time > STALL_PS) begin
        fail($sformatf("no byte taken for %0d us, read %0d stopped after %0d of %0d bytes", STALL_PS / 1_000_000,
                       first_read + response_number, response_bytes, RESPONSE_SIZE));
        break;
      end
    end
    #(2_000_000);
    u_sdram.finish($time);

    // results
    verdict(response_number == reads && byte_total == reads * RESPONSE_SIZE,
            $sformatf("lengths: %0d responses of %0d bytes expected, %0d whole, %0d bytes taken", reads,
                      RESPONSE_SIZE, response_number, byte_total));
    verdict(mismatches == 0, $sformatf("records: %0d records from index %0d, %0d bytes differ from the header or the fill pattern",
                                       reads * READ_RECORDS, first_read * READ_RECORDS, mismatches));
    verdict(response_number == reads && over_limit == 0,
            $sformatf("read_limit: %0d whole reads, the slowest %0d usb cycles (from index %0d), limit %0d, %0d reads over it",
                      response_number, slowest, slowest_read * READ_RECORDS, CYCLE_LIMIT, over_limit));
    verdict(u_sdram.errors == 0 && u_sdram.checks > 0,
            $sformatf("sdram_model: %0d errors in %0d checks", u_sdram.errors, u_sdram.checks));
    if (response_number > 0) begin
      run_cycles = run_last_edge - run_first_edge;
      span_ns = real'(run_last_time - run_first_time) / 1000.0;
      $display("figure: %0d reads, %0d bytes from the first take of the first read to the last take of the last in %0d usb cycles, %.3f ms, %.2f MB/s",
               response_number, response_number * RESPONSE_SIZE, run_cycles, span_ns / 1e6,
               real'(response_number * RESPONSE_SIZE) * 1000.0 / span_ns);
      $display("figure: usb cycles at %.0f MHz give %.3f ms", USB_MHZ, real'(run_cycles) / USB_MHZ / 1000.0);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
