module trace_fifo
  import parser_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  // the board reset and PLL B's lock alone on clk
  input  logic         board_rst_n,
  input  logic         write,
  input  trace_entry_t write_entry,
  output logic         write_ready,
  input  logic         fast_clk,
  input  logic         fast_rst_n,
  output logic         entry_valid,
  output trace_entry_t entry,
  input  logic         entry_ready,
  output logic [9:0]   entry_count,
  output logic         lost_valid,
  output logic [9:0]   lost_count,
  output logic         linked,
  output logic         fast_reset
);

  localparam int ADDRESS_BITS = $clog2(TRACE_FIFO_DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t gray_to_binary(pointer_t gray);
    for (int i = 0; i < POINTER_BITS; i++)
      gray_to_binary[i] = ^(gray >> i);
  endfunction

  function automatic pointer_t binary_to_gray(pointer_t binary);
    return binary ^ (binary >> 1);
  endfunction

  // fast domain state seen from the core
  logic fast_up_async;
  logic fast_up;
  logic link_rst_n;
  logic read_link_up;

  // A reset synchronizer first, so that a fast reset of any length is held for two core cycles.
  // The board reset resets both domains, and on clk it also holds the synchronizer until the
  // clock is locked.
  cell_reset_sync u_fast_seen (.clk(clk), .rst_n_in(fast_rst_n & board_rst_n), .rst_n_out(fast_up_async));

  // up from a core reset, so that a record of the first cycle is stored; a fast domain that is
  // still down is seen two cycles later and the link is then made again
  cell_sync #(.RESET_VALUE(1'b1)) u_fast_up (.clk(clk), .rst_n(rst_n), .d(fast_up_async), .q(fast_up));

  cell_sync #(.RESET_VALUE(1'b1)) u_read_link (
    .clk(clk), .rst_n(rst_n), .d(link_rst_n), .q(read_link_up)
  );

  // reset handshake. A core reset holds the read side in its link reset, so the write side
  // starts at once. After a fast reset the write side counts what the read side never took,
  // waits for the fast domain to come up, and resets the read side through the link before
  // it writes again.
  typedef enum logic [1:0] {RUN, FLUSH, WAIT, LINK} link_state_t;

  link_state_t state;
  logic        link_request;
  logic [1:0]  settle;

  logic     write_enable;
  pointer_t write_binary;
  pointer_t write_gray;
  pointer_t write_next;
  pointer_t read_gray;
  pointer_t read_gray_sync;
  pointer_t read_binary;
  pointer_t used;

  // link_request is its own flop so that the reset net of the read side drives nothing else
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state        <= RUN;
      link_request <= 1'b0;
      settle       <= '0;
      lost_valid   <= 1'b0;
      lost_count   <= '0;
    end else begin
      lost_valid <= 1'b0;
      case (state)
        RUN:
          if (!fast_up) begin
            state  <= FLUSH;
            settle <= '0;
          end else begin
            link_request <= 1'b1;
          end
        // the taken count stops at the fast reset, and four cycles cover its synchronizer
        FLUSH:
          if (settle != 2'd3) begin
            settle <= settle + 1'b1;
          end else begin
            state        <= WAIT;
            link_request <= 1'b0;
            lost_valid   <= used != '0;
            lost_count   <= used;
          end
        WAIT:
          if (fast_up) begin
            state  <= LINK;
            settle <= '0;
          end
        // a fast reset seen here goes back to WAIT, so the link always follows its release
        default:
          if (!fast_up) begin
            state <= WAIT;
          end else if (read_link_up) begin
            settle <= '0;
          end else if (settle != 2'd3) begin
            settle <= settle + 1'b1;
          end else begin
            state        <= RUN;
            link_request <= 1'b1;
          end
      endcase
    end

  // A fast reset is reported only once the fast domain has been seen up since the core reset,
  // because fast_up reads its reset value for two cycles. A fast reset still asserted when a
  // core reset ends, as in a board reset, is therefore not reported.
  logic [1:0] sampled;
  logic       fast_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sampled   <= '0;
      fast_seen <= 1'b0;
    end else begin
      sampled <= {sampled[0], 1'b1};
      if (sampled[1] && fast_up)
        fast_seen <= 1'b1;
    end

  assign linked     = state == RUN;
  assign fast_reset = fast_seen && !fast_up && (state == RUN || state == LINK);

  // write side
  cell_sync #(.WIDTH(POINTER_BITS)) u_read_sync (
    .clk(clk), .rst_n(rst_n), .d(read_gray), .q(read_gray_sync)
  );

  assign write_enable = state == RUN;
  assign write_next   = write_binary + 1'b1;
  assign used         = write_binary - read_binary;
  assign write_ready  = write_enable && fast_up && used != pointer_t'(TRACE_FIFO_DEPTH);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
      read_binary  <= '0;
    end else if (state == WAIT || state == LINK) begin
      write_binary <= '0;
      write_gray   <= '0;
      read_binary  <= '0;
    end else begin
      read_binary <= gray_to_binary(read_gray_sync);
      if (write) begin
        write_binary <= write_next;
        write_gray   <= binary_to_gray(write_next);
      end
    end

  // record memory
  logic [ADDRESS_BITS-1:0] fetch_address;
  logic                    fetch;
  trace_entry_t            fetched;

  cell_sram_dc #(.WIDTH($bits(trace_entry_t)), .DEPTH(TRACE_FIFO_DEPTH)) u_memory (
    .wr_clk(clk),
    .wr_en(write),
    .wr_addr(write_binary[ADDRESS_BITS-1:0]),
    .wr_data(write_entry),
    .rd_clk(fast_clk),
    .rd_en(fetch),
    .rd_addr(fetch_address),
    .rd_data(fetched)
  );

  // read side reset. A fast reset holds the read side until the write side has linked it
  // again, so it never reads a write pointer from before the reset. Its clear samples the link
  // reset, which masks the read reset while that flop may settle.
  logic read_rst_n;
  logic relink;

  cell_reset_sync u_link_reset (.clk(fast_clk), .rst_n_in(link_request), .rst_n_out(link_rst_n));

  always_ff @(posedge fast_clk or negedge fast_rst_n)
    if (!fast_rst_n)
      relink <= 1'b1;
    else if (!link_rst_n)
      relink <= 1'b0;

  assign read_rst_n = fast_rst_n & link_rst_n & !relink;

  // read side, memory output then an output register
  pointer_t write_gray_sync;
  pointer_t write_seen;
  pointer_t fetch_pointer;
  pointer_t taken_pointer;
  pointer_t taken_next;
  logic     fetched_valid;
  logic     advance;
  logic     take;

  cell_sync #(.WIDTH(POINTER_BITS)) u_write_sync (
    .clk(fast_clk), .rst_n(read_rst_n), .d(write_gray), .q(write_gray_sync)
  );

  assign advance       = fetched_valid && (!entry_valid || entry_ready);
  assign fetch         = fetch_pointer != write_seen && (!fetched_valid || advance);
  assign fetch_address = fetch_pointer[ADDRESS_BITS-1:0];
  assign take          = entry_valid && entry_ready;
  assign taken_next    = taken_pointer + 1'b1;

  always_ff @(posedge fast_clk or negedge read_rst_n)
    if (!read_rst_n) begin
      write_seen    <= '0;
      fetch_pointer <= '0;
      taken_pointer <= '0;
      fetched_valid <= 1'b0;
      entry_valid   <= 1'b0;
      entry_count   <= '0;
    end else begin
      write_seen <= gray_to_binary(write_gray_sync);
      if (fetch)
        fetch_pointer <= fetch_pointer + 1'b1;
      fetched_valid <= fetch || (fetched_valid && !advance);
      entry_valid   <= advance || (entry_valid && !entry_ready);
      // a slot stays counted until its entry is taken, so the fifo holds exactly 512
      if (take)
        taken_pointer <= taken_next;
      entry_count <= write_seen - (take ? taken_next : taken_pointer);
    end

  // The taken count survives a fast reset for the write side's flush and is cleared by the
  // link alone, through a synchronizer of its own. Its next value depends on take and on flops
  // that the fast reset does not clear, so a take cut by the reset's assertion changes one bit
  // of read_gray, and the count reads either before or after it. taken_count may be left
  // wrong by that edge, which is harmless because no take follows before the link clears it.
  logic     link_clear_n;
  pointer_t taken_count;

  cell_reset_sync u_link_clear (.clk(fast_clk), .rst_n_in(link_request), .rst_n_out(link_clear_n));

  always_ff @(posedge fast_clk or negedge link_clear_n)
    if (!link_clear_n) begin
      taken_count <= '0;
      read_gray   <= '0;
    end else if (take) begin
      taken_count <= taken_count + 1'b1;
      read_gray   <= binary_to_gray(taken_count + 1'b1);
    end

  always_ff @(posedge fast_clk)
    if (advance)
      entry <= fetched;

`ifndef SYNTHESIS
  always @(posedge clk or negedge rst_n)
    if (rst_n && write)
      assert (write_ready) else $error("trace_fifo: write while not ready");

  always @(posedge fast_clk or negedge read_rst_n)
    if (read_rst_n)
      assert (write_seen - fetch_pointer <= pointer_t'(TRACE_FIFO_DEPTH))
        else $error("trace_fifo: read side sees more than %0d entries", TRACE_FIFO_DEPTH);
`endif

endmodule
