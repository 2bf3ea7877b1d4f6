module host_bridge
  import parser_pkg::*;
(
  input  logic          board_rst_n,
  input  logic          usb_clk,
  input  logic          usb_clk_launch,
  input  logic          usb_rst_n,
  input  logic [7:0]    usb_d_in,
  input  logic          usb_rxf_n,
  input  logic          usb_txe_n,
  output logic [7:0]    usb_d_out,
  output logic          usb_d_oe,
  output logic          usb_rd_n,
  output logic          usb_wr_n,
  output logic          usb_oe_n,
  output logic [RESET_DOMAINS-1:0] host_reset_request,
  input  logic          core_clk,
  input  logic          core_rst_n,
  output logic          reg_req_valid,
  output reg_request_t  reg_req,
  input  logic          reg_rsp_valid,
  input  reg_response_t reg_rsp,
  input  logic          fast_clk,
  input  logic          fast_rst_n,
  output logic          readback_start,
  output trace_index_t  readback_first,
  output logic [12:0]   readback_count,
  input  logic          readback_valid,
  input  logic [63:0]   readback_record,
  output logic          readback_room
);

  localparam logic [31:0] ID_VALUE      = 32'h5041_5253;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0004;

  localparam logic [15:0] ADDRESS_ID           = 16'h0000;
  localparam logic [15:0] ADDRESS_VERSION      = 16'h0001;
  localparam logic [15:0] ADDRESS_SCRATCH      = 16'h0002;
  localparam logic [15:0] ADDRESS_HOST_CONTROL = 16'h0003;
  localparam logic [15:0] ADDRESS_DOMAIN_RESET = 16'h0004;
  localparam logic [15:0] ADDRESS_ORDER_ERRORS = 16'h0007;

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ  = 8'h02;
  localparam logic [7:0] OP_TRACE = 8'h03;
  localparam logic [7:0] OP_ECHO  = 8'h04;

  localparam logic [15:0] MAX_RECORDS = 16'd4096;

  typedef enum logic [2:0] {
    OPCODE, FIELDS, DISCARD, EXECUTE, CORE_ACCESS, TRACE_START, RESPOND, HALT
  } command_state_t;

  function automatic logic [2:0] field_bytes(logic [7:0] code);
    case (code)
      OP_WRITE, OP_TRACE: field_bytes = 3'd6;
      OP_READ:            field_bytes = 3'd2;
      OP_ECHO:            field_bytes = 3'd1;
      default:            field_bytes = 3'd0;
    endcase
  endfunction

  function automatic logic [47:0] answer(logic [7:0] code, host_status_t status, logic [31:0] data);
    answer = {code | 8'h80, 6'd0, status, data};
  endfunction

  command_state_t state;
  logic [7:0]     opcode;
  logic [47:0]    fields;
  logic           reset_pending;

  logic [15:0]    address;
  logic [31:0]    write_data;
  logic           is_write;

  assign is_write   = opcode == OP_WRITE;
  assign address    = is_write ? fields[47:32] : fields[15:0];
  assign write_data = fields[31:0];

  // registers cleared by the board reset and PLL C's lock alone
  logic        board_usb_rst_n;
  logic        domain_write;
  logic        control_write;
  logic        order_clear;
  logic        order_error;
  logic        usb_reset_go;
  logic [10:0] held_resets;
  logic        usb_reset;
  logic [3:0]  usb_reset_count;
  logic        paced;
  logic [15:0] order_errors;

  cell_reset_sync u_board_sync (
    .clk       (usb_clk),
    .rst_n_in  (board_rst_n),
    .rst_n_out (board_usb_rst_n)
  );

  always_ff @(posedge usb_clk or negedge board_usb_rst_n)
    if (!board_usb_rst_n) begin
      held_resets     <= '0;
      usb_reset       <= 1'b0;
      usb_reset_count <= '0;
      paced           <= 1'b0;
      order_errors    <= '0;
    end else begin
      if (domain_write)
        held_resets <= write_data[RESET_FAST:0];
      if (control_write)
        paced <= write_data[0];
      if (order_clear)
        order_errors <= '0;
      else if (order_error && !(&order_errors))
        order_errors <= order_errors + 1'b1;
      if (usb_reset_go) begin
        usb_reset       <= 1'b1;
        usb_reset_count <= '0;
      end else if (usb_reset) begin
        usb_reset_count <= usb_reset_count + 1'b1;
        if (&usb_reset_count)
          usb_reset <= 1'b0;
      end
    end

  assign host_reset_request = {usb_reset, held_resets};

  // pin registers
  logic       oe_n_q;
  logic       drive_q;
  logic       rd_n_q;
  logic       wr_n_q;
  logic [7:0] data_q;
  logic       settled;
  logic [1:0] read_age;
  logic [1:0] write_age;

  // The launch flops copy the capture-phase registers and nothing else, because the path
  // between the two phases has 5.0 ns. Their reset keeps the strobes idle before the first
  // launch edge, and its release is never timed because the copied value equals the reset value.
  always_ff @(posedge usb_clk_launch or negedge usb_rst_n)
    if (!usb_rst_n) begin
      usb_oe_n <= 1'b1;
      usb_rd_n <= 1'b1;
      usb_wr_n <= 1'b1;
      usb_d_oe <= 1'b0;
    end else begin
      usb_oe_n <= oe_n_q;
      usb_rd_n <= rd_n_q;
      usb_wr_n <= wr_n_q;
      usb_d_oe <= drive_q;
    end

  always_ff @(posedge usb_clk_launch)
    usb_d_out <= data_q;

  // A strobe registered here is sampled by the chip three edges later, and the flags in this
  // cycle's inputs are the ones that edge sees, so read_age[1] and write_age[1] resolve it.
  logic       byte_arrived;
  logic       byte_written;
  logic [1:0] reads_open;
  logic       write_open;

  assign byte_arrived = read_age[1] && !usb_rxf_n;
  assign byte_written = write_age[1] && !usb_txe_n;
  assign reads_open   = {1'b0, !rd_n_q} + {1'b0, read_age[0]};
  assign write_open   = !wr_n_q || write_age[0];

  // bus direction with two idle cycles between directions
  logic receive_wanted;
  logic transmit_wanted;
  logic receive_next;
  logic transmit_next;

  assign receive_wanted  = state == OPCODE || state == FIELDS || state == DISCARD;
  assign transmit_wanted = state == RESPOND;

  always_comb begin
    receive_next  = 1'b0;
    transmit_next = 1'b0;
    if (!oe_n_q)
      receive_next = receive_wanted;
    else if (drive_q)
      transmit_next = transmit_wanted;
    else if (settled) begin
      receive_next  = receive_wanted;
      transmit_next = transmit_wanted;
    end
  end

  // reads, never more in flight than the command still needs
  logic [2:0] need;
  logic [2:0] need_after;
  logic       read_issue;

  always_comb begin
    need_after = '0;
    if (state == OPCODE)
      need_after = byte_arrived ? field_bytes(usb_d_in) : 3'd1;
    else if (state == FIELDS)
      need_after = need - {2'd0, byte_arrived};
  end

  assign read_issue = receive_next && !oe_n_q && !usb_rxf_n &&
                      (state == DISCARD ? reads_open == '0 : {1'b0, reads_open} < need_after);

  // replay buffer, from the oldest byte not seen taken to the newest from the source
  localparam int REPLAY_BITS  = 2;
  localparam int REPLAY_DEPTH = 1 << REPLAY_BITS;

  typedef logic [REPLAY_BITS:0] replay_pointer_t;

  logic [REPLAY_DEPTH-1:0][7:0] replay;
  replay_pointer_t oldest;
  replay_pointer_t stream;
  replay_pointer_t fill;
  replay_pointer_t front_pointer;
  replay_pointer_t send_pointer;
  logic            replay_full;
  logic            replay_room;
  logic            push;
  logic [7:0]      push_byte;

  // Three bytes in flight and the one to send fill the buffer, so a byte seen taken frees its
  // entry for the source in the same cycle.
  assign replay_full = fill == (oldest ^ replay_pointer_t'(REPLAY_DEPTH));
  assign replay_room = !replay_full || byte_written;

  // writes: a new byte at every cycle while streaming, one in flight while paced or recovering
  logic       recovering;
  logic       second_refused;
  logic       single;
  logic       single_q;
  logic [1:0] single_age;
  logic       byte_refused;
  logic       front_taken;
  logic       send_valid;
  logic       write_issue;
  logic [7:0] send_byte;

  // Streaming assumes that usb_txe_n stays high for at least three edges once it rises, so the two
  // writes launched behind a refused byte are refused too. A take of one of them is an order error.
  assign byte_refused  = write_age[1] && usb_txe_n;
  assign order_error   = byte_written && recovering && !single_age[1];
  assign front_taken   = byte_written && !order_error;
  assign single        = paced || recovering;
  assign front_pointer = oldest + replay_pointer_t'(front_taken);
  assign send_pointer  = single ? front_pointer : stream;
  assign send_byte     = replay[send_pointer[REPLAY_BITS-1:0]];
  assign send_valid    = send_pointer != fill;
  assign write_issue   = transmit_next && drive_q && !usb_txe_n && send_valid && !(single && write_open);

  // An order error removes the taken byte and moves the one or two refused bytes before it up by
  // one entry, so the response keeps its length with the bytes in the order the chip took them.
  logic [REPLAY_DEPTH-1:0] move;

  always_comb
    for (int i = 0; i < REPLAY_DEPTH; i++)
      move[i] = order_error &&
                (REPLAY_BITS'(i) == REPLAY_BITS'(oldest + 1'b1) ||
                 (second_refused && REPLAY_BITS'(i) == REPLAY_BITS'(oldest + 2'd2)));

  always_ff @(posedge usb_clk)
    for (int i = 0; i < REPLAY_DEPTH; i++)
      if (move[i])
        replay[i] <= replay[(i + REPLAY_DEPTH - 1) % REPLAY_DEPTH];
      else if (push && REPLAY_BITS'(i) == fill[REPLAY_BITS-1:0])
        replay[i] <= push_byte;

  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) begin
      oldest         <= '0;
      stream         <= '0;
      fill           <= '0;
      recovering     <= 1'b0;
      second_refused <= 1'b0;
      single_q       <= 1'b0;
      single_age     <= '0;
    end else begin
      oldest <= oldest + replay_pointer_t'(byte_written);
      fill   <= fill + replay_pointer_t'(push);
      if (single)
        stream <= oldest + replay_pointer_t'(byte_written) + replay_pointer_t'(write_issue);
      else
        stream <= stream + replay_pointer_t'(write_issue);

      if (byte_refused && !single) begin
        recovering     <= 1'b1;
        second_refused <= 1'b0;
      end else if (byte_refused && recovering && !single_age[1]) begin
        second_refused <= 1'b1;
      end else if (front_taken && recovering) begin
        recovering <= 1'b0;
      end

      single_q   <= write_issue && single;
      single_age <= {single_age[0], single_q};
    end

  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) begin
      oe_n_q    <= 1'b1;
      drive_q   <= 1'b0;
      rd_n_q    <= 1'b1;
      wr_n_q    <= 1'b1;
      settled   <= 1'b1;
      read_age  <= '0;
      write_age <= '0;
    end else begin
      oe_n_q    <= !receive_next;
      drive_q   <= transmit_next;
      rd_n_q    <= !read_issue;
      wr_n_q    <= !write_issue;
      settled   <= oe_n_q && !drive_q;
      read_age  <= {read_age[0], !rd_n_q};
      write_age <= {write_age[0], !wr_n_q};
    end

  always_ff @(posedge usb_clk)
    if (write_issue)
      data_q <= send_byte;

  // register crossing
  reg_request_t  core_request;
  reg_response_t core_response;
  logic          core_issue;
  logic          core_issued;
  logic          core_idle;
  logic          core_up;
  logic          core_done;
  logic          core_refused;

  assign core_request = {is_write, address, write_data};
  assign core_issue   = state == CORE_ACCESS && !core_issued && core_up && core_idle;

  reg_crossing u_crossing (
    .usb_clk         (usb_clk),
    .board_usb_rst_n (board_usb_rst_n),
    .issue           (core_issue),
    .request         (core_request),
    .idle            (core_idle),
    .core_up         (core_up),
    .done            (core_done),
    .refused         (core_refused),
    .response        (core_response),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .reg_req_valid   (reg_req_valid),
    .reg_req         (reg_req),
    .reg_rsp_valid   (reg_rsp_valid),
    .reg_rsp         (reg_rsp)
  );

  // readback fifo
  logic        trace_start;
  logic        readback_ready;
  logic        source_busy;
  logic        fast_up;
  logic        fifo_take;
  logic        fifo_empty;
  logic [63:0] fifo_record;
  logic        count_bad;

  assign count_bad   = fields[15:0] == '0 || fields[15:0] > MAX_RECORDS;
  assign trace_start = state == TRACE_START && fast_up && readback_ready && !source_busy;

  host_readback u_readback (
    .board_rst_n     (board_usb_rst_n),
    .usb_clk         (usb_clk),
    .usb_rst_n       (usb_rst_n),
    .start           (trace_start),
    .start_first     (fields[16 +: TRACE_INDEX_BITS]),
    .start_count     (fields[12:0]),
    .ready           (readback_ready),
    .source_busy     (source_busy),
    .fast_up         (fast_up),
    .take            (fifo_take),
    .empty           (fifo_empty),
    .record          (fifo_record),
    .fast_clk        (fast_clk),
    .fast_rst_n      (fast_rst_n),
    .readback_start  (readback_start),
    .readback_first  (readback_first),
    .readback_count  (readback_count),
    .readback_valid  (readback_valid),
    .readback_record (readback_record),
    .readback_room   (readback_room)
  );

  // usb-domain registers
  logic [31:0]  scratch;
  logic         local_address;
  host_status_t local_status;
  logic [31:0]  local_data;

  assign local_address = address == ADDRESS_ID || address == ADDRESS_VERSION || address == ADDRESS_SCRATCH ||
                         address == ADDRESS_HOST_CONTROL || address == ADDRESS_DOMAIN_RESET ||
                         address == ADDRESS_ORDER_ERRORS;

  always_comb begin
    local_status = STATUS_OK;
    case (address)
      ADDRESS_ID:           local_data = ID_VALUE;
      ADDRESS_VERSION:      local_data = VERSION_VALUE;
      ADDRESS_SCRATCH:      local_data = scratch;
      ADDRESS_HOST_CONTROL: local_data = 32'(paced);
      ADDRESS_ORDER_ERRORS: local_data = 32'(order_errors);
      default:              local_data = 32'(host_reset_request);
    endcase
    if (is_write && (address == ADDRESS_ID || address == ADDRESS_VERSION))
      local_status = STATUS_BAD_ADDRESS;
  end

  // response source, with the next record held in the fifo's output register
  logic [47:0] header;
  logic [2:0]  header_bytes;
  logic [12:0] records_left;
  logic [12:0] takes_left;
  logic        record_held;
  logic [63:0] record_data;
  logic [3:0]  record_bytes;
  logic        record_push;
  logic        record_load;
  logic        trace_lost;
  logic        lost_now;
  logic        response_done;

  // A fast reset during the stream fills the rest of the promised records with zeros, the held
  // record included, and leaves the record being sent whole.
  assign lost_now    = trace_lost || !readback_ready;
  assign push        = replay_room && (header_bytes != '0 || record_bytes != '0);
  assign push_byte   = header_bytes != '0 ? header[47:40] : record_data[63:56];
  assign record_push = push && header_bytes == '0;
  assign record_load = records_left != '0 && (record_held || lost_now) &&
                       (record_bytes == '0 || (record_bytes == 4'd1 && record_push));
  assign fifo_take   = !record_held && takes_left != '0 && !lost_now && !fifo_empty;

  assign response_done = header_bytes == '0 && records_left == '0 && record_bytes == '0 && fill == oldest &&
                         wr_n_q && write_age == '0;

  assign domain_write  = state == EXECUTE && is_write && address == ADDRESS_DOMAIN_RESET;
  assign control_write = state == EXECUTE && is_write && address == ADDRESS_HOST_CONTROL;
  assign order_clear   = state == EXECUTE && is_write && address == ADDRESS_ORDER_ERRORS;
  assign usb_reset_go  = state == RESPOND && response_done && reset_pending;

  // command decoder
  logic need_one;

  assign need_one = need == 3'd1;

  always_ff @(posedge usb_clk)
    if (state == FIELDS && byte_arrived)
      fields <= {fields[39:0], usb_d_in};

  always_ff @(posedge usb_clk)
    if (state == OPCODE && byte_arrived)
      opcode <= usb_d_in;

  always_ff @(posedge usb_clk)
    if (record_load)
      record_data <= lost_now ? '0 : fifo_record;
    else if (record_push)
      record_data <= record_data << 8;

  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) begin
      state         <= OPCODE;
      need          <= '0;
      reset_pending <= 1'b0;
      scratch       <= '0;
      core_issued   <= 1'b0;
      header        <= '0;
      header_bytes  <= '0;
      records_left  <= '0;
      takes_left    <= '0;
      record_held   <= 1'b0;
      record_bytes  <= '0;
      trace_lost    <= 1'b0;
    end else begin
      // header bytes
      if (push && header_bytes != '0) begin
        header       <= header << 8;
        header_bytes <= header_bytes - 1'b1;
      end

      // records
      if (records_left != '0 && !readback_ready)
        trace_lost <= 1'b1;
      if (fifo_take) begin
        record_held <= 1'b1;
        takes_left  <= takes_left - 1'b1;
      end else if (record_load) begin
        record_held <= 1'b0;
      end
      if (record_load) begin
        record_bytes <= 4'd8;
        records_left <= records_left - 1'b1;
      end else if (record_push) begin
        record_bytes <= record_bytes - 1'b1;
      end

      case (state)
        OPCODE:
          if (byte_arrived) begin
            need <= field_bytes(usb_d_in);
            if (field_bytes(usb_d_in) == '0)
              state <= DISCARD;
            else
              state <= FIELDS;
          end

        FIELDS:
          if (byte_arrived) begin
            need <= need - 1'b1;
            if (need_one)
              state <= EXECUTE;
          end

        // until RXF# is seen high with no read in flight
        DISCARD:
          if (usb_rxf_n && reads_open == '0)
            state <= EXECUTE;

        EXECUTE: begin
          state        <= RESPOND;
          header_bytes <= 3'd2;
          case (opcode)
            OP_ECHO:
              header <= {8'h84, fields[7:0], 32'd0};

            OP_WRITE, OP_READ:
              if (local_address) begin
                header <= answer(opcode, local_status, local_data);
                if (!is_write)
                  header_bytes <= 3'd6;
                if (is_write && address == ADDRESS_SCRATCH)
                  scratch <= write_data;
                if (domain_write)
                  reset_pending <= write_data[RESET_USB];
              end else if (!core_up) begin
                header <= answer(opcode, STATUS_BUSY, '0);
                if (!is_write)
                  header_bytes <= 3'd6;
              end else begin
                state        <= CORE_ACCESS;
                header_bytes <= '0;
                core_issued  <= 1'b0;
              end

            OP_TRACE:
              if (count_bad) begin
                header <= answer(opcode, STATUS_BAD_ADDRESS, '0);
              end else if (!fast_up) begin
                header <= answer(opcode, STATUS_BUSY, '0);
              end else begin
                state        <= TRACE_START;
                header_bytes <= '0;
              end

            default:
              header <= answer(opcode, STATUS_BAD_OPCODE, '0);
          endcase
        end

        CORE_ACCESS:
          if (!core_issued) begin
            if (!core_up) begin
              state        <= RESPOND;
              header       <= answer(opcode, STATUS_BUSY, '0);
              header_bytes <= is_write ? 3'd2 : 3'd6;
            end else if (core_idle) begin
              core_issued <= 1'b1;
            end
          end else if (core_done || core_refused) begin
            state        <= RESPOND;
            header       <= core_done ? answer(opcode, core_response.status, core_response.data)
                                      : answer(opcode, STATUS_BUSY, '0);
            header_bytes <= is_write ? 3'd2 : 3'd6;
          end

        TRACE_START:
          if (!fast_up) begin
            state        <= RESPOND;
            header       <= answer(opcode, STATUS_BUSY, '0);
            header_bytes <= 3'd2;
          end else if (trace_start) begin
            state        <= RESPOND;
            header       <= answer(opcode, STATUS_OK, '0);
            header_bytes <= 3'd2;
            records_left <= fields[12:0];
            takes_left   <= fields[12:0];
            trace_lost   <= 1'b0;
          end

        RESPOND:
          if (response_done && reset_pending)
            state <= HALT;
          else if (response_done)
            state <= OPCODE;

        // the usb reset that bit 11 asked for arrives within a cycle
        default: ;
      endcase
    end

endmodule
