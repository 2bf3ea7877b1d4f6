// The clock is unused. Without any input, the counterexample that ABC writes has an input that
// yosys-witness cannot map, and a failing proof ends in a tool error.
module formal_top (
  input logic clk
);
  (* anyconst *) logic [63:0] data;
  (* anyconst *) logic [6:0]  first;
  (* anyconst *) logic [6:0]  second;

  // The decoded words are named after data so that data keeps its name when yosys merges it with
  // data_clean, because the counterexample is replayed by that name.
  logic [7:0]  check;
  logic [71:0] word_clean, word_single, word_double;
  logic [63:0] data_clean, data_single, data_double;
  logic        clean_fixed, single_fixed, double_fixed;
  logic        clean_fatal, single_fatal, double_fatal;

  // two distinct positions of the 72
  always_comb begin
    assume (first < 7'd72);
    assume (second < 7'd72);
    assume (first != second);
  end

  assign word_clean  = {check, data};
  assign word_single = word_clean ^ (72'h1 << first);
  assign word_double = word_single ^ (72'h1 << second);

  secded_72_64 u_clean (
    .encode_data(data), .encode_check(check), .decode_word(word_clean), .decode_data(data_clean),
    .decode_fixed(clean_fixed), .decode_fatal(clean_fatal)
  );

  secded_72_64 u_single (
    .encode_data(64'h0), .encode_check(), .decode_word(word_single), .decode_data(data_single),
    .decode_fixed(single_fixed), .decode_fatal(single_fatal)
  );

  secded_72_64 u_double (
    .encode_data(64'h0), .encode_check(), .decode_word(word_double), .decode_data(data_double),
    .decode_fixed(double_fixed), .decode_fatal(double_fatal)
  );

  // A double error cannot be corrected, so its data bits must leave the decoder as they were
  // received, with no bit flipped.
  always_comb begin
    assert (data_clean == data && !clean_fixed && !clean_fatal);
    assert (data_single == data && single_fixed && !single_fatal);
    assert (data_double == word_double[63:0] && double_fatal && !double_fixed);
  end
endmodule
