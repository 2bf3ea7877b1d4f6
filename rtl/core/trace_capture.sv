module trace_capture
  import parser_pkg::*;
(
  input  logic          clk,
  input  logic          gate_enable,
  input  logic          rst_n,
  // the board reset and PLL B's lock alone on clk
  input  logic          board_rst_n,
  input  cycle_t        core_cycle,
  input  logic [7:0]    result_valid,
  input  result_t       result [PORTS],
  input  logic [7:0]    end_valid,
  input  end_record_t   end_rec [PORTS],
  input  logic          req_valid,
  input  reg_request_t  req,
  output logic          rsp_valid,
  output reg_response_t rsp,
  output logic          armed,
  output logic          triggered,
  input  logic          fast_clk,
  input  logic          fast_rst_n,
  output logic          entry_valid,
  output trace_entry_t  entry,
  input  logic          entry_ready,
  output logic [9:0]    entry_count
);

  // a late result can release a port's 64 end records back to back, so the queue holds them all
  localparam int QUEUE_DEPTH = IN_FLIGHT;
  localparam int QUEUE_BITS  = $clog2(QUEUE_DEPTH);

  // register offsets from 0x0040, the unit answers 0x0040 to 0x004F
  localparam logic [11:0] REGISTER_BASE = 12'h004;
  localparam logic [3:0]  CONTROL       = 4'h0;
  localparam logic [3:0]  MATCH         = 4'h1;
  localparam logic [3:0]  PRETRIGGER    = 4'h2;
  localparam logic [3:0]  STATUS        = 4'h3;
  localparam logic [3:0]  WRITE_INDEX   = 4'h4;
  localparam logic [3:0]  TRIGGER_INDEX = 4'h5;
  localparam logic [3:0]  DROPS         = 4'h6;
  localparam logic [3:0]  DEPTH         = 4'h7;
  localparam logic [3:0]  VALID         = 4'h8;

  typedef struct packed {
    seq_t       seq;
    stamp_t     stamp;
    logic [2:0] cls;
    logic       ptp_event;
    logic       truncated;
    logic       ecc_error;
    cycle_t     header_cycle;
  } result_in_t;

  // block ram part of a held result
  typedef struct packed {
    stamp_t     stamp;
    logic [2:0] cls;
    logic       ptp_event;
  } held_result_t;

  // lut ram part of a held result
  typedef struct packed {
    logic [6:0] latency;
    logic       truncated;
    logic       ecc_error;
  } held_extra_t;

  typedef struct packed {
    seq_t        seq;
    end_status_t status;
  } queued_end_t;

  logic unit_clk;

  cell_clock_gate u_gate (.clk(clk), .enable(gate_enable), .test_enable(1'b0), .gated_clk(unit_clk));

  // ticked is low in the cycle after an edge that the gated clock missed. A gated flop
  // holds its value, so the capture takes one only after an edge that reached it
  logic ticked;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      ticked <= 1'b0;
    else
      ticked <= gate_enable;

  // Icarus cannot select a member of an unpacked array element, so the port arrays are read
  // through packed copies.
  result_t     [PORTS-1:0] results_packed;
  end_record_t [PORTS-1:0] ends_packed;

  for (genvar p = 0; p < PORTS; p++) begin : g_packed
    assign results_packed[p] = result[p];
    assign ends_packed[p]    = end_rec[p];
  end

  // Repeats and gate losses are judged on the ungated clock. A rejoin whose clock is stopped
  // repeats its last entries, which are taken once. A result that the gated clock misses is
  // marked by sequence number, so its end record is dropped and counted when it comes.
  logic [PORTS-1:0] result_new;
  logic [PORTS-1:0] end_new;
  logic [PORTS-1:0] end_joins;
  logic [PORTS-1:0] gate_drop;
  logic [3:0]       gate_lost;

  for (genvar p = 0; p < PORTS; p++) begin : g_front
    logic result_previous_valid;
    logic end_previous_valid;
    seq_t result_previous_seq;
    seq_t end_previous_seq;
    logic result_missed;
    logic same_cycle;

    assign result_new[p] = result_valid[p] &&
                           !(result_previous_valid && result_previous_seq == results_packed[p].seq);
    assign end_new[p]    = end_valid[p] && !(end_previous_valid && end_previous_seq == ends_packed[p].seq);

    cell_lutram #(.WIDTH(1), .DEPTH(IN_FLIGHT)) u_missed (
      .wr_clk(clk),
      .wr_en(result_new[p]),
      .wr_addr(results_packed[p].seq),
      .wr_data(!gate_enable),
      .rd_addr(ends_packed[p].seq),
      .rd_data(result_missed)
    );

    // an end record may come in the cycle of its own result, before the mark is written
    assign same_cycle   = result_new[p] && results_packed[p].seq == ends_packed[p].seq;
    assign end_joins[p] = end_new[p] && (same_cycle || !result_missed);
    assign gate_drop[p] = end_new[p] && (!gate_enable || !end_joins[p]);

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        result_previous_valid <= 1'b0;
        end_previous_valid    <= 1'b0;
      end else begin
        result_previous_valid <= result_valid[p];
        end_previous_valid    <= end_valid[p];
      end

    always_ff @(posedge clk) begin
      result_previous_seq <= results_packed[p].seq;
      end_previous_seq    <= ends_packed[p].seq;
    end
  end

  logic [3:0] gate_count;

  always_comb begin
    gate_count = '0;
    for (int p = 0; p < PORTS; p++)
      gate_count += 4'(gate_drop[p]);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      gate_lost <= '0;
    else
      gate_lost <= gate_count;

  // input registers
  logic [PORTS-1:0]        result_in_valid;
  result_in_t [PORTS-1:0]  result_in;
  logic [PORTS-1:0]        end_in_valid;
  queued_end_t [PORTS-1:0] end_in;
  cycle_t                  release_cycle;

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      result_in_valid <= '0;
      end_in_valid    <= '0;
    end else begin
      result_in_valid <= result_new;
      end_in_valid    <= end_joins;
    end

  always_ff @(posedge unit_clk)
    release_cycle <= core_cycle;

  // a generate loop, since Icarus takes no member select of a packed array element with a variable index
  for (genvar p = 0; p < PORTS; p++) begin : g_input
    always_ff @(posedge unit_clk) begin
      result_in[p].seq          <= results_packed[p].seq;
      result_in[p].stamp        <= results_packed[p].stamp;
      result_in[p].cls          <= results_packed[p].parse.cls;
      result_in[p].ptp_event    <= results_packed[p].parse.flags[FLAG_PTP_EVENT];
      result_in[p].truncated    <= results_packed[p].parse.flags[FLAG_TRUNCATED];
      result_in[p].ecc_error    <= results_packed[p].parse.flags[FLAG_ECC_FIXED] |
                                   results_packed[p].parse.flags[FLAG_ECC_FATAL];
      result_in[p].header_cycle <= results_packed[p].parse.header_cycle;
      end_in[p].seq             <= ends_packed[p].seq;
      end_in[p].status          <= ends_packed[p].status;
    end
  end

  // per port join
  logic [PORTS-1:0]        pending;
  logic [PORTS-1:0]        grant;
  logic [PORTS-1:0]        overflow;
  queued_end_t [PORTS-1:0] queue_head;
  held_extra_t [PORTS-1:0] extra_head;
  held_result_t            held_result [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_port

    cycle_t       latency_full;
    held_result_t write_result;
    held_extra_t  write_extra;

    assign latency_full           = release_cycle - result_in[p].header_cycle;
    assign write_result.stamp     = result_in[p].stamp;
    assign write_result.cls       = result_in[p].cls;
    assign write_result.ptp_event = result_in[p].ptp_event;
    assign write_extra.latency    = latency_full > 16'd127 ? 7'd127 : latency_full[6:0];
    assign write_extra.truncated  = result_in[p].truncated;
    assign write_extra.ecc_error  = result_in[p].ecc_error;

    logic table_write;

    assign table_write = result_in_valid[p];

    // results by sequence number. The lane reuses a number only after 63 more frames, long
    // after its end record has left the queue, so an entry is read before it is overwritten
    cell_sram_2p #(.WIDTH($bits(held_result_t)), .DEPTH(IN_FLIGHT)) u_result (
      .clk(unit_clk),
      .wr_en(table_write),
      .wr_addr(result_in[p].seq),
      .wr_data(write_result),
      .rd_en(grant[p]),
      .rd_addr(queue_head[p].seq),
      .rd_data(held_result[p])
    );

    cell_lutram #(.WIDTH($bits(held_extra_t)), .DEPTH(IN_FLIGHT)) u_extra (
      .wr_clk(unit_clk),
      .wr_en(table_write),
      .wr_addr(result_in[p].seq),
      .wr_data(write_extra),
      .rd_addr(queue_head[p].seq),
      .rd_data(extra_head[p])
    );

    logic                join_now;
    logic [QUEUE_BITS:0] queue_write;
    logic [QUEUE_BITS:0] queue_read;
    logic                queue_full;
    logic                push;

    assign join_now   = end_in_valid[p];
    assign queue_full = queue_write - queue_read == (QUEUE_BITS+1)'(QUEUE_DEPTH);
    assign push       = join_now && !queue_full;
    assign pending[p] = queue_write != queue_read;

    always_ff @(posedge unit_clk or negedge rst_n)
      if (!rst_n) begin
        queue_write <= '0;
        queue_read  <= '0;
        overflow[p] <= 1'b0;
      end else begin
        if (push)
          queue_write <= queue_write + 1'b1;
        if (grant[p])
          queue_read <= queue_read + 1'b1;
        overflow[p] <= join_now && queue_full;
      end

    cell_lutram #(.WIDTH($bits(queued_end_t)), .DEPTH(QUEUE_DEPTH)) u_queue (
      .wr_clk(unit_clk),
      .wr_en(push),
      .wr_addr(queue_write[QUEUE_BITS-1:0]),
      .wr_data(end_in[p]),
      .rd_addr(queue_read[QUEUE_BITS-1:0]),
      .rd_data(queue_head[p])
    );

