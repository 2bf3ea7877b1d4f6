`timescale 1ps/1ps

// The gate inputs are the enables at the clock gate cells, so the edge at the end of a cycle is let
// through exactly when the enable is high in that cycle, and a unit is clocked in a cycle when the
// enable was high in the cycle before.

// port gate, one per port
module port_gate_checks #(
  parameter int PORT = 0,
  // the statistics' registered inputs are compared when set, and the unit's state when the gate closes
  parameter bit COUNTED = 1'b1,
  parameter bit CLOSURE = 1'b1
) (
  input logic       clk,
  input logic       rst_n,
  input logic       gate_enable,
  input logic       lane_gate_enable,
  // frame_ok, fcs_error, rx_error, giant, abort, admission_drop and the lane's runt
  input logic [6:0] gated_events,
  input logic [6:0] counted_events,
  input logic [6:0] in_flight,
  input logic       fifo_empty,
  input logic       credit,
  input logic       bw_valid
);

  logic       clocked;
  logic       was_open;
  logic [6:0] qualified;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      clocked   <= 1'b1;
      was_open  <= 1'b1;
      qualified <= '0;
    end else begin
      clocked   <= gate_enable;
      was_open  <= gate_enable;
      qualified <= gated_events & {7{clocked}};
    end

  always @(posedge clk)
    if (rst_n) begin
      // a pulse held over a closed gate counts once, in the cycle after the edge that raised it
      if (COUNTED)
        assert (counted_events == qualified)
          else $error("gate check port %0d: statistics took events %b, qualified events were %b", PORT,
                      counted_events, qualified);

      assert (lane_gate_enable == gate_enable)
        else $error("gate check port %0d: lane gate %b, mac gate %b", PORT, lane_gate_enable, gate_enable);

      // first cycle with the gate closed
      if (CLOSURE && was_open && !gate_enable)
        assert (in_flight == '0 && fifo_empty && !bw_valid)
          else $error("gate check port %0d: gate closed with %0d frames in flight, fifo empty %b, bridge valid %b",
                      PORT, in_flight, fifo_empty, bw_valid);

      // the lane would miss it
      if (CLOSURE && !gate_enable)
        assert (!credit) else $error("gate check port %0d: credit into a closed gate", PORT);
    end

endmodule

// rejoin gate
module rejoin_gate_checks #(
  parameter bit COUNTED = 1'b1,
  parameter bit CLOSURE = 1'b1
) (
  input logic       clk,
  input logic       rst_n,
  input logic       gate_enable,
  input logic [7:0] lane_gate_enable,
  input logic [7:0] alloc_valid,
  input logic [7:0] lane_end_valid,
  input logic [3:0] eng_res_valid,
  input logic [3:0] eng_res_ready,
  input logic [7:0] credit,
  input logic [7:0] result_valid,
  input logic [7:0] end_valid,
  input logic [7:0] lane_held,
  input logic [3:0] eng_held,
  input logic [6:0] in_flight [8],
  input logic [7:0] counted_results,
  input logic [7:0] counted_ends
);

  logic       clocked;
  logic       was_open;
  logic [7:0] lane_clocked;
  logic [7:0] qualified_results;
  logic [7:0] qualified_ends;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      clocked           <= 1'b1;
      was_open          <= 1'b1;
      lane_clocked      <= '1;
      qualified_results <= '0;
      qualified_ends    <= '0;
    end else begin
      clocked           <= gate_enable;
      was_open          <= gate_enable;
      lane_clocked      <= lane_gate_enable;
      qualified_results <= result_valid & {8{clocked}};
      qualified_ends    <= end_valid & {8{clocked}};
    end

  always @(posedge clk)
    if (rst_n) begin
      if (COUNTED)
        assert (counted_results == qualified_results && counted_ends == qualified_ends)
          else $error("gate check rejoin: statistics took results %b ends %b, qualified %b %b", counted_results,
                      counted_ends, qualified_results, qualified_ends);

      // nothing may arrive at an edge that the gate holds back
      if (CLOSURE && !gate_enable)
        assert ((alloc_valid & lane_clocked) == '0 && (lane_end_valid & lane_clocked) == '0 &&
                (eng_res_valid & eng_res_ready) == '0)
          else $error("gate check rejoin: closed with allocations %b, end records %b, engine results %b",
                      alloc_valid & lane_clocked, lane_end_valid & lane_clocked, eng_res_valid & eng_res_ready);

      if (CLOSURE && was_open && !gate_enable) begin
        assert (credit == '0 && result_valid == '0 && end_valid == '0 && lane_held == '0 && eng_held == '0)
          else $error("gate check rejoin: closed with credits %b, results %b, ends %b, held %b %b", credit,
                      result_valid, end_valid, lane_held, eng_held);
        for (int p = 0; p < 8; p++)
          assert (in_flight[p] == '0)
            else $error("gate check rejoin: closed with %0d frames of port %0d in flight", in_flight[p], p);
      end
    end

endmodule

// bound into parser_core by the rtl build of the testbench only
module core_gate_checks
  import parser_pkg::*;
(
  input logic        core_clk,
  input logic        core_rst_n,
  input mac_events_t mac_events [PORTS],
  input logic [7:0]  runt_event,
  input logic [7:0]  bw_valid,
  input logic [7:0]  credit,
  input logic [7:0]  alloc_valid,
  input logic [7:0]  lane_end_valid,
  input logic [3:0]  eng_res_valid,
  input logic [3:0]  eng_res_ready,
  input logic [7:0]  result_valid,
  input logic [7:0]  end_valid
);

  logic [7:0] lane_gate_enable;
  logic [6:0] in_flight [8];
  logic [7:0] lane_held;
  logic [3:0] eng_held;

  for (genvar p = 0; p < PORTS; p++) begin : g_port_check
    logic [6:0] gated_events;
    logic [6:0] counted_events;
    logic       fifo_empty;

    assign lane_gate_enable[p] = g_port[p].u_lane.u_gate.enable;
    assign in_flight[p]        = g_port[p].u_lane.in_flight;
    assign lane_held[p]        = u_rejoin.lane_held[p];
    assign gated_events        = {runt_event[p], mac_events[p].admission_drop, mac_events[p].abort,
                                  mac_events[p].giant, mac_events[p].rx_error, mac_events[p].fcs_error,
                                  mac_events[p].frame_ok};
    assign counted_events      = u_statistics.event_in[p][6:0];
    assign fifo_empty          = !g_port[p].u_mac.link_enable ||
                                 g_port[p].u_mac.write_gray == g_port[p].u_mac.read_gray;

    port_gate_checks #(.PORT(p)) u_port (
      .clk              (core_clk),
      .rst_n            (core_rst_n),
      .gate_enable      (g_port[p].u_mac.u_gate.enable),
      .lane_gate_enable (lane_gate_enable[p]),
      .gated_events     (gated_events),
      .counted_events   (counted_events),
      .in_flight        (in_flight[p]),
      .fifo_empty       (fifo_empty),
      .credit           (credit[p]),
      .bw_valid         (bw_valid[p])
    );
  end

  assign eng_held = u_rejoin.eng_held;

  rejoin_gate_checks u_rejoin_check (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .gate_enable      (u_rejoin.u_gate.enable),
    .lane_gate_enable (lane_gate_enable),
    .alloc_valid      (alloc_valid),
    .lane_end_valid   (lane_end_valid),
    .eng_res_valid    (eng_res_valid),
    .eng_res_ready    (eng_res_ready),
    .credit           (credit),
    .result_valid     (result_valid),
    .end_valid        (end_valid),
    .lane_held        (lane_held),
    .eng_held         (eng_held),
    .in_flight        (in_flight),
    .counted_results  (u_statistics.result_in),
    .counted_ends     (u_statistics.end_in)
  );

endmodule

bind parser_core core_gate_checks u_gate_checks (.*);
