`timescale 1ns / 1ps

module scan_tb;
  parameter int CHAINS = 2;
  parameter int SEARCH_MARGIN = 64;
  parameter int TAIL = 512;

  real period_ns = 10.0;
  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  castlebar_lpm dut (
    .clk(clk),
    .rst_n(1'b1),
    .reg_clk(clk),
    .reg_rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  lpm_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int expected_length[CHAINS];
  int expected_inverted[CHAINS];

  // one word a shift, one bit a chain
  // The simulator (5.046) leaves an unpacked array of dynamic arrays empty when
  // a loop over more than 16 of them fills it, because the writes land in a
  // temporary copy, so the top's 18 chains read zeros. The store is read back
  // before the shift.
  bit [CHAINS-1:0] pattern[];
  bit [CHAINS-1:0] observed[];

  // true if the chain's output repeats its input after length shifts
  function automatic bit flushed(int chain, int length, bit inverted, int shifts);
    for (int t = length; t < shifts; t++) begin
      if (observed[t][chain] != (pattern[t - length][chain] ^ inverted)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // true if the chain's pattern reads back with its lead runs and a mix of values
  function automatic bit pattern_intact(int chain, int shifts);
    automatic int ones = 0;
    if (pattern.size() != shifts || observed.size() != shifts) return 1'b0;
    for (int t = 0; t < 16; t++) begin
      if (pattern[t][chain] != (t < 8)) return 1'b0;
    end
    for (int t = 16; t < shifts; t++) ones += pattern[t][chain];
    return ones > (shifts - 16) / 4 && ones < 3 * (shifts - 16) / 4;
  endfunction

  initial begin
    automatic int longest = 0;
    automatic int shifts = 0;
    automatic int failures = 0;

    void'($value$plusargs("period_ns=%f", period_ns));
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic string length_format = $sformatf("length%0d=%%d", chain);
      automatic string inverted_format = $sformatf("inverted%0d=%%d", chain);
      expected_length[chain] = 0;
      expected_inverted[chain] = 0;
      void'($value$plusargs(length_format, expected_length[chain]));
      void'($value$plusargs(inverted_format, expected_inverted[chain]));
      if (expected_length[chain] > longest) longest = expected_length[chain];
    end
    if (longest == 0) longest = 3000;
    shifts = longest + SEARCH_MARGIN + TAIL;

    // a random pattern a chain, led by a run of ones and a run of zeros
    pattern = new[shifts];
    observed = new[shifts];
    for (int t = 0; t < shifts; t++) begin
      automatic bit [CHAINS-1:0] word;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (t < 8) word[chain] = 1'b1;
        else if (t < 16) word[chain] = 1'b0;
        else word[chain] = 1'($urandom);
      end
      pattern[t] = word;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!pattern_intact(chain, shifts)) begin
        $display("SCAN FAIL chain %0d: the pattern store holds %0d of %0d shifts or lost its values",
                 chain, pattern.size(), shifts);
        $fatal(1, "scan pattern store broken");
      end
    end

    // shift with scan_en held, sampling each output before the next rising edge
    #(period_ns / 2.0);
    for (int t = 0; t < shifts; t++) begin
      automatic bit [CHAINS-1:0] word;
      for (int chain = 0; chain < CHAINS; chain++) word[chain] = scan_out[chain] === 1'b1;
      observed[t] = word;
      scan_in = pattern[t];
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end

    // each chain against its traced length and polarity
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = expected_length[chain];
      automatic bit inverted = 1'(expected_inverted[chain]);
      if (length > 0 && flushed(chain, length, inverted, shifts)) begin
        $display("chain %0d length %0d output %0s pass", chain, length, inverted ? "inverted" : "true");
        continue;
      end
      failures++;
      for (int trial = 1; trial <= longest + SEARCH_MARGIN; trial++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          if (flushed(chain, trial, 1'(polarity), shifts)) begin
            $display("chain %0d FAIL: the pattern leaves after %0d shifts, output %0s; the trace gave %0d, %0s",
                     chain, trial, polarity ? "inverted" : "true", length, inverted ? "inverted" : "true");
            length = -1;
            break;
          end
        end
        if (length < 0) break;
      end
      if (length >= 0) begin
        $display("chain %0d FAIL: the pattern does not leave within %0d shifts; the trace gave %0d flops",
                 chain, longest + SEARCH_MARGIN, length);
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS %0d chains, %0d shifts at %0.1f ns", CHAINS, shifts, period_ns);
      $finish;
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
      $fatal(1, "scan shift failed");
    end
  end
endmodule
