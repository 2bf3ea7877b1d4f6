module rejoin
  import parser_pkg::*;
(
  input  logic          clk,
  input  logic          gate_enable,
  input  logic          rst_n,
  input  cycle_t        core_cycle,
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

  localparam int SOURCES = ENGINES + 1;

  logic unit_clk;

  cell_clock_gate u_gate (.clk(clk), .enable(gate_enable), .test_enable(1'b0), .gated_clk(unit_clk));

  // input buffers, one entry per source
  logic [PORTS-1:0]   lane_held;
  parse_result_t [PORTS-1:0]   lane_buf;
  logic [ENGINES-1:0] eng_held;
  parse_result_t [ENGINES-1:0] eng_buf;
  logic [PORTS-1:0]   lane_grant;
  logic [ENGINES-1:0] eng_grant;
  logic [ENGINES-1:0] eng_grant_by_port [PORTS];

  // a lane's ready is a flop, because it crosses back to the lane at the edge; the engines sit
  // beside the arbiter and may refill their buffer in the cycle it is written
  assign lane_res_ready = ~lane_held;
  assign eng_res_ready  = ~eng_held | eng_grant;

  always_comb begin
    eng_grant = '0;
    for (int p = 0; p < PORTS; p++)
      eng_grant |= eng_grant_by_port[p];
  end

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      lane_held <= '0;
      eng_held  <= '0;
    end else begin
      lane_held <= (lane_res_valid & lane_res_ready) | (lane_held & ~lane_grant);
      eng_held  <= (eng_res_valid & eng_res_ready) | (eng_held & ~eng_grant);
    end

  always_ff @(posedge unit_clk) begin
    for (int p = 0; p < PORTS; p++)
      if (lane_res_valid[p] && lane_res_ready[p])
        lane_buf[p] <= lane_res[p];
    for (int e = 0; e < ENGINES; e++)
      if (eng_res_valid[e] && eng_res_ready[e])
        eng_buf[e] <= eng_res[e];
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port

    // class arbiter, round robin from the lane over the engines
    logic [SOURCES-1:0] request;
    logic [SOURCES-1:0] grant;
    logic [2:0]         turn;
    logic               write;
    seq_t               write_seq;
    parse_t             write_parse;

    always_comb begin
      request[0] = lane_held[p];
      for (int e = 0; e < ENGINES; e++)
        request[e + 1] = eng_held[e] && eng_buf[e].port == port_t'(p);
    end

    always_comb begin
      logic [3:0] source;
      grant = '0;
      for (int i = SOURCES - 1; i >= 0; i--) begin
        source = 4'(turn) + 4'(i);
        if (source >= 4'(SOURCES))
          source -= 4'(SOURCES);
        if (request[source[2:0]])
          grant = SOURCES'(1) << source[2:0];
      end
    end

    assign write = |grant;
    assign lane_grant[p] = grant[0];
    assign eng_grant_by_port[p] = grant[SOURCES-1:1];

    always_comb begin
      write_seq   = lane_buf[p].seq;
      write_parse = lane_buf[p].parse;
      for (int e = 0; e < ENGINES; e++)
        if (grant[e + 1]) begin
          write_seq   = eng_buf[e].seq;
          write_parse = eng_buf[e].parse;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n)
      if (!rst_n)
        turn <= '0;
      else
        for (int s = 0; s < SOURCES; s++)
          if (grant[s])
            turn <= 3'((s + 1) % SOURCES);

    // reorder store and its valid bits
    logic [IN_FLIGHT-1:0] valid;
    logic [SEQ_BITS:0]    head;
    logic                 release_now;
    parse_t               store_data;
    stamp_t               stamp_data;

    // the valid bits sit in flops so the head loop never passes through a ram read
    assign release_now = valid[head[SEQ_BITS-1:0]];

    always_ff @(posedge unit_clk or negedge rst_n)
      if (!rst_n) begin
        valid <= '0;
        head  <= '0;
      end else begin
        if (release_now) begin
          valid[head[SEQ_BITS-1:0]] <= 1'b0;
          head <= head + 1'b1;
        end
        if (write)
          valid[write_seq] <= 1'b1;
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
      .wr_en(alloc_valid[p]),
      .wr_addr(alloc[p].seq),
      .wr_data(alloc[p].stamp),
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
      if (read_valid) begin
        result[p].port         <= port_t'(p);
        result[p].seq          <= read_seq;
        result[p].frame_number <= read_frame;
        result[p].stamp        <= stamp_data;
        result[p].parse        <= store_data;
      end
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
      .wr_en(lane_end_valid[p]),
      .wr_addr(lane_end[p].seq),
      .wr_data(lane_end[p].status),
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
        if (lane_end_valid[p])
          end_write <= end_write + 1'b1;
        if (end_now)
          end_read <= end_read + 1'b1;
        end_pipe_valid <= end_now;
        end_valid[p]   <= end_pipe_valid;
        // the credit waits for the end record, so a sequence number is never reused while its end record is queued
        credit[p]      <= end_now;
      end

    always_ff @(posedge unit_clk) begin
      if (end_now) begin
        end_pipe.port   <= port_t'(p);
        end_pipe.seq    <= end_read[SEQ_BITS-1:0];
        end_pipe.status <= end_data;
      end
      if (end_pipe_valid)
        end_rec[p] <= end_pipe;
    end

`ifndef SYNTHESIS
    // sequence checks
    logic [IN_FLIGHT-1:0] awaiting;
    logic [IN_FLIGHT-1:0] end_expected;
    seq_t                 alloc_next;

    always_ff @(posedge unit_clk or negedge rst_n)
      if (!rst_n) begin
        awaiting     <= '0;
        end_expected <= '0;
        alloc_next   <= '0;
      end else begin
        if (write) begin
          assert (!valid[write_seq])
            else $error("rejoin port %0d: second result for sequence number %0d already written", p, write_seq);
          assert (awaiting[write_seq])
            else $error("rejoin port %0d: result for sequence number %0d not allocated or already released", p, write_seq);
          awaiting[write_seq] <= 1'b0;
        end
        if (lane_end_valid[p]) begin
          assert (end_expected[lane_end[p].seq])
            else $error("rejoin port %0d: end record for sequence number %0d not allocated", p, lane_end[p].seq);
          assert (lane_end[p].seq == end_write[SEQ_BITS-1:0])
            else $error("rejoin port %0d: end record %0d out of sequence order", p, lane_end[p].seq);
          assert (end_write - end_read != (SEQ_BITS+1)'(IN_FLIGHT) || end_now)
            else $error("rejoin port %0d: end queue overflow", p);
          end_expected[lane_end[p].seq] <= 1'b0;
        end
        if (alloc_valid[p]) begin
          assert (alloc[p].seq == alloc_next)
            else $error("rejoin port %0d: allocation %0d out of sequence order", p, alloc[p].seq);
          assert (!awaiting[alloc[p].seq] && !(valid[alloc[p].seq] && !(release_now && head[SEQ_BITS-1:0] == alloc[p].seq)))
            else $error("rejoin port %0d: reorder store overflow at sequence number %0d", p, alloc[p].seq);
          assert (!end_expected[alloc[p].seq] || (lane_end_valid[p] && lane_end[p].seq == alloc[p].seq))
            else $error("rejoin port %0d: sequence number %0d allocated before its end record", p, alloc[p].seq);
          awaiting[alloc[p].seq]     <= 1'b1;
          end_expected[alloc[p].seq] <= 1'b1;
          alloc_next <= alloc_next + 1'b1;
        end
      end
`endif

  end

  // core_cycle is not needed, the header cycle arrives in every result
  logic unused_cycle;
  assign unused_cycle = ^core_cycle;

endmodule
