// receive side before the data-valid copy and the word_last flag, copied from commit b1e3bb2
module mac_rx_ref import parser_pkg::*; (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        link_rst_n,
  input  logic [4:0]  rx_rise,
  input  logic [4:0]  rx_fall,
  input  stamp_t      stamp_gray,
  input  logic [4:0]  read_gray,
  input  logic        admit,
  output logic        admit_echo,
  output logic        fifo_write,
  output logic [3:0]  fifo_address,
  output logic [51:0] fifo_data,
  output logic [4:0]  write_gray,
  output logic [3:0]  lost_gray,
  output logic [3:0]  drop_gray
);

  localparam logic [1:0]  KIND_DATA  = 2'd0;
  localparam logic [1:0]  KIND_START = 2'd1;
  localparam logic [1:0]  KIND_END   = 2'd2;
  localparam logic [31:0] RESIDUE    = 32'hDEBB20E3;

  typedef struct packed {
    logic [1:0]  kind;
    logic [2:0]  count;
    logic [31:0] data;
    end_status_t status;
  } entry_t;

  typedef enum logic [1:0] {IDLE, PREAMBLE, FRAME, DISCARD} state_t;

  function automatic logic [4:0] gray_to_binary(logic [4:0] gray);
    for (int i = 0; i < 5; i++)
      gray_to_binary[i] = ^(gray >> i);
  endfunction

  logic logic_rst_n;

  assign logic_rst_n = rx_rst_n & link_rst_n;

  // line decode
  logic [7:0] line_byte;
  logic       line_dv;
  logic       line_er;
  logic       line_sfd;
  logic       line_preamble;
  logic [7:0] pin_byte;

  assign pin_byte = {rx_fall[3:0], rx_rise[3:0]};

  // no reset here, so that the state machine leaving reset knows whether a frame is already on the wire
  always_ff @(posedge rx_clk) begin
    line_byte     <= pin_byte;
    line_dv       <= rx_rise[4];
    line_er       <= rx_rise[4] ^ rx_fall[4];
    line_sfd      <= rx_rise[4] && rx_fall[4] && pin_byte == 8'hD5;
    line_preamble <= rx_rise[4] && rx_fall[4] && pin_byte == 8'h55;
  end

  // crossings in
  stamp_t     stamp_sync;
  logic [4:0] read_gray_sync;

  cell_sync #(.WIDTH(32)) u_stamp_sync (
    .clk(rx_clk), .rst_n(rx_rst_n), .d(stamp_gray), .q(stamp_sync)
  );

  cell_sync #(.WIDTH(5)) u_read_sync (
    .clk(rx_clk), .rst_n(link_rst_n), .d(read_gray), .q(read_gray_sync)
  );

  // admission, echoed back three flops late so that the write pointer of every frame admitted
  // before a stop reaches the core ahead of the echo
  logic       admit_sync;
  logic [2:0] echo;

  cell_sync u_admit_sync (.clk(rx_clk), .rst_n(link_rst_n), .d(admit), .q(admit_sync));

  always_ff @(posedge rx_clk or negedge link_rst_n)
    if (!link_rst_n)
      echo <= '0;
    else
      echo <= {echo[1:0], admit_sync};

  assign admit_echo = echo[2];

  // crossing fifo room, registered and one entry short, since an entry may be added meanwhile.
  // the entries emitted are counted apart from the write pointer, so that the count already
  // holds the entry in the write stage and the check needs one subtraction
  logic       emit;
  logic       stage_valid;
  logic [4:0] write_binary;
  logic [4:0] emitted;
  logic [4:0] read_binary;
  logic       room;

  always_ff @(posedge rx_clk or negedge link_rst_n)
    if (!link_rst_n) begin
      emitted     <= '0;
      read_binary <= '0;
      room        <= 1'b0;
    end else begin
      if (emit)
        emitted <= emitted + 1'b1;
      read_binary <= gray_to_binary(read_gray_sync);
      room        <= emitted - read_binary <= 5'd13;
    end

  // frame state
  state_t      state;
  logic [10:0] length;
  logic        rx_error;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [2:0]  held;
  logic [7:0]  hold [4];
  logic [1:0]  pack_count;
  logic [23:0] pack_word;

  logic at_limit;
  logic frame_start;
  logic frame_take;
  logic frame_drop;
  logic frame_byte;
  logic frame_cut;
  logic frame_end;
  logic word_done;

  assign frame_start = (state == IDLE || state == PREAMBLE) && line_sfd;
  assign frame_take  = frame_start && admit_sync && room;
  assign frame_drop  = frame_start && !admit_sync;
  assign frame_byte  = state == FRAME && line_dv && !at_limit;
  assign frame_cut   = state == FRAME && line_dv && at_limit;
  assign frame_end   = state == FRAME && !line_dv;
  assign word_done   = frame_byte && held == 3'd4 && pack_count == 2'd3;

  // a start lost before the sfd, either a byte that is neither preamble nor sfd or the end of
  // the carrier inside the preamble
  logic start_lost;

  assign start_lost = ((state == IDLE || state == PREAMBLE) && line_dv && !line_sfd && !line_preamble) ||
                      (state == PREAMBLE && !line_dv);

  crc32_byte u_crc (.crc_in(crc), .data(line_byte), .crc_out(crc_next));

  always_ff @(posedge rx_clk or negedge logic_rst_n)
    if (!logic_rst_n) begin
      state      <= DISCARD;
      length     <= '0;
      at_limit   <= 1'b0;
      rx_error   <= 1'b0;
      held       <= '0;
      pack_count <= '0;
    end else begin
      case (state)
        IDLE, PREAMBLE:
          if (frame_take)
            state <= FRAME;
          else if (frame_start)
            state <= DISCARD;
          else if (line_preamble)
            state <= PREAMBLE;
          else if (line_dv)
            state <= DISCARD;
          else
            state <= IDLE;
        FRAME:
          if (frame_end)
            state <= IDLE;
          else if (frame_cut || (word_done && !room))
            state <= DISCARD;
        default:
          if (!line_dv)
            state <= IDLE;
      endcase

      if (frame_start) begin
        length     <= '0;
        at_limit   <= 1'b0;
        rx_error   <= 1'b0;
        held       <= '0;
        pack_count <= '0;
      end else if (frame_byte) begin
        length   <= length + 1'b1;
        at_limit <= length == 11'(MAX_FRAME - 1);
        rx_error <= rx_error | line_er;
        if (held != 3'd4)
          held <= held + 1'b1;
        else
          pack_count <= pack_count + 1'b1;
      end
    end

  always_ff @(posedge rx_clk) begin
    if (frame_start)
      crc <= '1;
    else if (frame_byte)
      crc <= crc_next;

    if (frame_byte) begin
      hold[0] <= line_byte;
      for (int i = 1; i < 4; i++)
        hold[i] <= hold[i-1];
      if (held == 3'd4)
        pack_word <= {pack_word[15:0], hold[3]};
    end
  end

  // lost starts cross to the core as a gray count, reset with the fifo pointers
  logic [3:0] lost_binary;
  logic [3:0] lost_next;

  assign lost_next = lost_binary + 1'b1;

  always_ff @(posedge rx_clk or negedge link_rst_n)
    if (!link_rst_n) begin
      lost_binary <= '0;
      lost_gray   <= '0;
    end else if (start_lost) begin
      lost_binary <= lost_next;
      lost_gray   <= lost_next ^ (lost_next >> 1);
    end

  // frames dropped whole at their sfd while admission is off, counted the same way
  logic [3:0] drop_binary;
  logic [3:0] drop_next;

  assign drop_next = drop_binary + 1'b1;

  always_ff @(posedge rx_clk or negedge link_rst_n)
    if (!link_rst_n) begin
      drop_binary <= '0;
      drop_gray   <= '0;
    end else if (frame_drop) begin
      drop_binary <= drop_next;
      drop_gray   <= drop_next ^ (drop_next >> 1);
    end

  // fifo entries, one per line cycle at most
  logic        emit_check;
  entry_t      emit_entry;
  logic [31:0] tail_word;

  always_comb
    case (pack_count)
      2'd1:    tail_word = {pack_word[7:0], 24'd0};
      2'd2:    tail_word = {pack_word[15:0], 16'd0};
      2'd3:    tail_word = {pack_word[23:0], 8'd0};
      default: tail_word = '0;
    endcase

  // the entry is chosen by state and line_dv alone to keep this logic shallow. An end entry
  // with line_dv high below the limit is the abort for a full fifo
  logic in_frame;
  logic overflow;

  assign in_frame = state == FRAME;
  assign overflow = line_dv && !at_limit;

  always_comb begin
    emit              = frame_take || (in_frame && (word_done || at_limit || !line_dv));
    emit_check        = !line_dv;
    emit_entry.kind   = !in_frame ? KIND_START : overflow && room ? KIND_DATA : KIND_END;
    emit_entry.count  = !in_frame || !overflow ? {1'b0, pack_count} : room ? 3'd4 : 3'd0;
    emit_entry.data   = !in_frame ? stamp_sync : line_dv ? {pack_word, hold[3]} : tail_word;
    emit_entry.status.length    = length;
    emit_entry.status.fcs_error = 1'b0;
    emit_entry.status.rx_error  = rx_error;
    emit_entry.status.giant     = line_dv && at_limit;
    emit_entry.status.abort     = overflow;
  end

  // fifo write stage, also the catch register between the two rx resets
  entry_t     stage_entry;
  logic       stage_check;
  logic [3:0] crc_match;
  logic [4:0] write_next;

  assign write_next = write_binary + 1'b1;

  always_ff @(posedge rx_clk or negedge link_rst_n)
    if (!link_rst_n) begin
      stage_valid  <= 1'b0;
      write_binary <= '0;
      write_gray   <= '0;
    end else begin
      stage_valid <= emit;
      if (stage_valid) begin
        write_binary <= write_next;
        write_gray   <= write_next ^ (write_next >> 1);
      end
    end

  // the fcs compare is split over the frame end cycle and the write cycle
  always_ff @(posedge rx_clk) begin
    stage_entry <= emit_entry;
    stage_check <= emit_check;
    for (int i = 0; i < 4; i++)
      crc_match[i] <= crc[8*i +: 8] == RESIDUE[8*i +: 8];
  end

  entry_t write_entry;

  always_comb begin
    write_entry                  = stage_entry;
    write_entry.status.fcs_error = stage_check && !(&crc_match);
  end

  assign fifo_data    = write_entry;

  assign fifo_write   = stage_valid;
  assign fifo_address = write_binary[3:0];

`ifndef SYNTHESIS
  // counts before the first link reset are not yet defined
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(negedge link_rst_n)
    reset_seen <= 1'b1;

  always @(posedge rx_clk or negedge link_rst_n)
    if (link_rst_n && reset_seen) begin
      if (stage_valid)
        assert (write_binary - read_binary != 5'd16) else $error("mac_rx: crossing fifo overflow");
      assert (emitted == write_binary + {4'd0, stage_valid}) else $error("mac_rx: emitted count out of step");
    end
`endif

endmodule
