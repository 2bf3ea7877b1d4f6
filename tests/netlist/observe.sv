// bound into parser_core for the netlist run only; keep holds every observation net and its name
// through flattening and LUT mapping, so the testbench finds them in the netlist
module core_observe
  import parser_pkg::*;
(
  (* keep *) input logic                     core_clk,
  (* keep *) input logic                     core_rst_n,
  (* keep *) input logic                     fast_clk,
  (* keep *) input logic                     fast_rst_n,
  (* keep *) input logic                     usb_clk,
  (* keep *) input logic                     usb_rst_n,
  (* keep *) input logic                     usb_rd_n,
  (* keep *) input logic                     usb_oe_n,
  (* keep *) input logic                     reg_req_valid,
  (* keep *) input logic                     readback_start,
  (* keep *) input logic [9:0]               entry_count,
  (* keep *) input cycle_t                   core_cycle,
  (* keep *) input stamp_t                   stamp_count,
  (* keep *) input logic [7:0]               bw_valid,
  (* keep *) input logic [7:0]               bw_ready,
  (* keep *) input bridge_word_t             bw [PORTS],
  (* keep *) input logic [7:0]               result_valid,
  (* keep *) input result_t                  result [PORTS],
  (* keep *) input logic [7:0]               end_valid,
  (* keep *) input end_record_t              end_rec [PORTS],
  (* keep *) input mac_events_t              mac_events [PORTS],
  (* keep *) input logic [7:0]               runt_event,
  (* keep *) input logic [7:0]               lane_gate,
  (* keep *) input logic [7:0]               port_down,
  (* keep *) input logic [RESET_DOMAINS-1:0] host_reset_request,
  (* keep *) input logic [14:0]              unit_enable,
  (* keep *) input logic [7:0]               rx_rst_n,
  (* keep *) input logic [7:0]               tx_rst_n,
  (* keep *) input logic                     rejoin_run
);
endmodule

bind parser_core core_observe u_observe (.*);

// the lane's in-flight count, which the testbench checks at the end of a run
module lane_observe (
  (* keep *) input logic [6:0] in_flight
);
endmodule

bind front_lane lane_observe u_observe (.in_flight(in_flight));
