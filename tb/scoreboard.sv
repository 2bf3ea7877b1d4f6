`timescale 1ps/1ps

module scoreboard
  import parser_pkg::*;
  import tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         board_rst_n,
  input  cycle_t       core_cycle,
  input  logic [7:0]   bw_valid,
  input  logic [7:0]   bw_ready,
  input  bridge_word_t bw [PORTS],
  input  logic [7:0]   result_valid,
  input  result_t      result [PORTS],
  input  logic [7:0]   end_valid,
  input  end_record_t  end_rec [PORTS],
  input  mac_events_t  mac_events [PORTS],
  input  logic [7:0]   runt_event,
  input  logic [7:0]   lane_gate,
  input  logic [7:0]   port_gate_enable,
  input  logic         rejoin_gate_enable,
  input  logic [7:0]   unit_port_enable,
  input  logic         reg_req_valid,
  input  logic         fast_clk,
  input  logic         fast_rst_n,
  input  logic         readback_start,
  input  logic         usb_clk,
  input  logic         usb_rst_n,
  input  logic         usb_oe_n,
  input  logic         usb_rxf_pin,
  input  logic         usb_chip_oe_n,
  input  longint       usb_chip_reads,
  input  logic [7:0]   rx_clock_pins,
  input  logic [7:0]   rx_ctl_pins,
  input  logic [3:0]   rxd_pins [PORTS],
  input  logic [7:0]   rx_rst_n,
  input  int           first_edge_frame [PORTS],
  input  logic [7:0]   tx_clock_pins,
  input  logic [7:0]   tx_ctl_pins,
  input  logic [7:0]   tx_rst_n,
  input  logic         tx_request,
  input  bit           first_take [PORTS]
);

  // the specification's start stamp is one tick after the sfd, within one tick either way
  localparam int STAMP_EARLY = 0;
  localparam int STAMP_LATE  = 2;
  localparam int MATCH_RANGE = 40;
  localparam int DETAILED    = 20;
  localparam int BINS        = 11;
  localparam int FCS_BYTES   = 4;

  class lane_frame;
    int         bytes;
    int         byte_end [$];
    cycle_t     cycle [$];
    logic [7:0] window [$];
  endclass

  class expected_frame;
    int id;
    int port;
    int cls;
    int flags;
    int header_last;
    int vlan_count;
    int tunnel;
    int layer_kind [4];
    int layer_offset [4];
    int length;
    int fcs_error;
    int rx_error;
    int giant;
    int abort;
    int drop;
    bit garble;
    bit spurious;

    bit      matched;
    bit      skipped;
    bit      ended;
    bit      cut;
    result_t got;
    cycle_t  release_cycle;
    lane_frame lane;
  endclass

  expected_frame frames [PORTS][$];
  expected_frame by_id [int];
  int            next_frame [PORTS];
  expected_frame pending_end [PORTS][$];
  lane_frame     lanes [longint];
  lane_frame     lane_current [PORTS];

  int latency_limit = 100;
  int check_latency;
  longint timeout_ns;

  // counters
  localparam int COUNTERS = 11;
  string counter_names [COUNTERS] = '{"frame_ok", "fcs_error", "rx_error", "giant", "abort",
                                      "admission_drop", "pause_sent", "zero_pause_sent", "runt", "lost_start",
                                      "disabled_drop"};
  // events of the gated core side, counted only in a cycle whose starting edge the gate let through
  bit      counter_gated [COUNTERS] = '{1, 1, 1, 1, 1, 1, 0, 0, 1, 0, 0};
  int counter_min [PORTS][COUNTERS];
  int counter_max [PORTS][COUNTERS];
  bit counter_given [PORTS][COUNTERS];
  int counter_seen [PORTS][COUNTERS];
  int counter_since_reset [PORTS][COUNTERS];
  longint admission_first_ns [PORTS];
  longint admission_last_ns [PORTS];

  // running checks
  bit      seq_known [PORTS];
  seq_t    last_seq [PORTS];
  bit      number_known [PORTS];
  logic [15:0] last_number [PORTS];
  longint  board_reset_ps;

  int results_fd;

  int mismatches;
  int results_seen;
  int ends_seen;
  int dropped;
  int cut_frames;
  int garbled;
  int spurious;
  bit moving [PORTS];
  int ended_early;
  int garbled_rx_error;
  int latency_max;
  int latency_bins [BINS];
  int stamp_offset_min = 1 << 30;
  int stamp_offset_max = -(1 << 30);

  function automatic void mismatch(string text);
    mismatches++;
    if (mismatches <= DETAILED)
      $display("MISMATCH [%0t ps] %s", $time, text);
  endfunction

  function automatic int read_int(int fd, string path, string what);
    return int'(read_decimal(fd, path, what));
  endfunction

  // case files
  task automatic load_expect();
    string path = {case_dir, "/expect.txt"};
    string tag;
    int fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "%s: missing", path);
    while ($fscanf(fd, "%s", tag) == 1) begin
      if (tag == "R") begin
        expected_frame e = new;
        e.port        = read_int(fd, path, "port");
        e.id          = read_int(fd, path, "id");
        e.cls         = read_int(fd, path, "class");
        e.flags       = read_int(fd, path, "flags");
        e.header_last = read_int(fd, path, "header_last");
        e.vlan_count  = read_int(fd, path, "vlan_count");
        e.tunnel      = read_int(fd, path, "tunnel");
        for (int k = 0; k < 4; k++) begin
          e.layer_kind[k]   = read_int(fd, path, "layer kind");
          e.layer_offset[k] = read_int(fd, path, "layer offset");
        end
        e.length    = read_int(fd, path, "length");
        e.fcs_error = read_int(fd, path, "fcs_error");
        e.rx_error  = read_int(fd, path, "rx_error");
        e.giant     = read_int(fd, path, "giant");
        e.abort     = read_int(fd, path, "abort");
        e.drop      = read_int(fd, path, "drop");
        if (e.port < 0 || e.port >= PORTS || e.drop < 0 || e.drop > 2 || by_id.exists(e.id))
          $fatal(1, "%s: bad record for frame %0d", path, e.id);
        frames[e.port].push_back(e);
        by_id[e.id] = e;
      end else if (tag == "G") begin
        int port = read_int(fd, path, "port");
        int id = read_int(fd, path, "id");
        if (!by_id.exists(id) || by_id[id].port != port || by_id[id].drop != 1)
          $fatal(1, "%s: bad G record for frame %0d", path, id);
        by_id[id].garble = 1'b1;
        moving[port] = 1'b1;
      end else if (tag == "N") begin
        string reason;
        int port = read_int(fd, path, "port");
        int id = read_int(fd, path, "id");
        if ($fscanf(fd, "%s", reason) != 1 || !(reason inside {"runt", "admission", "disabled"}))
          $fatal(1, "%s: bad N record for frame %0d", path, id);
        if (port < 0 || port >= PORTS)
          $fatal(1, "%s: bad port in N record for frame %0d", path, id);
      end else begin
        $fatal(1, "%s: unexpected record '%s'", path, tag);
      end
    end
    $fclose(fd);
  endtask

  task automatic load_counters();
    string path = {case_dir, "/counters.txt"};
    int fd = $fopen(path, "r");
    string port_text;
    if (fd == 0)
      $fatal(1, "%s: missing", path);
    while ($fscanf(fd, "%s", port_text) == 1) begin
      string name;
      longint port;
      int index = -1;
      if (!parse_decimal(port_text, port) || $fscanf(fd, "%s", name) != 1 || port < 0 || port >= PORTS)
        $fatal(1, "%s: bad line", path);
      foreach (counter_names[k])
        if (counter_names[k] == name)
          index = k;
      if (index < 0)
        $fatal(1, "%s: unknown counter '%s'", path, name);
      counter_min[port][index]   = read_int(fd, path, "min");
      counter_max[port][index]   = read_int(fd, path, "max");
      counter_given[port][index] = 1'b1;
    end
    $fclose(fd);
    for (int p = 0; p < PORTS; p++)
      foreach (counter_names[k])
        if (!counter_given[p][k])
          $fatal(1, "%s: no range for port %0d %s", path, p, counter_names[k]);
  endtask

  task automatic load_settings();
    string path = {case_dir, "/case.txt"};
    string name;
    string value;
    bit have_limit, have_check, have_timeout;
    int fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "%s: missing", path);
    while ($fscanf(fd, "%s", name) == 1) begin
      longint number;
      if ($fscanf(fd, "%s", value) != 1)
        $fatal(1, "%s: no value for %s", path, name);
      if (name inside {"latency_limit", "check_latency", "timeout_ns", "start_ns", "sdram_fill"}
          && !parse_decimal(value, number))
        $fatal(1, "%s: cannot parse %s", path, name);
      case (name)
        "latency_limit": begin latency_limit = int'(number); have_limit = 1'b1; end
        "check_latency": begin check_latency = int'(number); have_check = 1'b1; end
        "timeout_ns":    begin timeout_ns = number; have_timeout = 1'b1; end
        "start_ns":      start_ns = number;
        "sdram_fill":    sdram_fill = number != 0;
        default: ;
      endcase
    end
    $fclose(fd);
    if (!have_limit || !have_check || !have_timeout || timeout_ns <= 0)
      $fatal(1, "%s: latency_limit, check_latency and timeout_ns are required", path);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_dir))
      $fatal(1, "no +case=<directory>");
    load_settings();
    load_expect();
    load_counters();
    results_fd = $fopen({case_dir, "/results.log"}, "w");
    if (results_fd == 0)
      $fatal(1, "%s/results.log: cannot write", case_dir);
  end

  // result checks
  function automatic string frame_name(expected_frame e);
    return $sformatf("port %0d frame %0d", e.port, e.id);
  endfunction

  function automatic void check_field(expected_frame e, string field, int got, int want);
    if (got != want)
      mismatch($sformatf("%s: %s is %0d, expected %0d", frame_name(e), field, got, want));
  endfunction

  function automatic void compare_parse(expected_frame e);
    parse_t r = e.got.parse;
    layer_t layers [4] = '{r.outer_l3, r.outer_l4, r.inner_l3, r.inner_l4};
    string layer_names [4] = '{"outer_l3", "outer_l4", "inner_l3", "inner_l4"};
    check_field(e, "class", int'(r.cls), e.cls);
    check_field(e, "flags", int'(r.flags), e.flags);
    check_field(e, "header_last", int'(r.header_last), e.header_last);
    check_field(e, "vlan_count", int'(r.vlan_count), e.vlan_count);
    check_field(e, "tunnel", int'(r.tunnel), e.tunnel);
    for (int k = 0; k < 4; k++) begin
      check_field(e, {layer_names[k], " kind"}, int'(layers[k].kind), e.layer_kind[k]);
      check_field(e, {layer_names[k], " offset"}, int'(layers[k].offset), e.layer_offset[k]);
    end
  endfunction

  // runts may start only 28 ticks apart, so the nearest sfd wins
  function automatic expected_frame match_result(int p, result_t r);
    int first = next_frame[p];
    int best = -1;
    int best_offset = 0;
    expected_frame e;

    for (int i = first; i < frames[p].size(); i++) begin
      int id = frames[p][i].id;
      int offset;
      if (!sfd_stamp.exists(id))
        break;
      if (sfd_time[id] < board_reset_ps)
        continue;
      offset = int'(signed'(r.stamp - sfd_stamp[id]));
      if (offset < -MATCH_RANGE)
        break;
      if (offset <= MATCH_RANGE && (best < 0 || (offset < 0 ? -offset : offset) < (best_offset < 0 ? -best_offset : best_offset))) begin
        best = i;
        best_offset = offset;
      end
    end
    if (best < 0)
      return null;

    for (int k = first; k < best; k++) begin
      expected_frame skipped = frames[p][k];
      skipped.skipped = 1'b1;
      if (skipped.drop == 0)
        mismatch($sformatf("%s: no result, a later frame's result came first", frame_name(skipped)));
    end
    next_frame[p] = best + 1;
    e = frames[p][best];
    if (best_offset < stamp_offset_min) stamp_offset_min = best_offset;
    if (best_offset > stamp_offset_max) stamp_offset_max = best_offset;
    if (best_offset < STAMP_EARLY || best_offset > STAMP_LATE)
      mismatch($sformatf("%s: start stamp %0d is %0d ticks from the sfd", frame_name(e), r.stamp, best_offset));
    return e;
  endfunction

  function automatic lane_frame measure_latency(int p, result_t r, cycle_t release_cycle);
    longint key = {29'd0, 3'(p), r.stamp};
    lane_frame lane;
    cycle_t header_cycle;
    int latency;
    int found = 0;

    if (!lanes.exists(key)) begin
      mismatch($sformatf("port %0d seq %0d: no frame with stamp %0d entered the lane", p, r.seq, r.stamp));
      return null;
    end
    lane = lanes[key];
    foreach (lane.byte_end[k])
      if (lane.byte_end[k] > int'(r.parse.header_last)) begin
        header_cycle = lane.cycle[k];
        found = 1;
        break;
      end
    lanes.delete(key);
    if (found == 0) begin
      mismatch($sformatf("port %0d seq %0d: byte %0d never entered the lane", p, r.seq, r.parse.header_last));
      return lane;
    end
    if (header_cycle != r.parse.header_cycle)
      mismatch($sformatf("port %0d seq %0d: header_cycle %0d, byte %0d entered the lane in cycle %0d",
                         p, r.seq, r.parse.header_cycle, r.parse.header_last, header_cycle));

    latency = int'(cycle_t'(release_cycle - r.parse.header_cycle));
    if (latency > latency_max)
      latency_max = latency;
    latency_bins[latency / 10 < BINS - 1 ? latency / 10 : BINS - 1]++;
    if (check_latency != 0 && latency > latency_limit)
      mismatch($sformatf("port %0d seq %0d: latency %0d cycles over the limit of %0d", p, r.seq, latency, latency_limit));
    return lane;
  endfunction

  function automatic void take_result(int p, result_t r, cycle_t release_cycle);
    expected_frame e;
    lane_frame lane;
    results_seen++;
    if (int'(r.port) != p)
      mismatch($sformatf("port %0d: result carries port %0d", p, r.port));

    if (seq_known[p] && r.seq != seq_t'(last_seq[p] + 1'b1))
      mismatch($sformatf("port %0d: sequence %0d follows %0d", p, r.seq, last_seq[p]));
    seq_known[p] = 1'b1;
    last_seq[p]  = r.seq;
    if (r.frame_number != (number_known[p] ? last_number[p] + 16'd1 : 16'd0))
      mismatch($sformatf("port %0d: frame_number %0d, expected %0d", p, r.frame_number,
                         number_known[p] ? last_number[p] + 16'd1 : 16'd0));
    number_known[p] = 1'b1;
    last_number[p]  = r.frame_number;

    lane = measure_latency(p, r, release_cycle);

    e = match_result(p, r);
    // where the sampling comes back inside a frame of a moving port, a byte 0xD5 of that frame can
    // start a frame of its own
    if (e == null && moving[p]) begin
      e = new;
      e.id       = -1;
      e.port     = p;
      e.drop     = 1;
      e.garble   = 1'b1;
      e.spurious = 1'b1;
    end
    if (e == null) begin
      mismatch($sformatf("port %0d seq %0d: result with stamp %0d matches no frame", p, r.seq, r.stamp));
      return;
    end
    if (e.drop == 2)
      mismatch($sformatf("%s: must not appear, got a result", frame_name(e)));
    e.matched = 1'b1;
    e.got     = r;
    // the lane's byte count is kept until the end record
    e.lane = lane;
    e.release_cycle = release_cycle;
    pending_end[p].push_back(e);
  endfunction

  function automatic void take_end(int p, end_record_t rec);
    expected_frame e;
    ends_seen++;
    if (int'(rec.port) != p)
      mismatch($sformatf("port %0d: end record carries port %0d", p, rec.port));
    if (pending_end[p].size() == 0) begin
      mismatch($sformatf("port %0d seq %0d: end record without a result", p, rec.seq));
      return;
    end
    e = pending_end[p].pop_front();
    e.ended = 1'b1;
    if (rec.seq != e.got.seq)
      mismatch($sformatf("%s: end record seq %0d, result seq %0d", frame_name(e), rec.seq, e.got.seq));
    $fdisplay(results_fd, "Q %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", p, e.id, e.got.seq, e.got.stamp,
              e.release_cycle, cycle_t'(e.release_cycle - e.got.parse.header_cycle), e.got.parse.cls,
              e.got.parse.flags, rec.status.length,
              {rec.status.fcs_error, rec.status.rx_error, rec.status.giant, rec.status.abort});

    // every abort, a cut in a reset window too, gives the bytes that reached the lane as its length
    if (rec.status.abort && e.lane != null && e.lane.bytes != int'(rec.status.length))
      mismatch($sformatf("%s: aborted with length %0d, %0d bytes reached the lane", frame_name(e),
                         rec.status.length, e.lane.bytes));

    // a frame inside a reset window may be cut rather than dropped, and then only its port,
    // order and a shortened length can be predicted
    if (e.drop == 1 && rec.status.abort && e.abort == 0) begin
      e.lane = null;
      e.cut = 1'b1;
      cut_frames++;
      if (int'(rec.status.length) > e.length)
        mismatch($sformatf("%s: cut frame length %0d above %0d", frame_name(e), rec.status.length, e.length));
      return;
    end
    // A frame of a port whose receive delay moves may be garbled after its SFD, or end early where
    // RX_DV reads low. It then ends with an FCS error and its result follows the bytes received,
    // which the host checker parses again.
    if (e.garble && rec.status.fcs_error && !rec.status.giant && !rec.status.abort && !e.giant && !e.abort) begin
      garble_line(e, rec);
      e.lane = null;
      return;
    end
    if (e.spurious) begin
      mismatch($sformatf("port %0d seq %0d: a frame started inside another ends with no FCS error", p, rec.seq));
      return;
    end
    e.lane = null;
    compare_parse(e);
    check_field(e, "length", int'(rec.status.length), e.length);
    check_field(e, "fcs_error", int'(rec.status.fcs_error), e.fcs_error);
    check_field(e, "rx_error", int'(rec.status.rx_error), e.rx_error);
    check_field(e, "giant", int'(rec.status.giant), e.giant);
    check_field(e, "abort", int'(rec.status.abort), e.abort);
  endfunction

  function automatic void garble_line(expected_frame e, end_record_t rec);
    parse_t r = e.got.parse;
    string text = "";
    garbled++;
    if (e.spurious)
      spurious++;
    else if (int'(rec.status.length) < e.length)
      ended_early++;
    else
      check_field(e, "length", int'(rec.status.length), e.length);
    if (rec.status.rx_error && !e.rx_error && !e.spurious)
      garbled_rx_error++;
    if (e.lane == null) begin
      mismatch($sformatf("%s: garbled frame with no bytes at the lane", frame_name(e)));
      return;
    end
    if (e.lane.bytes != int'(rec.status.length) - FCS_BYTES)
      mismatch($sformatf("%s: garbled frame of length %0d delivered %0d bytes", frame_name(e), rec.status.length,
                         e.lane.bytes));
    foreach (e.lane.window[k])
      text = {text, $sformatf("%02h", e.lane.window[k])};
    $fdisplay(results_fd, "G %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %s", e.port, e.id,
              r.cls, r.flags, r.header_last, r.vlan_count, r.tunnel, r.outer_l3.kind, r.outer_l3.offset,
              r.outer_l4.kind, r.outer_l4.offset, r.inner_l3.kind, r.inner_l3.offset, r.inner_l4.kind,
              r.inner_l4.offset, e.lane.bytes, text == "" ? "-" : text);
  endfunction

  // gate enables sampled at the last falling edge, which decided the rising edge that began this cycle
  bit     port_clocked [PORTS] = '{default: 1'b1};
  bit     rejoin_clocked = 1'b1;
  bit     port_enable_seen [PORTS] = '{default: 1'b1};
  cycle_t last_frame_ok_cycle [PORTS];
  cycle_t last_end_cycle [PORTS];
  int     gate_writes;
  longint first_stop_ns;
  int     gate_after_ok_min = 1 << 30, gate_after_ok_max = -(1 << 30);
  int     gate_after_end_min = 1 << 30, gate_after_end_max = -(1 << 30);

  always @(negedge core_clk)
    rejoin_clocked <= rejoin_gate_enable;

  // sampled mid-cycle, so every core register and handshake has settled. A gated port holds its
  // handshake, and the enable that the lane's clock gate latches in this half cycle says whether the
  // next edge takes the word.
  always @(negedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (bw_valid[p] && bw_ready[p] && lane_gate[p]) begin
        if (bw[p].sof) begin
          lane_current[p] = new;
          lanes[{29'd0, 3'(p), bw[p].stamp}] = lane_current[p];
        end
        if (lane_current[p] != null) begin
          for (int k = 0; k < int'(bw[p].count); k++)
            if (lane_current[p].window.size() < WINDOW_BYTES)
              lane_current[p].window.push_back(bw[p].data[31 - 8 * k -: 8]);
          lane_current[p].bytes += int'(bw[p].count);
          if (lane_current[p].byte_end.size() < WINDOW_WORDS * 2) begin
            lane_current[p].byte_end.push_back(lane_current[p].bytes);
            lane_current[p].cycle.push_back(core_cycle);
          end
          if (bw[p].eof)
            lane_current[p] = null;
        end
      end

      if (result_valid[p] && rejoin_clocked)
        take_result(p, result[p], core_cycle);
      if (end_valid[p] && rejoin_clocked) begin
        take_end(p, end_rec[p]);
        last_end_cycle[p] = core_cycle;
      end

      begin
        bit events [COUNTERS];
        events = '{mac_events[p].frame_ok, mac_events[p].fcs_error, mac_events[p].rx_error,
                   mac_events[p].giant, mac_events[p].abort, mac_events[p].admission_drop,
                   mac_events[p].pause_sent, mac_events[p].zero_pause_sent, runt_event[p],
                   mac_events[p].lost_start, mac_events[p].disabled_drop};
        for (int k = 0; k < COUNTERS; k++) begin
          bit counted;
          counted = events[k] === 1'b1 && (port_clocked[p] || !counter_gated[k]);
          counter_seen[p][k] += int'(counted);
          counter_since_reset[p][k] += int'(counted);
        end
        if (events[0] === 1'b1 && port_clocked[p])
          last_frame_ok_cycle[p] = core_cycle;
      end

      // distance of each stop request from the port's last frame end and end record
      if (port_enable_seen[p] && !unit_port_enable[p] && traffic_started) begin
        int after_ok;
        int after_end;
        after_ok = int'(core_cycle - last_frame_ok_cycle[p]);
        after_end = int'(core_cycle - last_end_cycle[p]);
        if (gate_writes == 0)
          first_stop_ns = $time / 1000;
        gate_writes++;
        if (after_ok < gate_after_ok_min) gate_after_ok_min = after_ok;
        if (after_ok > gate_after_ok_max) gate_after_ok_max = after_ok;
        if (after_end < gate_after_end_min) gate_after_end_min = after_end;
        if (after_end > gate_after_end_max) gate_after_end_max = after_end;
      end
      port_enable_seen[p] = unit_port_enable[p];
      port_clocked[p] = port_gate_enable[p];
      if (mac_events[p].admission_drop) begin
        if (admission_first_ns[p] == 0)
          admission_first_ns[p] = $time / 1000;
        admission_last_ns[p] = $time / 1000;
      end
    end
  end

  // a core reset clears every sequence and frame number, and loses end records not yet released
  task automatic core_reset();
    for (int p = 0; p < PORTS; p++) begin
      seq_known[p]    = 1'b0;
      number_known[p] = 1'b0;
      lane_current[p] = null;
      foreach (pending_end[p][k]) begin
        expected_frame e = pending_end[p][k];
        e.cut = 1'b1;
        cut_frames++;
        if (e.drop != 1)
          mismatch($sformatf("%s: end record lost in a core reset", frame_name(e)));
      end
      pending_end[p].delete();
    end
  endtask

  always @(negedge core_rst_n) begin
    if ($time > 0)
      $fdisplay(results_fd, "C %0d", $time / 1000);
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < COUNTERS; k++)
        counter_since_reset[p][k] = 0;
    if (traffic_started)
      core_reset();
  end

  // first request after each core and fast reset, counted in cycles from the release
  longint core_release_ps, fast_release_ps;
  int     core_cycles, fast_cycles;
  bit     core_waiting, fast_waiting;
  bit     core_request, fast_request;

  always @(posedge core_rst_n or negedge core_rst_n) begin
    core_release_ps = $time;
    core_cycles     = 0;
    core_waiting    = core_rst_n === 1'b1;
    core_request    = 1'b0;
  end

  always @(negedge core_clk)
    if (core_rst_n && core_waiting) begin
      core_cycles++;
      core_request = reg_req_valid;
    end

  // the register block takes the request at the edge that ends its cycle
  always @(posedge core_clk)
    if (core_request) begin
      $fdisplay(results_fd, "U %0d %0d %0d", core_release_ps / 1000, $time / 1000, core_cycles);
      core_request = 1'b0;
      core_waiting = 1'b0;
    end

  always @(posedge fast_rst_n or negedge fast_rst_n) begin
    fast_release_ps = $time;
    fast_cycles     = 0;
    fast_waiting    = fast_rst_n === 1'b1;
    fast_request    = 1'b0;
  end

  always @(negedge fast_clk)
    if (fast_rst_n && fast_waiting) begin
      fast_cycles++;
      fast_request = readback_start;
    end

  always @(posedge fast_clk)
    if (fast_request) begin
      $fdisplay(results_fd, "F %0d %0d %0d", fast_release_ps / 1000, $time / 1000, fast_cycles);
      fast_request = 1'b0;
      fast_waiting = 1'b0;
    end

  // The bridge lowers OE# at the first usb_clk edge after its release and RD# one edge later.
  // The read counts when the chip had a byte waiting at that edge and OE# stays low at the
  // core port until the chip sees it, so the chip's first OE# window after the reset is this one.
  bit     usb_was_up;
  bit     usb_first_edge;
  bit     usb_edge_taken;
  logic   usb_oe_before;
  logic   usb_rxf_at_edge;
  longint usb_edge_ps;
  longint usb_reads_at_edge;

  task automatic watch_first_read(longint edge_ps, longint reads_before);
    while (usb_chip_oe_n !== 1'b0) begin
      @(negedge usb_clk);
      if (usb_oe_n !== 1'b0 || usb_rst_n !== 1'b1)
        return;
    end
    wait (usb_chip_oe_n !== 1'b0);
    if (usb_chip_reads > reads_before)
      $fdisplay(results_fd, "S %0d %0d", edge_ps / 1000, usb_chip_reads - reads_before);
  endtask

  always @(posedge usb_clk)
    if (usb_first_edge) begin
      usb_first_edge    = 1'b0;
      usb_edge_taken    = 1'b1;
      usb_edge_ps       = $time;
      usb_rxf_at_edge   = usb_rxf_pin;
      usb_reads_at_edge = usb_chip_reads;
    end

  always @(negedge usb_clk) begin
    if (usb_edge_taken && usb_rst_n && usb_oe_before === 1'b1 && usb_oe_n === 1'b0 && usb_rxf_at_edge === 1'b0)
      fork
        watch_first_read(usb_edge_ps, usb_reads_at_edge);
      join_none
    usb_edge_taken = 1'b0;
    usb_first_edge = usb_rst_n && !usb_was_up;
    usb_oe_before  = usb_oe_n;
    usb_was_up     = usb_rst_n;
  end

  // first rx_clk edge after a receive reset, at the pins as the capture registers sample them
  localparam int FIRST_EDGE_LIMIT = 64;

  int first_edge_seen [PORTS] = '{default: -1};

  for (genvar p = 0; p < PORTS; p++) begin : g_rx_first
    initial begin
      logic up_before;
      logic ctl;
      logic [3:0] data;
      int count;

      wait (traffic_started);
      if (first_edge_frame[p] >= 0) begin
        up_before = 1'b1;
        do begin
          @(posedge rx_clock_pins[p]);
          ctl = rx_ctl_pins[p];
          #1;
          if (rx_rst_n[p] === 1'b1 && up_before === 1'b0)
            break;
          up_before = rx_rst_n[p];
        end while (1'b1);
        if (ctl !== 1'b0)
          mismatch($sformatf("port %0d: RX_CTL high at the edge that releases the receive reset", p));

        count = 0;
        do begin
          @(posedge rx_clock_pins[p]);
          count++;
          ctl  = rx_ctl_pins[p];
          data = rxd_pins[p];
        end while (ctl !== 1'b1 && count < FIRST_EDGE_LIMIT);
        first_edge_seen[p] = ctl === 1'b1 ? count : 0;
        $display("[%0t ps] port %0d: first RX_CTL high at rx_clk edge %0d after the receive reset, RXD %h", $time, p,
                 count, data);
        if (count != 1 || ctl !== 1'b1 || data !== 4'h5)
          mismatch($sformatf("port %0d: the preamble starts at rx_clk edge %0d after the receive reset (RXD %h), not at edge 1",
                             p, count, data));
      end
    end
  end

  // first PAUSE after a transmit reset with its request pending. The image handshake restarts with
  // the reset, so the take is at the fourth tx_clk edge after core_clk edge 63 of the release.
  localparam int IMAGE_CORE_EDGES = 63;
  localparam int PUBLISH_TX_EDGES = 4;
  localparam int TX_PIN_EDGES     = 3;
  localparam int TAKE_LIMIT       = 400;
  localparam longint FRAME_CHECK_PS = 2_000_000;

  int first_take_seen [PORTS] = '{default: -1};
  bit first_take_done [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_tx_first
    always @(posedge tx_ctl_pins[p])
      if (traffic_started && tx_rst_n[p] === 1'b0)
        mismatch($sformatf("port %0d: a frame starts on the transmit pins while the transmit domain is in reset", p));

    initial begin
      longint release_ps;
      longint publish_ps;
      int edges;
      int after_publish;
      int expected;
      int take;
      int pauses;
      int bad;
      int counted;

      wait (traffic_started);
      if (first_take[p]) begin
        wait (tx_request === 1'b1);
        wait (tx_request === 1'b0);
        do begin
          @(posedge tx_clock_pins[p]);
          #1;
        end while (tx_rst_n[p] !== 1'b1);
        release_ps = $time - 1;
        if (pause_frames[p] <= zero_pause_frames[p])
          mismatch($sformatf("port %0d: no PAUSE request pending at the transmit reset release", p));

        publish_ps = -1;
        fork
          begin
            repeat (IMAGE_CORE_EDGES)
              @(posedge core_clk);
            publish_ps = $time;
          end
        join_none

        edges = 0;
        after_publish = 0;
        expected = -1;
        do begin
          @(posedge tx_clock_pins[p]);
          edges++;
          if (publish_ps >= 0 && $time > publish_ps) begin
            after_publish++;
            if (after_publish == PUBLISH_TX_EDGES)
              expected = edges;
          end
          #1;
        end while (tx_ctl_pins[p] !== 1'b1 && edges < TAKE_LIMIT);

        if ($test$plusargs("tx_first_take_early"))
          expected--;
        take = edges - TX_PIN_EDGES;
        $display("[%0t ps] port %0d: transmit reset released at %0d ns, PAUSE taken at tx_clk edge %0d, core_clk edge %0d at %0d ns gives edge %0d",
                 $time, p, release_ps / 1000, take, IMAGE_CORE_EDGES, publish_ps / 1000, expected);
        if (tx_ctl_pins[p] !== 1'b1) begin
          mismatch($sformatf("port %0d: no PAUSE frame within %0d tx_clk edges of the transmit reset release", p, TAKE_LIMIT));
        end else begin
          first_take_seen[p] = take;
          if (take != expected)
            mismatch($sformatf("port %0d: PAUSE taken at tx_clk edge %0d after the transmit reset, expected edge %0d",
                               p, take, expected));

          pauses  = pause_frames[p];
          bad     = bad_tx_frames[p];
          counted = counter_seen[p][6];
          #(FRAME_CHECK_PS);
          if (pause_frames[p] != pauses + 1 || bad_tx_frames[p] != bad)
            mismatch($sformatf("port %0d: the PAUSE frame after the transmit reset is not whole on the pins", p));
          if (counter_seen[p][6] != counted + 1)
            mismatch($sformatf("port %0d: the PAUSE frame after the transmit reset was counted %0d times", p,
                               counter_seen[p][6] - counted));
        end
        first_take_done[p] = 1'b1;
      end
    end
  end

  always @(negedge board_rst_n)
    if (traffic_started) begin
      board_reset_ps = $time;
      lanes.delete();
    end

  // end of run
  function automatic void finish(bit timed_out, longint sim_ns, int model_errors);
    string case_name = case_dir;
    string histogram = "";
    string first_cycle = "";
    int sequenced = 0;
    int runts = 0;
    int pauses = 0;

    for (int i = case_name.len() - 1; i >= 0; i--)
      if (case_name[i] == "/") begin
        case_name = case_name.substr(i + 1, case_name.len() - 1);
        break;
      end

    if (timed_out)
      mismatch($sformatf("timeout at %0d ns", sim_ns));

    for (int p = 0; p < PORTS; p++) begin
      foreach (frames[p][i]) begin
        expected_frame e = frames[p][i];
        if (e.drop != 2)
          sequenced++;
        if (e.matched) begin
          if (!e.ended && !e.cut)
            mismatch($sformatf("%s: result without an end record", frame_name(e)));
        end else if (e.drop == 0 && !e.skipped) begin
          mismatch($sformatf("%s: no result", frame_name(e)));
        end else if (e.drop == 1) begin
          dropped++;
        end
      end

      for (int k = 0; k < COUNTERS; k++) begin
        if (counter_seen[p][k] < counter_min[p][k] || counter_seen[p][k] > counter_max[p][k])
          mismatch($sformatf("port %0d: %s counted %0d, expected %0d to %0d", p, counter_names[k],
                             counter_seen[p][k], counter_min[p][k], counter_max[p][k]));
      end
      runts += counter_seen[p][8];
      $fdisplay(results_fd, "M %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", p, counter_since_reset[p][0],
                counter_since_reset[p][1], counter_since_reset[p][2], counter_since_reset[p][3],
                counter_since_reset[p][4], counter_since_reset[p][5], counter_since_reset[p][8],
                counter_since_reset[p][6], counter_since_reset[p][7], counter_since_reset[p][9],
                counter_since_reset[p][10]);
      if (counter_seen[p][5] != 0)
        $display("port %0d: %0d admission drops from %0d ns to %0d ns", p, counter_seen[p][5],
                 admission_first_ns[p], admission_last_ns[p]);

      pauses += pause_frames[p] + zero_pause_frames[p];
      if (!tx_reset_seen) begin
        if (bad_tx_frames[p] != 0)
          mismatch($sformatf("port %0d: %0d malformed frames on the transmit pins", p, bad_tx_frames[p]));
        if (pause_frames[p] != counter_seen[p][6] || zero_pause_frames[p] != counter_seen[p][7])
          mismatch($sformatf("port %0d: %0d and %0d PAUSE frames on the pins, %0d and %0d counted", p,
                             pause_frames[p], zero_pause_frames[p], counter_seen[p][6], counter_seen[p][7]));
      end
    end

    for (int p = 0; p < PORTS; p++) begin
      if (first_edge_frame[p] >= 0 && first_edge_seen[p] < 0)
        mismatch($sformatf("port %0d: no release of the receive reset for the first-edge frame", p));
      if (first_edge_frame[p] >= 0)
        first_cycle = {first_cycle, $sformatf(" rx%0d:%0d", p, first_edge_seen[p])};
      if (first_take[p] && !first_take_done[p])
        mismatch($sformatf("port %0d: the transmit first-take check did not finish", p));
      if (first_take[p])
        first_cycle = {first_cycle, $sformatf(" tx%0d:%0d", p, first_take_seen[p])};
    end

    foreach (sfd_stamp[id])
      if (!by_id.exists(id))
        mismatch($sformatf("frame %0d was sent but has no expected line", id));

    if (gate_writes > 0)
      $display("port stops: %0d, the first at %0d ns, %0d to %0d cycles after the port's last frame_ok, %0d to %0d after its last end record",
               gate_writes, first_stop_ns, gate_after_ok_min, gate_after_ok_max, gate_after_end_min, gate_after_end_max);
    for (int k = 0; k < BINS; k++)
      histogram = {histogram, $sformatf(" %0d", latency_bins[k])};
    $display("latency max %0d cycles, histogram by 10 cycles from 0 (last bin %0d and over):%s",
             latency_max, (BINS - 1) * 10, histogram);
    if (results_seen > 0)
      $display("start stamp offset from the sfd: %0d to %0d ticks", stamp_offset_min, stamp_offset_max);
    if (mismatches > DETAILED)
      $display("... %0d more mismatches not shown", mismatches - DETAILED);

    $fclose(results_fd);
    $display("%s %s: frames %0d sequenced %0d results %0d ends %0d dropped %0d cut %0d runts %0d pauses %0d max_latency %0d mismatches %0d model_errors %0d sim_ns %0d%s%s",
             mismatches == 0 && model_errors == 0 ? "PASS" : "FAIL", case_name, by_id.size(), sequenced,
             results_seen, ends_seen, dropped, cut_frames, runts, pauses, latency_max, mismatches, model_errors,
             sim_ns, first_cycle == "" ? "" : {" first_edge", first_cycle},
             garbled == 0 ? "" : $sformatf(" garbled %0d ended_early %0d rx_error %0d spurious %0d", garbled,
                                           ended_early, garbled_rx_error, spurious));
  endfunction

endmodule
