`timescale 1ps/1ps

module mdio_bench;

  logic       mdc = 1'b0;
  logic       master_out = 1'b1;
  logic       master_oe = 1'b0;
  logic [1:0] phy_out;
  logic [1:0] phy_oe;
  logic [1:0] line;
  logic [7:0] phy_rst_n = 8'hFF;
  int         side;

  // open-drain style resolution with the pull-up, the master wins a collision
  for (genvar s = 0; s < 2; s++) begin : g_line
    assign line[s] = (master_oe && side == s) ? master_out : (phy_oe[s] ? phy_out[s] : 1'b1);
  end

  mdio_phy #(.FIRST_ADDRESS(0), .NAME("left")) u_left (
    .mdc           (side == 0 ? mdc : 1'b0),
    .mdio_in       (line[0]),
    .master_drives (master_oe && side == 0),
    .mdio_out      (phy_out[0]),
    .mdio_oe       (phy_oe[0]),
    .phy_rst_n     (phy_rst_n[3:0])
  );

  mdio_phy #(.FIRST_ADDRESS(4), .NAME("right")) u_right (
    .mdc           (side == 1 ? mdc : 1'b0),
    .mdio_in       (line[1]),
    .master_drives (master_oe && side == 1),
    .mdio_out      (phy_out[1]),
    .mdio_oe       (phy_oe[1]),
    .phy_rst_n     (phy_rst_n[7:4])
  );

  string  scenario;
  int     mismatches;
  longint high_ps = 200_000;
  longint low_ps = 200_000;
  longint change_ps = 0;

  // one bit: the master changes the line after the falling edge and the phy samples at the rising edge
  task automatic bit_time(logic value, logic drive, output logic sampled);
    if (change_ps > 0)
      #(change_ps);
    master_out = value;
    master_oe = drive;
    #(low_ps - change_ps);
    mdc = 1'b1;
    sampled = line[side];
    if (scenario == "hold" && drive) begin
      #5_000;
      master_out = ~value;
      #(high_ps - 5_000);
    end else begin
      #(high_ps);
    end
    mdc = 1'b0;
  endtask

  task automatic frame(int bus, bit read, int address, int register, logic [15:0] value,
                       output logic [15:0] result, input int preamble = 32, input logic [1:0] start = 2'b01,
                       input logic [1:0] opcode = 2'b00, input logic [1:0] turnaround = 2'b10,
                       input bit drive_turnaround = 0, input bit drive_data = 0, input bit release_address = 0);
    logic sampled;
    logic [1:0] code = opcode != 2'b00 ? opcode : (read ? 2'b10 : 2'b01);
    side = bus;
    repeat (preamble)
      bit_time(1'b1, 1'b1, sampled);
    for (int i = 1; i >= 0; i--)
      bit_time(start[i], 1'b1, sampled);
    for (int i = 1; i >= 0; i--)
      bit_time(code[i], 1'b1, sampled);
    for (int i = 4; i >= 0; i--)
      bit_time(address[i], !release_address, sampled);
    for (int i = 4; i >= 0; i--)
      bit_time(register[i], 1'b1, sampled);
    for (int i = 1; i >= 0; i--)
      bit_time(turnaround[i], !read || drive_turnaround, sampled);
    for (int i = 15; i >= 0; i--) begin
      bit_time(value[i], !read || drive_data, sampled);
      result[i] = sampled;
    end
    bit_time(1'b1, 1'b0, sampled);
  endtask

  task automatic expect_read(int bus, int address, int register, logic [15:0] expected);
    logic [15:0] result;
    frame(bus, 1, address, register, 16'h0, result);
    if (result !== expected) begin
      mismatches++;
      $display("BENCH MISMATCH phy %0d register %0d read %04h, expected %04h", address, register, result, expected);
    end
  endtask

  task automatic write(int bus, int address, int register, logic [15:0] value);
    logic [15:0] result;
    frame(bus, 0, address, register, value, result);
  endtask

  initial begin
    logic [15:0] result;
    if (!$value$plusargs("scenario=%s", scenario))
      $fatal(1, "no +scenario=<name>");
    #1_000_000;

    case (scenario)
      "good": begin
        expect_read(0, 1, 2, 16'h5052);
        expect_read(0, 2, 3, 16'h5302);
        expect_read(1, 7, 3, 16'h5307);
        expect_read(1, 5, 0, 16'h1140);
        expect_read(1, 6, 9, 16'h0609);
        write(0, 1, 4, 16'hBEEF);
        expect_read(0, 1, 4, 16'hBEEF);
        write(1, 4, 31, 16'h1234);
        expect_read(1, 4, 31, 16'h1234);
        write(0, 3, 2, 16'h0000);
        expect_read(0, 3, 2, 16'h5052);
        expect_read(0, 5, 2, 16'hFFFF);
        expect_read(1, 1, 2, 16'hFFFF);
        phy_rst_n[1] = 1'b0;
        expect_read(0, 1, 4, 16'hFFFF);
        phy_rst_n[1] = 1'b1;
        expect_read(0, 1, 4, 16'h0104);
        // a slower clock and a late change are still legal
        high_ps = 300_000;
        low_ps = 250_000;
        change_ps = 100_000;
        expect_read(1, 4, 31, 16'h1234);
      end
      "preamble": frame(0, 1, 1, 2, 16'h0, result, 31);
      "start": frame(0, 1, 1, 2, 16'h0, result, 32, 2'b00);
      "opcode": frame(0, 1, 1, 2, 16'h0, result, 32, 2'b01, 2'b11);
      "mdc_period": begin
        high_ps = 190_000;
        low_ps = 190_000;
        expect_read(0, 1, 2, 16'h5052);
      end
      "mdc_high": begin
        high_ps = 150_000;
        low_ps = 250_000;
        expect_read(0, 1, 2, 16'h5052);
      end
      "write_turnaround": frame(0, 0, 1, 4, 16'h5555, result, 32, 2'b01, 2'b00, 2'b11);
      "read_turnaround": frame(0, 1, 1, 4, 16'h0, result, 32, 2'b01, 2'b00, 2'b10, 1);
      "contention": frame(1, 1, 5, 4, 16'hFFFF, result, 32, 2'b01, 2'b00, 2'b10, 0, 1);
      "setup": begin
        change_ps = 195_000;
        expect_read(0, 1, 2, 16'h5052);
      end
      "hold": expect_read(0, 1, 2, 16'h5052);
      "undriven": frame(0, 1, 1, 2, 16'h0, result, 32, 2'b01, 2'b00, 2'b10, 0, 0, 1);
      default: $fatal(1, "unknown scenario %s", scenario);
    endcase

    #1_000_000;
    $display("RESULT errors %0d checks %0d mismatches %0d frames %0d",
             u_left.errors + u_right.errors, u_left.checks + u_right.checks, mismatches,
             u_left.frames + u_right.frames);
    $finish;
  end

endmodule
