module tb_mac_rx_equiv;
  import parser_pkg::*;

  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_END   = 2'd2;

  typedef struct packed {
    logic [1:0]  kind;
    logic [2:0]  count;
    logic [31:0] data;
    end_status_t status;
  } entry_t;

  logic        rx_clk = 1'b0;
  logic        rx_rst_n = 1'b1;
  logic        link_rst_n = 1'b1;
  logic [4:0]  rx_rise = '0;
  logic [4:0]  rx_fall = '0;
  stamp_t      stamp_gray = '0;
  logic [4:0]  read_gray = '0;
  logic        admit = 1'b0;

  logic        admit_echo, ref_admit_echo;
  logic        fifo_write, ref_fifo_write;
  logic [3:0]  fifo_address, ref_fifo_address;
  logic [51:0] fifo_data, ref_fifo_data;
  logic [4:0]  write_gray, ref_write_gray;
  logic [3:0]  lost_gray, ref_lost_gray;
  logic [3:0]  drop_gray, ref_drop_gray;

  mac_rx dut (.*);

  mac_rx_ref reference (
    .admit_echo(ref_admit_echo), .fifo_write(ref_fifo_write), .fifo_address(ref_fifo_address),
    .fifo_data(ref_fifo_data), .write_gray(ref_write_gray), .lost_gray(ref_lost_gray),
    .drop_gray(ref_drop_gray), .*
  );

  always #4 rx_clk = !rx_clk;

  int unsigned seed;
  int unsigned cycles;
  int          mismatches = 0;
  int          compared = 0;
  logic        checking = 1'b0;

  // path counts
  int frames_sent = 0;
  int frames = 0;
  int entries = 0;
  int ends = 0;
  int aborts = 0;
  int giants = 0;
  int fcs_errors = 0;
  int rx_errors = 0;
  int lost_starts = 0;
  int drops = 0;
  int refused = 0;
  int full_cycles = 0;
  int entries_read = 0;
  int ends_read = 0;
  int rx_resets = 0;
  int link_resets = 0;
  int joint_resets = 0;

  function automatic logic chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  task automatic mismatch(string what, logic [63:0] got, logic [63:0] expected);
    mismatches++;
    if (mismatches <= 20)
      $display("FAIL cycle %0d: %s %0h, reference %0h", compared, what, got, expected);
  endtask

  // comparison in the middle of each cycle
  always @(negedge rx_clk) if (checking) begin
    compared++;
    if (admit_echo !== ref_admit_echo)     mismatch("admit_echo", 64'(admit_echo), 64'(ref_admit_echo));
    if (fifo_write !== ref_fifo_write)     mismatch("fifo_write", 64'(fifo_write), 64'(ref_fifo_write));
    if (fifo_address !== ref_fifo_address) mismatch("fifo_address", 64'(fifo_address), 64'(ref_fifo_address));
    if (ref_fifo_write === 1'b1 && fifo_data !== ref_fifo_data)
      mismatch("fifo_data", 64'(fifo_data), 64'(ref_fifo_data));
    if (write_gray !== ref_write_gray)     mismatch("write_gray", 64'(write_gray), 64'(ref_write_gray));
    if (lost_gray !== ref_lost_gray)       mismatch("lost_gray", 64'(lost_gray), 64'(ref_lost_gray));
    if (drop_gray !== ref_drop_gray)       mismatch("drop_gray", 64'(drop_gray), 64'(ref_drop_gray));
  end

  // coverage of the reference
  always @(negedge rx_clk) if (checking) begin
    entry_t entry;
    entry = ref_fifo_data;
    if (ref_fifo_write === 1'b1) begin
      entries++;
      if (entry.kind == KIND_START)
        frames++;
      if (entry.kind == KIND_END) begin
        ends++;
        aborts     += int'(entry.status.abort);
        giants     += int'(entry.status.giant);
        fcs_errors += int'(entry.status.fcs_error);
        rx_errors  += int'(entry.status.rx_error);
      end
    end
    if (rx_rst_n && link_rst_n) begin
      lost_starts += int'(reference.start_lost);
      drops       += int'(reference.frame_drop);
      refused     += int'(reference.frame_start && reference.admit_sync && !reference.room);
      full_cycles += int'(!reference.room);
    end
  end

  // core side reader
  int          read_rate = 100;
  logic [4:0]  write_sync [2];
  logic [4:0]  read_binary = '0;
  logic [51:0] crossing [16];
  entry_t      head;

  assign head = crossing[read_binary[3:0]];

  always @(posedge rx_clk)
    if (ref_fifo_write)
      crossing[ref_fifo_address] <= ref_fifo_data;

  always @(posedge rx_clk or negedge link_rst_n)
    if (!link_rst_n) begin
      write_sync[0] <= '0;
      write_sync[1] <= '0;
      read_binary   <= '0;
      read_gray     <= '0;
    end else begin
      write_sync[0] <= ref_write_gray;
      write_sync[1] <= write_sync[0];
      if (read_gray != write_sync[1] && chance(read_rate)) begin
        entries_read <= entries_read + 1;
        if (head.kind == KIND_END)
          ends_read <= ends_read + 1;
        read_binary  <= read_binary + 1'b1;
        read_gray    <= (read_binary + 1'b1) ^ ((read_binary + 1'b1) >> 1);
      end
    end

  // line symbols, {rx_fall, rx_rise}
  logic [9:0] line [$];

  function automatic void push(logic valid, logic error, logic [7:0] data);
    line.push_back({valid ^ error, data[7:4], valid, data[3:0]});
  endfunction

  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [7:0] data);
    for (int i = 0; i < 8; i++)
      crc = (crc >> 1) ^ ((crc[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return crc;
  endfunction

  function automatic int frame_length();
    int pick = $urandom_range(99);
    if (pick < 10)
      return $urandom_range(8);
    if (pick < 55)
      return $urandom_range(80, 9);
    if (pick < 75)
      return $urandom_range(600, 81);
    if (pick < 85)
      return $urandom_range(1518, 601);
    if (pick < 95)
      return $urandom_range(MAX_FRAME + 6, MAX_FRAME - 6);
    return $urandom_range(MAX_FRAME + 400, MAX_FRAME + 7);
  endfunction

  function automatic void add_gap(int longest);
    int length = chance(15) ? 0 : $urandom_range(longest);
    logic noisy = chance(50);
    for (int i = 0; i < length; i++)
      line.push_back({chance(2) ? 1'b1 : 1'b0, noisy ? 4'($urandom) : 4'h0, 1'b0, noisy ? 4'($urandom) : 4'h0});
  endfunction

  function automatic void add_frame(int preamble);
    int          length = frame_length();
    int          error_at = chance(10) ? $urandom_range(length) : -1;
    logic        bad_fcs = chance(15);
    logic [31:0] crc = '1;
    logic [31:0] fcs;
    logic [7:0]  data;

    frames_sent++;
    for (int i = 0; i < preamble; i++)
      push(1'b1, 1'b0, 8'h55);
    push(1'b1, 1'b0, 8'hD5);

    for (int i = 0; i < length; i++) begin
      if (i == length - 4 && !bad_fcs)
        fcs = ~crc;
      data = 8'($urandom);
      if (i >= length - 4 && length >= 4 && !bad_fcs)
        data = fcs[8*(i-length+4) +: 8];
      crc = crc_step(crc, data);
      push(1'b1, i == error_at, data);
    end
  endfunction

  function automatic void add_bad_start();
    int         preamble = $urandom_range(8, 1);
    logic [7:0] data;

    for (int i = 0; i < preamble; i++)
      push(1'b1, 1'b0, 8'h55);

    case ($urandom_range(2))
      0: begin
        // neither preamble nor sfd, then the rest of the carrier
        do data = 8'($urandom); while (data == 8'h55 || data == 8'hD5);
        push(1'b1, 1'b0, data);
        for (int i = $urandom_range(40); i > 0; i--)
          push(1'b1, chance(5), 8'($urandom));
      end
      1: begin
        // a preamble or sfd byte with an error
        push(1'b1, 1'b1, chance(50) ? 8'hD5 : 8'h55);
        for (int i = $urandom_range(40); i > 0; i--)
          push(1'b1, 1'b0, 8'($urandom));
      end
      default: ;
    endcase
  endfunction

  function automatic void add_noise();
    for (int i = $urandom_range(1000, 20); i > 0; i--)
      line.push_back(10'($urandom));
  endfunction

  function automatic void add_item();
    int pick = $urandom_range(99);
    if (pick < 78)
      add_frame($urandom_range(8));
    else if (pick < 95)
      add_bad_start();
    else
      add_noise();
    add_gap(20);
  endfunction

  // resets, each asserted and released off the clock edge
  logic restart = 1'b0;

  function automatic int edge_offset();
    return chance(50) ? 2 : 6;
  endfunction

  task automatic pulse(logic link, int delay, int hold);
    repeat (delay) @(posedge rx_clk);
    #(edge_offset());
    if (link)
      link_rst_n = 1'b0;
    else
      rx_rst_n = 1'b0;
    repeat (hold) @(posedge rx_clk);
    #(edge_offset());
    if (link)
      link_rst_n = 1'b1;
    else
      rx_rst_n = 1'b1;
    restart = chance(50);
  endtask

  function automatic int hold_cycles();
    return chance(10) ? $urandom_range(60, 5) : $urandom_range(4, 1);
  endfunction

  int hold;

  initial begin
    wait (checking);
    forever begin
      repeat ($urandom_range(6000, 500)) @(posedge rx_clk);
      case ($urandom_range(3))
        0: begin
          rx_resets++;
          pulse(1'b0, 0, hold_cycles());
        end
        1: begin
          link_resets++;
          pulse(1'b1, 0, hold_cycles());
        end
        2: begin
          // together, on the same edges
          joint_resets++;
          hold = hold_cycles();
          #(edge_offset());
          rx_rst_n = 1'b0;
          link_rst_n = 1'b0;
          repeat (hold) @(posedge rx_clk);
          #(edge_offset());
          rx_rst_n = 1'b1;
          link_rst_n = 1'b1;
          restart = chance(50);
        end
        default: begin
          // overlapping, each on its own edges
          joint_resets++;
          fork
            pulse(1'b0, $urandom_range(2), hold_cycles());
            pulse(1'b1, $urandom_range(2), hold_cycles());
          join
        end
      endcase
    end
  end

  int          admit_mode = 0;
  int unsigned admit_phase_end = 0;
  int unsigned read_phase_end = 0;
  stamp_t      stamp_count = '0;
  logic [9:0]  symbol;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 300000;
    void'($urandom(seed));

    // a falling edge, so that every asynchronous reset acts
    #1;
    rx_rst_n = 1'b0;
    link_rst_n = 1'b0;
    checking = 1'b1;
    repeat (3) @(posedge rx_clk);
    #3;
    rx_rst_n = 1'b1;
    link_rst_n = 1'b1;

    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      @(posedge rx_clk);
      #1;

      // admission phases
      if (cycle == admit_phase_end) begin
        admit_phase_end = cycle + $urandom_range(6000, 200);
        admit_mode = chance(60) ? 0 : chance(40) ? 1 : 2;
      end
      admit = admit_mode == 0 ? 1'b1 : admit_mode == 1 ? 1'b0 : chance(5) ? !admit : admit;

      // reader phases, a stall fills the fifo within a few frames
      if (cycle == read_phase_end) begin
        read_phase_end = cycle + $urandom_range(4000, 100);
        read_rate = chance(35) ? 100 : chance(30) ? 50 : chance(40) ? 10 : 0;
      end

      stamp_count = stamp_count + (chance(5) ? 0 : chance(5) ? 2 : 1);
      stamp_gray = stamp_count ^ (stamp_count >> 1);

      // a frame in the first cycles after a reset
      if (restart) begin
        restart = 1'b0;
        line.delete();
        add_gap(2);
        add_frame($urandom_range(2));
        add_gap(20);
      end

      // pop first and split after, because Verilator 5.032 calls pop_front once for each part of a
      // concatenation on the left
      if (line.size() == 0)
        add_item();
      symbol = line.pop_front();
      {rx_fall, rx_rise} = symbol;
    end

    // idle line, fifo drained
    @(posedge rx_clk);
    #1;
    rx_rise = '0;
    rx_fall = '0;
    read_rate = 100;
    repeat (40) @(posedge rx_clk);

    $display("compared %0d cycles: %0d frames sent, %0d frames, %0d entries, %0d ends, %0d aborts, %0d giants",
             compared, frames_sent, frames, entries, ends, aborts, giants);
    $display("  %0d fcs errors, %0d rx errors, %0d lost starts, %0d drops, %0d starts refused for room, %0d full cycles",
             fcs_errors, rx_errors, lost_starts, drops, refused, full_cycles);
    $display("  %0d entries read with %0d ends, resets: %0d rx, %0d link, %0d both", entries_read, ends_read,
             rx_resets, link_resets, joint_resets);
    if (frames == 0 || aborts == 0 || giants == 0 || fcs_errors == 0 || rx_errors == 0 || lost_starts == 0 ||
        drops == 0 || refused == 0)
      $display("FAIL a path of the unit was not run");
    if (rx_resets == 0 || link_resets == 0 || joint_resets == 0)
      $display("FAIL a kind of reset was not run");
    $display("%0d mismatches", mismatches);
    $finish;
  end
endmodule
