module register_block
  import parser_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  // the board reset and PLL B's lock alone, for the MDIO frame logic
  input  logic          board_rst_n,
  input  logic          req_valid,
  input  reg_request_t  req,
  output logic          rsp_valid,
  output reg_response_t rsp,
  output logic          trace_req_valid,
  input  logic          trace_rsp_valid,
  input  reg_response_t trace_rsp,
  output logic          stats_req_valid,
  input  logic          stats_rsp_valid,
  input  reg_response_t stats_rsp,
  output logic [14:0]   unit_enable,
  input  logic [24:0]   gate_status,
  output logic [15:0]   pause_quanta,
  output logic [12:0]   pause_high,
  output logic [12:0]   pause_low,
  output logic [47:0]   mac_address,
  output logic [4:0]    ecc_inject,
  input  logic          ecc_inject_done,
  input  logic [2:0]    ecc_fixed_event,
  input  logic [2:0]    ecc_fatal_event,
  input  logic [7:0]    port_down,
  input  logic [7:0]    host_hold,
  output logic [1:0]    mdc,
  output logic [1:0]    mdio_out,
  output logic [1:0]    mdio_oe,
  input  logic [1:0]    mdio_in,
  output logic [7:0]    phy_rst_n,
  input  logic [7:0]    phy_int_n,
  output logic          delay_write,
  output port_t         delay_port,
  output logic [6:0]    delay_value,
  input  logic [6:0]    delay_count [PORTS],
  input  logic [6:0]    delay_target [PORTS],
  input  logic [7:0]    delay_busy
);

  // register map
  localparam logic [15:0] PORT_STATUS      = 16'h0005;
  localparam logic [15:0] UNIT_ENABLE      = 16'h0006;
  localparam logic [15:0] MAC_ADDRESS_HIGH = 16'h0008;
  localparam logic [15:0] MAC_ADDRESS_LOW  = 16'h0009;
  localparam logic [15:0] GATE_STATUS      = 16'h000A;
  localparam logic [15:0] PAUSE_QUANTA     = 16'h0010;
  localparam logic [15:0] PAUSE_HIGH       = 16'h0011;
  localparam logic [15:0] PAUSE_LOW        = 16'h0012;
  localparam logic [15:0] ECC_INJECT       = 16'h0020;
  localparam logic [15:0] ECC_FIXED_COUNT  = 16'h0021;
  localparam logic [15:0] ECC_FATAL_COUNT  = 16'h0022;
  localparam logic [15:0] MDIO_LEFT        = 16'h0030;
  localparam logic [15:0] MDIO_RIGHT       = 16'h0031;
  localparam logic [15:0] PHY_RESET        = 16'h0032;
  localparam logic [15:0] PHY_INTERRUPT    = 16'h0033;
  localparam logic [12:0] RX_DELAY_BLOCK   = 13'h000A;

  // synchronizers
  logic [7:0] hold_sync;
  logic [7:0] interrupt_sync;

  cell_sync #(.WIDTH(8)) u_hold_sync (.clk(clk), .rst_n(rst_n), .d(host_hold), .q(hold_sync));

  cell_sync #(.WIDTH(8), .RESET_VALUE('1)) u_interrupt_sync (
    .clk(clk), .rst_n(rst_n), .d(phy_int_n), .q(interrupt_sync)
  );

  // mdio masters
  logic [1:0]  mdio_start;
  logic [1:0]  mdio_busy;
  logic [15:0] mdio_data [2];
  logic [10:0] mdio_setting [2];

  for (genvar side = 0; side < 2; side++) begin : g_mdio
    mdio_master u_master (
      .clk              (clk),
      .rst_n            (rst_n),
      .mdc_rst_n        (board_rst_n),
      .start            (mdio_start[side]),
      .read             (req.data[26]),
      .phy_address      (req.data[25:21]),
      .register_address (req.data[20:16]),
      .write_data       (req.data[15:0]),
      .busy             (mdio_busy[side]),
      .read_data        (mdio_data[side]),
      .mdc              (mdc[side]),
      .mdio_out         (mdio_out[side]),
      .mdio_oe          (mdio_oe[side]),
      .mdio_in          (mdio_in[side])
    );

    // a write while the master is busy is ignored
    assign mdio_start[side] = req_valid && req.write && !mdio_busy[side] &&
                              req.address == (side == 0 ? MDIO_LEFT : MDIO_RIGHT);

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        mdio_setting[side] <= '0;
      else if (mdio_start[side])
        mdio_setting[side] <= req.data[26:16];
  end

  // ecc counts
  logic [31:0] ecc_fixed_count;
  logic [31:0] ecc_fatal_count;
  logic [32:0] fixed_sum;
  logic [32:0] fatal_sum;

  // receive delay, held by the controllers outside the core
  logic  delay_range;
  port_t delay_index;

  assign delay_range = req.address[15:3] == RX_DELAY_BLOCK;
  assign delay_index = req.address[2:0];
  assign delay_write = req_valid && req.write && delay_range;
  assign delay_port  = delay_index;
  assign delay_value = req.data[6:0];

  // decode
  logic        trace_range;
  logic        stats_range;
  logic        local_hit;
  logic        read_only;
  logic [31:0] read_value;

  assign trace_range = req.address[15:4] == 12'h004;
  assign stats_range = req.address[15:9] == 7'h08;

  always_comb begin
    local_hit  = 1'b1;
    read_only  = 1'b0;
    read_value = '0;
    case (req.address)
      PORT_STATUS: begin
        read_only  = 1'b1;
        read_value = {16'd0, hold_sync, port_down};
      end
      UNIT_ENABLE:      read_value = 32'(unit_enable);
      MAC_ADDRESS_HIGH: read_value = 32'(mac_address[47:32]);
      MAC_ADDRESS_LOW:  read_value = mac_address[31:0];
      GATE_STATUS: begin
        read_only  = 1'b1;
        read_value = 32'(gate_status);
      end
      PAUSE_QUANTA:     read_value = 32'(pause_quanta);
      PAUSE_HIGH:       read_value = 32'(pause_high);
      PAUSE_LOW:        read_value = 32'(pause_low);
      ECC_INJECT:       read_value = 32'(ecc_inject);
      ECC_FIXED_COUNT: begin
        read_only  = 1'b1;
        read_value = ecc_fixed_count;
      end
      ECC_FATAL_COUNT: begin
        read_only  = 1'b1;
        read_value = ecc_fatal_count;
      end
      MDIO_LEFT:        read_value = {mdio_busy[0], 4'd0, mdio_setting[0], mdio_data[0]};
      MDIO_RIGHT:       read_value = {mdio_busy[1], 4'd0, mdio_setting[1], mdio_data[1]};
      PHY_RESET:        read_value = {24'd0, ~phy_rst_n};
      PHY_INTERRUPT: begin
        read_only  = 1'b1;
        read_value = {24'd0, ~interrupt_sync};
      end
      default:
        if (delay_range)
          read_value = {15'd0, delay_busy[delay_index], 1'b0, delay_target[delay_index], 1'b0,
                        delay_count[delay_index]};
        else
          local_hit = 1'b0;
    endcase
  end

  // configuration registers
  logic write_ok;

  assign write_ok = req_valid && req.write;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      unit_enable  <= 15'h7FFF;
      mac_address  <= 48'h0200_0000_0000;
      pause_quanta <= 16'hFFFF;
      pause_high   <= 13'd3072;
      pause_low    <= 13'd1024;
      phy_rst_n    <= '1;
    end else if (write_ok) begin
      case (req.address)
        UNIT_ENABLE:      unit_enable         <= req.data[14:0];
        MAC_ADDRESS_HIGH: mac_address[47:32]  <= req.data[15:0];
        MAC_ADDRESS_LOW:  mac_address[31:0]   <= req.data;
        PAUSE_QUANTA:     pause_quanta        <= req.data[15:0];
        PAUSE_HIGH:       pause_high          <= req.data[12:0];
        PAUSE_LOW:        pause_low           <= req.data[12:0];
        PHY_RESET:        phy_rst_n           <= ~req.data[7:0];
        default: ;
      endcase
    end

  // error injection, the arm bit clears once the word is written
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      ecc_inject <= '0;
    else begin
      if (write_ok && req.address == ECC_INJECT)
        ecc_inject <= req.data[4:0];
      // a completion in the same cycle as a write still clears the arm bit, so the header fifo
      // always sees the arm bit fall before a new arming
      if (ecc_inject_done)
        ecc_inject[4] <= 1'b0;
    end

  // saturating ecc counts
  assign fixed_sum = {1'b0, ecc_fixed_count} + 33'(ecc_fixed_event);
  assign fatal_sum = {1'b0, ecc_fatal_count} + 33'(ecc_fatal_event);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ecc_fixed_count <= '0;
      ecc_fatal_count <= '0;
    end else begin
      ecc_fixed_count <= fixed_sum[32] ? '1 : fixed_sum[31:0];
      ecc_fatal_count <= fatal_sum[32] ? '1 : fatal_sum[31:0];
    end

  // forwarding, the targets read req while the requester holds it
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      trace_req_valid <= 1'b0;
      stats_req_valid <= 1'b0;
    end else begin
      trace_req_valid <= req_valid && trace_range;
      stats_req_valid <= req_valid && stats_range;
    end

  // response
  logic local_valid;

  assign local_valid = req_valid && !trace_range && !stats_range;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp       <= '0;
    end else begin
      rsp_valid <= local_valid || trace_rsp_valid || stats_rsp_valid;
      if (local_valid) begin
        // Icarus takes a conditional of two enum constants as a plain vector, hence the cast
        rsp.status <= host_status_t'((!local_hit || (req.write && read_only)) ? STATUS_BAD_ADDRESS : STATUS_OK);
        rsp.data   <= (local_hit && !req.write) ? read_value : '0;
      end else if (trace_rsp_valid) begin
        rsp <= trace_rsp;
      end else if (stats_rsp_valid) begin
        rsp <= stats_rsp;
      end
    end

endmodule
