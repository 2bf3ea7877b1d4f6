// Cycle-equivalence bench of the statistics unit: rtl/core/statistics.sv and the reference copy
// statistics_ref (the unit before its fold select became a register) take the same random inputs,
// and their responses and fold pipelines are compared in every cycle. Inputs change in phases of
// dense, sparse and all-ones events, with host reads, clears, bad addresses and asynchronous resets.
// It is a simulation of the cycles run, not a proof.
module tb_statistics_equiv;
  import parser_pkg::*;

  logic          clk = 1'b0;
  logic          rst_n = 1'b1;
  cycle_t        core_cycle = '0;
  mac_events_t   mac_events [PORTS];
  logic [7:0]    runt_event = '0;
  logic [7:0]    port_clocked = '1;
  logic [7:0]    result_valid = '0;
  result_t       result [PORTS];
  logic [7:0]    end_valid = '0;
  end_record_t   end_rec [PORTS];
  logic          rejoin_clocked = 1'b1;
  logic          req_valid = 1'b0;
  reg_request_t  req = '0;

  logic          rsp_valid, ref_rsp_valid;
  reg_response_t rsp, ref_rsp;

  statistics dut (.rsp_valid(rsp_valid), .rsp(rsp), .*);
  statistics_ref reference (.rsp_valid(ref_rsp_valid), .rsp(ref_rsp), .*);

  always #10 clk = !clk;

  int unsigned seed;
  int unsigned cycles;
  int          mismatches = 0;
  int          compared = 0;
  int          responses = 0;
  int          clears = 0;
  int          bad_requests = 0;
  int          resets = 0;
  int          peak_reads = 0;
  int          density = 50;
  logic        outstanding = 1'b0;
  logic        checking = 1'b0;

  function automatic logic chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  task automatic mismatch(string what, logic [127:0] got, logic [127:0] expected);
    mismatches++;
    if (mismatches <= 20)
      $display("FAIL cycle %0d: %s %0h, reference %0h", compared, what, got, expected);
  endtask

  // comparison in the middle of each cycle, after the inputs and the registers have settled
  always @(negedge clk) if (checking) begin
    compared++;
    if (rsp_valid !== ref_rsp_valid)                 mismatch("rsp_valid", 128'(rsp_valid), 128'(ref_rsp_valid));
    if (rsp_valid === 1'b1 && rsp !== ref_rsp)       mismatch("rsp", 128'(rsp), 128'(ref_rsp));
    if (dut.fold_select !== reference.fold_select)   mismatch("fold_select", 128'(dut.fold_select),
                                                             128'(reference.fold_select));
    if (dut.selected !== reference.selected)         mismatch("selected", 128'(dut.selected),
                                                             128'(reference.selected));
    if (dut.sample !== reference.sample)             mismatch("sample", 128'(dut.sample), 128'(reference.sample));
    if (dut.fold_sum !== reference.fold_sum)         mismatch("fold_sum", 128'(dut.fold_sum), 128'(reference.fold_sum));
    if (dut.write_word !== reference.write_word && reference.fold_sum.valid)
      mismatch("write_word", 128'(dut.write_word), 128'(reference.write_word));
    for (int p = 0; p < PORTS; p++)
      if (dut.peak_pending[p] !== reference.peak_pending[p])
        mismatch($sformatf("peak_pending[%0d]", p), 128'(dut.peak_pending[p]), 128'(reference.peak_pending[p]));
    if (ref_rsp_valid === 1'b1)
      responses++;
  end

  task automatic drive_inputs();
    core_cycle = core_cycle + 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      begin
        mac_events_t m;
        for (int bit_index = 0; bit_index < $bits(mac_events_t); bit_index++)
          m[bit_index] = density == 100 || chance(density);
        mac_events[p] = m;
      end
      runt_event[p] = density == 100 || chance(density);
      port_clocked[p] = !chance(5);
      result_valid[p] = density == 100 || chance(density);
      end_valid[p] = density == 100 || chance(density);
      begin
        result_t r;
        end_record_t e;
        r = result_t'({$urandom, $urandom, $urandom, $urandom, $urandom});
        r.parse.header_cycle = chance(90) ? core_cycle - cycle_t'($urandom_range(160)) : cycle_t'($urandom);
        e = end_record_t'({$urandom, $urandom});
        result[p] = r;
        end_rec[p] = e;
      end
    end
    rejoin_clocked = !chance(5);
  endtask

  task automatic drive_request();
    // the request fields carry noise whenever no request is valid
    req_valid = 1'b0;
    req = reg_request_t'({$urandom, $urandom, $urandom});
    if (!outstanding && chance(10)) begin
      reg_request_t r;
      r = '0;
      r.write = chance(25);
      r.data = $urandom;
      if (chance(8)) begin
        // a bad address: a counter index past the last, or another page
        r.address = chance(50) ? {7'h08, 3'($urandom), 6'($urandom_range(63, 24))} : 16'($urandom);
        bad_requests++;
      end else begin
        r.address = {7'h08, 3'($urandom), 1'b0, 5'($urandom_range(23))};
        if (r.address[4:0] == 5'd21)
          peak_reads++;
      end
      clears += r.write;
      req_valid = 1'b1;
      req = r;
      outstanding = 1'b1;
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 200000;
    void'($urandom(seed));
    for (int p = 0; p < PORTS; p++) begin
      mac_events[p] = '0;
      result[p]     = '0;
      end_rec[p]    = '0;
    end
    // a falling edge, so that every asynchronous reset acts
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #3 rst_n = 1'b1;
    checking = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #1;
      if (cycle % 4000 == 0)
        density = chance(20) ? 100 : chance(50) ? 5 : $urandom_range(80, 20);
      drive_inputs();
      if (ref_rsp_valid === 1'b1 || !rst_n)
        outstanding = 1'b0;
      drive_request();
      // an asynchronous reset in the middle of a cycle, now and then
      if (cycle > 1000 && $urandom_range(29999) == 0) begin
        #4 rst_n = 1'b0;
        req_valid = 1'b0;
        resets++;
        repeat ($urandom_range(3, 1)) @(posedge clk);
        #7 rst_n = 1'b1;
        outstanding = 1'b0;
      end
    end
    @(posedge clk);
    #1 req_valid = 1'b0;
    repeat (8) @(posedge clk);
    $display("compared %0d cycles: %0d responses, %0d clears, %0d bad addresses, %0d peak reads, %0d resets",
             compared, responses, clears, bad_requests, peak_reads, resets);
    if (responses < cycles / 100) begin
      $display("FAIL too few responses compared");
      mismatches++;
    end
    if (resets == 0) begin
      $display("FAIL no reset in the run");
      mismatches++;
    end
    $display("%0d mismatches", mismatches);
    $finish;
  end
endmodule
