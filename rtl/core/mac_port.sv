module mac_port import parser_pkg::*; #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         enable,
  input  logic         rst_n,
  input  logic         rx_clk,
  // the core samples rx_rst_n through a synchronizer to learn of an rx reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rx_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  input  logic [4:0]   rx_rise,
  input  logic [4:0]   rx_fall,
  output logic [4:0]   tx_rise,
  output logic [4:0]   tx_fall,
  input  stamp_t       stamp_gray,
  input  logic         port_down,
  input  logic [15:0]  pause_quanta,
  input  logic [12:0]  pause_high,
  input  logic [12:0]  pause_low,
  input  logic [47:0]  mac_address,
  input  logic         lane_idle,
  output logic         bw_valid,
  input  logic         bw_ready,
  output bridge_word_t bw,
  output mac_events_t  events,
  output logic         unit_run,
  output logic         unit_clocked,
  output logic         stopping
);

  logic unit_clk;
  logic buffer_idle;
  logic admit;
  logic admit_echo;
  logic echo_sync;
  logic stop_ready;

  // both crossing fifo resets are also sampled as data on the far side, through synchronizers
  /* verilator lint_off SYNCASYNCNET */
  logic link_enable;
  logic link_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  // port gate
  // the gate closes only once the receive side has confirmed that it admits no frame, every frame
  // admitted before has left the crossing fifo and the buffer, and the lane is idle. admit follows
  // a four-phase handshake with the receive side, so it changes only once its last level has come
  // back. the run flop sits on the ungated clock and drives the gate directly, as the fpga gate
  // pass requires, and it gates the lane as well
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      admit <= 1'b1;
    else if (echo_sync == admit || !link_enable)
      admit <= enable && unit_run;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stop_ready   <= 1'b0;
      unit_run     <= 1'b1;
      unit_clocked <= 1'b1;
    end else begin
      stop_ready   <= !enable && !admit && (!echo_sync || !link_enable) && buffer_idle && lane_idle;
      unit_run     <= enable || !stop_ready;
      unit_clocked <= unit_run;
    end

  assign stopping = !enable && unit_run;

  cell_clock_gate u_gate (.clk(clk), .enable(unit_run), .test_enable(1'b0), .gated_clk(unit_clk));

  // crossing fifo, reset as one unit from the core side
  logic        fifo_write;
  logic [3:0]  fifo_write_address;
  logic [51:0] fifo_write_data;
  logic [3:0]  fifo_read_address;
  logic [51:0] fifo_read_data;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray;
  logic [3:0]  lost_gray;
  logic [3:0]  drop_gray;

  cell_reset_sync u_link_reset (.clk(rx_clk), .rst_n_in(link_enable), .rst_n_out(link_rst_n));

  cell_lutram #(.WIDTH(52), .DEPTH(16)) u_crossing (
    .wr_clk(rx_clk), .wr_en(fifo_write), .wr_addr(fifo_write_address), .wr_data(fifo_write_data),
    .rd_addr(fifo_read_address), .rd_data(fifo_read_data)
  );

  mac_rx u_rx (
    .rx_clk(rx_clk), .rx_rst_n(rx_rst_n), .link_rst_n(link_rst_n),
    .rx_rise(rx_rise), .rx_fall(rx_fall), .stamp_gray(stamp_gray), .read_gray(read_gray),
    .admit(admit), .admit_echo(admit_echo),
    .fifo_write(fifo_write), .fifo_address(fifo_write_address), .fifo_data(fifo_write_data),
    .write_gray(write_gray), .lost_gray(lost_gray), .drop_gray(drop_gray)
  );

  cell_sync u_echo_sync (.clk(clk), .rst_n(link_enable), .d(admit_echo), .q(echo_sync));

  // frame buffer
  logic        xoff;
  mac_events_t frame_events;

  mac_buffer u_buffer (
    .clk(clk), .unit_clk(unit_clk), .unit_run(unit_run), .rst_n(rst_n), .rx_rst_n(rx_rst_n),
    .port_down(port_down),
    .link_enable(link_enable), .link_rst_n(link_rst_n),
    .write_gray(write_gray), .read_gray(read_gray),
    .fifo_address(fifo_read_address), .fifo_data(fifo_read_data),
    .pause_high(pause_high), .pause_low(pause_low), .xoff(xoff),
    .bw_valid(bw_valid), .bw_ready(bw_ready), .bw(bw), .events(frame_events), .idle(buffer_idle)
  );

  // pause images, a reset of either side restarts the handshake on both
  logic        image_core_rst_n;
  logic        image_tx_rst_n;
  logic        event_tx_rst_n;
  logic        publish;
  logic        acknowledge;
  logic [47:0] image_source;
  logic [15:0] image_quanta;
  logic [31:0] image_fcs_pause;
  logic [31:0] image_fcs_zero;

  cell_reset_sync u_image_core_reset (
    .clk(unit_clk), .rst_n_in(rst_n & tx_rst_n), .rst_n_out(image_core_rst_n)
  );
  cell_reset_sync u_image_tx_reset (
    .clk(tx_clk), .rst_n_in(rst_n & tx_rst_n), .rst_n_out(image_tx_rst_n)
  );
  cell_reset_sync u_event_tx_reset (.clk(tx_clk), .rst_n_in(rst_n), .rst_n_out(event_tx_rst_n));

  mac_pause_image #(.PORT(PORT)) u_image (
    .clk(unit_clk), .rst_n(image_core_rst_n),
    .mac_address(mac_address), .pause_quanta(pause_quanta),
    .publish(publish), .acknowledge(acknowledge),
    .image_source(image_source), .image_quanta(image_quanta),
    .image_fcs_pause(image_fcs_pause), .image_fcs_zero(image_fcs_zero)
  );

  // pause transmit
  logic pause_toggle;
  logic zero_toggle;

  mac_tx u_tx (
    .tx_clk(tx_clk), .tx_rst_n(tx_rst_n), .image_rst_n(image_tx_rst_n), .event_rst_n(event_tx_rst_n),
    .xoff(xoff), .publish(publish), .acknowledge(acknowledge),
    .image_source(image_source), .image_quanta(image_quanta),
    .image_fcs_pause(image_fcs_pause), .image_fcs_zero(image_fcs_zero),
    .pause_toggle(pause_toggle), .zero_toggle(zero_toggle),
    .tx_rise(tx_rise), .tx_fall(tx_fall)
  );

  // pause events, and below the counts of the receive side, on the ungated clock so that a
  // closed gate never holds one high
  logic [1:0] toggle_sync;
  logic [1:0] toggle_seen;

  cell_sync #(.WIDTH(2)) u_toggle_sync (
    .clk(clk), .rst_n(rst_n), .d({pause_toggle, zero_toggle}), .q(toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      toggle_seen <= '0;
    else
      toggle_seen <= toggle_sync;

  // lost starts, one event per cycle until the count seen catches up
  // The link enable resets the synchronizer at once and the count seen only at the next edge, so
  // the compare is held off while it is low to keep that cycle from raising a false event.
  // A lost start needs a byte with rx_dv high and one with it low, so they can come every 16 ns
  // against one count per 20 ns. The 4-bit count loses counts only after about 50 such one-byte
  // bursts in a row, and a garbled frame gives one lost start per frame.
  logic [3:0] lost_gray_sync;
  logic [3:0] lost_arrived;
  logic [3:0] lost_seen;
  logic       lost_pending;

  cell_sync #(.WIDTH(4)) u_lost_sync (
    .clk(clk), .rst_n(link_enable), .d(lost_gray), .q(lost_gray_sync)
  );

  always_comb
    for (int i = 0; i < 4; i++)
      lost_arrived[i] = ^(lost_gray_sync >> i);

  assign lost_pending = link_enable && lost_arrived != lost_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      lost_seen <= '0;
    else if (!link_enable)
      lost_seen <= '0;
    else if (lost_pending)
      lost_seen <= lost_seen + 1'b1;

  // frames dropped while disabled, caught up in the same way
  logic [3:0] drop_gray_sync;
  logic [3:0] drop_arrived;
  logic [3:0] drop_seen;
  logic       drop_pending;

  cell_sync #(.WIDTH(4)) u_drop_sync (
    .clk(clk), .rst_n(link_enable), .d(drop_gray), .q(drop_gray_sync)
  );

  always_comb
    for (int i = 0; i < 4; i++)
      drop_arrived[i] = ^(drop_gray_sync >> i);

  assign drop_pending = link_enable && drop_arrived != drop_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      drop_seen <= '0;
    else if (!link_enable)
      drop_seen <= '0;
    else if (drop_pending)
      drop_seen <= drop_seen + 1'b1;

  always_comb begin
    events                 = frame_events;
    events.pause_sent      = toggle_sync[1] != toggle_seen[1];
    events.zero_pause_sent = toggle_sync[0] != toggle_seen[0];
    events.lost_start      = lost_pending;
    events.disabled_drop   = drop_pending;
  end

`ifndef SYNTHESIS
  always @(posedge clk or negedge rst_n)
    if (rst_n && !unit_run) begin
      assert (!admit && (!echo_sync || !link_enable))
        else $error("mac_port: gate closed while the receive side may admit a frame");
      assert (lane_idle) else $error("mac_port: gate closed while the lane is busy");
    end
`endif

endmodule
