`timescale 1ns/1ps

module tb_mac_gate;
  import parser_pkg::*;

  localparam int MAX_FRAMES = 16384;
  localparam int MAX_STOPS  = 4096;
  localparam int STAMP_RANGE = 20;
  // the receive side learns of a stop or a reopen within this, through the admit handshake
  localparam real ADMIT_NS = 600.0;
  localparam real CLOSE_LIMIT_NS = 40000.0;

  logic         clk = 1'b0;
  logic         rx_clk = 1'b0;
  logic         tx_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic         tx_rst_n = 1'b0;
  logic         enable = 1'b1;
  logic         port_down = 1'b0;
  logic [4:0]   rx_rise = '0;
  logic [4:0]   rx_fall = '0;
  logic [4:0]   tx_rise;
  logic [4:0]   tx_fall;
  stamp_t       stamp_count = '0;
  stamp_t       stamp_gray;
  logic         bw_valid;
  logic         bw_ready;
  bridge_word_t bw;
  mac_events_t  events;
  logic         lane_idle;
  logic         unit_run;
  logic         unit_clocked;
  logic         stopping;
  logic         lane_clk;

  int  seed;
  int  frame_total;
  real rx_half_ns;

  always #10 clk = ~clk;
  always #4 tx_clk = ~tx_clk;

  initial begin
    #(1.0 + $urandom_range(7000) / 1000.0);
    forever #(rx_half_ns) rx_clk = ~rx_clk;
  end

  always_ff @(posedge tx_clk)
    stamp_count <= stamp_count + 1'b1;

  assign stamp_gray = stamp_count ^ (stamp_count >> 1);

  // PAUSE at a low fill, so that a stall of a few microseconds sends one
  mac_port #(.PORT(0)) dut (
    .clk(clk), .enable(enable), .rst_n(rst_n), .rx_clk(rx_clk), .rx_rst_n(rx_rst_n),
    .tx_clk(tx_clk), .tx_rst_n(tx_rst_n), .rx_rise(rx_rise), .rx_fall(rx_fall), .tx_rise(tx_rise),
    .tx_fall(tx_fall), .stamp_gray(stamp_gray), .port_down(port_down), .pause_quanta(16'h0100),
    .pause_high(13'd1024), .pause_low(13'd256), .mac_address(48'h020000000000), .lane_idle(lane_idle),
    .bw_valid(bw_valid), .bw_ready(bw_ready), .bw(bw), .events(events), .unit_run(unit_run),
    .unit_clocked(unit_clocked), .stopping(stopping)
  );

  // the lane runs on the port's gate
  cell_clock_gate u_lane_gate (.clk(clk), .enable(unit_run), .test_enable(1'b0), .gated_clk(lane_clk));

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
    bit         bad_fcs;
    stamp_t     sfd_stamp;
    real        sfd_ns;
    bit         on_wire;
    bit         delivered;
  endclass

  sent_frame frames [MAX_FRAMES];
  int        frames_sent;

  function automatic sent_frame make_frame();
    sent_frame f = new;
    int size = chance(60) ? $urandom_range(120, 64) : $urandom_range(1518, 64);
    logic [31:0] crc = '1;
    for (int i = 0; i < size - 4; i++) begin
      logic [7:0] value = i < 6 ? (i == 0 ? 8'h02 : 8'h00) : 8'($urandom);
      f.bytes.push_back(value);
      crc = crc_step(crc, value);
    end
    crc = ~crc;
    f.bad_fcs = chance(5);
    if (f.bad_fcs)
      crc[3] = !crc[3];
    for (int i = 0; i < 4; i++)
      f.bytes.push_back(crc[8*i +: 8]);
    if (chance(5))
      f.er_at = $urandom_range(size - 1);
    return f;
  endfunction

  // receive pins, one byte per receive cycle, changed away from the sampling edge
  int  lost_sent;
  bit  quiet_request;
  bit  quiet;
  bit  traffic_done;
  real next_sfd_ns;
  real next_end_ns;
  real next_lost_ns;
  event announce;
  event announce_lost;

  task automatic send_byte(input logic [7:0] value, input bit dv, input bit er);
    @(negedge rx_clk);
    rx_rise <= {dv, value[3:0]};
    rx_fall <= {dv ^ er, value[7:4]};
  endtask

  // Every start is announced one gap ahead with its sfd and end times, so the stop thread can
  // place its write at any offset around them. One start in ten is garbled into a lost start.
  initial begin : phy
    real byte_ns;
    wait (rst_n);
    #2000;
    byte_ns = 2.0 * rx_half_ns;
    for (int k = 0; k < frame_total; k++) begin
      automatic sent_frame f = frames[k];
      if (quiet_request) begin
        quiet = 1'b1;
        wait (!quiet_request);
        quiet = 1'b0;
      end
      if (chance(10)) begin
        next_lost_ns = $realtime + byte_ns * 44.0;
        -> announce_lost;
        for (int i = 0; i < 40; i++)
          send_byte(8'h00, 1'b0, 1'b0);
        for (int i = 0; i < 3; i++)
          send_byte(8'h55, 1'b1, 1'b0);
        send_byte(8'h12, 1'b1, 1'b0);
        send_byte(8'h00, 1'b0, 1'b0);
        lost_sent++;
      end
      next_sfd_ns = $realtime + byte_ns * (28 + 8);
      next_end_ns = next_sfd_ns + byte_ns * f.bytes.size();
      -> announce;
      for (int i = 0; i < 28; i++)
        send_byte(8'h00, 1'b0, 1'b0);
      for (int i = 0; i < 7; i++)
        send_byte(8'h55, 1'b1, 1'b0);
      send_byte(8'hD5, 1'b1, 1'b0);
      f.sfd_stamp = stamp_count;
      f.sfd_ns    = $realtime;
      f.on_wire   = 1'b1;
      frames_sent = k + 1;
      for (int i = 0; i < f.bytes.size(); i++)
        send_byte(f.bytes[i], 1'b1, i == f.er_at);
      for (int i = 0; i < 12; i++)
        send_byte(8'h00, 1'b0, 1'b0);
    end
    send_byte(8'h00, 1'b0, 1'b0);
    traffic_done = 1'b1;
  end

  // stop windows, from the write that clears the bit to the write that sets it
  real stop_ns [MAX_STOPS];
  real open_ns [MAX_STOPS];
  int  stops;
  int  kinds [8];
  bit  stall;
  int  closures;
  int  cancels_kept;

  task automatic clear_bit();
    @(posedge clk);
    enable <= 1'b0;
    stop_ns[stops] = $realtime;
  endtask

  task automatic set_bit();
    @(posedge clk);
    enable <= 1'b1;
    open_ns[stops] = $realtime;
    stops++;
  endtask

  task automatic wait_closed(string what);
    real started = $realtime;
    while (unit_run && $realtime - started < CLOSE_LIMIT_NS)
      @(posedge clk);
    check(!unit_run, $sformatf("stop %0d (%s) never closed the gate", stops, what));
    closures += int'(!unit_run);
  endtask

  task automatic hold_closed();
    repeat ($urandom_range(150, 10)) @(posedge clk);
  endtask

  task automatic quiet_line();
    quiet_request = 1'b1;
    wait (quiet || traffic_done);
    #300;
  endtask

  // One stop at a time, each stepping its write across the point of its kind: the sfd, the end of
  // the frame on the pins (and with it the last data word in the core), a lost start, the PAUSE
  // toggle after the fill passes the high mark, a cancel, and the port going down or its receive
  // domain reset while stopping and while closed.
  initial begin : stopper
    int trial;
    int offset;
    wait (rst_n);
    #4000;
    while (!traffic_done && stops < MAX_STOPS - 1) begin
      automatic int kind = trial % 8;
      trial++;
      repeat ($urandom_range(300, 20)) @(posedge clk);
      if (traffic_done)
        break;
      kinds[kind]++;
      if ($test$plusargs("trace"))
        $display("%0t stop %0d kind %0d lost %0d-%0d drops %0d sent %0d delivered %0d", $time, stops, kind, lost_events, lost_sent, drop_events, frames_sent, whole);
      case (kind)
        0, 1: begin
          offset = (trial / 8) % 25 - 12;
          @(announce);
          #((kind == 0 ? next_sfd_ns : next_end_ns) - $realtime + 20.0 * offset);
          clear_bit();
          wait_closed(kind == 0 ? "sfd" : "end");
          hold_closed();
          set_bit();
        end
        2: begin
          offset = (trial / 8) % 20 - 10;
          @(announce_lost);
          #(next_lost_ns - $realtime + 20.0 * offset);
          clear_bit();
          wait_closed("lost start");
          hold_closed();
          set_bit();
        end
        3: begin
          offset = (trial / 8) % 40;
          stall = 1'b1;
          wait (dut.xoff);
          repeat (offset) @(posedge clk);
          clear_bit();
          repeat ($urandom_range(100, 20)) @(posedge clk);
          stall = 1'b0;
          wait_closed("pause");
          hold_closed();
          set_bit();
        end
        4: begin
          // a cancel, the bit set again one to four cycles later
          clear_bit();
          repeat ($urandom_range(3)) @(posedge clk);
          cancels_kept += int'(unit_run);
          set_bit();
        end
        5, 6: begin
          // down (5) or receive reset (6), while stopping or once closed
          automatic bit closed_first = chance(50);
          quiet_line();
          clear_bit();
          if (closed_first)
            wait_closed("down");
          else
            repeat ($urandom_range(6)) @(posedge clk);
          if (kind == 5)
            port_down <= 1'b1;
          else
            rx_rst_n <= 1'b0;
          #($urandom_range(3000, 500));
          port_down <= 1'b0;
          rx_rst_n  <= 1'b1;
          wait_closed(kind == 5 ? "down" : "receive reset");
          // the line comes back with the gate closed, and its frames are counted as dropped
          #500;
          quiet_request = 1'b0;
          #($urandom_range(6000, 2000));
          set_bit();
        end
        default: begin
          // a plain stop at a random point
          clear_bit();
          wait_closed("random");
          hold_closed();
          set_bit();
        end
      endcase
    end
  end

  function automatic bit in_stop(real at_ns, real margin_ns);
    for (int s = 0; s < stops; s++)
      if (stop_ns[s] <= at_ns && at_ns <= open_ns[s] + margin_ns)
        return 1'b1;
    return !enable && stop_ns[stops] <= at_ns;
  endfunction

  function automatic bit surely_stopped(real at_ns);
    for (int s = 0; s < stops; s++)
      if (stop_ns[s] + ADMIT_NS <= at_ns && at_ns <= open_ns[s])
        return 1'b1;
    return 1'b0;
  endfunction

  // lane side: a frame in the lane until its end word, then in flight until a credit comes back
  int          in_flight;
  bit          got_open;
  int          credit_due [$];
  logic        credit;
  longint      core_cycles;

  logic        ready = 1'b0;

  always @(posedge lane_clk)
    ready <= !stall && chance(85);

  assign bw_ready  = ready;
  assign lane_idle = !got_open && in_flight == 0;

  always @(posedge clk)
    core_cycles++;

  // credits come 3 to 40 cycles after a frame ends, one per cycle, on the core clock
  always @(posedge clk) begin
    credit <= 1'b0;
    if (credit_due.size() > 0 && credit_due[0] <= core_cycles) begin
      void'(credit_due.pop_front());
      credit <= 1'b1;
    end
  end

  int          next_frame;
  logic [7:0]  got [$];
  stamp_t      got_stamp;
  int          whole;
  int          dropped_seen;
  int          status_ok;
  int          status_fcs;
  int          status_rx_errors;

  function automatic void finish_frame(end_status_t status);
    int index = -1;
    sent_frame f;
    for (int k = next_frame; k < frames_sent; k++) begin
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
    for (int k = next_frame; k < index; k++) begin
      check(in_stop(frames[k].sfd_ns, ADMIT_NS),
            $sformatf("frame %0d lost with no stop near its sfd at %0.0f ns", k, frames[k].sfd_ns));
      dropped_seen++;
    end
    next_frame = index + 1;
    f = frames[index];
    f.delivered = 1'b1;
    whole++;
    check(!surely_stopped(f.sfd_ns), $sformatf("frame %0d admitted with its sfd at %0.0f ns inside a stop", index,
                                               f.sfd_ns));
    check(got.size() == f.bytes.size() - 4, $sformatf("frame %0d: %0d bytes delivered of %0d", index, got.size(),
                                                    f.bytes.size()));
    for (int i = 0; i < got.size() && i < f.bytes.size(); i++)
      if (got[i] !== f.bytes[i]) begin
        check(1'b0, $sformatf("frame %0d: byte %0d differs", index, i));
        break;
      end
    check(int'(status.length) == f.bytes.size() && !status.abort && !status.giant &&
          status.fcs_error == f.bad_fcs && status.rx_error == (f.er_at >= 0),
          $sformatf("frame %0d: status %p", index, status));
    status_ok        += int'(!status.abort && !status.rx_error && !status.giant && !status.fcs_error);
    status_fcs       += int'(status.fcs_error);
    status_rx_errors += int'(status.rx_error);
  endfunction

  always @(posedge lane_clk)
    if (rst_n) begin
      if (bw_valid && bw_ready) begin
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
          in_flight++;
          credit_due.push_back(core_cycles + $urandom_range(40, 3));
        end
      end
      if (credit)
        in_flight--;
    end

  // events: the gated ones counted where unit_clocked qualifies them, the rest on the core clock
  int frame_ok_events;
  int fcs_events;
  int rx_error_events;
  int other_gated_events;
  int lost_events;
  int drop_events;
  int pause_events;
  int zero_events;
  int held_cycles;

  always @(posedge clk)
    if (rst_n) begin
      if (unit_clocked) begin
        frame_ok_events    += int'(events.frame_ok);
        fcs_events         += int'(events.fcs_error);
        rx_error_events    += int'(events.rx_error);
        other_gated_events += int'(events.giant) + int'(events.abort) + int'(events.admission_drop);
      end else if (events.frame_ok || events.fcs_error || events.rx_error || events.giant || events.abort ||
                   events.admission_drop) begin
        held_cycles++;
      end
      lost_events  += int'(events.lost_start);
      drop_events  += int'(events.disabled_drop);
      pause_events += int'(events.pause_sent);
      zero_events  += int'(events.zero_pause_sent);
    end

  // PAUSE frames at the transmit side
  // Changes are counted only out of reset. The toggles start from a random value and their reset
  // clears them at time zero, which would count as a PAUSE frame that was never sent.
  int   pause_toggles;
  int   zero_toggles;
  logic pause_last = 1'b0;
  logic zero_last = 1'b0;

  always @(posedge tx_clk) begin
    if (rst_n) begin
      pause_toggles += int'(dut.pause_toggle != pause_last);
      zero_toggles  += int'(dut.zero_toggle != zero_last);
    end
    pause_last <= dut.pause_toggle;
    zero_last  <= dut.zero_toggle;
  end

  // gate rules
  logic enable_seen = 1'b1;
  logic run_seen = 1'b1;
  int   run_falls;

  always @(posedge clk)
    if (rst_n) begin
      check(!enable_seen || unit_run, "unit_run low in the cycle after the bit was set");
      check(unit_clocked == run_seen, "unit_clocked is not unit_run one cycle late");
      check(stopping == (!enable && unit_run), "stopping differs from a cleared bit with the gate open");
      run_falls   += int'(run_seen && !unit_run);
      enable_seen <= enable;
      run_seen    <= unit_run;
    end

  port_gate_checks #(.PORT(0), .COUNTED(1'b0)) u_gate_check (
    .clk              (clk),
    .rst_n            (rst_n),
    .gate_enable      (unit_run),
    .lane_gate_enable (unit_run),
    .gated_events     (7'd0),
    .counted_events   (7'd0),
    .in_flight        (7'(in_flight)),
    .fifo_empty       (!dut.link_enable || dut.write_gray == dut.read_gray),
    .credit           (credit),
    .bw_valid         (bw_valid)
  );

  initial begin
    int skew;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("frames=%d", frame_total))
      frame_total = 3000;
    void'($urandom(seed));
    skew = $urandom_range(2000);
    rx_half_ns = 4.0 * (1.0 + (skew - 1000) / 4000000.0);
    for (int k = 0; k < frame_total; k++)
      frames[k] = make_frame();

    repeat (4) @(posedge clk);
    tx_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    wait (traffic_done);
    wait (enable);
    #30000;

    for (int k = next_frame; k < frames_sent; k++) begin
      check(in_stop(frames[k].sfd_ns, ADMIT_NS), $sformatf("frame %0d lost with no stop near its sfd", k));
      dropped_seen++;
    end
    check(whole + drop_events == frames_sent,
          $sformatf("%0d frames sent, %0d delivered and %0d counted as dropped while disabled", frames_sent, whole,
                    drop_events));
    check(lost_events == lost_sent, $sformatf("%0d lost-start events for %0d lost starts", lost_events, lost_sent));
    check(frame_ok_events == status_ok, $sformatf("%0d frame_ok events for %0d good frames", frame_ok_events,
                                                  status_ok));
    check(fcs_events == status_fcs, $sformatf("%0d fcs_error events for %0d frames", fcs_events, status_fcs));
    check(rx_error_events == status_rx_errors, $sformatf("%0d rx_error events for %0d frames", rx_error_events,
                                                         status_rx_errors));
    check(other_gated_events == 0, $sformatf("%0d giant, abort or admission_drop events", other_gated_events));
    check(pause_events == pause_toggles && zero_events == zero_toggles,
          $sformatf("%0d/%0d PAUSE events for %0d/%0d PAUSE frames sent", pause_events, zero_events, pause_toggles,
                    zero_toggles));
    check(pause_toggles > 0 && drop_events > 0 && closures > 0, "no PAUSE, drop or closure reached");
    check(unit_run && in_flight == 0, "gate closed or frames in flight at the end");

    $display("frames %0d delivered %0d dropped while disabled %0d lost starts %0d stops %0d closures %0d gate falls %0d cancels with the gate open %0d of %0d PAUSE %0d/%0d held event cycles %0d",
             frames_sent, whole, drop_events, lost_events, stops, closures, run_falls, cancels_kept, kinds[4],
             pause_toggles, zero_toggles, held_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
