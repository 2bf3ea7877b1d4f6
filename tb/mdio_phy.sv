`timescale 1ps/1ps

module mdio_phy #(
  parameter int     FIRST_ADDRESS = 0,
  parameter int     PHYS = 4,
  parameter longint OUTPUT_DELAY_PS = 300_000,
  parameter longint MDC_PERIOD_PS = 400_000,
  parameter longint MDC_PULSE_PS = 160_000,
  parameter longint MDIO_SETUP_PS = 10_000,
  parameter longint MDIO_HOLD_PS = 10_000,
  parameter string  NAME = "mdio"
) (
  input  logic            mdc,
  input  logic            mdio_in,
  input  logic            master_drives,
  output logic            mdio_out,
  output logic            mdio_oe,
  input  logic [PHYS-1:0] phy_rst_n
);

  localparam int DETAILED = 20;

  typedef enum int {PREAMBLE, START, OPCODE, PHY_ADDRESS, REGISTER_ADDRESS, TURNAROUND, DATA} field_t;

  // results read by the testbench
  int errors;
  int checks;
  int frames;

  logic [15:0] registers [PHYS][32];

  field_t      field = PREAMBLE;
  int          bit_count;
  int          ones;
  bit          read_frame;
  logic [4:0]  phy_address;
  logic [4:0]  register_address;
  logic [15:0] data;
  bit          answering;

  longint last_rise_ps = -1;
  longint last_fall_ps = -1;
  longint mdio_change_ps = -1_000_000_000;
  bit     master_field;
  bit     master_sampled;

  function automatic void error(string text);
    errors++;
    if (errors <= DETAILED)
      $display("MDIO ERROR %s [%0t ps] %s", NAME, $time, text);
  endfunction

  function automatic void check(bit good, string text);
    checks++;
    if (!good)
      error(text);
  endfunction

  // reset contents: clause 22 control and status, a made-up identifier, and a pattern elsewhere
  function automatic logic [15:0] reset_value(int address, int register);
    case (register)
      0: return 16'h1140;
      1: return 16'h796D;
      2: return 16'h5052;
      3: return 16'h5300 | 16'(address);
      default: return 16'((address << 8) | register);
    endcase
  endfunction

  function automatic void reset_phy(int index);
    for (int r = 0; r < 32; r++)
      registers[index][r] = reset_value(FIRST_ADDRESS + index, r);
  endfunction

  function automatic logic [15:0] peek(int address, int register);
    return registers[address - FIRST_ADDRESS][register];
  endfunction

  initial begin
    mdio_out = 1'b1;
    mdio_oe = 1'b0;
    for (int i = 0; i < PHYS; i++)
      reset_phy(i);
  end

  for (genvar i = 0; i < PHYS; i++) begin : g_reset
    always @(negedge phy_rst_n[i])
      reset_phy(i);
  end

  function automatic bit addressed(int address);
    int index = address - FIRST_ADDRESS;
    return index >= 0 && index < PHYS && phy_rst_n[index] === 1'b1;
  endfunction

  // the phy output changes a worst-case delay after the rising edge
  task automatic drive(logic value, logic enable);
    #(OUTPUT_DELAY_PS);
    mdio_out = value;
    mdio_oe = enable;
  endtask

  // mdc timing
  always @(negedge mdc) begin
    if (last_rise_ps >= 0 && $time > 0)
      check($time - last_rise_ps >= MDC_PULSE_PS, $sformatf("MDC high for %0d ns, minimum %0d ns",
                                                            ($time - last_rise_ps) / 1000, MDC_PULSE_PS / 1000));
    last_fall_ps = $time;
  end

  // master data setup and hold around the rising edge
  always @(mdio_in) begin
    mdio_change_ps = $time;
    if (master_sampled && master_drives === 1'b1 && last_rise_ps >= 0)
      check($time - last_rise_ps >= MDIO_HOLD_PS, $sformatf("MDIO changes %0d ns after the MDC rising edge, hold %0d ns",
                                                           ($time - last_rise_ps) / 1000, MDIO_HOLD_PS / 1000));
  end

  // contention, judged after every driver has settled
  always @(master_drives, mdio_oe) begin
    #1;
    if (master_drives === 1'b1 && mdio_oe)
      error("bus contention: the master drives MDIO while the PHY drives it");
  end

  task automatic rising_edge();
    logic value;

    value = mdio_in;
    if (last_rise_ps >= 0)
      check($time - last_rise_ps >= MDC_PERIOD_PS, $sformatf("MDC period %0d ns, minimum %0d ns",
                                                            ($time - last_rise_ps) / 1000, MDC_PERIOD_PS / 1000));
    if (last_fall_ps >= 0)
      check($time - last_fall_ps >= MDC_PULSE_PS, $sformatf("MDC low for %0d ns, minimum %0d ns",
                                                           ($time - last_fall_ps) / 1000, MDC_PULSE_PS / 1000));
    last_rise_ps = $time;

    if (master_field) begin
      check($time - mdio_change_ps >= MDIO_SETUP_PS, $sformatf("MDIO changes %0d ns before the MDC rising edge, setup %0d ns",
                                                              ($time - mdio_change_ps) / 1000, MDIO_SETUP_PS / 1000));
      check(master_drives === 1'b1, $sformatf("MDIO not driven by the master in the %s field", field.name()));
    end

    case (field)
      PREAMBLE:
        if (value === 1'b1) begin
          ones++;
        end else begin
          if (ones < 32)
            error($sformatf("preamble of %0d bits, 32 required", ones));
          field = START;
        end
      START: begin
        if (value !== 1'b1)
          error("start bits are not 01");
        field = OPCODE;
        bit_count = 0;
      end
      OPCODE:
        if (bit_count == 0) begin
          read_frame = value === 1'b1;
          bit_count = 1;
        end else begin
          if (read_frame == (value === 1'b1))
            error("opcode is neither 10 (read) nor 01 (write)");
          field = PHY_ADDRESS;
          bit_count = 0;
        end
      PHY_ADDRESS: begin
        phy_address = {phy_address[3:0], value};
        if (++bit_count == 5) begin
          field = REGISTER_ADDRESS;
          bit_count = 0;
        end
      end
      REGISTER_ADDRESS: begin
        register_address = {register_address[3:0], value};
        if (++bit_count == 5) begin
          field = TURNAROUND;
          bit_count = 0;
          answering = read_frame && addressed(int'(phy_address));
        end
      end
      TURNAROUND: begin
        if (bit_count == 0) begin
          if (read_frame) begin
            check(master_drives !== 1'b1, "the master drives the first turnaround bit of a read");
            if (answering) begin
              data = registers[int'(phy_address) - FIRST_ADDRESS][register_address];
              fork
                drive(1'b0, 1'b1);
              join_none
            end
          end else if (value !== 1'b1) begin
            error("write turnaround is not 10");
          end
          bit_count = 1;
        end else begin
          if (!read_frame && value !== 1'b0)
            error("write turnaround is not 10");
          if (answering)
            fork
              drive(data[15], 1'b1);
            join_none
          field = DATA;
          bit_count = 0;
        end
      end
      DATA: begin
        if (!read_frame)
          data = {data[14:0], value};
        bit_count++;
        if (answering)
          fork
            drive(bit_count < 16 ? data[15 - bit_count] : 1'b1, bit_count < 16);
          join_none
        if (bit_count == 16) begin
          if (!read_frame && addressed(int'(phy_address)) && !(register_address inside {5'd1, 5'd2, 5'd3}))
            registers[int'(phy_address) - FIRST_ADDRESS][register_address] = data;
          frames++;
          field = PREAMBLE;
          ones = 0;
          answering = 1'b0;
        end
      end
      default: ;
    endcase

    master_sampled = master_field;
    master_field = field inside {START, OPCODE, PHY_ADDRESS, REGISTER_ADDRESS}
                   || (!read_frame && field inside {TURNAROUND, DATA});
  endtask

  // an edge at time zero is the start of the simulation, not a clock edge
  always @(posedge mdc)
    if ($time > 0)
      rising_edge();

endmodule
