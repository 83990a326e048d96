// Scan shift through every chain of the gate netlist
module razgrad_uoc_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 32;

  // Chain lengths and polarity, one word a chain: length * 2 + inversion
  logic [31:0] chain_word [CHAINS];
  int          chain_length [CHAINS];
  bit          chain_inverted [CHAINS];
  int          longest = 0;

  // Shift mode clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #5 clk = ~clk;
  always #5 hclk = ~hclk;

  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         scan_en = 1'b1;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;
  logic [3:0]   lkp_ready;
  logic [3:0]   lkp_miss_valid;
  logic [171:0] lkp_miss_addr;
  logic         bld_ready;
  logic [5:0]   ren_valid;
  logic [1:0]   ren_thread;
  logic [383:0] ren_uops;
  logic         fill_out_valid;
  logic [511:0] fill_out_data;
  logic [47:0]  fill_out_addr;
  logic [63:0]  fill_out_ecc;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;

  razgrad_uoc dut (
    .clk (clk), .rst_n (rst_n), .hclk (hclk), .hresetn (hresetn),
    .lkp_valid ('0), .lkp_addr ('0), .lkp_flush ('0), .lkp_resume ('0),
    .lkp_ready (lkp_ready), .lkp_miss_valid (lkp_miss_valid), .lkp_miss_addr (lkp_miss_addr),
    .bld_valid (1'b0), .bld_thread ('0), .bld_addr ('0), .bld_count ('0), .bld_uops ('0),
    .bld_ready (bld_ready),
    .ren_valid (ren_valid), .ren_thread (ren_thread), .ren_uops (ren_uops), .ren_ready (1'b0),
    .lsu_l1_miss ('0), .lsu_l2_miss ('0), .lsu_inv_valid (1'b0), .lsu_inv_thread ('0),
    .fill_in_valid (1'b0), .fill_in_data ('0), .fill_in_addr ('0), .fill_in_ecc ('0),
    .fill_out_valid (fill_out_valid), .fill_out_data (fill_out_data),
    .fill_out_addr (fill_out_addr), .fill_out_ecc (fill_out_ecc),
    .hsel (1'b0), .haddr ('0), .htrans ('0), .hwrite (1'b0), .hsize (3'd2), .hburst ('0),
    .hprot ('0), .hwdata ('0), .hready (1'b1),
    .hreadyout (hreadyout), .hrdata (hrdata), .hresp (hresp),
    .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out)
  );

  // Patterns
  // Six segments, each longer than every chain: 0011 repeated, its complement, zeros, a single
  // one, a pseudo-random stream shifted with both resets asserted, and zeros to flush it out.
  int segment = 0;

  function automatic bit stimulus(int chain, int cycle);
    int position = cycle % segment;
    case (cycle / segment)
      0: return position % 4 >= 2;
      1: return position % 4 < 2;
      2: return 1'b0;
      3: return position == 0;
      4: return ((position * 2654435761 + chain * 40503) >> 13) & 1;
      default: return 1'b0;
    endcase
  endfunction

  int mismatches [CHAINS];
  int measured [CHAINS];

  initial begin
    string chain_file;
    int cycles;
    int failed_chains;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "SCAN FAIL: no +chains=FILE");
    end
    $readmemh(chain_file, chain_word);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_word[chain]) || chain_word[chain] < 2) begin
        $fatal(1, "SCAN FAIL: chain %0d has no length in %s", chain, chain_file);
      end
      chain_length[chain] = chain_word[chain] >> 1;
      chain_inverted[chain] = chain_word[chain][0];
      longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
      measured[chain] = -1;
    end
    segment = longest + 8;
    failed_chains = 0;
    cycles = 6 * segment;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // Compare the output with the input one chain length earlier
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int length = chain_length[chain];
        if (cycle >= length) begin
          automatic logic expected = stimulus(chain, cycle - length) ^ chain_inverted[chain];
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("SCAN chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
          end
        end
        if (cycle >= 3 * segment && measured[chain] < 0
            && scan_out[chain] === !chain_inverted[chain]) begin
          measured[chain] = cycle - 3 * segment;
        end
      end

      // Resets are asserted while the random segment goes in
      rst_n = !(cycle >= 4 * segment && cycle < 5 * segment);
      hresetn = rst_n;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus(chain, cycle);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit good = mismatches[chain] == 0 && measured[chain] == chain_length[chain];
      $display("SCAN chain %2d: %4d flops, %4d measured, inverted %0d, %0d mismatches %s", chain,
               chain_length[chain], measured[chain], chain_inverted[chain], mismatches[chain],
               good ? "ok" : "FAIL");
      failed_chains += !good;
    end
    if (failed_chains != 0) begin
      $error("SCAN FAIL: %0d of %0d chains do not shift as traced", failed_chains, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains shifted over %0d cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
