`timescale 1ns/1ps

module tb_mac_fifo_full;
  import parser_pkg::*;

  localparam int MAX_FRAMES   = 16384;
  localparam int MAX_GATES    = 4096;
  localparam int STAMP_RANGE  = 20;
  // the core side drains the fifo and the receive side sees its room again well within this
  localparam real RECOVERY_NS = 1000.0;

  logic         clk = 1'b0;
  logic         rx_clk = 1'b0;
  logic         tx_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic         tx_rst_n = 1'b0;
  logic         gate_enable = 1'b1;
  logic [4:0]   rx_rise = '0;
  logic [4:0]   rx_fall = '0;
  logic [4:0]   tx_rise;
  logic [4:0]   tx_fall;
  stamp_t       stamp_count = '0;
  stamp_t       stamp_gray;
  logic         bw_valid;
  logic         bw_ready = 1'b0;
  bridge_word_t bw;
  mac_events_t  events;
  logic         lane_clk;

  int  seed;
  int  frame_total;
  int  skew;
  real rx_half_ns;

  always #10 clk = ~clk;
  always #4 tx_clk = ~tx_clk;

  // receive clock a few hundred ppm off the core, so the two drift through every phase
  initial begin
    #(1.0 + $urandom_range(7000) / 1000.0);
    forever #(rx_half_ns) rx_clk = ~rx_clk;
  end

  always_ff @(posedge tx_clk)
    stamp_count <= stamp_count + 1'b1;

  assign stamp_gray = stamp_count ^ (stamp_count >> 1);

  logic         unit_run;
  logic         unit_clocked;
  logic         stopping;

  mac_port #(.PORT(0)) dut (
    .clk(clk), .enable(1'b1), .rst_n(rst_n), .rx_clk(rx_clk), .rx_rst_n(rx_rst_n),
    .tx_clk(tx_clk), .tx_rst_n(tx_rst_n), .rx_rise(rx_rise), .rx_fall(rx_fall), .tx_rise(tx_rise),
    .tx_fall(tx_fall), .stamp_gray(stamp_gray), .port_down(1'b0), .pause_quanta(16'hFFFF),
    .pause_high(13'd3072), .pause_low(13'd1024), .mac_address(48'h020000000000), .lane_idle(1'b1),
    .bw_valid(bw_valid), .bw_ready(bw_ready), .bw(bw), .events(events), .unit_run(unit_run),
    .unit_clocked(unit_clocked), .stopping(stopping)
  );

  // No register setting can fill the crossing fifo, because the port gate closes only once the
  // receive side admits nothing. The bench stops the core side as a stuck gate would instead: the
  // unit clock is held low and the fifo reads as empty, so that nothing is taken from it. Both
  // change while clk is low, where the gate cell's latch would take its enable.
  always @(negedge clk)
    if (!gate_enable) begin
      force dut.unit_clk = 1'b0;
      force dut.u_buffer.fifo_empty = 1'b1;
    end else begin
      release dut.unit_clk;
      release dut.u_buffer.fifo_empty;
    end

  // the lane runs on the same gate
  cell_clock_gate u_lane_gate (.clk(clk), .enable(gate_enable), .test_enable(1'b0), .gated_clk(lane_clk));

  longint passed;
  longint failed;

  function automatic void check(input bit ok, input string what);
    if (ok)
      passed++;
    else begin
      failed++;
      if (failed <= 20)
        $display("FAIL %0t ns: %s", $time, what);
    end
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [7:0] data);
    for (int i = 0; i < 8; i++)
      crc = (crc >> 1) ^ ((crc[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return crc;
  endfunction

  // sent frames
  class sent_frame;
    logic [7:0] bytes [$];
    int         er_at = -1;
    int         gap;
    stamp_t     sfd_stamp;
    real        sfd_ns;
    real        end_ns;
    bit         on_wire;
    bit         matched;
  endclass

  sent_frame frames [MAX_FRAMES];
  int        frames_made;

  function automatic sent_frame make_frame();
    sent_frame f = new;
    int size;
    logic [31:0] crc = '1;
    if (chance(4))
      size = $urandom_range(2010, 1990);
    else if (chance(15))
      size = $urandom_range(200, 64);
    else
      size = $urandom_range(1518, 64);
    for (int i = 0; i < size - 4; i++) begin
      logic [7:0] value = i < 6 ? (i == 0 ? 8'h02 : 8'h00) : 8'($urandom);
      f.bytes.push_back(value);
      crc = crc_step(crc, value);
    end
    crc = ~crc;
    for (int i = 0; i < 4; i++)
      f.bytes.push_back(crc[8*i +: 8]);
    if (chance(10))
      f.er_at = $urandom_range(size - 1);
    f.gap = chance(70) ? 12 : $urandom_range(60, 12);
    return f;
  endfunction

  // receive pins, one byte per receive cycle, changed away from the sampling edge
  int wire_frame = -1;
  int wire_byte;
  bit traffic_done;

  task automatic send_byte(input logic [7:0] value, input bit dv, input bit er);
    @(negedge rx_clk);
    rx_rise <= {dv, value[3:0]};
    rx_fall <= {dv ^ er, value[7:4]};
  endtask

  initial begin : phy
    wait (rst_n);
    #2000;
    for (int k = 0; k < frame_total; k++) begin
      automatic sent_frame f = frames[k];
      wire_frame = k;
      wire_byte  = -1;
      for (int i = 0; i < f.gap; i++)
        send_byte(8'h00, 1'b0, 1'b0);
      for (int i = 0; i < 7; i++)
        send_byte(8'h55, 1'b1, 1'b0);
      send_byte(8'hD5, 1'b1, 1'b0);
      f.sfd_stamp = stamp_count;
      f.sfd_ns    = $realtime;
      f.on_wire   = 1'b1;
      for (int i = 0; i < f.bytes.size(); i++) begin
        wire_byte = i;
        send_byte(f.bytes[i], 1'b1, i == f.er_at);
      end
      f.end_ns = $realtime;
    end
    send_byte(8'h00, 1'b0, 1'b0);
    wire_frame   = -1;
    traffic_done = 1'b1;
  end

  // gate, closed at random times for 0.1 to 4 us. While it is closed, an RX_ER is often put a
  // little ahead of where the fifo will fill, so that both sides of the rx_error rule are reached.
  real gate_close [MAX_GATES];
  real gate_open [MAX_GATES];
  int  gates;

  initial begin : gate
    wait (rst_n);
    #4000;
    while (!traffic_done && gates < MAX_GATES) begin
      repeat ($urandom_range(1250, 150)) @(posedge clk);
      gate_enable <= 1'b0;
      gate_close[gates] = $realtime;
      if (wire_frame >= 0 && wire_byte >= 0 && chance(60)) begin
        automatic sent_frame f = frames[wire_frame];
        automatic int at = wire_byte + $urandom_range(80, 44);
        if (f.er_at < 0 && at < f.bytes.size())
          f.er_at = at;
      end
      repeat ($urandom_range(200, 5)) @(posedge clk);
      gate_enable <= 1'b1;
      gate_open[gates] = $realtime;
      gates++;
    end
  end

  function automatic bit gated_through(real from_ns, real to_ns);
    for (int g = 0; g < gates; g++)
      if (gate_close[g] <= from_ns && to_ns <= gate_open[g])
        return 1'b1;
    return !gate_enable && gate_close[gates] <= from_ns;
  endfunction

  function automatic bit near_gate(real from_ns, real to_ns);
    for (int g = 0; g < gates; g++)
      if (from_ns <= gate_open[g] + RECOVERY_NS && gate_close[g] <= to_ns)
        return 1'b1;
    return !gate_enable && gate_close[gates] <= to_ns;
  endfunction

  // lane side
  always_ff @(posedge lane_clk)
    bw_ready <= chance(75);

  int          next_frame;
  logic [7:0]  got [$];
  stamp_t      got_stamp;
  bit          got_open;
  int          whole;
  int          cut;
  int          cut_runts;
  int          cut_short;
  int          cut_long;
  int          lost;
  int          error_inside;
  int          error_outside;
  int          aborts_seen;
  int          cut_shortest = 1 << 30;
  int          cut_longest;
  int          gated_start_cuts;
  int          gated_start_longest;
  int          status_ok;
  int          status_rx_errors;
  int          status_giants;

  function automatic void finish_frame(end_status_t status);
    int index = -1;
    sent_frame f;
    int delivered = got.size();

    for (int k = next_frame; k < frames_made && frames[k].on_wire; k++) begin
      int offset = int'(signed'(got_stamp - frames[k].sfd_stamp));
      if (offset >= -STAMP_RANGE && offset <= STAMP_RANGE) begin
        index = k;
        break;
      end
    end
    if (index < 0) begin
      check(1'b0, $sformatf("frame with stamp %0d matches no frame sent", got_stamp));
      return;
    end

    // frames skipped on the way were discarded whole, which only a full fifo may do
    for (int k = next_frame; k < index; k++) begin
      check(near_gate(frames[k].sfd_ns, frames[k].sfd_ns),
            $sformatf("frame %0d lost with no gate near its sfd at %0.0f ns", k, frames[k].sfd_ns));
      lost++;
    end
    next_frame = index + 1;
    f = frames[index];
    f.matched = 1'b1;

    for (int i = 0; i < delivered; i++)
      if (i >= f.bytes.size() || got[i] !== f.bytes[i]) begin
        check(1'b0, $sformatf("frame %0d: byte %0d differs", index, i));
        break;
      end

    status_ok        += int'(!status.abort && !status.rx_error && !status.giant && !status.fcs_error);
    status_rx_errors += int'(status.rx_error);
    status_giants    += int'(status.giant);

    if (status.abort) begin
      cut++;
      if (delivered < 60)
        cut_runts++;
      if (delivered < WINDOW_BYTES)
        cut_short++;
      else
        cut_long++;
      if (delivered < cut_shortest)
        cut_shortest = delivered;
      if (delivered > cut_longest)
        cut_longest = delivered;
      // a frame that found the core stopped at its sfd and was cut before it restarted
      if (gated_through(f.sfd_ns, f.sfd_ns + 8.0 * (delivered + 8))) begin
        gated_start_cuts++;
        if (delivered > gated_start_longest)
          gated_start_longest = delivered;
      end
      if (f.er_at >= delivered + 3 && f.er_at <= delivered + 6)
        error_inside++;
      if (f.er_at == delivered + 7)
        error_outside++;
      // the rest of a cut frame may still be on the line
      check(near_gate(f.sfd_ns, f.end_ns > 0.0 ? f.end_ns : $realtime),
            $sformatf("frame %0d aborted with no gate during it", index));
      check(delivered % 4 == 0, $sformatf("frame %0d: aborted after %0d bytes, not whole words", index, delivered));
      check(delivered + 7 < f.bytes.size() && delivered + 7 < MAX_FRAME,
            $sformatf("frame %0d of %0d bytes: aborted after %0d bytes, past its last word", index,
                      f.bytes.size(), delivered));
      check(int'(status.length) == delivered,
            $sformatf("frame %0d: aborted with length %0d, %0d bytes delivered", index, status.length, delivered));
      check(status.rx_error == (f.er_at >= 0 && f.er_at <= delivered + 6),
            $sformatf("frame %0d: aborted with rx_error %0d, RX_ER at byte %0d, %0d bytes delivered", index,
                      status.rx_error, f.er_at, delivered));
      check(!status.fcs_error && !status.giant,
            $sformatf("frame %0d: aborted with fcs_error %0d giant %0d", index, status.fcs_error, status.giant));
    end else begin
      int size = f.bytes.size();
      int ends = size > MAX_FRAME ? MAX_FRAME : size;
      whole++;
      check(delivered == ends - 4, $sformatf("frame %0d: %0d bytes delivered of %0d", index, delivered, size));
      check(int'(status.length) == ends, $sformatf("frame %0d: length %0d, expected %0d", index, status.length, ends));
      check(status.giant == (size > MAX_FRAME), $sformatf("frame %0d: giant %0d", index, status.giant));
      check(!status.fcs_error, $sformatf("frame %0d: fcs_error", index));
      check(status.rx_error == (f.er_at >= 0 && f.er_at < ends),
            $sformatf("frame %0d: rx_error %0d, RX_ER at byte %0d", index, status.rx_error, f.er_at));
    end
  endfunction

  always @(posedge lane_clk)
    if (rst_n && bw_valid && bw_ready) begin
      if (bw.sof) begin
        check(!got_open, "frame start inside a frame");
        got.delete();
        got_stamp = bw.stamp;
        got_open  = 1'b1;
      end
      check(got_open, "word outside a frame");
      for (int k = 0; k < int'(bw.count); k++)
        got.push_back(bw.data[31 - 8 * k -: 8]);
      if (bw.eof && got_open) begin
        finish_frame(bw.status);
        got_open = 1'b0;
      end
    end

  // events, counted once per cycle of the unit's own clock as the definition reads. Pulses that
  // the gate holds on the ungated clock are counted apart and reported.
  int frame_ok_events;
  int abort_events;
  int rx_error_events;
  int giant_events;
  int other_events;
  int held_event_cycles;

  always @(posedge lane_clk)
    if (rst_n) begin
      frame_ok_events += int'(events.frame_ok);
      abort_events    += int'(events.abort);
      rx_error_events += int'(events.rx_error);
      giant_events    += int'(events.giant);
      other_events    += int'(events.fcs_error) + int'(events.admission_drop);
    end

  // ungated events, counted on the core clock
  always @(posedge clk)
    if (rst_n)
      other_events += int'(events.lost_start) + int'(events.disabled_drop);

  always @(posedge clk)
    if (rst_n && !gate_enable && (events.frame_ok || events.abort || events.rx_error || events.giant))
      held_event_cycles++;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("frames=%d", frame_total))
      frame_total = 2000;
    void'($urandom(seed));
    skew = $urandom_range(2000);
    rx_half_ns = 4.0 * (1.0 + (skew - 1000) / 4000000.0);
    for (int k = 0; k < frame_total; k++)
      frames[k] = make_frame();
    frames_made = frame_total;

    repeat (4) @(posedge clk);
    tx_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    wait (traffic_done);
    #(2 * RECOVERY_NS + 20000);

    for (int k = next_frame; k < frame_total; k++) begin
      check(near_gate(frames[k].sfd_ns, frames[k].sfd_ns),
            $sformatf("frame %0d lost with no gate near its sfd", k));
      lost++;
    end
    check(abort_events == cut, $sformatf("%0d abort events for %0d aborted frames", abort_events, cut));
    check(frame_ok_events == status_ok, $sformatf("%0d frame_ok events for %0d good frames", frame_ok_events,
                                                  status_ok));
    check(rx_error_events == status_rx_errors, $sformatf("%0d rx_error events for %0d frames with rx_error",
                                                         rx_error_events, status_rx_errors));
    check(giant_events == status_giants, $sformatf("%0d giant events for %0d giants", giant_events,
                                                   status_giants));
    check(other_events == 0, $sformatf("%0d fcs_error, admission_drop, lost_start or disabled_drop events",
                                       other_events));
    check(cut_long > 0 && cut_short > 0 && cut_runts > 0,
          $sformatf("cuts not spread: %0d runts, %0d below 256 bytes, %0d at 256 or more", cut_runts, cut_short,
                    cut_long));
    // the fifo alone never holds a frame that is not a runt
    check(gated_start_cuts > 0 && gated_start_longest < 60,
          $sformatf("%0d frames started while gated, up to %0d bytes delivered", gated_start_cuts,
                    gated_start_longest));
    check(error_inside > 0 && error_outside > 0,
          $sformatf("rx_error rule reached %0d times at bytes length + 3 to + 6, %0d at length + 7",
                    error_inside, error_outside));

    $display("frames %0d whole %0d cut %0d (runts %0d, delivered %0d to %0d bytes, started while gated %0d, up to %0d bytes) lost %0d gates %0d rx_error edge %0d/%0d held event cycles %0d",
             frame_total, whole, cut, cut_runts, cut_shortest, cut_longest, gated_start_cuts, gated_start_longest,
             lost, gates, error_inside, error_outside, held_event_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
