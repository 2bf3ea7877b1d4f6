module front_lane
  import parser_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic           clk,
  input  logic           gate_enable,
  input  logic           rst_n,
  input  cycle_t         core_cycle,
  input  logic           bw_valid,
  output logic           bw_ready,
  input  bridge_word_t   bw,
  input  logic           hf_slot_free,
  input  logic           rejoin_open,
  input  logic           rejoin_run,
  input  logic           rejoin_clocked,
  output logic           hf_write,
  output window_word_t   hf_word,
  output logic           hf_close,
  output window_status_t hf_status,
  output logic           alloc_valid,
  output alloc_t         alloc,
  output logic           res_valid,
  output parse_result_t  res,
  input  logic           res_ready,
  output logic           end_valid,
  output end_record_t    end_rec,
  input  logic           credit,
  output logic           runt_event,
  output logic           sequence_busy,
  output logic           idle
);

  localparam int HEADER_BYTES = 72;
  localparam int ARRIVE_WORDS = 20;
  localparam int RING_DEPTH   = 16;

  logic unit_clk;

  cell_clock_gate u_gate (.clk(clk), .enable(gate_enable), .test_enable(1'b0), .gated_clk(unit_clk));

  // frame in the lane
  logic        in_frame;
  logic        frame_valid;
  logic        decided;
  logic        ended;
  logic        end_done;
  logic [8:0]  words;
  logic [10:0] bytes;
  stamp_t      stamp;
  end_status_t status;
  seq_t        frame_seq;
  logic [HEADER_BYTES/4-1:0][31:0] header_words;
  logic [HEADER_BYTES-1:0][7:0]    header;
  cycle_t      arrive;

  // window of the frame in the ring
  logic        keep;
  logic        window_done;
  logic [8:0]  window_length;
  logic        window_abort;
  logic [5:0]  frame_pairs;
  logic [4:0]  frame_base;
  logic        deep_open;

  // ring of 8-byte pairs
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [31:0] even_data;
  cycle_t      even_cycle;
  logic [95:0] ring_write_data;
  logic [95:0] ring_read_data;

  // deep frames waiting for the header fifo
  seq_t [1:0]       deep_seq;
  logic [1:0]       deep_complete;
  logic [1:0][5:0]  deep_pairs;
  logic [1:0][8:0]  deep_length;
  logic [1:0]       deep_abort;
  logic        deep_head;
  logic [1:0]  deep_count;
  logic [5:0]  drained;

  // sequence numbers and results
  seq_t        next_seq;
  logic [6:0]  in_flight;
  logic        decision_valid;
  seq_t        decision_seq;
  parse_t      decision;
  logic        end_stage_valid;
  end_record_t end_stage;
  logic          skid_valid;
  parse_result_t skid;

  // accept
  logic        accept;
  logic        word_in_frame;
  logic [8:0]  word_index;
  logic [31:0] byte_mask;
  logic [31:0] word_data;
  logic [10:0] bytes_next;
  logic        ring_write;
  logic [5:0]  pairs_next;
  logic        window_done_next;
  logic        window_closing;
  logic [8:0]  window_length_next;
  logic        window_abort_next;
  logic [4:0]  ring_used;
  logic [6:0]  in_flight_bound;

  always_comb
    unique case (bw.count)
      3'd1:    byte_mask = 32'hff00_0000;
      3'd2:    byte_mask = 32'hffff_0000;
      3'd3:    byte_mask = 32'hffff_ff00;
      3'd4:    byte_mask = 32'hffff_ffff;
      default: byte_mask = 32'h0000_0000;
    endcase

  assign ring_used       = write_pointer - read_pointer;
  assign in_flight_bound = in_flight + 7'(frame_valid && !decided);
  assign bw_ready        = ring_used != 5'(RING_DEPTH) && !skid_valid &&
                           (in_frame || (hf_slot_free && rejoin_open && in_flight_bound < 7'(IN_FLIGHT)));

  assign accept        = bw_valid && bw_ready;
  assign word_in_frame = accept && !bw.sof;
  assign word_index    = bw.sof ? 9'd0 : words;
  assign word_data     = bw.data & byte_mask;
  assign bytes_next    = bytes + (word_in_frame ? 11'(bw.count) : 11'd0);

  // a pair goes to the ring when its odd word arrives or the frame ends, and
  // never with the first word because a one-word frame is a runt
  assign ring_write = word_in_frame && keep && (word_index[0] || (bw.eof && bw.count != 3'd0));
  assign pairs_next = frame_pairs + 6'(ring_write);

  assign window_closing     = word_in_frame && !window_done && (bw.eof || bytes_next >= 11'(WINDOW_BYTES));
  assign window_done_next   = window_done || window_closing;
  assign window_length_next = window_closing ? (bytes_next >= 11'(WINDOW_BYTES) ? 9'(WINDOW_BYTES) : bytes_next[8:0])
                                             : window_length;
  // a frame cut at exactly 256 bytes still has a whole window
  assign window_abort_next  = window_closing ? bw.eof && bw.status.abort && bytes_next < 11'(WINDOW_BYTES)
                                             : window_abort;

  assign ring_write_data = word_index[0] ? {even_data, word_data, even_cycle, core_cycle}
                                         : {word_data, 32'h0, core_cycle, core_cycle};

  cell_lutram #(.WIDTH(96), .DEPTH(RING_DEPTH)) u_ring (
    .wr_clk(unit_clk),
    .wr_en(ring_write),
    .wr_addr(write_pointer[3:0]),
    .wr_data(ring_write_data),
    .rd_addr(read_pointer[3:0]),
    .rd_data(ring_read_data)
  );

  // class decision
  for (genvar index = 0; index < HEADER_BYTES; index++) begin : g_header
    assign header[index] = header_words[index / 4][31 - 8 * (index % 4) -: 8];
  end

  frame_class_t walk_cls;
  logic [7:0]   walk_flags;
  logic [7:0]   walk_last;
  logic [1:0]   walk_vlan;
  layer_t       walk_l3;
  layer_t       walk_l4;
  logic [6:0]   walk_need;
  logic         decide;
  logic         runt;
  logic         sequenced;
  logic         deep;
  logic         rollback;
  logic         end_fire;

  lane_walk u_walk (
    .header(header),
    .length(bytes),
    .ended(ended),
    .aborted(status.abort),
    .cls(walk_cls),
    .flags(walk_flags),
    .header_last(walk_last),
    .vlan_count(walk_vlan),
    .outer_l3(walk_l3),
    .outer_l4(walk_l4),
    .need(walk_need)
  );

  assign decide    = frame_valid && !decided &&
                     (ended || (bytes >= 11'(HOLD_BYTES) && bytes >= 11'(walk_need)));
  assign runt      = decide && bytes < 11'(HOLD_BYTES);
  assign sequenced = decide && !runt;
  assign deep      = walk_cls == CLASS_DEEP;
  assign rollback  = runt || (sequenced && !deep);
  assign end_fire  = frame_valid && ended && !end_done && (decided || sequenced);

  // frame state
  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      in_frame      <= 1'b0;
      frame_valid   <= 1'b0;
      decided       <= 1'b0;
      ended         <= 1'b0;
      end_done      <= 1'b0;
      words         <= '0;
      bytes         <= '0;
      keep          <= 1'b0;
      window_done   <= 1'b0;
      window_length <= '0;
      window_abort  <= 1'b0;
      frame_pairs   <= '0;
      frame_base    <= '0;
      write_pointer <= '0;
    end else begin
      if (accept && bw.sof) begin
        in_frame      <= !bw.eof;
        frame_valid   <= 1'b1;
        decided       <= 1'b0;
        ended         <= bw.eof;
        end_done      <= 1'b0;
        words         <= 9'd1;
        bytes         <= 11'(bw.count);
        keep          <= !bw.eof;
        window_done   <= bw.eof;
        window_length <= 9'(bw.count);
        window_abort  <= bw.eof && bw.status.abort;
        frame_pairs   <= '0;
        frame_base    <= rollback ? frame_base : write_pointer;
      end else begin
        if (word_in_frame) begin
          in_frame <= !bw.eof;
          ended    <= ended || bw.eof;
          words    <= words + 9'(words != '1);
        end
        bytes         <= bytes_next;
        keep          <= keep && !rollback && !window_done_next;
        window_done   <= window_done_next;
        window_length <= window_length_next;
        window_abort  <= window_abort_next;
        frame_pairs   <= pairs_next;
        if (sequenced)
          decided <= 1'b1;
        if (runt || end_fire)
          frame_valid <= 1'b0;
        if (end_fire)
          end_done <= 1'b1;
      end

      if (rollback)
        write_pointer <= frame_base;
      else if (ring_write)
        write_pointer <= write_pointer + 5'd1;
    end

  // frame data, no reset
  always_ff @(posedge unit_clk) begin
    if (accept && bw.sof)
      stamp <= bw.stamp;
    if (accept && bw.eof)
      status <= bw.status;
    if (sequenced)
      frame_seq <= next_seq;
    if (accept && !word_index[0]) begin
      even_data  <= word_data;
      even_cycle <= core_cycle;
    end
    for (int index = 0; index < HEADER_BYTES / 4; index++)
      if (accept && word_index == 9'(index))
        header_words[index] <= bw.data;
  end

  // deep frame queue and window drain
  logic deep_push;
  logic deep_pop;
  logic deep_available;
  logic drain;
  logic [5:0] drained_next;
  logic newest;

  assign deep_push      = sequenced && deep;
  assign deep_available = deep_count != 2'd0 &&
                          (deep_complete[deep_head] ? drained < deep_pairs[deep_head] : read_pointer != write_pointer);
  assign drain          = deep_available && (drained != 6'd0 || hf_slot_free);
  assign drained_next   = drained + 6'(drain);
  assign deep_pop       = deep_count != 2'd0 && deep_complete[deep_head] && drained_next == deep_pairs[deep_head];
  assign newest         = deep_head ^ (deep_count == 2'd2);

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      deep_head     <= 1'b0;
      deep_count    <= '0;
      deep_open     <= 1'b0;
      drained       <= '0;
      read_pointer  <= '0;
      hf_write      <= 1'b0;
      hf_close      <= 1'b0;
      deep_complete <= '0;
    end else begin
      hf_write <= drain;
      hf_close <= deep_pop;
      if (drain)
        read_pointer <= read_pointer + 5'd1;
      drained <= deep_pop ? 6'd0 : drained_next;

      // the growing frame is always the newest entry
      if (deep_open && window_closing) begin
        deep_complete[newest] <= 1'b1;
        deep_pairs[newest]    <= pairs_next;
        deep_length[newest]   <= window_length_next;
        deep_abort[newest]    <= window_abort_next;
        deep_open             <= 1'b0;
      end

      if (deep_push) begin
        deep_seq[deep_head ^ deep_count[0]]      <= next_seq;
        deep_complete[deep_head ^ deep_count[0]] <= window_done_next;
        deep_pairs[deep_head ^ deep_count[0]]    <= pairs_next;
        deep_length[deep_head ^ deep_count[0]]   <= window_length_next;
        deep_abort[deep_head ^ deep_count[0]]    <= window_abort_next;
        deep_open                                <= !window_done_next;
      end
      if (deep_pop)
        deep_head <= !deep_head;
      deep_count <= deep_count + 2'(deep_push) - 2'(deep_pop);
    end

  always_ff @(posedge unit_clk) begin
    hf_word.first      <= drained == 6'd0;
    hf_word.seq        <= deep_seq[deep_head];
    hf_word.data       <= ring_read_data[95:32];
    hf_word.cycle_high <= ring_read_data[31:16];
    hf_word.cycle_low  <= ring_read_data[15:0];
    hf_status.length   <= deep_length[deep_head];
    hf_status.abort    <= deep_abort[deep_head];
  end

  // rejoin handshakes, taken only at an edge that also reaches the rejoin
  logic result_taken;
  logic credit_taken;

  assign result_taken = res_ready && rejoin_run;
  assign credit_taken = credit && rejoin_clocked;

  // allocation, runts and in-flight count
  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      next_seq    <= '0;
      in_flight   <= '0;
      alloc_valid <= 1'b0;
      runt_event  <= 1'b0;
    end else begin
      alloc_valid <= sequenced;
      runt_event  <= runt;
      next_seq    <= next_seq + SEQ_BITS'(sequenced);
      in_flight   <= in_flight + 7'(sequenced) - 7'(credit_taken);
    end

  always_ff @(posedge unit_clk)
    if (sequenced)
      alloc <= {next_seq, stamp};

  // result, one cycle of decision and one to fetch the header cycle
  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n)
      decision_valid <= 1'b0;
    else
      decision_valid <= sequenced && !deep;

  // Only the walk's fields are registered. The fields that a lane always gives the same value
  // (no tunnel, no inner layers) are constants of the decision, not registers cleared at every
  // decision, because that clear was the lane's deepest core path in release run F.
  frame_class_t decided_cls;
  logic [7:0]   decided_flags;
  logic [7:0]   decided_last;
  logic [1:0]   decided_vlan;
  layer_t       decided_l3;
  layer_t       decided_l4;

  always_ff @(posedge unit_clk)
    if (sequenced) begin
      decision_seq  <= next_seq;
      decided_cls   <= walk_cls;
      decided_flags <= walk_flags;
      decided_last  <= walk_last;
      decided_vlan  <= walk_vlan;
      decided_l3    <= walk_l3;
      decided_l4    <= walk_l4;
    end

  always_comb begin
    decision             = '0;
    decision.cls         = decided_cls;
    decision.flags       = decided_flags;
    decision.header_last = decided_last;
    decision.vlan_count  = decided_vlan;
    decision.tunnel      = TUNNEL_NONE;
    decision.outer_l3    = decided_l3;
    decision.outer_l4    = decided_l4;
  end

  // arrival cycles of the first 80 bytes, read at the header's last word. The address is
  // gated by decision_valid, because synthesis folds a bare address flop into the read and
  // then puts the lut ram behind the class decision
  logic [4:0] arrive_index;

  assign arrive_index = decision.header_last[6:2] & {5{decision_valid}};

  cell_lutram #(.WIDTH(16), .DEPTH(ARRIVE_WORDS)) u_arrive (
    .wr_clk(unit_clk),
    .wr_en(accept && word_index < 9'(ARRIVE_WORDS)),
    .wr_addr(word_index[4:0]),
    .wr_data(core_cycle),
    .rd_addr(arrive_index),
    .rd_data(arrive)
  );

  // the next frame cannot overwrite entry 3 and up for three cycles, and
  // header_last is at least 13, so the fetch may lag the decision by one cycle
  parse_result_t incoming;

  always_comb begin
    incoming                    = '0;
    incoming.port               = PORT[2:0];
    incoming.seq                = decision_seq;
    incoming.parse              = decision;
    incoming.parse.header_cycle = arrive;
  end

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      res_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (decision_valid) begin
        if (!res_valid || (result_taken && !skid_valid)) begin
          res_valid <= 1'b1;
          res       <= incoming;
        end else if (result_taken) begin
          res        <= skid;
          skid       <= incoming;
        end else begin
          skid_valid <= 1'b1;
          skid       <= incoming;
        end
      end else if (res_valid && result_taken) begin
        res_valid  <= skid_valid;
        res        <= skid;
        skid_valid <= 1'b0;
      end
    end

  // end record, one cycle behind the allocation at the earliest
  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      end_stage_valid <= 1'b0;
      end_valid       <= 1'b0;
    end else begin
      end_stage_valid <= end_fire;
      end_valid       <= end_stage_valid;
    end

  always_ff @(posedge unit_clk) begin
    if (end_fire)
      end_stage <= {PORT[2:0], decided ? frame_seq : next_seq, status};
    if (end_stage_valid)
      end_rec <= end_stage;
  end

  // gate status for the port and the rejoin
  assign sequence_busy = (frame_valid && !decided) || in_flight != 7'd0 || alloc_valid || decision_valid ||
                         res_valid || skid_valid || end_stage_valid || end_valid;
  assign idle          = !frame_valid && !in_frame && in_flight == 7'd0 && !alloc_valid && !decision_valid &&
                         !res_valid && !skid_valid && !end_stage_valid && !end_valid && !runt_event &&
                         deep_count == 2'd0 && !deep_open && !hf_write && !hf_close;

`ifndef SYNTHESIS
  always @(posedge unit_clk or negedge rst_n)
    if (rst_n) begin
      if (accept)
        assert (bw.sof == !in_frame) else $error("front_lane %0d: frame start out of place", PORT);
      if (accept && !bw.eof)
        assert (bw.count == 3'd4) else $error("front_lane %0d: short word inside a frame", PORT);
      if (deep_push)
        assert (deep_count != 2'd2 || deep_pop) else $error("front_lane %0d: deep queue overflow", PORT);
      if (decision_valid && res_valid && !result_taken)
        assert (!skid_valid) else $error("front_lane %0d: result overflow", PORT);
      assert (in_flight <= 7'(IN_FLIGHT)) else $error("front_lane %0d: more than 64 frames in flight", PORT);
      if (credit_taken)
        assert (in_flight != 7'd0 || sequenced) else $error("front_lane %0d: credit without a frame in flight", PORT);
    end

  // a credit that meets a closed gate is lost, so the gate closes only with none to come
  logic gate_was_open;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      gate_was_open <= 1'b1;
    else begin
      gate_was_open <= gate_enable;
      if (gate_was_open && !gate_enable)
        assert (in_flight == 7'd0) else $error("front_lane %0d: gate closed with %0d frames in flight", PORT, in_flight);
    end
`endif

endmodule
