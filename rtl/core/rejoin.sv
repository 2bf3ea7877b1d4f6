module rejoin
  import parser_pkg::*;
(
  input  logic          clk,
  input  logic          gate_enable,
  input  logic          rst_n,
  input  cycle_t        core_cycle,
  output logic          run,
  output logic          clocked,
  input  logic [7:0]    lane_run,
  input  logic [7:0]    lane_clocked,
  input  logic [7:0]    lane_busy,
  input  logic [7:0]    alloc_valid,
  input  alloc_t        alloc [8],
  input  logic [7:0]    lane_res_valid,
  input  parse_result_t lane_res [8],
  output logic [7:0]    lane_res_ready,
  input  logic [7:0]    lane_end_valid,
  input  end_record_t   lane_end [8],
  output logic [7:0]    credit,
  input  logic [3:0]    eng_res_valid,
  input  parse_result_t eng_res [4],
  output logic [3:0]    eng_res_ready,
  output logic [7:0]    result_valid,
  output result_t       result [8],
  output logic [7:0]    end_valid,
  output end_record_t   end_rec [8]
);

  logic             unit_clk;
  logic             on_1;
  logic             on_2;
  logic             busy_reg;
  logic             inside_busy;
  logic [PORTS-1:0] port_busy;

  // unit clock
  // The clock stops only once the bit is clear, no lane holds a frame that is started and not yet
  // sequenced and nothing is in flight here, because an allocation, result, release or credit that
  // meets a stopped clock is lost. A lane may accept a start in the cycle its copy of the bit falls
  // and shows it busy two edges later, which the two late copies of the bit cover. The run flop
  // sits on the ungated clock and drives the gate directly, as the fpga gate pass requires.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      on_1     <= 1'b1;
      on_2     <= 1'b1;
      busy_reg <= 1'b0;
      run      <= 1'b1;
      clocked  <= 1'b1;
    end else begin
      on_1     <= gate_enable;
      on_2     <= on_1;
      busy_reg <= |lane_busy || inside_busy;
      run      <= gate_enable || on_1 || on_2 || busy_reg;
      clocked  <= run;
    end

  cell_clock_gate u_gate (.clk(clk), .enable(run), .test_enable(1'b0), .gated_clk(unit_clk));

  // lane pulses count only after an edge that clocked the lane, and a result moves only at an
  // edge that clocks both sides
  logic [PORTS-1:0] alloc_take;
  logic [PORTS-1:0] end_take;
  logic [PORTS-1:0] lane_take;

  assign alloc_take = alloc_valid & lane_clocked;
  assign end_take   = lane_end_valid & lane_clocked;

  // port arrays as packed copies
  alloc_t        [PORTS-1:0]   alloc_in;
  parse_result_t [PORTS-1:0]   lane_in;
  end_record_t   [PORTS-1:0]   end_in;
  parse_result_t [ENGINES-1:0] eng_in;
  result_t       [PORTS-1:0]   result_out;
  end_record_t   [PORTS-1:0]   end_out;

  for (genvar p = 0; p < PORTS; p++) begin : g_io
    assign alloc_in[p] = alloc[p];
    assign lane_in[p]  = lane_res[p];
    assign end_in[p]   = lane_end[p];
    assign result[p]   = result_out[p];
    assign end_rec[p]  = end_out[p];
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine_io
    assign eng_in[e] = eng_res[e];
  end

  // input buffers, one entry per source
  logic [PORTS-1:0]            lane_held;
  parse_result_t [PORTS-1:0]   lane_buf;
  logic [ENGINES-1:0]          eng_held;
  parse_result_t [ENGINES-1:0] eng_buf;
  logic [PORTS-1:0]            lane_grant;
  logic [ENGINES-1:0]          eng_grant;

  // a lane's ready is a flop because it crosses back to the lane at the edge, while an
  // engine beside the arbiter may refill its buffer in the cycle the buffer is written
  assign lane_res_ready = ~lane_held;
  assign eng_res_ready  = ~eng_held | eng_grant;
  assign lane_take      = lane_res_valid & lane_res_ready & lane_run;

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      lane_held <= '0;
      eng_held  <= '0;
    end else begin
      lane_held <= lane_take | (lane_held & ~lane_grant);
      eng_held  <= (eng_res_valid & eng_res_ready) | (eng_held & ~eng_grant);
    end

  always_ff @(posedge unit_clk) begin
    for (int p = 0; p < PORTS; p++)
      if (lane_take[p])
        lane_buf[p] <= lane_in[p];
    for (int e = 0; e < ENGINES; e++)
      if (eng_res_valid[e] && eng_res_ready[e])
        eng_buf[e] <= eng_in[e];
  end

  // engine results share one bus into the ports, round robin over the engines
  logic [1:0]         engine_turn;
  logic [1:0]         bus_engine;
  logic               bus_valid;
  parse_result_t      bus;
  logic [PORTS-1:0]   bus_grant;

  always_comb begin
    logic [1:0] engine;
    bus_engine = '0;
    for (int i = ENGINES - 1; i >= 0; i--) begin
      engine = engine_turn + 2'(i);
      if (eng_held[engine])
        bus_engine = engine;
    end
    bus_valid = |eng_held;
    bus = eng_buf[bus_engine];
  end

  always_comb begin
    eng_grant = '0;
    eng_grant[bus_engine] = |bus_grant;
  end

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n)
      engine_turn <= '0;
    else if (|bus_grant)
      engine_turn <= bus_engine + 2'd1;

  for (genvar p = 0; p < PORTS; p++) begin : g_port

    // class arbiter, the lane and the engine bus in turn
    logic   bus_hit;
    logic   lane_first;
    logic   write;
    seq_t   write_seq;
    parse_t write_parse;

    assign bus_hit       = bus_valid && bus.port == port_t'(p);
    assign lane_grant[p] = lane_held[p] && (!bus_hit || lane_first);
    assign bus_grant[p]  = bus_hit && !lane_grant[p];
    assign write         = lane_held[p] || bus_hit;
    assign write_seq     = lane_grant[p] ? lane_buf[p].seq : bus.seq;
    assign write_parse   = lane_grant[p] ? lane_buf[p].parse : bus.parse;

    always_ff @(posedge unit_clk or negedge rst_n)
      if (!rst_n)
        lane_first <= 1'b1;
      else if (lane_grant[p])
        lane_first <= 1'b0;
      else if (bus_grant[p])
        lane_first <= 1'b1;

    // reorder store, each entry marked with the lap of the head in which it was written
    logic [IN_FLIGHT-1:0] mark;
    logic [SEQ_BITS:0]    head;
    logic                 lap;
    logic                 release_now;
    parse_t               store_data;
    stamp_t               stamp_data;

    // a sequence number behind the head belongs to the next lap, so an entry that the head
    // has passed reads as absent without being cleared
    assign lap         = write_seq >= head[SEQ_BITS-1:0] ? head[SEQ_BITS] : !head[SEQ_BITS];
    assign release_now = mark[head[SEQ_BITS-1:0]] == head[SEQ_BITS];

    always_ff @(posedge unit_clk or negedge rst_n)
      if (!rst_n) begin
        mark <= '1;
        head <= '0;
      end else begin
        if (release_now)
          head <= head + 1'b1;
        if (write)
          mark[write_seq] <= lap;
      end

    cell_sram_2p #(.WIDTH($bits(parse_t)), .DEPTH(IN_FLIGHT)) u_store (
      .clk(unit_clk),
      .wr_en(write),
      .wr_addr(write_seq),
      .wr_data(write_parse),
      .rd_en(release_now),
      .rd_addr(head[SEQ_BITS-1:0]),
      .rd_data(store_data)
    );

    cell_sram_2p #(.WIDTH($bits(stamp_t)), .DEPTH(IN_FLIGHT)) u_stamp (
      .clk(unit_clk),
      .wr_en(alloc_take[p]),
      .wr_addr(alloc_in[p].seq),
      .wr_data(alloc_in[p].stamp),
      .rd_en(release_now),
      .rd_addr(head[SEQ_BITS-1:0]),
      .rd_data(stamp_data)
    );

    // result release
    logic        read_valid;
    seq_t        read_seq;
    logic [15:0] read_frame;
    logic [15:0] frame_count;

    always_ff @(posedge unit_clk or negedge rst_n)
      if (!rst_n) begin
        read_valid      <= 1'b0;
        result_valid[p] <= 1'b0;
        frame_count     <= '0;
      end else begin
        read_valid      <= release_now;
        result_valid[p] <= read_valid;
        if (release_now)
          frame_count <= frame_count + 1'b1;
      end

    always_ff @(posedge unit_clk) begin
      if (release_now) begin
        read_seq   <= head[SEQ_BITS-1:0];
        read_frame <= frame_count;
      end
      if (read_valid)
        result_out[p] <= {port_t'(p), read_seq, read_frame, stamp_data, store_data};
    end

    // end queue, in sequence order behind the result head
    logic [SEQ_BITS:0] end_write;
    logic [SEQ_BITS:0] end_read;
    logic              end_now;
    end_status_t       end_data;
    logic              end_pipe_valid;
    end_record_t       end_pipe;

    assign end_now = end_write != end_read && head != end_read;

    cell_lutram #(.WIDTH($bits(end_status_t)), .DEPTH(IN_FLIGHT)) u_end (
      .wr_clk(unit_clk),
      .wr_en(end_take[p]),
      .wr_addr(end_in[p].seq),
      .wr_data(end_in[p].status),
      .rd_addr(end_read[SEQ_BITS-1:0]),
      .rd_data(end_data)
    );

    always_ff @(posedge unit_clk or negedge rst_n)
      if (!rst_n) begin
        end_write      <= '0;
        end_read       <= '0;
        end_pipe_valid <= 1'b0;
        end_valid[p]   <= 1'b0;
        credit[p]      <= 1'b0;
      end else begin
        if (end_take[p])
          end_write <= end_write + 1'b1;
        if (end_now)
          end_read <= end_read + 1'b1;
        end_pipe_valid <= end_now;
        end_valid[p]   <= end_pipe_valid;
        // the credit waits for the end record, so a sequence number is never reused while its end record is queued
        credit[p]      <= end_now;
      end

    always_ff @(posedge unit_clk) begin
      if (end_now)
        end_pipe <= {port_t'(p), end_read[SEQ_BITS-1:0], end_data};
      if (end_pipe_valid)
        end_out[p] <= end_pipe;
    end

    assign port_busy[p] = read_valid || result_valid[p] || end_write != end_read || end_pipe_valid ||
                          end_valid[p] || credit[p];

`ifndef SYNTHESIS
    // sequence checks
    logic [IN_FLIGHT-1:0] awaiting;
    logic [IN_FLIGHT-1:0] end_expected;
    seq_t                 alloc_next;
    seq_t                 alloc_seq;
    seq_t                 end_seq;
    logic                 alloc_present;

    assign alloc_seq     = alloc_in[p].seq;
    assign end_seq       = end_in[p].seq;
    assign alloc_present = mark[alloc_seq] == (alloc_seq >= head[SEQ_BITS-1:0] ? head[SEQ_BITS] : !head[SEQ_BITS]);

    always @(posedge unit_clk or negedge rst_n)
      if (!rst_n) begin
        awaiting     <= '0;
        end_expected <= '0;
        alloc_next   <= '0;
      end else begin
        if (write) begin
          assert (mark[write_seq] != lap)
            else $error("rejoin port %0d: second result for sequence number %0d already written", p, write_seq);
          assert (awaiting[write_seq])
            else $error("rejoin port %0d: result for sequence number %0d not allocated or already released", p, write_seq);
          awaiting[write_seq] <= 1'b0;
        end
        if (end_take[p]) begin
          assert (end_expected[end_seq])
            else $error("rejoin port %0d: end record for sequence number %0d not allocated", p, end_seq);
          assert (end_seq == end_write[SEQ_BITS-1:0])
            else $error("rejoin port %0d: end record %0d out of sequence order", p, end_seq);
          assert (end_write - end_read != (SEQ_BITS+1)'(IN_FLIGHT) || end_now)
            else $error("rejoin port %0d: end queue overflow", p);
          end_expected[end_seq] <= 1'b0;
        end
        if (alloc_take[p]) begin
          assert (alloc_seq == alloc_next)
            else $error("rejoin port %0d: allocation %0d out of sequence order", p, alloc_seq);
          assert (!awaiting[alloc_seq] && !(alloc_present && !(release_now && head[SEQ_BITS-1:0] == alloc_seq)))
            else $error("rejoin port %0d: reorder store overflow at sequence number %0d", p, alloc_seq);
          assert (!end_expected[alloc_seq] || (end_take[p] && end_seq == alloc_seq))
            else $error("rejoin port %0d: sequence number %0d allocated before its end record", p, alloc_seq);
          awaiting[alloc_seq]     <= 1'b1;
          end_expected[alloc_seq] <= 1'b1;
          alloc_next <= alloc_next + 1'b1;
        end
      end
`endif

  end

  assign inside_busy = |lane_held || |eng_held || |port_busy;

`ifndef SYNTHESIS
  // nothing arrives or waits while the clock is stopped
  always @(posedge clk or negedge rst_n)
    if (rst_n && !run) begin
      assert (!inside_busy) else $error("rejoin: clock stopped with a result, release or credit in flight");
      assert ((alloc_valid & lane_clocked) == '0) else $error("rejoin: allocation while the clock is stopped");
      assert ((lane_end_valid & lane_clocked) == '0) else $error("rejoin: end record while the clock is stopped");
      assert (lane_res_valid == '0 && eng_res_valid == '0)
        else $error("rejoin: result offered while the clock is stopped");
    end
`endif

  // core_cycle is not needed, the header cycle arrives in every result
  logic unused_cycle;
  assign unused_cycle = ^core_cycle;

endmodule
