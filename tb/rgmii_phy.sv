`timescale 1ps/1ps

module rgmii_phy
  import parser_pkg::*;
  import tb_pkg::*;
#(
  parameter int PORT = 0
) (
  output logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl,
  input  logic       txc,
  input  logic [3:0] txd,
  input  logic       tx_ctl,
  input  stamp_t     stamp_count,
  input  logic       rx_rst_n,
  input  int         first_edge_frame,
  input  int         taps [5]
);

  localparam real NOMINAL_HALF_PS = 4000.0;

  // stimulus, one entry per frame
  int     frame_id [$];
  int     frame_gap [$];
  int     frame_er_at [$];
  int     frame_stop_at [$];
  longint frame_stop_ns [$];
  int     frame_offset [$];
  int     frame_length [$];
  logic [7:0] frame_bytes [$];

  real    edge_ps;
  longint pause_until_ps;

  // frame and byte of the last rising edge, for the report of a receive reset
  int     sending_id = -1;
  int     sending_byte;
  int     rise_id = -1;
  int     rise_byte;
  longint rise_ps;

  // Outside the eye every pin is captured inverted, RX_CTL included, so a nibble is wrong, RX_DV
  // reads low inside a frame and high in the idle between frames, and a move across the edge
  // between the two halves of a byte flips RX_ER for that byte.
  logic [3:0] line_rxd;
  logic       line_ctl;
  logic [4:0] outside;

  always_comb
    for (int i = 0; i < 5; i++)
      outside[i] = taps[i] < eye_low[PORT] || taps[i] > eye_high[PORT];

  assign rxd    = line_rxd ^ outside[3:0];
  assign rx_ctl = line_ctl ^ outside[4];

  function automatic int read_int(int fd, string what);
    return int'(read_decimal(fd, $sformatf("port%0d.stim", PORT), what));
  endfunction

  task automatic load_stimulus();
    string path = $sformatf("%s/port%0d.stim", case_dir, PORT);
    string tag;
    int fd = $fopen(path, "r");
    if (fd == 0)
      return;
    while ($fscanf(fd, "%s", tag) == 1) begin
      int n;
      if (tag != "F")
        $fatal(1, "%s: unexpected record '%s'", path, tag);
      frame_id.push_back(read_int(fd, "id"));
      frame_gap.push_back(read_int(fd, "gap"));
      frame_er_at.push_back(read_int(fd, "er_at"));
      frame_stop_at.push_back(read_int(fd, "stop_at"));
      frame_stop_ns.push_back(read_decimal(fd, path, "stop_ns"));
      n = read_int(fd, "n");
      if (n < 1)
        $fatal(1, "%s: frame %0d has %0d bytes", path, frame_id[$], n);
      frame_offset.push_back(frame_bytes.size());
      frame_length.push_back(n);
      for (int i = 0; i < n; i++) begin
        string text;
        logic [7:0] value;
        if ($fscanf(fd, "%s", text) != 1 || !parse_byte(text, value))
          $fatal(1, "%s: frame %0d byte %0d unreadable", path, frame_id[$], i);
        frame_bytes.push_back(value);
      end
    end
    $fclose(fd);
  endtask

  task automatic wait_until(real target_ps);
    longint delay = longint'(target_ps) - $time;
    if (delay > 0)
      #(delay);
  endtask

  // one byte time, data centred on both clock edges as an rgmii-id phy drives it
  task automatic send_byte(logic dv, logic er, logic [7:0] data, int sfd_id);
    real half = NOMINAL_HALF_PS / (1.0 + port_ppm[PORT] * 1.0e-6);

    wait_until(edge_ps - half / 2.0);
    line_rxd = data[3:0];
    line_ctl = dv;

    wait_until(edge_ps);
    rxc = 1'b1;
    rise_id   = sending_id;
    rise_byte = sending_byte;
    rise_ps   = $time;
    if (sfd_id >= 0) begin
      sfd_stamp[sfd_id] = stamp_count;
      sfd_time[sfd_id]  = $time;
    end

    wait_until(edge_ps + half / 2.0);
    line_rxd = data[7:4];
    line_ctl = dv ^ er;

    wait_until(edge_ps + half);
    rxc = 1'b0;
    edge_ps = edge_ps + 2.0 * half;
  endtask

  task automatic idle_byte();
    send_byte(1'b0, 1'b0, 8'h00, -1);
  endtask

  // rx_rst_n rises just after a rising edge, so a byte time that ends with it high is followed
  // by the first edge after the release
  bit reset_seen;

  always @(negedge rx_rst_n)
    if (traffic_started) begin
      reset_seen = 1'b1;
      if (rise_id >= 0)
        $display("[%0t] port %0d: receive reset %0d ps after the rising edge of byte %0d of frame %0d", $time, PORT,
                 $time - rise_ps, rise_byte, rise_id);
    end

  task automatic wait_for_release();
    while (!reset_seen)
      idle_byte();
    while (!rx_rst_n)
      idle_byte();
    if ($test$plusargs("rx_first_edge_late"))
      idle_byte();
  endtask

  // receive side, the frames of this port
  initial begin
    rxc    = 1'b0;
    line_rxd = 4'h0;
    line_ctl = 1'b0;
    pause_until_ps = 0;
    edge_ps = 2000.0 + 517.0 * PORT;

    while (!traffic_started)
      idle_byte();
    load_stimulus();

    for (int f = 0; f < frame_id.size(); f++) begin
      repeat (frame_gap[f])
        idle_byte();
      while (longint'(edge_ps) < pause_until_ps)
        idle_byte();
      if (frame_id[f] == first_edge_frame)
        wait_for_release();

      sending_id = frame_id[f];
      for (int i = -8; i < -1; i++) begin
        sending_byte = i;
        send_byte(1'b1, 1'b0, 8'h55, -1);
      end
      sending_byte = -1;
      send_byte(1'b1, 1'b0, 8'hD5, frame_id[f]);

      for (int i = 0; i < frame_length[f]; i++) begin
        sending_byte = i;
        send_byte(1'b1, i == frame_er_at[f], frame_bytes[frame_offset[f] + i], -1);
        if (i == frame_stop_at[f]) begin
          automatic real half = NOMINAL_HALF_PS / (1.0 + port_ppm[PORT] * 1.0e-6);
          wait_until(edge_ps - half / 2.0);
          line_rxd = 4'h0;
          line_ctl = 1'b0;
          wait_until(real'($time) + 1000.0 * real'(frame_stop_ns[f]));
          edge_ps = real'($time) + half / 2.0;
          break;
        end
      end
      sending_id = -1;
    end

    phy_done[PORT] = 1'b1;
    forever
      idle_byte();
  end

  // transmit side, sampled 2 ns after each txc edge as the phy's internal delay does
  logic [7:0] tx_bytes [$];
  logic [4:0] tx_rise_sample;
  logic [4:0] tx_fall_sample;

  task automatic check_tx_frame();
    int start = -1;
    int n;
    logic [31:0] crc = 32'hFFFFFFFF;
    logic [31:0] fcs;
    logic [15:0] quanta;
    bit good;

    for (int i = 0; i < tx_bytes.size() && i < 8; i++)
      if (tx_bytes[i] == 8'hD5) begin
        start = i + 1;
        break;
      end
    n = tx_bytes.size() - start;
    good = start > 0 && n == 64;
    if (good) begin
      for (int i = 0; i < n - 4; i++)
        crc = crc32_byte(crc, tx_bytes[start + i]);
      crc = ~crc;
      fcs = {tx_bytes[start + n - 1], tx_bytes[start + n - 2], tx_bytes[start + n - 3], tx_bytes[start + n - 4]};
      good = crc == fcs
          && {tx_bytes[start], tx_bytes[start + 1], tx_bytes[start + 2]} == 24'h0180C2
          && {tx_bytes[start + 3], tx_bytes[start + 4], tx_bytes[start + 5]} == 24'h000001
          && {tx_bytes[start + 6], tx_bytes[start + 7]} == 16'h0200
          && {tx_bytes[start + 8], tx_bytes[start + 9], tx_bytes[start + 10]} == 24'h0
          && tx_bytes[start + 11] == 8'(PORT)
          && {tx_bytes[start + 12], tx_bytes[start + 13]} == 16'h8808
          && {tx_bytes[start + 14], tx_bytes[start + 15]} == 16'h0001;
    end
    if (!good) begin
      bad_tx_frames[PORT]++;
      $display("[%0t] port %0d: malformed frame of %0d bytes on the transmit pins", $time, PORT, tx_bytes.size());
      return;
    end

    quanta = {tx_bytes[start + 16], tx_bytes[start + 17]};
    if (quanta == 16'd0)
      zero_pause_frames[PORT]++;
    else
      pause_frames[PORT]++;
    if (pause_reaction_ns[PORT] >= 0)
      fork
        begin
          automatic longint reaction = pause_reaction_ns[PORT];
          automatic longint length_ps = longint'(quanta) * 512 * 1000;
          #(reaction * 1000 + 1);
          pause_until_ps = $time + length_ps;
        end
      join_none
  endtask

  initial begin
    forever begin
      @(posedge tx_ctl);
      tx_bytes.delete();
      #2000;
      tx_rise_sample = {tx_ctl, txd};
      while (tx_rise_sample[4]) begin
        @(negedge txc);
        #2000;
        tx_fall_sample = {tx_ctl, txd};
        tx_bytes.push_back({tx_fall_sample[3:0], tx_rise_sample[3:0]});
        @(posedge txc);
        #2000;
        tx_rise_sample = {tx_ctl, txd};
      end
      check_tx_frame();
    end
  end

endmodule
