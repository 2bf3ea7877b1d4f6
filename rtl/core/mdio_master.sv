module mdio_master (
  input  logic        clk,
  input  logic        rst_n,
  // the board reset and PLL B's lock alone, for the frame on the wire
  input  logic        mdc_rst_n,
  input  logic        start,
  input  logic        read,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  // clause 22 frame. mdc is the core clock divided by 24, because a divider of 20 gives exactly
  // the 400 ns minimum period and a core clock 100 ppm fast would go below it
  localparam int HALF_PERIOD   = 12;
  localparam int PREAMBLE_BITS = 32;
  localparam int FRAME_BITS    = 64;
  localparam int READ_DRIVEN   = 46;
  localparam int DATA_FIRST    = 48;

  logic        mdio_sync;
  logic [4:0]  phase;
  logic [5:0]  index;
  logic [31:0] shift;
  logic        reading;
  logic        owned;
  logic [15:0] capture;
  logic        bit_end;
  logic        rise;
  logic        last_bit;
  logic [5:0]  next_index;
  logic [31:0] next_shift;

  cell_sync u_mdio_sync (.clk(clk), .rst_n(mdc_rst_n), .d(mdio_in), .q(mdio_sync));

  assign bit_end    = phase == 5'(2 * HALF_PERIOD - 1);
  assign rise       = phase == 5'(HALF_PERIOD - 1);
  assign last_bit   = index == 6'(FRAME_BITS - 1);
  assign next_index = index + 1'b1;
  // the shift register holds the frame after the preamble, its next bit in bit 31
  assign next_shift = (index >= 6'(PREAMBLE_BITS)) ? {shift[30:0], 1'b0} : shift;

  // frame on the wire
  // A core reset never cuts a frame, because a PHY left inside a cut frame takes the next
  // preamble for the rest of it. The frame runs on under the board reset and PLL B's lock, and the core
  // reset only drops its result.
  always_ff @(posedge clk or negedge mdc_rst_n)
    if (!mdc_rst_n) begin
      busy     <= 1'b0;
      phase    <= '0;
      index    <= '0;
      reading  <= 1'b0;
      mdc      <= 1'b0;
      mdio_out <= 1'b1;
      mdio_oe  <= 1'b0;
    end else if (!busy) begin
      if (start) begin
        busy     <= 1'b1;
        phase    <= '0;
        index    <= '0;
        reading  <= read;
        mdio_out <= 1'b1;
        mdio_oe  <= 1'b1;
      end
    end else begin
      phase <= bit_end ? '0 : phase + 1'b1;

      if (rise)
        mdc <= 1'b1;

      // changes on the falling edge
      if (bit_end) begin
        mdc   <= 1'b0;
        index <= next_index;
        if (last_bit) begin
          busy     <= 1'b0;
          mdio_out <= 1'b1;
          mdio_oe  <= 1'b0;
        end else begin
          mdio_out <= (next_index < 6'(PREAMBLE_BITS)) ? 1'b1 : next_shift[31];
          mdio_oe  <= !reading || next_index < 6'(READ_DRIVEN);
        end
      end
    end

  // result, dropped by a core reset
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      owned     <= 1'b0;
      read_data <= '0;
    end else if (!busy) begin
      owned <= start;
    end else if (bit_end && last_bit) begin
      owned <= 1'b0;
      if (owned && reading)
        read_data <= capture;
    end

  // the synchronizer adds two cycles, so the pad is sampled 40 ns ahead of the rising edge
  always_ff @(posedge clk) begin
    if (!busy && start)
      shift <= {2'b01, read ? 2'b10 : 2'b01, phy_address, register_address, read ? 2'b11 : 2'b10,
                write_data};
    else if (busy && bit_end)
      shift <= next_shift;

    if (busy && rise && index >= 6'(DATA_FIRST))
      capture <= {capture[14:0], mdio_sync};
  end

endmodule
