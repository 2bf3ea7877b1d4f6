module host_readback
  import parser_pkg::*;
(
  input  logic          board_rst_n,

  input  logic          usb_clk,
  input  logic          usb_rst_n,
  input  logic          start,
  input  trace_index_t  start_first,
  input  logic [12:0]   start_count,
  output logic          ready,
  output logic          source_busy,
  output logic          fast_up,
  input  logic          take,
  output logic          empty,
  output logic [63:0]   record,

  input  logic          fast_clk,
  input  logic          fast_rst_n,
  output logic          readback_start,
  output trace_index_t  readback_first,
  output logic [12:0]   readback_count,
  input  logic          readback_valid,
  input  logic [63:0]   readback_record,
  output logic          readback_room
);

  localparam int ADDRESS_BITS = $clog2(TRACE_FIFO_DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam int ROOM_RECORDS = 32;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t gray_to_binary(pointer_t gray);
    for (int i = 0; i < POINTER_BITS; i++)
      gray_to_binary[i] = ^(gray >> i);
  endfunction

  // link, led by the usb side
  logic       link;
  logic       link_seen;
  logic [2:0] settle;
  logic       fast_link;
  logic       fast_link_usb;
  logic       fast_alive;

  cell_sync u_fast_link_sync (
    .clk   (usb_clk),
    .rst_n (usb_rst_n),
    .d     (fast_link),
    .q     (fast_link_usb)
  );

  cell_sync u_fast_up_sync (
    .clk   (usb_clk),
    .rst_n (usb_rst_n),
    .d     (fast_alive),
    .q     (fast_up)
  );

  // The link stays down for eight cycles, long enough for the fast side to see it and for its
  // own fall to come back, and it rises only while the fast side is seen down.
  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) begin
      link      <= 1'b0;
      link_seen <= 1'b0;
      settle    <= '0;
    end else if (!link) begin
      if (settle != 3'd7)
        settle <= settle + 1'b1;
      else if (!fast_link_usb)
        link <= 1'b1;
    end else if (!link_seen) begin
      if (fast_link_usb)
        link_seen <= 1'b1;
    end else if (!fast_link_usb) begin
      link      <= 1'b0;
      link_seen <= 1'b0;
      settle    <= '0;
    end

  assign ready = link && link_seen;

  // start request, bundle first
  trace_index_t first_hold;
  logic [12:0]  count_hold;
  logic         start_send;
  logic         start_toggle;

  always_ff @(posedge usb_clk)
    if (start) begin
      first_hold <= start_first;
      count_hold <= start_count;
    end

  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n)
      start_send <= 1'b0;
    else
      start_send <= start;

  // The toggle has no reset and clears three cycles after the link falls, so the fast side
  // always sees the link fall first and never takes the clearing for a start.
  always_ff @(posedge usb_clk)
    if (!link && settle == 3'd3)
      start_toggle <= 1'b0;
    else if (link && start_send)
      start_toggle <= !start_toggle;

  // read side
  pointer_t read_binary;
  pointer_t read_gray;
  pointer_t read_next;
  pointer_t write_gray;
  pointer_t write_gray_usb;
  logic     busy_fast;

  cell_sync #(.WIDTH(POINTER_BITS)) u_write_sync (
    .clk   (usb_clk),
    .rst_n (usb_rst_n),
    .d     (write_gray),
    .q     (write_gray_usb)
  );

  cell_sync u_busy_sync (
    .clk   (usb_clk),
    .rst_n (usb_rst_n),
    .d     (busy_fast),
    .q     (source_busy)
  );

  assign empty     = !ready || read_gray == write_gray_usb;
  assign read_next = read_binary + 1'b1;

  // pointers clear synchronously while the link is down, so they never jump under a reset edge
  always_ff @(posedge usb_clk)
    if (!ready) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (take) begin
      read_binary <= read_next;
      read_gray   <= read_next ^ (read_next >> 1);
    end

  // fast side
  logic       board_fast_rst_n;
  logic       link_fast;
  logic [3:0] hold_down;
  logic       start_fast;
  logic       start_seen;
  logic       fifo_write;
  pointer_t   write_binary;
  pointer_t   write_next;
  pointer_t   read_gray_fast;
  pointer_t   read_binary_fast;
  pointer_t   used;
  logic [12:0] remaining;
  logic [12:0] remaining_next;
  logic        start_take;

  // board_rst_n is the bridge's usb_clk copy, so the route into this synchronizer is a crossing
  cell_reset_sync u_board_fast_sync (
    .clk       (fast_clk),
    .rst_n_in  (board_rst_n),
    .rst_n_out (board_fast_rst_n)
  );

  // on the board reset and PLL C's lock alone, so a fast reset keeps the pointers until the usb side has let go
  cell_sync u_link_sync (
    .clk   (fast_clk),
    .rst_n (board_fast_rst_n),
    .d     (link),
    .q     (link_fast)
  );

  cell_sync u_start_sync (
    .clk   (fast_clk),
    .rst_n (fast_rst_n),
    .d     (start_toggle),
    .q     (start_fast)
  );

  cell_sync #(.WIDTH(POINTER_BITS)) u_read_sync (
    .clk   (fast_clk),
    .rst_n (fast_rst_n),
    .d     (read_gray),
    .q     (read_gray_fast)
  );

  // after its own reset the fast side stays down for 16 cycles, so the usb side always sees it
  always_ff @(posedge fast_clk or negedge fast_rst_n)
    if (!fast_rst_n) begin
      fast_alive <= 1'b0;
      hold_down  <= '0;
      fast_link  <= 1'b0;
    end else begin
      fast_alive <= 1'b1;
      if (hold_down != 4'd15)
        hold_down <= hold_down + 1'b1;
      fast_link <= link_fast && hold_down == 4'd15;
    end

  // busy_fast is remaining != 0, registered. A read started before the link last fell is drained
  // without writes, so its tail never lands in front of the next response.
  logic read_owned;

  assign fifo_write = readback_valid && fast_link && busy_fast && read_owned;
  assign write_next = write_binary + 1'b1;

  always_ff @(posedge fast_clk)
    if (!link_fast) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (fifo_write) begin
      write_binary <= write_next;
      write_gray   <= write_next ^ (write_next >> 1);
    end

  always_ff @(posedge fast_clk or negedge fast_rst_n)
    if (!fast_rst_n)
      read_binary_fast <= '0;
    else
      read_binary_fast <= gray_to_binary(read_gray_fast);

  // Records of a read that the usb side has abandoned are still counted, and dropped, so that a
  // new read starts only after the source has delivered the whole old one.
  assign start_take = fast_link && link_fast && start_fast != start_seen;

  always_comb begin
    remaining_next = remaining;
    if (readback_valid && busy_fast)
      remaining_next = remaining - 1'b1;
    if (start_take)
      remaining_next = count_hold;
  end

  // room counts a write in this cycle as made, so the write enable stays off this path
  assign used = write_binary - read_binary_fast;

  always_ff @(posedge fast_clk or negedge fast_rst_n)
    if (!fast_rst_n) begin
      start_seen     <= 1'b0;
      remaining      <= '0;
      busy_fast      <= 1'b0;
      read_owned     <= 1'b0;
      readback_start <= 1'b0;
      readback_first <= '0;
      readback_count <= '0;
      readback_room  <= 1'b0;
    end else begin
      readback_start <= 1'b0;
      if (!fast_link) begin
        start_seen <= 1'b0;
      end else if (start_take) begin
        start_seen     <= start_fast;
        readback_start <= 1'b1;
        readback_first <= first_hold;
        readback_count <= count_hold;
      end
      remaining     <= remaining_next;
      busy_fast     <= start_take || (busy_fast && !(readback_valid && remaining == 13'd1));
      read_owned    <= start_take || (read_owned && fast_link);
      readback_room <= fast_link && read_owned ? (used < pointer_t'(TRACE_FIFO_DEPTH - ROOM_RECORDS)) : busy_fast;
    end

  // record memory
  cell_sram_dc #(.WIDTH(64), .DEPTH(TRACE_FIFO_DEPTH)) u_records (
    .wr_clk  (fast_clk),
    .wr_en   (fifo_write),
    .wr_addr (write_binary[ADDRESS_BITS-1:0]),
    .wr_data (readback_record),
    .rd_clk  (usb_clk),
    .rd_en   (take),
    .rd_addr (read_binary[ADDRESS_BITS-1:0]),
    .rd_data (record)
  );

endmodule
