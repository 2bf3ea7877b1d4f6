// Formal harness of the SDRAM controller's command decision: every input is free in every cycle,
// and the reset is held in the first cycle and free after it. The assertions are in the controller,
// under FORMAL.
module formal_top
  import parser_pkg::*;
(
  input  logic          clk,
  input  logic          rst_in,
  input  logic          entry_valid,
  input  trace_entry_t  entry,
  input  logic [9:0]    entry_count,
  input  logic          readback_start,
  input  trace_index_t  readback_first,
  input  logic [12:0]   readback_count,
  input  logic          readback_room,
  input  logic [15:0]   sdram_dq_in
);
  logic started = 1'b0;
  always_ff @(posedge clk)
    started <= 1'b1;

  logic          entry_ready;
  logic          readback_valid;
  logic [63:0]   readback_record;
  logic          sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dq_oe;
  logic [1:0]    sdram_ba, sdram_dqm;
  logic [12:0]   sdram_a;
  logic [15:0]   sdram_dq_out;

  sdram_ctrl u_dut (
    .clk, .rst_n(started && rst_in), .entry_valid, .entry, .entry_ready, .entry_count, .readback_start,
    .readback_first, .readback_count, .readback_valid, .readback_record, .readback_room, .sdram_cke,
    .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq_out,
    .sdram_dq_oe, .sdram_dq_in
  );
endmodule
