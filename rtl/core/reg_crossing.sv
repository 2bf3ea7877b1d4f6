module reg_crossing
  import parser_pkg::*;
(
  input  logic          usb_clk,
  input  logic          board_usb_rst_n,
  input  logic          issue,
  input  reg_request_t  request,
  output logic          idle,
  output logic          core_up,
  output logic          done,
  output logic          refused,
  output reg_response_t response,

  input  logic          core_clk,
  input  logic          core_rst_n,
  output logic          reg_req_valid,
  output reg_request_t  reg_req,
  input  logic          reg_rsp_valid,
  input  reg_response_t reg_rsp
);

  // The usb half runs on the board reset and PLL C's lock alone, so a request already sent completes its
  // handshake across a usb domain reset and the next request never meets a stale response.

  // usb side
  reg_request_t  request_hold;
  reg_response_t response_hold;
  logic          send;
  logic          request_level;
  logic [2:0]    cooldown;
  logic          ack_usb;
  logic          active_usb;
  logic          ack;
  logic          active;
  logic          core_alive;

  cell_sync u_core_up_sync (
    .clk   (usb_clk),
    .rst_n (board_usb_rst_n),
    .d     (core_alive),
    .q     (core_up)
  );

  cell_sync u_ack_sync (
    .clk   (usb_clk),
    .rst_n (board_usb_rst_n),
    .d     (ack),
    .q     (ack_usb)
  );

  cell_sync u_active_sync (
    .clk   (usb_clk),
    .rst_n (board_usb_rst_n),
    .d     (active),
    .q     (active_usb)
  );

  always_ff @(posedge usb_clk)
    if (issue)
      request_hold <= request;

  // the request level rises one cycle after its bundle is loaded
  always_ff @(posedge usb_clk or negedge board_usb_rst_n)
    if (!board_usb_rst_n) begin
      send          <= 1'b0;
      request_level <= 1'b0;
      cooldown      <= '0;
      done          <= 1'b0;
      refused       <= 1'b0;
    end else begin
      send    <= issue;
      done    <= 1'b0;
      refused <= 1'b0;
      if (send) begin
        if (core_up)
          request_level <= 1'b1;
        else
          refused <= 1'b1;
      end else if (request_level && ack_usb) begin
        request_level <= 1'b0;
        done          <= 1'b1;
        cooldown      <= 3'd7;
      end else if (request_level && !core_up) begin
        request_level <= 1'b0;
        refused       <= 1'b1;
        cooldown      <= 3'd7;
      end else if (cooldown != '0) begin
        cooldown <= cooldown - 1'b1;
      end
    end

  always_ff @(posedge usb_clk)
    if (request_level && ack_usb)
      response <= response_hold;

  // The cooldown outlasts the request's fall reaching the core and the core's activity coming
  // back, so a request that the core took just before it was withdrawn is waited for.
  assign idle = !send && !request_level && cooldown == '0 && !active_usb;

  // core side
  logic request_core;
  logic armed;
  logic busy;

  // reset high, so that after a core reset only a request level seen low and then high is taken
  cell_sync #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request_level),
    .q     (request_core)
  );

  // a flop rather than the reset itself goes to the synchronizer
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      core_alive <= 1'b0;
    else
      core_alive <= 1'b1;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      armed         <= 1'b0;
      busy          <= 1'b0;
      ack           <= 1'b0;
      active        <= 1'b0;
      reg_req_valid <= 1'b0;
    end else begin
      reg_req_valid <= 1'b0;
      if (armed && request_core) begin
        armed         <= 1'b0;
        busy          <= 1'b1;
        active        <= 1'b1;
        reg_req_valid <= 1'b1;
      end else if (busy && reg_rsp_valid) begin
        busy <= 1'b0;
        ack  <= 1'b1;
      end else if (ack && !request_core) begin
        ack    <= 1'b0;
        active <= 1'b0;
      end else if (!ack && !busy && !request_core) begin
        armed <= 1'b1;
      end
    end

  always_ff @(posedge core_clk)
    if (armed && request_core)
      reg_req <= request_hold;

  always_ff @(posedge core_clk)
    if (busy && reg_rsp_valid)
      response_hold <= reg_rsp;

endmodule
