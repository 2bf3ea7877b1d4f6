module deep_pool
  import parser_pkg::*;
(
  input  logic clk, input logic [3:0] gate_enable, input logic rst_n,
  input  logic [7:0] ticket_valid, input window_ticket_t ticket [8], output logic [7:0] ticket_take,
  output logic [3:0] rd_valid, output window_read_t rd_request [4], input logic [3:0] rd_grant,
  input  logic [3:0] rsp_valid, input window_response_t rsp [4],
  output logic [3:0] release_valid, output window_release_t release_slot [4],
  output logic [3:0] eng_res_valid, output parse_result_t eng_res [4], input logic [3:0] eng_res_ready,
  output logic [3:0] engine_closed
);

  logic [1:0]     context_free [4];
  logic [3:0]     start_valid;
  logic           start_context;
  window_ticket_t start_ticket;
  logic [3:0]     engine_busy;
  logic [3:0]     engine_run;

  // engine clocks
  // an engine clock stops only once its unit bit is clear and the engine is idle, because a
  // header fifo response or a result that meets a stopped clock is lost. the run flop sits on
  // the ungated clock and drives the gate directly, as the fpga gate pass requires
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      engine_run <= '1;
    else
      engine_run <= gate_enable | engine_busy;

  assign engine_closed = ~engine_run;

  // a window goes only to an engine whose bit is set and whose clock already runs
  deep_dispatch u_dispatch (
    .clk(clk), .rst_n(rst_n),
    .ticket_valid(ticket_valid), .ticket(ticket), .ticket_take(ticket_take),
    .engine_on(gate_enable & engine_run), .context_free(context_free),
    .start_valid(start_valid), .start_context(start_context), .start_ticket(start_ticket));

  for (genvar e = 0; e < 4; e++) begin : g_engine
    deep_engine u_engine (
      .clk(clk), .gate_enable(engine_run[e]), .rst_n(rst_n),
      .start_valid(start_valid[e]), .start_context(start_context), .start_ticket(start_ticket),
      .context_free(context_free[e]), .busy(engine_busy[e]),
      .rd_valid(rd_valid[e]), .rd_request(rd_request[e]), .rd_grant(rd_grant[e]),
      .rsp_valid(rsp_valid[e]), .rsp(rsp[e]),
      .release_valid(release_valid[e]), .release_slot(release_slot[e]),
      .eng_res_valid(eng_res_valid[e]), .eng_res(eng_res[e]), .eng_res_ready(eng_res_ready[e]));
  end

`ifndef SYNTHESIS
  always @(posedge clk or negedge rst_n)
    if (rst_n)
      for (int e = 0; e < 4; e++) begin
        if (!engine_run[e])
          assert (!engine_busy[e]) else $error("deep_pool: engine %0d clock stopped while busy", e);
        if (rsp_valid[e])
          assert (engine_run[e]) else $error("deep_pool: response to engine %0d while its clock is stopped", e);
        if (start_valid[e])
          assert (gate_enable[e] && engine_run[e])
            else $error("deep_pool: window started on engine %0d with its bit clear", e);
      end

  // every taken window gives one result and one release, never two for a sequence number
  window_ticket_t  [7:0] offered;
  parse_result_t   [3:0] finished;
  window_release_t [3:0] returned;
  logic [511:0]          taken;
  logic [511:0]          released;

  for (genvar p = 0; p < 8; p++) begin : g_offered
    assign offered[p] = ticket[p];
  end

  for (genvar e = 0; e < 4; e++) begin : g_finished
    assign finished[e] = eng_res[e];
    assign returned[e] = release_slot[e];
  end

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      taken <= '0;
      released <= '0;
    end else begin
      for (int p = 0; p < 8; p++)
        if (ticket_take[p]) begin
          assert (!taken[64 * p + int'(offered[p].seq)])
            else $error("deep_pool: port %0d sequence %0d taken twice", p, offered[p].seq);
          taken[64 * p + int'(offered[p].seq)] <= 1'b1;
        end
      for (int e = 0; e < 4; e++)
        if (eng_res_valid[e] && eng_res_ready[e]) begin
          assert (taken[64 * int'(finished[e].port) + int'(finished[e].seq)])
            else $error("deep_pool: result for port %0d sequence %0d not in flight",
                        finished[e].port, finished[e].seq);
          taken[64 * int'(finished[e].port) + int'(finished[e].seq)] <= 1'b0;
        end
      for (int e = 0; e < 4; e++)
        if (release_valid[e]) begin
          assert (!released[64 * int'(returned[e].port) + int'(returned[e].slot)])
            else $error("deep_pool: port %0d slot %0d released twice", returned[e].port, returned[e].slot);
          released[64 * int'(returned[e].port) + int'(returned[e].slot)] <= 1'b1;
        end
      for (int p = 0; p < 8; p++)
        if (ticket_take[p])
          released[64 * p + int'(offered[p].slot)] <= 1'b0;
    end
`endif

endmodule
