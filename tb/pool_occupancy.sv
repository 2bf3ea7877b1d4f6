`timescale 1ps/1ps

// bound into deep_pool by the rtl build only, so the netlist and coverage builds leave it out
module pool_occupancy (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] engine_busy,
  input logic [1:0] context_free [4],
  input logic [3:0] start_valid
);

  longint cycle;
  longint first_cycle = -1;
  longint last_cycle;
  longint busy_cycles [4];
  longint context_cycles [4];
  longint starts [4];

  // counted from the first window start to the last busy cycle, so the idle time before and
  // after the traffic does not dilute the figure
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (first_cycle < 0 && start_valid != '0)
        first_cycle = cycle;
      if (first_cycle >= 0)
        for (int e = 0; e < 4; e++) begin
          busy_cycles[e]    += longint'(engine_busy[e]);
          context_cycles[e] += longint'(!context_free[e][0]) + longint'(!context_free[e][1]);
          starts[e]         += longint'(start_valid[e]);
          if (engine_busy[e])
            last_cycle = cycle;
        end
    end
  end

  final begin
    longint span;
    real busy_sum;
    real context_sum;
    longint start_sum;
    string busy_text;
    span = last_cycle - first_cycle + 1;
    busy_sum = 0.0;
    context_sum = 0.0;
    start_sum = 0;
    busy_text = "";
    if (first_cycle >= 0) begin
      for (int e = 0; e < 4; e++) begin
        busy_sum += real'(busy_cycles[e]) / real'(span);
        context_sum += real'(context_cycles[e]) / real'(span);
        start_sum += starts[e];
        busy_text = {busy_text, $sformatf(" %.3f", real'(busy_cycles[e]) / real'(span))};
      end
      $display("pool occupancy over %0d cycles: %0d windows (%.4f per cycle), engines busy%s (sum %.3f), contexts busy %.3f",
               span, start_sum, real'(start_sum) / real'(span), busy_text, busy_sum, context_sum);
    end else begin
      $display("pool occupancy: no window started");
    end
  end

endmodule

bind deep_pool pool_occupancy u_occupancy (.clk, .rst_n, .engine_busy, .context_free, .start_valid);
