// Scan shift pattern driver
`timescale 1ps / 1ps

module scan_shift_driver #(
  parameter int CHAINS = 8
) (
  output logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int PATTERN = 256;
  localparam int MAX_CYCLES = 16384;
  localparam int HALF_PERIOD = 5000;

  int  length [CHAINS];
  bit  inverting [CHAINS];
  bit  sent [CHAINS][MAX_CYCLES];
  bit  seen [CHAINS][MAX_CYCLES];
  int  table_entry [CHAINS];
  int  cycles;
  int  failed;

  // Count the mismatches of one chain at a given delay and polarity
  function automatic int mismatches(int chain, int delay, bit polarity);
    int count = 0;
    for (int t = delay; t < cycles; t++)
      if (seen[chain][t] != (sent[chain][t - delay] ^ polarity))
        count++;
    return count;
  endfunction

  initial begin
    string table_file;
    int longest = 0;

    // Read each chain's length and polarity, as traced in the netlist
    if (!$value$plusargs("chains=%s", table_file))
      $fatal(1, "SCAN no +chains=FILE");
    for (int chain = 0; chain < CHAINS; chain++)
      table_entry[chain] = -1;
    $readmemh(table_file, table_entry);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (table_entry[chain] < 0) begin
        $display("SCAN chain %0d has no traced length, so it is not shifted", chain);
        length[chain] = -1;
        continue;
      end
      length[chain] = table_entry[chain] / 2;
      inverting[chain] = 1'(table_entry[chain] % 2);
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + PATTERN;
    if (cycles > MAX_CYCLES)
      $fatal(1, "SCAN chains of %0d flops exceed the bench", longest);
    $display("SCAN %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

    // Shift: sample each output, then drive the next input bit
    scan_clk = 1'b0;
    scan_in = '0;
    for (int t = 0; t < cycles; t++) begin
      #HALF_PERIOD;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        sent[chain][t] = 1'($urandom);
        scan_in[chain] = sent[chain][t];
      end
      #HALF_PERIOD scan_clk = 1'b1;
      #HALF_PERIOD scan_clk = 1'b0;
      #0;
      if (t % 1000 == 999)
        $display("SCAN %0d cycles shifted", t + 1);
    end
    #HALF_PERIOD;

    // Compare each output with its input, delayed by the chain's length
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int count;
      string polarity;
      if (length[chain] < 0) begin
        failed++;
        continue;
      end
      count = mismatches(chain, length[chain], inverting[chain]);
      polarity = inverting[chain] ? "inverting" : "not inverting";
      if (count == 0) begin
        $display("SCAN chain %0d passes: %0d flops, %s, %0d bits compared", chain, length[chain],
                 polarity, cycles - length[chain]);
      end else begin
        failed++;
        $display("SCAN chain %0d FAILS: %0d of %0d bits differ at %0d flops, %s", chain, count,
                 cycles - length[chain], length[chain], polarity);
        for (int delay = 0; delay < cycles - PATTERN / 2; delay++)
          for (int flip = 0; flip < 2; flip++)
            if (mismatches(chain, delay, 1'(flip)) == 0)
              $display("SCAN chain %0d: its output matches at %0d cycles, %s", chain, delay,
                       flip ? "inverting" : "not inverting");
      end
    end
    $display("SCAN chains %0d failed %0d", CHAINS, failed);
    if (failed != 0)
      $fatal(1, "SCAN FAIL");
    $display("SCAN PASS");
    $finish;
  end

endmodule
