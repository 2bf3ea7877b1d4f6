module cell_clock_div #(
  parameter int DIVIDE = 2,
  parameter int INPUT_KHZ = 100000
) (
  input  logic clk_in,
  input  logic rst_n,
  output logic clk_out,
  output logic locked
);

  // the output runs from the first input edge after the reset, so it is locked whenever it runs
  assign locked = rst_n;

  localparam int COUNT_BITS = (DIVIDE > 2) ? $clog2(DIVIDE) : 1;

  logic [COUNT_BITS-1:0] count;

  always_ff @(posedge clk_in or negedge rst_n)
    if (!rst_n) begin
      count   <= '0;
      clk_out <= 1'b0;
    end else if (count == COUNT_BITS'(DIVIDE / 2 - 1)) begin
      count   <= '0;
      clk_out <= ~clk_out;
    end else begin
      count <= count + 1'b1;
    end

endmodule