`ifndef SYNTHESIS
    // a frozen rejoin output repeats its last entry, which is not an order fault
    seq_t result_last;
    seq_t end_last;
    logic result_seen;
    logic end_seen;

    always @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        result_seen <= 1'b0;
        end_seen    <= 1'b0;
      end else begin
        if (result_valid[p]) begin
          assert (results_packed[p].port == port_t'(p))
            else $error("trace_capture: result on port %0d names port %0d", p, results_packed[p].port);
          assert (!result_seen || (results_packed[p].seq == result_last || results_packed[p].seq == result_last + 1'b1))
            else $error("trace_capture: port %0d result %0d out of order", p, results_packed[p].seq);
          result_last <= results_packed[p].seq;
          result_seen <= 1'b1;
        end
        if (end_valid[p]) begin
          assert (ends_packed[p].port == port_t'(p))
            else $error("trace_capture: end record on port %0d names port %0d", p, ends_packed[p].port);
          assert (!end_seen || (ends_packed[p].seq == end_last || ends_packed[p].seq == end_last + 1'b1))
            else $error("trace_capture: port %0d end record %0d out of order", p, ends_packed[p].seq);
          end_last <= ends_packed[p].seq;
          end_seen <= 1'b1;
        end
        if (gate_enable && grant[p] && table_write)
          assert (result_in[p].seq != queue_head[p].seq)
            else $error("trace_capture: port %0d result %0d written while its previous use is read", p, result_in[p].seq);
      end
`endif

  end

  // merge, round robin over the ports from the one after the last served
  logic [PORTS-1:0] after_last;
  logic [PORTS-1:0] masked;
  logic [PORTS-1:0] choice;
  logic [2:0]       granted;

  assign masked = pending & after_last;
  assign choice = masked != '0 ? masked : pending;
  assign grant  = choice & (~choice + 1'b1);

  always_comb begin
    granted = '0;
    for (int p = 0; p < PORTS; p++)
      if (grant[p])
        granted = 3'(p);
  end

  logic        merge_valid;
  port_t       merge_port;
  end_status_t merge_status;
  held_extra_t merge_extra;

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      after_last  <= '0;
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= |grant;
      if (|grant)
        after_last <= ~(grant | (grant - 1'b1));
    end

  always_ff @(posedge unit_clk)
    if (|grant) begin
      merge_port   <= granted;
      merge_status <= queue_head[granted].status;
      merge_extra  <= extra_head[granted];
    end

  // record build
  held_result_t     picked;
  logic             record_valid;
  trace_record_t    record;
  logic [PORTS-1:0] overflow_seen;

  assign picked = held_result[merge_port];

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      record_valid  <= 1'b0;
      overflow_seen <= '0;
    end else begin
      record_valid  <= merge_valid;
      overflow_seen <= overflow;
    end

  always_ff @(posedge unit_clk)
    if (merge_valid) begin
      record.stamp                  <= picked.stamp;
      record.port                   <= merge_port;
      record.cls                    <= picked.cls;
      record.length                 <= merge_status.length;
      record.latency                <= merge_extra.latency;
      record.flags                  <= '0;
      record.flags[TRACE_FCS_ERROR] <= merge_status.fcs_error;
      record.flags[TRACE_RX_ERROR]  <= merge_status.rx_error;
      record.flags[TRACE_GIANT]     <= merge_status.giant;
      record.flags[TRACE_ABORT]     <= merge_status.abort;
      record.flags[TRACE_PTP_EVENT] <= picked.ptp_event;
      record.flags[TRACE_TRUNCATED] <= merge_extra.truncated;
      record.flags[TRACE_ECC_ERROR] <= merge_extra.ecc_error;
    end

  // capture
  logic [2:0]   control;
  logic [23:0]  match_masks;
  logic [31:0]  pretrigger;
  logic [4:0]   depth;
  trace_index_t ring_mask;
  logic         stopped;
  logic         wrapped;
  trace_index_t write_index;
  trace_index_t trigger_index;
  trace_index_t stop_index;
  logic [31:0]  drops;

  trace_index_t pretrigger_index;
  logic         pretrigger_full;
  logic         taken;
  logic         fifo_ready;
  logic         store;
  logic         record_match;
  logic         fire;
  logic         last_record;
  logic         refused;
  logic [9:0]   lost;
  logic [32:0]  drops_sum;
  trace_entry_t write_entry;
  logic         flushed;
  logic [9:0]   flushed_count;
  logic [9:0]   recent;
  logic [9:0]   flush_lost;
  logic         fifo_linked;
  logic         fast_reset;
  logic         memory_reset;
  logic [22:0]  valid_count;
  logic         valid_full;

  assign pretrigger_index = pretrigger[TRACE_INDEX_BITS-1:0] & ring_mask;
  assign pretrigger_full  = pretrigger_index == ring_mask;

  assign taken = armed && ticked && record_valid;
  assign store = taken && fifo_ready;

  assign record_match = match_masks[5'(record.port)] && match_masks[5'(8 + record.cls)] &&
                        (match_masks[23:16] == '0 || (match_masks[23:16] & record.flags) != '0);
  assign fire         = store && !triggered && (record_match || control[1]);
  assign last_record  = (fire && pretrigger_full) || (triggered && write_index == stop_index) ||
                        (control[2] && write_index == ring_mask);

  // the refusal by the fifo comes late in the cycle, so it enters the sum last
  assign refused = taken && !fifo_ready;

  always_comb begin
    lost = flush_lost;
    if (armed)
      lost += 10'(gate_lost);
    if (armed && ticked)
      for (int p = 0; p < PORTS; p++)
        lost += 10'(overflow_seen[p]);
  end

  assign drops_sum = {1'b0, drops} + 33'(lost) + 33'(refused);

  // the count never exceeds the ring size, so any bit above the ring mask means full
  assign valid_full = (valid_count & ~{1'b0, ring_mask}) != '0;

  always_comb begin
    write_entry.index                       = write_index;
    write_entry.record                      = record;
    write_entry.record.flags[TRACE_TRIGGER] = fire;
  end

  // register bus
  logic       in_range;
  logic       read_only;
  logic       accepted;
  logic [3:0] offset;

  assign in_range  = req.address[15:4] == REGISTER_BASE;
  assign offset    = req.address[3:0];
  assign read_only = (offset >= STATUS && offset <= DROPS) || offset == VALID;
  assign accepted  = req_valid && in_range && offset <= VALID && !(req.write && read_only);

  function automatic logic [4:0] clamp_depth(logic [4:0] value);
    if (value < 5'd4)
      return 5'd4;
    if (value > 5'd22)
      return 5'd22;
    return value;
  endfunction

  function automatic trace_index_t mask_of(logic [4:0] value);
    return trace_index_t'((23'd1 << value) - 23'd1);
  endfunction

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      control       <= '0;
      match_masks   <= '0;
      pretrigger    <= 32'd1024;
      depth         <= 5'd22;
      ring_mask     <= '1;
      armed         <= 1'b0;
      triggered     <= 1'b0;
      stopped       <= 1'b0;
      wrapped       <= 1'b0;
      write_index   <= '0;
      trigger_index <= '0;
      stop_index    <= '0;
      drops         <= '0;
      recent        <= '0;
      flush_lost    <= '0;
      valid_count   <= '0;
      memory_reset  <= 1'b0;
    end else begin
      // Records that a fast reset cut from the record fifo count for the capture that stored
      // them, so the count is limited to the records stored since the last arming.
      flush_lost <= '0;
      if (flushed)
        flush_lost <= flushed_count < recent ? flushed_count : recent;
      if (store && recent != 10'(TRACE_FIFO_DEPTH))
        recent <= recent + 1'b1;

      // records
      if (store) begin
        write_index <= (write_index + 1'b1) & ring_mask;
        if (write_index == ring_mask && !control[2])
          wrapped <= 1'b1;
        if (fire) begin
          triggered     <= 1'b1;
          trigger_index <= write_index;
          stop_index    <= (write_index - pretrigger_index - 1'b1) & ring_mask;
        end
        if (last_record) begin
          stopped <= 1'b1;
          armed   <= 1'b0;
        end
      end
      if (lost != '0 || refused)
        drops <= drops_sum[32] ? '1 : drops_sum[31:0];

      // The valid count restarts at the flush and stays 0 until the relink, because the sdram
      // is initialized again and the records cut from the fifo never reach it.
      if (!fifo_linked)
        valid_count <= '0;
      else if (store && !valid_full)
        valid_count <= valid_count + 1'b1;
      if (fast_reset)
        memory_reset <= 1'b1;

      // host writes, after the record of the same cycle
      if (accepted && req.write)
        case (offset)
          CONTROL: begin
            control <= req.data[2:0];
            armed   <= req.data[0];
            if (req.data[0]) begin
              write_index   <= '0;
              trigger_index <= '0;
              drops         <= '0;
              recent        <= '0;
              flush_lost    <= '0;
              valid_count   <= '0;
              memory_reset  <= 1'b0;
              triggered     <= 1'b0;
              stopped       <= 1'b0;
              wrapped       <= 1'b0;
            end
          end
          MATCH:      match_masks <= req.data[23:0];
          PRETRIGGER: pretrigger  <= req.data;
          DEPTH: begin
            depth     <= clamp_depth(req.data[4:0]);
            ring_mask <= mask_of(clamp_depth(req.data[4:0]));
          end
          default: ;
        endcase
    end

  // responses, one cycle after the request
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp       <= '0;
    end else begin
      rsp_valid <= req_valid && in_range;
      rsp       <= '0;
      if (!accepted)
        rsp.status <= STATUS_BAD_ADDRESS;
      else if (!req.write)
        case (offset)
          CONTROL:       rsp.data <= 32'(control);
          MATCH:         rsp.data <= 32'(match_masks);
          PRETRIGGER:    rsp.data <= pretrigger;
          STATUS:        rsp.data <= {27'd0, memory_reset, wrapped, stopped, triggered, armed};
          WRITE_INDEX:   rsp.data <= 32'(write_index);
          TRIGGER_INDEX: rsp.data <= 32'(trigger_index);
          DROPS:         rsp.data <= drops;
          VALID:         rsp.data <= 32'(valid_count);
          default:       rsp.data <= 32'(depth);
        endcase
    end

  // record fifo
  trace_fifo u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .board_rst_n(board_rst_n),
    .write(store),
    .write_entry(write_entry),
    .write_ready(fifo_ready),
    .fast_clk(fast_clk),
    .fast_rst_n(fast_rst_n),
    .entry_valid(entry_valid),
    .entry(entry),
    .entry_ready(entry_ready),
    .entry_count(entry_count),
    .lost_valid(flushed),
    .lost_count(flushed_count),
    .linked(fifo_linked),
    .fast_reset(fast_reset)
  );

  // fields that the record does not carry
  logic unused_result;

  always_comb begin
    unused_result = 1'b0;
    for (int p = 0; p < PORTS; p++)
      unused_result ^= ^{results_packed[p].port, results_packed[p].frame_number,
                         results_packed[p].parse.flags[7:5], results_packed[p].parse.flags[FLAG_ABORT],
                         results_packed[p].parse.header_last, results_packed[p].parse.vlan_count,
                         results_packed[p].parse.tunnel, results_packed[p].parse.outer_l3,
                         results_packed[p].parse.outer_l4, results_packed[p].parse.inner_l3,
                         results_packed[p].parse.inner_l4, ends_packed[p].port};
  end

endmodule
