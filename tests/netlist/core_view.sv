// stands in for u_core inside the netlist, so the testbench's hierarchical names resolve
module core_view
  import parser_pkg::*;
(
  input logic                                      core_clk_net,
  input logic                                      core_rst_n_net,
  input logic                                      fast_clk_net,
  input logic                                      fast_rst_n_net,
  input logic                                      usb_clk_net,
  input logic                                      usb_rst_n_net,
  input logic                                      usb_rd_n_net,
  input logic                                      usb_oe_n_net,
  input logic                                      reg_req_valid_net,
  input logic                                      readback_start_net,
  input logic [9:0]                                entry_count_net,
  input cycle_t                                    core_cycle_net,
  input stamp_t                                    stamp_count_net,
  input logic [7:0]                                bw_valid_net,
  input logic [7:0]                                bw_ready_net,
  input logic [PORTS*$bits(bridge_word_t)-1:0]     bw_net,
  input logic [7:0]                                result_valid_net,
  input logic [PORTS*$bits(result_t)-1:0]          result_net,
  input logic [7:0]                                end_valid_net,
  input logic [PORTS*$bits(end_record_t)-1:0]      end_rec_net,
  input logic [PORTS*$bits(mac_events_t)-1:0]      mac_events_net,
  input logic [7:0]                                runt_event_net,
  input logic [7:0]                                lane_gate_net,
  input logic [7:0]                                port_down_net,
  input logic [RESET_DOMAINS-1:0]                  host_reset_request_net,
  input logic [14:0]                               unit_enable_net,
  input logic [7:0]                                rx_rst_n_net,
  input logic [7:0]                                tx_rst_n_net,
  input logic                                      rejoin_run_net,
  input logic [PORTS*7-1:0]                        in_flight_net
);

  logic                     core_clk;
  logic                     core_rst_n;
  logic                     fast_clk;
  logic                     fast_rst_n;
  logic                     usb_clk;
  logic                     usb_rst_n;
  logic                     usb_rd_n;
  logic                     usb_oe_n;
  logic                     reg_req_valid;
  logic                     readback_start;
  logic [9:0]               entry_count;
  cycle_t                   core_cycle;
  stamp_t                   stamp_count;
  logic [7:0]               bw_valid;
  logic [7:0]               bw_ready;
  bridge_word_t             bw [PORTS];
  logic [7:0]               result_valid;
  result_t                  result [PORTS];
  logic [7:0]               end_valid;
  end_record_t              end_rec [PORTS];
  mac_events_t              mac_events [PORTS];
  logic [7:0]               runt_event;
  logic [7:0]               lane_gate;
  logic [7:0]               port_down;
  logic [RESET_DOMAINS-1:0] host_reset_request;
  logic [14:0]              unit_enable;
  logic [7:0]               rx_rst_n;
  logic [7:0]               tx_rst_n;

  assign core_clk           = core_clk_net;
  assign core_rst_n         = core_rst_n_net;
  assign fast_clk           = fast_clk_net;
  assign fast_rst_n         = fast_rst_n_net;
  assign usb_clk            = usb_clk_net;
  assign usb_rst_n          = usb_rst_n_net;
  assign usb_rd_n           = usb_rd_n_net;
  assign usb_oe_n           = usb_oe_n_net;
  assign reg_req_valid      = reg_req_valid_net;
  assign readback_start     = readback_start_net;
  assign entry_count        = entry_count_net;
  assign core_cycle         = core_cycle_net;
  assign stamp_count        = stamp_count_net;
  assign bw_valid           = bw_valid_net;
  assign bw_ready           = bw_ready_net;
  assign result_valid       = result_valid_net;
  assign end_valid          = end_valid_net;
  assign runt_event         = runt_event_net;
  assign lane_gate          = lane_gate_net;
  assign port_down          = port_down_net;
  assign host_reset_request = host_reset_request_net;
  assign unit_enable        = unit_enable_net;
  assign rx_rst_n           = rx_rst_n_net;
  assign tx_rst_n           = tx_rst_n_net;

  // the netlist packs an unpacked array with element 0 in its top bits
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    localparam int SLOT = PORTS - 1 - p;
    assign bw[p]         = bw_net[SLOT*$bits(bridge_word_t) +: $bits(bridge_word_t)];
    assign result[p]     = result_net[SLOT*$bits(result_t) +: $bits(result_t)];
    assign end_rec[p]    = end_rec_net[SLOT*$bits(end_record_t) +: $bits(end_record_t)];
    assign mac_events[p] = mac_events_net[SLOT*$bits(mac_events_t) +: $bits(mac_events_t)];

    // the lane's gate enable and in-flight count under the names of the rtl
    if (1) begin : u_lane
      logic [6:0] in_flight;

      assign in_flight = in_flight_net[7*p +: 7];

      if (1) begin : u_gate
        logic enable;

        assign enable = lane_gate_net[p];
      end
    end
  end

  if (1) begin : u_rejoin
    if (1) begin : u_gate
      logic enable;

      assign enable = rejoin_run_net;
    end
  end

endmodule

// stands in for a generate scope of pads inside the netlist, for the testbench's checks on the release pin
module pad_view (
  input logic T
);
endmodule
