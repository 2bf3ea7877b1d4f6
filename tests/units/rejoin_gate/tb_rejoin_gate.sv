`timescale 1ns/1ps

module tb_rejoin_gate;
  import parser_pkg::*;

  localparam int MAX_FRAMES   = 16384;
  localparam int CLOSE_LIMIT  = 3000;
  localparam int ENGINE_DELAY = 160;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic gate_enable = 1'b1;

  always #10 clk = ~clk;

  cycle_t core_cycle = '0;
  longint cycles;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1'b1;
    cycles++;
  end

  // lanes and rejoin, wired as in the core with every port gate open
  logic [7:0]     bw_valid;
  logic [7:0]     bw_ready;
  bridge_word_t   bw [PORTS];
  logic [7:0]     rejoin_open;
  logic           rejoin_run;
  logic           rejoin_clocked;
  logic [7:0]     hf_write;
  window_word_t   hf_word [PORTS];
  logic [7:0]     hf_close;
  window_status_t hf_status [PORTS];
  logic [7:0]     alloc_valid;
  alloc_t         alloc [PORTS];
  logic [7:0]     lane_res_valid;
  parse_result_t  lane_res [PORTS];
  logic [7:0]     lane_res_ready;
  logic [7:0]     lane_end_valid;
  end_record_t    lane_end [PORTS];
  logic [7:0]     credit;
  logic [7:0]     runt_event;
  logic [7:0]     sequence_busy;
  logic [7:0]     lane_idle;
  logic [3:0]     eng_res_valid = '0;
  parse_result_t  eng_res [ENGINES];
  logic [3:0]     eng_res_ready;
  logic [7:0]     result_valid;
  result_t        result [PORTS];
  logic [7:0]     end_valid;
  end_record_t    end_rec [PORTS];
  logic [6:0]     in_flight [8];

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    always_ff @(posedge clk)
      rejoin_open[p] <= gate_enable;

    front_lane #(.PORT(p)) u_lane (
      .clk(clk), .gate_enable(1'b1), .rst_n(rst_n), .core_cycle(core_cycle),
      .bw_valid(bw_valid[p]), .bw_ready(bw_ready[p]), .bw(bw[p]), .hf_slot_free(1'b1),
      .rejoin_open(rejoin_open[p]), .rejoin_run(rejoin_run), .rejoin_clocked(rejoin_clocked),
      .hf_write(hf_write[p]), .hf_word(hf_word[p]), .hf_close(hf_close[p]), .hf_status(hf_status[p]),
      .alloc_valid(alloc_valid[p]), .alloc(alloc[p]), .res_valid(lane_res_valid[p]), .res(lane_res[p]),
      .res_ready(lane_res_ready[p]), .end_valid(lane_end_valid[p]), .end_rec(lane_end[p]),
      .credit(credit[p]), .runt_event(runt_event[p]), .sequence_busy(sequence_busy[p]), .idle(lane_idle[p])
    );

    assign in_flight[p] = u_lane.in_flight;
  end

  rejoin u_rejoin (
    .clk(clk), .gate_enable(gate_enable), .rst_n(rst_n), .core_cycle(core_cycle), .run(rejoin_run),
    .clocked(rejoin_clocked), .lane_run('1), .lane_clocked('1), .lane_busy(sequence_busy),
    .alloc_valid(alloc_valid), .alloc(alloc), .lane_res_valid(lane_res_valid), .lane_res(lane_res),
    .lane_res_ready(lane_res_ready), .lane_end_valid(lane_end_valid), .lane_end(lane_end), .credit(credit),
    .eng_res_valid(eng_res_valid), .eng_res(eng_res), .eng_res_ready(eng_res_ready),
    .result_valid(result_valid), .result(result), .end_valid(end_valid), .end_rec(end_rec)
  );

  rejoin_gate_checks #(.COUNTED(1'b0)) u_gate_check (
    .clk(clk), .rst_n(rst_n), .gate_enable(rejoin_run), .lane_gate_enable('1), .alloc_valid(alloc_valid),
    .lane_end_valid(lane_end_valid), .eng_res_valid(eng_res_valid), .eng_res_ready(eng_res_ready),
    .credit(credit), .result_valid(result_valid), .end_valid(end_valid), .lane_held(u_rejoin.lane_held),
    .eng_held(u_rejoin.eng_held), .in_flight(in_flight), .counted_results('0), .counted_ends('0)
  );

  longint passed;
  longint failed;

  function automatic void check(input bit ok, input string what);
    if (ok)
      passed++;
    else begin
      failed++;
      if (failed <= 20)
        $display("FAIL cycle %0d: %s", cycles, what);
    end
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // frames: short ones (ARP, plain L2), deep ones (MPLS) and runts, the stamp carrying the frame's number
  typedef enum int {SHORT_ARP, SHORT_L2, DEEP, RUNT} kind_t;

  class sent_frame;
    int          port;
    int          number;
    kind_t       kind;
    logic [7:0]  bytes [$];
    int          released;
    int          ended;
  endclass

  sent_frame frames [MAX_FRAMES];
  int        frame_total;
  int        frames_made;
  sent_frame port_frames [PORTS][$];

  function automatic sent_frame make_frame(int port);
    sent_frame f = new;
    int size;
    int pick = $urandom_range(99);
    f.port   = port;
    f.number = frames_made;
    f.kind   = pick < 40 ? SHORT_ARP : pick < 60 ? SHORT_L2 : pick < 95 ? DEEP : RUNT;
    size     = f.kind == RUNT ? $urandom_range(59, 20) : chance(70) ? $urandom_range(128, 60) :
                                                                      $urandom_range(600, 60);
    for (int i = 0; i < size; i++) begin
      logic [7:0] value = 8'($urandom);
      if (i == 0)
        value = 8'h02;
      else if (i < 6)
        value = 8'h00;
      else if (i == 12)
        value = f.kind == SHORT_ARP ? 8'h08 : f.kind == DEEP ? 8'h88 : 8'h90;
      else if (i == 13)
        value = f.kind == SHORT_ARP ? 8'h06 : f.kind == DEEP ? 8'h47 : 8'h00;
      f.bytes.push_back(value);
    end
    frames[frames_made++] = f;
    return f;
  endfunction

  // Each port offers 2.5 bytes per cycle on average, the rate of a gigabit port at the core clock,
  // with a gap of 20 bytes between frames, and holds a word while its lane is not ready. Words are
  // driven at the falling edge, where the lane's ready, a function of flops alone, is already settled.
  bit  traffic_done [PORTS];
  bit  last_done [PORTS];
  bit  last_round;
  event sof_offered [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_source
    initial begin : source
      bw_valid[p] = 1'b0;
      bw[p] = '0;
      wait (rst_n);
      repeat (10 + p) @(negedge clk);
      // traffic goes on until the last stop has ended, and three more frames of every port come after it
      for (int k = 0, extra = 0; extra < 3; k++) begin
        automatic sent_frame f;
        automatic int budget = 0;
        automatic int offset = 0;
        traffic_done[p] = k >= frame_total;
        extra += int'(last_round);
        f = make_frame(p);
        port_frames[p].push_back(f);
        repeat (8) begin
          @(negedge clk);
          bw_valid[p] = 1'b0;
        end
        while (offset < f.bytes.size()) begin
          automatic int count = f.bytes.size() - offset > 4 ? 4 : f.bytes.size() - offset;
          automatic bridge_word_t word = '0;
          while (budget < 2 * count) begin
            @(negedge clk);
            bw_valid[p] = 1'b0;
            budget += 5;
          end
          budget -= 2 * count;
          word.sof   = offset == 0;
          word.eof   = offset + count == f.bytes.size();
          word.count = 3'(count);
          for (int i = 0; i < count; i++)
            word.data[31 - 8 * i -: 8] = f.bytes[offset + i];
          word.stamp = stamp_t'(f.number);
          word.status.length = 11'(f.bytes.size());
          bw[p]       = word;
          bw_valid[p] = 1'b1;
          if (word.sof)
            -> sof_offered[p];
          while (!bw_ready[p]) begin
            @(negedge clk);
            budget += 5;
          end
          @(negedge clk);
          bw_valid[p] = 1'b0;
          budget += 5;
          offset += count;
        end
      end
      @(negedge clk);
      bw_valid[p] = 1'b0;
      last_done[p] = 1'b1;
    end
  end

  // engines: a deep window gets its result 20 to 160 cycles after its close, through any engine
  typedef struct {
    int     port;
    seq_t   seq;
    longint due;
  } window_t;

  window_t windows [$];
  logic [3:0] eng_taken = '0;
  int      deep_windows;
  int      engine_results;

  always @(negedge clk)
    if (rst_n)
      for (int p = 0; p < PORTS; p++)
        if (hf_close[p]) begin
          windows.push_back('{p, hf_word[p].seq, cycles + $urandom_range(ENGINE_DELAY, 20)});
          deep_windows++;
        end

  // offered at the falling edge and taken at the next rising edge if the rejoin is ready and clocked
  always @(negedge clk)
    if (rst_n)
      for (int e = 0; e < ENGINES; e++) begin
        if (eng_res_valid[e] && eng_taken[e]) begin
          eng_res_valid[e] = 1'b0;
          engine_results++;
        end
        if (!eng_res_valid[e])
          for (int w = 0; w < windows.size(); w++)
            if (windows[w].due <= cycles && chance(50)) begin
              automatic parse_result_t value = '0;
              value.port              = port_t'(windows[w].port);
              value.seq               = windows[w].seq;
              value.parse.cls         = CLASS_DEEP;
              value.parse.tunnel      = TUNNEL_MPLS;
              value.parse.header_last = 8'hd5;
              eng_res[e]       = value;
              eng_res_valid[e] = 1'b1;
              windows.delete(w);
              break;
            end
        eng_taken[e] = eng_res_valid[e] && eng_res_ready[e] && rejoin_run;
      end

  // released results and end records, taken as the statistics take them
  int   next_result [PORTS];
  int   next_end [PORTS];
  int   results_seen;
  int   ends_seen;
  int   held_cycles;
  int   last_open_results [PORTS];
  logic [7:0] result_seqs_pending [PORTS][$];

  function automatic sent_frame next_sequenced(int port, inout int index);
    while (index < port_frames[port].size() && port_frames[port][index].kind == RUNT)
      index++;
    return index < port_frames[port].size() ? port_frames[port][index] : null;
  endfunction

  int result_index [PORTS];
  int end_index [PORTS];

  always @(negedge clk)
    if (rst_n) begin
      if (!rejoin_clocked && (result_valid != '0 || end_valid != '0))
        held_cycles++;
      if (rejoin_clocked)
        for (int p = 0; p < PORTS; p++) begin
          if (result_valid[p]) begin
            automatic int index = result_index[p];
            automatic sent_frame f = next_sequenced(p, index);
            results_seen++;
            last_open_results[p]++;
            if (f == null)
              check(1'b0, $sformatf("port %0d: result %0d for no frame sent", p, next_result[p]));
            else begin
              check(result[p].stamp == stamp_t'(f.number) && int'(result[p].frame_number) == next_result[p] &&
                    int'(result[p].seq) == next_result[p] % IN_FLIGHT && int'(result[p].port) == p,
                    $sformatf("port %0d: result %0d is frame %0d seq %0d number %0d, frame %0d expected", p,
                              next_result[p], result[p].stamp, result[p].seq, result[p].frame_number, f.number));
              check(f.kind == DEEP ? result[p].parse.cls == CLASS_DEEP && result[p].parse.header_last == 8'hd5 :
                    f.kind == SHORT_ARP ? result[p].parse.cls == CLASS_ARP : result[p].parse.cls == CLASS_L2,
                    $sformatf("port %0d: frame %0d of kind %s released as class %0d", p, f.number, f.kind.name(),
                              result[p].parse.cls));
              f.released++;
              result_index[p] = index + 1;
            end
            next_result[p]++;
          end
          if (end_valid[p]) begin
            automatic int index = end_index[p];
            automatic sent_frame f = next_sequenced(p, index);
            ends_seen++;
            if (f == null)
              check(1'b0, $sformatf("port %0d: end record %0d for no frame sent", p, next_end[p]));
            else begin
              check(int'(end_rec[p].seq) == next_end[p] % IN_FLIGHT &&
                    int'(end_rec[p].status.length) == f.bytes.size() && f.released == 1,
                    $sformatf("port %0d: end record %0d seq %0d length %0d, frame %0d of %0d bytes released %0d times",
                              p, next_end[p], end_rec[p].seq, end_rec[p].status.length, f.number, f.bytes.size(),
                              f.released));
              f.ended++;
              end_index[p] = index + 1;
            end
            next_end[p]++;
          end
        end
    end

  // Gate rules of the rejoin. The gate opens at the edge after a cycle with the bit high and from
  // nothing else, so it never opens for an allocation, and it stays open while the bit is high.
  logic enable_seen = 1'b1;
  logic run_seen = 1'b1;
  int   run_falls;
  int   busy_at_close;

  always @(negedge clk)
    if (rst_n) begin
      if (!run_seen && rejoin_run)
        check(enable_seen, $sformatf("rejoin gate opened with the bit clear in the cycle before (bit %b, lanes busy %b, busy %b, on %b%b)", gate_enable, sequence_busy, u_rejoin.busy_reg, u_rejoin.on_1, u_rejoin.on_2));
      if (enable_seen)
        check(rejoin_run, "rejoin gate closed in the cycle after the bit was high");
      check(rejoin_clocked == run_seen, "rejoin clocked flag is not the run flop one cycle late");
      if (run_seen && !rejoin_run) begin
        run_falls++;
        check(sequence_busy == '0, $sformatf("rejoin gate closed with lanes %b busy", sequence_busy));
      end
      enable_seen <= gate_enable;
      run_seen    <= rejoin_run;
    end

  // Stops, each stepping the write across one point of a frame's path: the start offered to the lane,
  // the allocation, the lane result, the engine result, the release and the credit. A few are one-
  // cycle openings and cancels.
  int  stops;
  int  closures;
  int  kinds [8];
  int  offsets_reached [8];

  // the bit is driven at the falling edge, away from the edge at which the rejoin and the lanes take it
  task automatic clear_bit();
    gate_enable = 1'b0;
  endtask

  task automatic wait_closed(string what);
    int waited = 0;
    while (rejoin_run && waited < CLOSE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    check(!rejoin_run, $sformatf("stop %0d (%s) never closed the rejoin gate", stops, what));
    closures += int'(!rejoin_run);
  endtask

  task automatic open_bit();
    gate_enable = 1'b1;
    stops++;
    for (int p = 0; p < PORTS; p++)
      last_open_results[p] = 0;
  endtask

  task automatic wait_port_event(int kind, int port);
    forever begin
      @(negedge clk);
      case (kind)
        1: if (alloc_valid[port]) return;
        2: if (lane_res_valid[port] && lane_res_ready[port]) return;
        3: if ((eng_res_valid & eng_res_ready) != '0) return;
        4: if (result_valid[port]) return;
        default: if (credit[port]) return;
      endcase
    end
  endtask

  bit all_done;

  always @(negedge clk)
    all_done <= traffic_done.and() == 1'b1;

  initial begin : stopper
    int trial;
    wait (rst_n);
    repeat (300) @(negedge clk);
    while (!all_done) begin
      automatic int kind = trial % 8;
      automatic int port = (trial / 8) % PORTS;
      automatic int offset = (trial / 8) % (kind == 0 ? 36 : 8);
      trial++;
      repeat ($urandom_range(200, 30)) @(negedge clk);
      if (all_done)
        break;
      kinds[kind]++;
      case (kind)
        0: begin
          // offset 0 clears the bit at the edge that offers the start, so the lane may take it in the
          // cycle in which the bit falls, and offsets up to 35 pass its allocation at 60 bytes
          @(sof_offered[port]);
          repeat (offset) @(negedge clk);
          clear_bit();
          @(negedge clk);
          wait_closed("start");
        end
        1, 2, 3, 4, 5: begin
          wait_port_event(kind, port);
          repeat (offset) @(negedge clk);
          clear_bit();
          @(negedge clk);
          wait_closed("in flight");
        end
        6: begin
          // a cancel before the gate closes, or a clear of one cycle
          clear_bit();
          repeat ($urandom_range(4)) @(negedge clk);
          open_bit();
          repeat ($urandom_range(2)) @(negedge clk);
          if (chance(50)) begin
            clear_bit();
            @(negedge clk);
            wait_closed("cancel");
          end else
            continue;
        end
        default: begin
          // the bit set for a single cycle into a closed rejoin
          clear_bit();
          @(negedge clk);
          wait_closed("pulse");
          repeat ($urandom_range(20, 2)) @(negedge clk);
          open_bit();
          @(negedge clk);
          clear_bit();
          @(negedge clk);
          wait_closed("pulse");
        end
      endcase
      offsets_reached[kind] = offset > offsets_reached[kind] ? offset : offsets_reached[kind];
      repeat ($urandom_range(150, 1)) @(negedge clk);
      open_bit();
    end
    open_bit();
    last_round = 1'b1;
  end

  initial begin
    int seed;
    int idle_lanes;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("frames=%d", frame_total))
      frame_total = 400;
    void'($urandom(seed));

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    wait (last_round);
    wait (last_done.and() == 1'b1);
    repeat (CLOSE_LIMIT) @(negedge clk);

    // every frame released once with one end record, every lane idle, every port served after the last opening
    for (int k = 0; k < frames_made; k++) begin
      automatic sent_frame f = frames[k];
      automatic int expected = f.kind == RUNT ? 0 : 1;
      check(f.released == expected && f.ended == expected,
            $sformatf("frame %0d of port %0d (%s): %0d results, %0d end records", f.number, f.port, f.kind.name(),
                      f.released, f.ended));
    end
    for (int p = 0; p < PORTS; p++) begin
      check(in_flight[p] == 0 && lane_idle[p], $sformatf("lane %0d: %0d frames in flight at the end", p,
                                                         in_flight[p]));
      check(last_open_results[p] > 0, $sformatf("port %0d released nothing after the last opening", p));
      idle_lanes += int'(lane_idle[p]);
    end
    check(held_cycles == 0, $sformatf("%0d cycles with a release held over a closed gate", held_cycles));
    check(engine_results == deep_windows && windows.size() == 0, "engine results outstanding at the end");
    check(stops > 0 && closures > stops / 2, $sformatf("%0d closures in %0d stops", closures, stops));

    $display("frames %0d results %0d end records %0d deep windows %0d stops %0d closures %0d gate falls %0d kinds %p largest offsets %p idle lanes %0d",
             frames_made, results_seen, ends_seen, deep_windows, stops, closures, run_falls, kinds, offsets_reached,
             idle_lanes);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
