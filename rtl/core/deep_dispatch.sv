module deep_dispatch
  import parser_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  input  logic [7:0]     ticket_valid,
  input  window_ticket_t ticket [8],
  output logic [7:0]     ticket_take,

  input  logic [3:0]     engine_on,
  input  logic [1:0]     context_free [4],
  output logic [3:0]     start_valid,
  output logic           start_context,
  output window_ticket_t start_ticket
);

  // tickets are copied into flops beside the pool, so the route from each header fifo
  // port has a cycle of its own; the take goes back from a flop as well
  logic [7:0]                 offered;
  window_ticket_t [7:0]       copy;
  logic [7:0]                 take_late;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      offered <= '0;
    else
      offered <= ticket_valid;

  always_ff @(posedge clk)
    for (int i = 0; i < 8; i++)
      copy[i] <= ticket[i];

  // a taken ticket stays in the copy until the port's next ticket has come through its flops
  logic [7:0] candidate;

  assign candidate = offered & ~ticket_take & ~take_late;

  // oldest ticket, by the sign of the open cycle difference so the count may wrap
  logic [63:0] beaten;
  logic [7:0]  oldest;

  always_comb begin
    beaten = '0;
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 8; j++)
        if (j > i) begin
          logic earlier;
          earlier = 1'((copy[j].open_cycle - copy[i].open_cycle) >> 15);
          beaten[8 * i + j] = earlier;
          beaten[8 * j + i] = !earlier;
        end
    for (int i = 0; i < 8; i++)
      oldest[i] = candidate[i] && (beaten[8 * i +: 8] & candidate) == 8'd0;
  end

  // prefer an engine with both contexts free, so windows spread over the datapaths
  logic [3:0] idle, open;
  logic [1:0] engine;
  logic       found;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      idle[e] = engine_on[e] && context_free[e] == 2'b11;
      open[e] = engine_on[e] && context_free[e] != 2'b00;
    end
    found = |open;
    engine = '0;
    if (|idle) begin
      for (int e = 3; e >= 0; e--)
        if (idle[e])
          engine = 2'(e);
    end else begin
      for (int e = 3; e >= 0; e--)
        if (open[e])
          engine = 2'(e);
    end
  end

  logic [7:0] take;

  always_comb begin
    take = found ? oldest : 8'd0;
    start_valid = '0;
    start_valid[engine] = found && |candidate;
    start_context = !context_free[engine][0];
    start_ticket = '0;
    for (int i = 0; i < 8; i++)
      if (oldest[i])
        start_ticket = copy[i];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ticket_take <= '0;
      take_late   <= '0;
    end else begin
      ticket_take <= take;
      take_late   <= ticket_take;
    end

`ifndef SYNTHESIS
  always @(posedge clk or negedge rst_n)
    if (rst_n) begin
      assert ((ticket_take & (ticket_take - 8'd1)) == 8'd0) else $error("deep_dispatch: more than one ticket taken");
      if (|candidate)
        assert (oldest != 8'd0 && (oldest & (oldest - 8'd1)) == 8'd0)
          else $error("deep_dispatch: no single oldest ticket");
      assert ((ticket_take & ~ticket_valid) == 8'd0) else $error("deep_dispatch: ticket taken while not valid");
    end

  // every ticket is taken once, in ring order, and the header fifo takes the ticket that was started
  slot_t          expected_slot [8];
  window_ticket_t started;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      for (int i = 0; i < 8; i++)
        expected_slot[i] <= '0;
    else begin
      for (int i = 0; i < 8; i++)
        if (ticket_take[i]) begin
          assert (ticket[i].slot == expected_slot[i])
            else $error("deep_dispatch: port %0d took slot %0d, slot %0d expected", i, ticket[i].slot,
                        expected_slot[i]);
          assert (ticket[i] == started)
            else $error("deep_dispatch: port %0d takes slot %0d sequence %0d, but slot %0d sequence %0d was started",
                        i, ticket[i].slot, ticket[i].seq, started.slot, started.seq);
          expected_slot[i] <= ticket[i].slot == slot_t'(WINDOW_SLOTS - 1) ? '0 : ticket[i].slot + 1'b1;
        end
      started <= start_ticket;
    end
`endif

endmodule
