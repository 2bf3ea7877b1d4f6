module mac_buffer import parser_pkg::*; (
  input  logic         clk,
  input  logic         unit_clk,
  input  logic         unit_run,
  input  logic         rst_n,
  input  logic         rx_rst_n,
  input  logic         port_down,
  output logic         link_enable,
  input  logic         link_rst_n,
  input  logic [4:0]   write_gray,
  output logic [4:0]   read_gray,
  output logic [3:0]   fifo_address,
  input  logic [51:0]  fifo_data,
  input  logic [12:0]  pause_high,
  input  logic [12:0]  pause_low,
  output logic         xoff,
  output logic         bw_valid,
  input  logic         bw_ready,
  output bridge_word_t bw,
  output mac_events_t  events,
  output logic         idle
);

  localparam logic [1:0] KIND_DATA  = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_END   = 2'd2;

  localparam int BUFFER_WORDS = BUFFER_BYTES / 4;
  localparam int ADMIT_WORDS  = (ADMIT_BYTES - 4) / 4 + 2;

  typedef struct packed {
    logic [1:0]  kind;
    logic [2:0]  count;
    logic [31:0] data;
    end_status_t status;
  } entry_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [1:0]  count_less_one;
    logic [31:0] data;
  } buffer_word_t;

  typedef enum logic [1:0] {WAIT_START, ACCEPT, DROP} frame_state_t;

  function automatic stamp_t gray_to_binary(stamp_t gray);
    for (int i = 0; i < 32; i++)
      gray_to_binary[i] = ^(gray >> i);
  endfunction

  // crossing fifo reset sequence and read pointer, on the ungated clock so that a port gated
  // while down restarts its link as soon as its clock returns
  logic       rx_up;
  logic       rx_link_up;
  logic       rx_seen;
  logic       link_down;
  logic [1:0] settle;

  cell_sync u_rx_up_sync (.clk(clk), .rst_n(rst_n), .d(rx_rst_n), .q(rx_up));

  cell_sync #(.RESET_VALUE(1'b1)) u_link_sync (
    .clk(clk), .rst_n(rst_n), .d(link_rst_n), .q(rx_link_up)
  );

  assign link_down = port_down || (rx_seen && !rx_up);

  // the fifo restarts once its rx side has been seen in reset, and it may restart while the rx
  // domain is still held, so that a frame in the first rx cycle after that reset is taken
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      link_enable <= 1'b0;
      rx_seen     <= 1'b0;
      settle      <= '0;
    end else if (link_enable) begin
      if (link_down) begin
        link_enable <= 1'b0;
        rx_seen     <= 1'b0;
        settle      <= '0;
      end else if (rx_up) begin
        rx_seen <= 1'b1;
      end
    end else if (settle != 2'd3) begin
      settle <= settle + 1'b1;
    end else if (!rx_link_up && !port_down) begin
      link_enable <= 1'b1;
    end

  // crossing fifo read side
  logic [4:0] write_gray_sync;
  logic [4:0] read_binary;
  logic [4:0] read_next;
  logic       fifo_empty;
  logic       take;
  entry_t     entry;

  cell_sync #(.WIDTH(5)) u_write_sync (
    .clk(clk), .rst_n(link_enable), .d(write_gray), .q(write_gray_sync)
  );

  assign fifo_empty   = read_gray == write_gray_sync;
  assign fifo_address = read_binary[3:0];
  assign entry        = fifo_data;
  assign read_next    = read_binary + 1'b1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (!link_enable) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (take && unit_run) begin
      read_binary <= read_next;
      read_gray   <= read_next ^ (read_next >> 1);
    end

  // frame writer and admission
  frame_state_t frame_state;
  logic         end_pending;
  end_status_t  pending_status;
  logic [10:0]  frame_length;
  logic [11:0]  write_pointer;
  logic [11:0]  read_pointer;
  logic [11:0]  used;
  logic         admit;

  logic         buffer_write;
  buffer_word_t write_word;
  logic         end_write;
  end_status_t  end_status;
  logic         drop;
  logic         frame_rx_error;

  assign used  = write_pointer - read_pointer;
  assign admit = used <= 12'(BUFFER_WORDS - ADMIT_WORDS);

  always_comb begin
    take         = 1'b0;
    buffer_write = 1'b0;
    end_write    = 1'b0;
    drop         = 1'b0;
    end_status   = pending_status;
    write_word.kind           = KIND_DATA;
    write_word.count_less_one = 2'd3;
    write_word.data           = entry.data;

    if (end_pending) begin
      buffer_write = 1'b1;
      end_write    = 1'b1;
    end else if (link_enable && link_down) begin
      end_status          = '0;
      end_status.length   = frame_length;
      end_status.rx_error = frame_rx_error;
      end_status.abort    = 1'b1;
      if (frame_state == ACCEPT) begin
        buffer_write = 1'b1;
        end_write    = 1'b1;
      end
    end else if (link_enable && !fifo_empty && entry.kind == KIND_START && frame_state == ACCEPT) begin
      // an rx reset too short for the core to see still ends the open frame, at the next start
      end_status          = '0;
      end_status.length   = frame_length;
      end_status.rx_error = frame_rx_error;
      end_status.abort    = 1'b1;
      buffer_write        = 1'b1;
      end_write           = 1'b1;
    end else if (link_enable && !fifo_empty) begin
      take       = 1'b1;
      end_status = entry.status;
      case (entry.kind)
        KIND_START: begin
          buffer_write    = admit;
          drop            = !admit;
          write_word.kind = KIND_START;
          write_word.data = gray_to_binary(entry.data);
        end
        KIND_DATA:
          buffer_write = frame_state == ACCEPT;
        default:
          if (frame_state == ACCEPT) begin
            // an end entry with abort comes from a full fifo and carries the receive side's byte
            // count, which runs 7 bytes past the words that crossed
            if (entry.status.abort)
              end_status.length = frame_length;
            buffer_write = 1'b1;
            // a partial last word goes first and the end word follows in the next cycle
            if (entry.count != 3'd0)
              write_word.count_less_one = 2'(entry.count - 1'b1);
            else
              end_write = 1'b1;
          end
      endcase
    end

    if (end_write) begin
      write_word.kind           = KIND_END;
      write_word.count_less_one = 2'd0;
      write_word.data           = {17'd0, end_status};
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      frame_state   <= WAIT_START;
      end_pending   <= 1'b0;
      frame_length  <= '0;
      write_pointer <= '0;
    end else begin
      if (buffer_write)
        write_pointer <= write_pointer + 1'b1;

      if (end_pending) begin
        end_pending <= 1'b0;
        frame_state <= WAIT_START;
      end else if (link_enable && link_down) begin
        frame_state <= WAIT_START;
      end else if (end_write) begin
        frame_state <= WAIT_START;
      end else if (take) begin
        case (entry.kind)
          KIND_START: begin
            if (admit)
              frame_state <= ACCEPT;
            else
              frame_state <= DROP;
            frame_length <= '0;
          end
          KIND_DATA:
            frame_length <= frame_length + 11'd4;
          default: begin
            frame_state <= WAIT_START;
            if (frame_state == ACCEPT && entry.count != 3'd0)
              end_pending <= 1'b1;
          end
        endcase
      end
    end

  always_ff @(posedge unit_clk)
    if (take)
      pending_status <= entry.status;

  // rx_error of the words taken so far, for an abort that gets no end entry. a start entry
  // still carries the previous frame's flag, so it clears the flag instead
  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n)
      frame_rx_error <= 1'b0;
    else if (take && entry.kind == KIND_START)
      frame_rx_error <= 1'b0;
    else if (take && entry.kind == KIND_DATA)
      frame_rx_error <= frame_rx_error | entry.status.rx_error;

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n)
      events <= '0;
    else begin
      events                <= '0;
      events.frame_ok       <= end_write && !(end_status.fcs_error || end_status.rx_error ||
                                              end_status.giant || end_status.abort);
      events.fcs_error      <= end_write && end_status.fcs_error;
      events.rx_error       <= end_write && end_status.rx_error;
      events.giant          <= end_write && end_status.giant;
      events.abort          <= end_write && end_status.abort;
      events.admission_drop <= drop;
    end

  // frame buffer
  logic         fetch;
  logic         inflight;
  buffer_word_t read_word;

  cell_sram_2p #(.WIDTH(36), .DEPTH(BUFFER_WORDS)) u_buffer (
    .clk(unit_clk),
    .wr_en(buffer_write), .wr_addr(write_pointer[10:0]), .wr_data(write_word),
    .rd_en(fetch), .rd_addr(read_pointer[10:0]), .rd_data(read_word)
  );

  // reader, one word held back so that the end status joins the last data word
  logic         head_valid;
  logic         tail_valid;
  bridge_word_t head;
  bridge_word_t tail;
  logic         pop;
  logic         push;
  bridge_word_t push_word;
  logic [2:0]   queue_after;

  logic         held_valid;
  logic         held_sof;
  logic [2:0]   held_count;
  logic [31:0]  held_data;
  logic         first_pending;
  stamp_t       frame_stamp;

  assign pop         = head_valid && bw_ready;
  assign queue_after = 3'(head_valid) + 3'(tail_valid) + 3'(inflight) - 3'(pop);
  assign fetch       = read_pointer != write_pointer && queue_after <= 3'd1;

  always_comb begin
    push      = 1'b0;
    push_word.sof    = held_sof;
    push_word.eof    = 1'b0;
    push_word.count  = held_count;
    push_word.data   = held_data;
    push_word.stamp  = frame_stamp;
    push_word.status = '0;
    if (inflight)
      case (read_word.kind)
        KIND_DATA:
          push = held_valid;
        KIND_END: begin
          push             = 1'b1;
          push_word.eof    = 1'b1;
          push_word.status = read_word.data[14:0];
          if (!held_valid) begin
            push_word.sof   = first_pending;
            push_word.count = 3'd0;
            push_word.data  = '0;
          end
        end
        default: ;
      endcase
  end

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      read_pointer  <= '0;
      inflight      <= 1'b0;
      held_valid    <= 1'b0;
      held_sof      <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      inflight <= fetch;
      if (fetch)
        read_pointer <= read_pointer + 1'b1;
      if (inflight)
        case (read_word.kind)
          KIND_START:
            first_pending <= 1'b1;
          KIND_DATA: begin
            held_valid    <= 1'b1;
            held_sof      <= first_pending;
            first_pending <= 1'b0;
          end
          default: begin
            held_valid    <= 1'b0;
            first_pending <= 1'b0;
          end
        endcase
    end

  always_ff @(posedge unit_clk)
    if (inflight) begin
      if (read_word.kind == KIND_START)
        frame_stamp <= read_word.data;
      if (read_word.kind == KIND_DATA) begin
        held_data  <= read_word.data;
        held_count <= {1'b0, read_word.count_less_one} + 3'd1;
      end
    end

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (!head_valid || pop) begin
      head_valid <= tail_valid || push;
      tail_valid <= tail_valid && push;
    end else if (push) begin
      tail_valid <= 1'b1;
    end

  always_ff @(posedge unit_clk)
    if (!head_valid || pop) begin
      head <= tail_valid ? tail : push_word;
      if (push)
        tail <= push_word;
    end else if (push) begin
      tail <= push_word;
    end

  assign bw_valid = head_valid;
  assign bw       = head;

  // pause watermarks
  logic [13:0] fill;

  assign fill = {used, 2'b00};

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n)
      xoff <= 1'b0;
    else if (!xoff && fill > {1'b0, pause_high})
      xoff <= 1'b1;
    else if (xoff && fill < {1'b0, pause_low})
      xoff <= 1'b0;

  // idle point for the port gate, with no frame open, nothing buffered and no event high
  logic frame_idle;

  assign frame_idle = frame_state == WAIT_START && !end_pending && read_pointer == write_pointer &&
                      !inflight && !held_valid && !first_pending && !head_valid && !tail_valid &&
                      events == '0;
  assign idle       = (fifo_empty || !link_enable) && frame_idle;

`ifndef SYNTHESIS
  logic       read_stopped;
  logic [4:0] read_held;

  always_ff @(posedge clk) begin
    read_stopped <= !unit_run && link_enable;
    read_held    <= read_binary;
  end

  always @(posedge clk or negedge rst_n)
    if (rst_n) begin
      if (!unit_run) begin
        assert (fifo_empty || !link_enable) else $error("mac_buffer: crossing fifo entry while the clock is stopped");
        assert (frame_idle) else $error("mac_buffer: clock stopped away from an idle point");
      end
      if (read_stopped)
        assert (read_binary == read_held) else $error("mac_buffer: read pointer moved while the clock is stopped");
    end

  logic         bw_open;
  logic         bw_stalled;
  bridge_word_t bw_last;

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      bw_open    <= 1'b0;
      bw_stalled <= 1'b0;
    end else begin
      bw_stalled <= bw_valid && !bw_ready;
      if (bw_valid && bw_ready)
        bw_open <= !bw.eof;
    end

  always_ff @(posedge unit_clk)
    bw_last <= bw;

  always @(posedge unit_clk or negedge rst_n)
    if (rst_n) begin
      if (buffer_write)
        assert (used != 12'(BUFFER_WORDS)) else $error("mac_buffer: frame buffer overrun");
      if (push && head_valid && !pop)
        assert (!tail_valid) else $error("mac_buffer: output queue overflow");
      if (frame_state == ACCEPT)
        assert (link_enable || end_pending) else $error("mac_buffer: frame left open");
      if (bw_valid && bw_ready)
        assert (bw.sof == !bw_open) else $error("mac_buffer: frame start out of place");
      if (bw_valid)
        assert (bw.eof ? bw.count <= 3'd4 : bw.count == 3'd4) else $error("mac_buffer: bad byte count");
      if (bw_stalled)
        assert (bw_valid && bw == bw_last) else $error("mac_buffer: bridge word changed while stalled");
    end
`endif

endmodule
