`timescale 1ps/1ps

module usb_fifo_model #(
  parameter longint HALF_PERIOD_PS = 8_333,
  parameter longint T_CO_PS = 7_150,
  parameter longint T_SU_PS = 8_000,
  parameter longint T_H_PS  = 0,
  parameter int     TX_DEPTH = 1_024
) (
  output logic       clkout,
  output logic [7:0] d_out,
  output logic       d_oe,
  input  logic [7:0] d_in,
  input  logic       d_in_driven,
  output logic       rxf_n,
  output logic       txe_n,
  input  logic       rd_n,
  input  logic       wr_n,
  input  logic       oe_n,
  input  logic       traffic_done,
  output logic       timed_done,
  output logic       host_done,
  output logic       usb_reset_force,
  output logic       fast_reset_force
);

  localparam int DETAILED = 20;

  // results read by the testbench
  int     errors;
  int     checks;
  longint bytes_read;
  longint bytes_written;
  longint response_expected;
  longint last_write_ps;

  // host.stim, one entry per line, bytes of every line in one queue
  bit         group_end_phase [$];
  longint     group_time_ns [$];
  longint     group_response [$];
  int         group_offset [$];
  int         group_length [$];
  logic [7:0] group_bytes [$];
  string  case_dir;
  int     log_fd;
  longint clock_to_output_ps = T_CO_PS;
  longint stall_period_ns;
  longint stall_busy_ns;

  // random refusal runs over the whole run, and refusals of a few edges inside long streams of the live session
  bit          runs_on;
  longint      runs_seed;
  longint      runs_shortest, runs_longest, runs_gap_low, runs_gap_high;
  bit          glitch_on;
  longint      glitch_seed;
  longint      glitch_edges, glitch_streak_low, glitch_streak_high;
  longint unsigned runs_state, glitch_state;
  longint      refuse_left, accept_left;
  longint      glitch_left, streak, streak_target;
  longint      glitches;

  // refusal runs as the pins show them, for the runs that held back a write
  localparam int LONGEST_COUNTED = 64;
  localparam int LONG_RUN = 32;
  localparam int GAPS_COUNTED = 16;
  localparam int FLAG_EDGES = 3;
  longint edge_count;
  bit     in_run;
  longint run_edges, run_writes, run_last_write;
  longint runs_with_writes;
  longint run_lengths [LONGEST_COUNTED + 1];
  longint end_gaps [GAPS_COUNTED + 1];

  // stops of clkout, each from its start for its length
  longint gap_start_ps [$];
  longint gap_length_ps [$];

  // domain resets forced in the middle of a response, each when the chip has taken a given byte
  string  reset_domain [$];
  longint reset_byte [$];
  longint reset_ns [$];

  // live host on two named pipes, host.in and host.out of the +host_pipe folder
  string      pipe_dir;
  int         pipe_in;
  int         pipe_out;
  bit         live;
  longint     live_base;
  logic [7:0] live_answers [$];
  string      live_reset_domain [$];
  longint     live_reset_byte [$];
  longint     live_reset_ns [$];

  // chip state
  logic [7:0] receive_fifo [$];
  bit         receive_live [$];
  int         transmit_count;
  logic [7:0] last_head;

  longint edge_ps = -1;
  longint control_change_ps = -1_000_000_000;
  longint data_change_ps = -1_000_000_000;
  bit     hold_data;

  function automatic void error(string text);
    errors++;
    if (errors <= DETAILED)
      $display("USB ERROR [%0t ps] %s", $time, text);
  endfunction

  function automatic longint since(longint then_ps);
    return longint'($time) - then_ps;
  endfunction

  // the caller formats its message only on a failure, because formatting at every edge
  // costs more than the model itself
  function automatic bit passes(bit good);
    checks++;
    return good;
  endfunction

  // host.stim parsing
  function automatic bit hex_digit(byte c, output int value);
    if (c >= "0" && c <= "9") value = c - "0";
    else if (c >= "a" && c <= "f") value = c - "a" + 10;
    else if (c >= "A" && c <= "F") value = c - "A" + 10;
    else return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit to_decimal(string text, output longint value);
    value = 0;
    if (text.len() == 0)
      return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] < "0" || text[i] > "9")
        return 1'b0;
      value = value * 10 + longint'(text[i] - "0");
    end
    return 1'b1;
  endfunction

  function automatic bit to_byte(string text, output logic [7:0] value);
    int high, low;
    value = '0;
    if (text.len() == 1 && hex_digit(text[0], low)) begin
      value = 8'(low);
      return 1'b1;
    end
    if (text.len() == 2 && hex_digit(text[0], high) && hex_digit(text[1], low)) begin
      value = 8'(high * 16 + low);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void split(string line, ref string words [$]);
    string word = "";
    words.delete();
    for (int i = 0; i < line.len(); i++) begin
      byte c = line[i];
      if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(c)};
      end
    end
    if (word.len() > 0)
      words.push_back(word);
  endfunction

  function automatic bit decimals(ref string words [$], input int first, ref longint values [$]);
    values.delete();
    for (int i = first; i < words.size(); i++) begin
      longint value;
      if (!to_decimal(words[i], value))
        return 1'b0;
      values.push_back(value);
    end
    return 1'b1;
  endfunction

  function automatic bit comma_list(string text, int count, ref longint values [$]);
    int start = 0;
    values.delete();
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        longint value;
        if (i == start || !to_decimal(text.substr(start, i - 1), value))
          return 1'b0;
        values.push_back(value);
        start = i + 1;
      end
    return values.size() == count;
  endfunction

  // seed, shortest and longest run in edges, fewest and most accepting edges between runs
  function automatic bit set_runs(ref longint values [$]);
    if (values.size() != 5 || values[1] < 1 || values[2] < values[1] || values[3] < 1 || values[4] < values[3])
      return 1'b0;
    runs_on = 1'b1;
    runs_seed = values[0];
    runs_shortest = values[1];
    runs_longest = values[2];
    runs_gap_low = values[3];
    runs_gap_high = values[4];
    runs_state = 64'h9E3779B97F4A7C15 ^ longint'(runs_seed);
    return 1'b1;
  endfunction

  // seed, refused edges, fewest and most edges with a take before each refusal
  function automatic bit set_glitch(ref longint values [$]);
    if (values.size() != 4 || values[1] < 1 || values[2] < 1 || values[3] < values[2])
      return 1'b0;
    glitch_on = 1'b1;
    glitch_seed = values[0];
    glitch_edges = values[1];
    glitch_streak_low = values[2];
    glitch_streak_high = values[3];
    glitch_state = 64'hD1B54A32D192ED03 ^ longint'(glitch_seed);
    streak_target = 0;
    return 1'b1;
  endfunction

  // xorshift, so a seed gives the same pattern on every simulator
  function automatic longint below(ref longint unsigned state, input longint limit);
    longint unsigned range = limit;
    if (state == 0)
      state = 1;
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return longint'(state % range);
  endfunction

  function automatic longint between(ref longint unsigned state, input longint low, input longint high);
    return low + below(state, high - low + 1);
  endfunction

  // run lengths spread over every power of two up to the longest, so short runs are common and long ones occur
  function automatic longint run_length();
    int     bits = $clog2(runs_longest - runs_shortest + 1);
    longint span = longint'(1) << below(runs_state, bits + 1);
    longint length = runs_shortest + below(runs_state, span);
    return length > runs_longest ? runs_longest : length;
  endfunction

  // the flag for the next edge, one call per edge
  function automatic bit next_refusal(bit take);
    bit refuse = 1'b0;
    if (runs_on) begin
      if (refuse_left > 0) begin
        refuse_left--;
        refuse = 1'b1;
      end else if (accept_left > 0) begin
        accept_left--;
      end else begin
        refuse_left = run_length() - 1;
        accept_left = between(runs_state, runs_gap_low, runs_gap_high);
        refuse = 1'b1;
      end
    end
    if (glitch_on && live) begin
      if (glitch_left == 0) begin
        streak = take ? streak + 1 : 0;
        if (streak_target == 0)
          streak_target = between(glitch_state, glitch_streak_low, glitch_streak_high);
        if (streak >= streak_target) begin
          glitch_left = glitch_edges;
          glitches++;
          streak = 0;
          streak_target = 0;
        end
      end
      if (glitch_left > 0) begin
        glitch_left--;
        refuse = 1'b1;
      end
    end
    return refuse;
  endfunction

  // each run that held back a write: its length, and the edges from its last write to the first edge that
  // accepts again
  function automatic void count_run(bit refused, bit write);
    if (refused) begin
      if (!in_run) begin
        in_run = 1'b1;
        run_edges = 0;
        run_writes = 0;
      end
      run_edges++;
      if (write) begin
        run_writes++;
        run_last_write = edge_count;
      end
    end else if (in_run) begin
      in_run = 1'b0;
      if (run_writes > 0) begin
        runs_with_writes++;
        run_lengths[run_edges > LONGEST_COUNTED ? LONGEST_COUNTED : run_edges]++;
        end_gaps[edge_count - run_last_write > GAPS_COUNTED ? GAPS_COUNTED : edge_count - run_last_write]++;
      end
    end
    edge_count++;
  endfunction

  task automatic load_stimulus();
    string path = {case_dir, "/host.stim"};
    string line;
    string words [$];
    int fd = $fopen(path, "r");
    int number = 0;
    bit end_seen;
    longint last_time_ns = 0;

    if (fd == 0)
      $fatal(1, "%s: missing", path);
    while ($fgets(line, fd) > 0) begin
      bit     end_phase;
      longint time_ns;
      longint response;
      number++;
      split(line, words);
      if (words.size() == 0)
        continue;
      if (words[0] == "#!") begin
        longint values [$];
        bit     known = 1'b0;
        // each directive is parsed only once its name has matched, because the simulator evaluates every
        // operand of && that calls a function with an output
        if (words.size() > 2 && decimals(words, 2, values)) begin
          if (words[1] == "txe_stall" && values.size() == 2 && values[0] > 0 && values[1] < values[0]) begin
            stall_period_ns = values[0];
            stall_busy_ns = values[1];
            known = 1'b1;
          end else if (words[1] == "txe_runs") begin
            known = set_runs(values);
          end else if (words[1] == "txe_glitch") begin
            known = set_glitch(values);
          end else if (words[1] == "clkout_gap" && values.size() == 2 && values[1] > 0) begin
            gap_start_ps.push_back(values[0] * 1000);
            gap_length_ps.push_back(values[1] * 1000);
            known = 1'b1;
          end
        end
        if (words.size() == 5 && words[1] == "reset_at" && (words[2] == "usb" || words[2] == "fast")
            && decimals(words, 3, values) && values[1] > 0) begin
          reset_domain.push_back(words[2]);
          reset_byte.push_back(values[0]);
          reset_ns.push_back(values[1]);
          known = 1'b1;
        end
        if (!known)
          $fatal(1, "%s line %0d: unknown directive", path, number);
        continue;
      end
      if (words[0][0] == "#")
        continue;
      if ((words[0] != "T" && words[0] != "E") || words.size() < 4
          || !to_decimal(words[1], time_ns) || !to_decimal(words[2], response))
        $fatal(1, "%s line %0d: cannot parse", path, number);
      end_phase = words[0] == "E";
      if (!end_phase && (end_seen || time_ns < last_time_ns))
        $fatal(1, "%s line %0d: T lines must come first, in time order", path, number);
      end_seen |= end_phase;
      if (!end_phase)
        last_time_ns = time_ns;
      group_end_phase.push_back(end_phase);
      group_time_ns.push_back(time_ns);
      group_response.push_back(response);
      group_offset.push_back(group_bytes.size());
      group_length.push_back(words.size() - 3);
      for (int i = 3; i < words.size(); i++) begin
        logic [7:0] value;
        if (!to_byte(words[i], value))
          $fatal(1, "%s line %0d: byte '%s' unreadable", path, number, words[i]);
        group_bytes.push_back(value);
      end
    end
    $fclose(fd);
  endtask

  // host.log
  function automatic void log_byte(string kind, logic [7:0] value);
    $fdisplay(log_fd, "%s %0d %02h", kind, $time / 1000, value);
  endfunction

  function automatic void summary(string name, string value);
    $fdisplay(log_fd, "P %s %s", name, value);
  endfunction

  function automatic void close_log();
    $fclose(log_fd);
  endfunction

  // clock, held low over every gap
  function automatic bit clock_stopped(longint now_ps);
    for (int i = 0; i < gap_start_ps.size(); i++)
      if (now_ps >= gap_start_ps[i] && now_ps < gap_start_ps[i] + gap_length_ps[i])
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    clkout = 1'b0;
    forever begin
      #(HALF_PERIOD_PS);
      if (clkout || !clock_stopped($time))
        clkout = ~clkout;
    end
  end

  // setup and hold of the chip inputs at its rising edge
  always @(rd_n, wr_n, oe_n) begin
    control_change_ps = $time;
    if (edge_ps >= 0)
      if (!passes(since(edge_ps) >= T_H_PS))
        error($sformatf("strobes change %0d ps after the clock edge, hold %0d ps", since(edge_ps), T_H_PS));
  end

  always @(d_in, d_in_driven) begin
    data_change_ps = $time;
    if (hold_data)
      if (!passes(since(edge_ps) >= T_H_PS))
        error($sformatf("data changes %0d ps after the clock edge, hold %0d ps", since(edge_ps), T_H_PS));
  end

  // contention, judged after every driver has settled
  always @(d_in_driven, d_oe, oe_n) begin
    #1;
    if (d_in_driven === 1'b1 && (d_oe || oe_n === 1'b0))
      error(d_oe ? "bus contention: usb_d driven by the FPGA while the chip drives it"
                 : "bus contention: usb_d driven by the FPGA while OE# is low");
  end

  function automatic bit stalled(longint now_ps);
    return stall_period_ns > 0 && (now_ps / 1000) % stall_period_ns < stall_busy_ns;
  endfunction

  task automatic update_outputs(logic next_rxf_n, logic next_txe_n, logic [7:0] next_data, logic next_drive);
    #(clock_to_output_ps);
    rxf_n = next_rxf_n;
    txe_n = next_txe_n;
    d_out = next_data;
    d_oe  = next_drive;
  endtask

  task automatic chip_edge();
    logic       read_strobe, write_strobe, output_enable;
    logic [7:0] data;
    logic       next_rxf_n, next_txe_n;
    bit         refuse;

    read_strobe = rd_n;
    write_strobe = wr_n;
    output_enable = oe_n;
    data = d_in_driven ? d_in : (d_oe ? d_out : 8'hFF);
    edge_ps = $time;
    hold_data = 1'b0;
    if (!passes(since(control_change_ps) >= T_SU_PS))
      error($sformatf("strobes change %0d ps before the clock edge, setup %0d ps", since(control_change_ps), T_SU_PS));

    if (read_strobe === 1'b0 && output_enable !== 1'b0)
      error("RD# low while OE# is high");
    if (read_strobe === 1'b0 && output_enable === 1'b0 && rxf_n === 1'b0) begin
      if (receive_fifo.size() == 0) begin
        error("read from an empty receive FIFO");
      end else begin
        log_byte(receive_live.pop_front() ? "h" : "H", receive_fifo.pop_front());
        bytes_read++;
      end
    end

    count_run(txe_n === 1'b1, write_strobe === 1'b0);
    if (transmit_count > 0)
      transmit_count--;
    if (write_strobe === 1'b0 && txe_n === 1'b0) begin
      hold_data = 1'b1;
      if (!passes(since(data_change_ps) >= T_SU_PS))
        error($sformatf("data changes %0d ps before the clock edge, setup %0d ps", since(data_change_ps), T_SU_PS));
      if (!passes(d_in_driven === 1'b1))
        error("WR# low with usb_d not driven by the FPGA");
      transmit_count++;
      log_byte(live ? "d" : "D", data);
      if (live)
        live_answers.push_back(data);
      bytes_written++;
      last_write_ps = $time;
      if (!live)
        for (int i = 0; i < reset_byte.size(); i++)
          if (reset_byte[i] == bytes_written)
            fork
              force_reset(reset_domain[i], reset_ns[i]);
            join_none
      if (live)
        for (int i = 0; i < live_reset_byte.size(); i++)
          if (live_reset_byte[i] == bytes_written - live_base)
            fork
              force_reset(live_reset_domain[i], live_reset_ns[i]);
            join_none
    end

    if (receive_fifo.size() > 0)
      last_head = receive_fifo[0];
    next_rxf_n = receive_fifo.size() == 0;
    refuse = next_refusal(write_strobe === 1'b0 && txe_n === 1'b0);
    next_txe_n = transmit_count >= TX_DEPTH || stalled($time) || refuse;
    if (next_rxf_n != rxf_n || next_txe_n != txe_n || last_head != d_out || (output_enable === 1'b0) != d_oe)
      fork
        update_outputs(next_rxf_n, next_txe_n, last_head, output_enable === 1'b0);
      join_none
  endtask

  task automatic force_reset(string domain, longint length_ns);
    $display("[%0t ps] usb fifo model: %s domain reset forced for %0d ns after byte %0d", $time, domain,
             length_ns, bytes_written);
    if (domain == "usb")
      usb_reset_force = 1'b1;
    else
      fast_reset_force = 1'b1;
    #(length_ns * 1000);
    if (domain == "usb")
      usb_reset_force = 1'b0;
    else
      fast_reset_force = 1'b0;
  endtask

  // The flag of a write reaches the bridge three edges after the write, so a run can end one, two or three
  // edges after the last write that the bridge launched into it, with two, one or no such write still in
  // flight. That distance is the phase of the run, and every one of the three must occur.
  function automatic void finish();
    string text = "";
    longint later = 0;
    if (!runs_on && !glitch_on)
      return;
    for (int gap = FLAG_EDGES + 1; gap <= GAPS_COUNTED; gap++)
      later += end_gaps[gap];
    for (int phase = 1; phase <= FLAG_EDGES; phase++)
      text = {text, $sformatf(" %0d:%0d", phase, end_gaps[phase])};
    $display("usb fifo model: %0d refusal runs held back a write, by edges from the last write to the end%s %0d+:%0d",
             runs_with_writes, text, FLAG_EDGES + 1, later);
    text = "";
    for (int length = 1; length <= LONGEST_COUNTED; length++)
      if (run_lengths[length] > 0)
        text = {text, $sformatf(" %0d", length), length == LONGEST_COUNTED ? "+" : "",
                $sformatf(":%0d", run_lengths[length])};
    $display("usb fifo model: runs by length%s; %0d refusals in the live session", text, glitches);
    summary("txe_runs", $sformatf("%0d", runs_with_writes));
    for (int phase = 1; phase <= FLAG_EDGES; phase++)
      summary($sformatf("txe_phase_%0d", phase), $sformatf("%0d", end_gaps[phase]));
    summary($sformatf("txe_phase_%0d_or_more", FLAG_EDGES + 1), $sformatf("%0d", later));
    summary("txe_glitches", $sformatf("%0d", glitches));
    if (!runs_on)
      return;
    for (int phase = 1; phase <= FLAG_EDGES; phase++)
      if (end_gaps[phase] == 0)
        error($sformatf("no refusal run ended %0d edges after the last write in it", phase));
    for (longint length = runs_shortest; length < runs_shortest + 6 && length <= runs_longest; length++)
      if (run_lengths[length] == 0)
        error($sformatf("no refusal run of %0d edges held back a write", length));
    begin
      longint long_runs = 0;
      for (int length = LONG_RUN; length <= LONGEST_COUNTED; length++)
        long_runs += run_lengths[length];
      if (runs_longest >= LONG_RUN && long_runs == 0)
        error($sformatf("no refusal run of %0d edges or more held back a write", LONG_RUN));
    end
  endfunction

  // an edge at time zero is the start of the simulation, not a clock edge
  always @(posedge clkout)
    if ($time > 0)
      chip_edge();

  // host side
  function automatic void append(int group);
    for (int k = 0; k < group_length[group]; k++) begin
      receive_fifo.push_back(group_bytes[group_offset[group] + k]);
      receive_live.push_back(1'b0);
    end
    response_expected += group_response[group];
  endfunction

  // Every directive but B is answered with one line: the time in ns, the live response bytes
  // so far and the new ones in hex (- for none).
  function automatic void live_reply();
    string text = "";
    while (live_answers.size() > 0)
      text = {text, $sformatf("%02h", live_answers.pop_front())};
    $fdisplay(pipe_out, "%0d %0d %s", $time / 1000, bytes_written - live_base, text == "" ? "-" : text);
    $fflush(pipe_out);
  endfunction

  task automatic play_live();
    string  line;
    string  words [$];
    longint value;
    longint limit;
    bit     quit;

    wait (bytes_written >= response_expected && receive_fifo.size() == 0);
    live = 1'b1;
    live_base = bytes_written;
    while (!quit) begin
      if ($fgets(line, pipe_in) == 0)
        $fatal(1, "%s/host.in: closed without Q", pipe_dir);
      split(line, words);
      if (words.size() == 0)
        $fatal(1, "%s/host.in: empty line", pipe_dir);
      case (words[0])
        "B": begin
          for (int i = 1; i < words.size(); i++) begin
            logic [7:0] data;
            if (!to_byte(words[i], data))
              $fatal(1, "%s/host.in: byte '%s' unreadable", pipe_dir, words[i]);
            receive_fifo.push_back(data);
            receive_live.push_back(1'b1);
          end
        end
        "R": begin
          if (words.size() != 3 || !to_decimal(words[1], value) || !to_decimal(words[2], limit))
            $fatal(1, "%s/host.in: R <bytes> <timeout_ns> expected, got '%s'", pipe_dir, line);
          limit = $time + limit * 1000;
          while (bytes_written - live_base < value && $time < limit)
            @(posedge clkout);
          live_reply();
        end
        "W": begin
          if (words.size() != 2 || !to_decimal(words[1], value))
            $fatal(1, "%s/host.in: W <ns> expected, got '%s'", pipe_dir, line);
          #(value * 1000);
          live_reply();
        end
        "F": begin
          longint length_ns;
          if (words.size() != 4 || (words[1] != "usb" && words[1] != "fast") || !to_decimal(words[2], value)
              || !to_decimal(words[3], length_ns) || value <= bytes_written - live_base)
            $fatal(1, "%s/host.in: F <usb|fast> <byte> <ns> for a byte still to come expected, got '%s'",
                   pipe_dir, line);
          live_reset_domain.push_back(words[1]);
          live_reset_byte.push_back(value);
          live_reset_ns.push_back(length_ns);
        end
        "Q": quit = 1'b1;
        default: $fatal(1, "%s/host.in: unknown directive '%s'", pipe_dir, words[0]);
      endcase
    end

    // the host sends Q only after the answer to its last command, so the device has sent every byte
    wait (receive_fifo.size() == 0);
    live = 1'b0;
    live_reply();
    $fclose(pipe_in);
    $fclose(pipe_out);
  endtask

  task automatic play_timed();
    for (int i = 0; i < group_time_ns.size() && !group_end_phase[i]; i++) begin
      if (group_time_ns[i] * 1000 > $time)
        #(group_time_ns[i] * 1000 - $time);
      append(i);
    end
    if (pipe_dir != "")
      play_live();
    timed_done = 1'b1;
  endtask

  task automatic play_end();
    wait (traffic_done === 1'b1);
    for (int i = 0; i < group_time_ns.size(); i++) begin
      if (!group_end_phase[i])
        continue;
      wait (bytes_written >= response_expected);
      #(group_time_ns[i] * 1000);
      append(i);
    end
    // a response count is the smallest one where a reset can discard commands, so the
    // device must also have read every byte sent
    wait (bytes_written >= response_expected && receive_fifo.size() == 0);
    host_done = 1'b1;
  endtask

  initial begin
    string text;
    rxf_n = 1'b1;
    txe_n = 1'b0;
    d_out = '0;
    d_oe = 1'b0;
    timed_done = 1'b0;
    host_done = 1'b0;
    usb_reset_force = 1'b0;
    fast_reset_force = 1'b0;
    if (!$value$plusargs("case=%s", case_dir))
      $fatal(1, "no +case=<directory>");
    if ($value$plusargs("usb_tco_ps=%d", clock_to_output_ps) && (clock_to_output_ps < 0 || clock_to_output_ps >= HALF_PERIOD_PS * 2))
      $fatal(1, "+usb_tco_ps=%0d out of range", clock_to_output_ps);
    load_stimulus();
    if ($value$plusargs("txe_stall=%s", text)) begin
      int comma;
      comma = -1;
      for (int i = 0; i < text.len(); i++)
        if (text[i] == ",")
          comma = i;
      if (comma < 1 || !to_decimal(text.substr(0, comma - 1), stall_period_ns)
          || !to_decimal(text.substr(comma + 1, text.len() - 1), stall_busy_ns) || stall_busy_ns >= stall_period_ns)
        $fatal(1, "+txe_stall=<period_ns>,<busy_ns> expected, got '%s'", text);
    end
    if ($value$plusargs("txe_runs=%s", text)) begin
      longint values [$];
      if (!comma_list(text, 5, values) || !set_runs(values))
        $fatal(1, "+txe_runs=<seed>,<shortest>,<longest>,<gap_low>,<gap_high> expected, got '%s'", text);
    end
    if ($value$plusargs("txe_glitch=%s", text)) begin
      longint values [$];
      if (!comma_list(text, 4, values) || !set_glitch(values))
        $fatal(1, "+txe_glitch=<seed>,<edges>,<streak_low>,<streak_high> expected, got '%s'", text);
    end
    log_fd = $fopen({case_dir, "/host.log"}, "w");
    if (log_fd == 0)
      $fatal(1, "%s/host.log: cannot write", case_dir);

    // each open blocks until the host has opened the other end, host.out first
    if ($value$plusargs("host_pipe=%s", pipe_dir)) begin
      pipe_out = $fopen({pipe_dir, "/host.out"}, "w");
      if (pipe_out == 0)
        $fatal(1, "%s/host.out: cannot open", pipe_dir);
      pipe_in = $fopen({pipe_dir, "/host.in"}, "r");
      if (pipe_in == 0)
        $fatal(1, "%s/host.in: cannot open", pipe_dir);
    end
    fork
      play_timed();
      play_end();
    join_none
  end

endmodule
