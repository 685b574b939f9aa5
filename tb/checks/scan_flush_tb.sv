// Scan flush testbench
`timescale 1ns/1ps

module scan_flush_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 72;
  localparam int PHASES = 4;
`else
  localparam int CHAINS = 16;
  localparam int PHASES = 1;
`endif
  localparam int MAX_LENGTH = 256;
  localparam int SEARCH = 400;
  localparam int MARKER = 300;
  localparam int RANDOM = 600;
  localparam int SHIFTS = 1000;
  localparam int IDLE_WRAPS = 2;
  localparam int AFTER_WRAPS = 3;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // scan_out after each shift of its chain
  logic outputs [CHAINS][SHIFTS];

  always #4.34 clk = ~clk;

`ifdef SCAN_TOP
  logic cfg_rst_n = 1'b0;
  wire [1:0] scan_phase;

  ebc_top dut (
    .core_clk(clk),
    .cfg_clk(1'b0),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .vox_valid(1'b0),
    .vox_ready(),
    .vox_data(32'd0),
    .blk_valid(),
    .blk_ready(1'b0),
    .blk_data(),
    .blk_last(),
    .dma_valid(1'b0),
    .dma_ready(),
    .dma_data(64'd0),
    .dma_last(1'b0),
    .axi_awvalid(1'b0),
    .axi_awready(),
    .axi_awaddr(12'd0),
    .axi_wvalid(1'b0),
    .axi_wready(),
    .axi_wdata(32'd0),
    .axi_wstrb(4'd0),
    .axi_bvalid(),
    .axi_bready(1'b0),
    .axi_bresp(),
    .axi_arvalid(1'b0),
    .axi_arready(),
    .axi_araddr(12'd0),
    .axi_rvalid(),
    .axi_rready(1'b0),
    .axi_rdata(),
    .axi_rresp(),
    .tck(1'b0),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(),
    .trst_n(1'b0),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_phase(scan_phase)
  );

  // count pulses at each partition's clock pin
  int pulses [4] = '{0, 0, 0, 0};
  int pulses_before [4];
  int clock_errors [4] = '{0, 0, 0, 0};

  always @(posedge dut.u_part0.clk) pulses[0]++;
  always @(posedge dut.u_part1.clk) pulses[1]++;
  always @(posedge dut.u_part2.clk) pulses[2]++;
  always @(posedge dut.u_part3.clk) pulses[3]++;

  // top chains 2q and 2q+1 on phase q, partition p's chains on phase p
  function automatic int expected_phase(int chain);
    return chain < 8 ? chain / 2 : (chain - 8) / 16;
  endfunction

  function automatic string chain_name(int chain);
    if (chain < 8)
      return $sformatf("top chain %0d", chain);
    return $sformatf("partition %0d chain %0d", (chain - 8) / 16, (chain - 8) % 16);
  endfunction
`else
  ebc_partition dut (
    .clk(clk),
    .rst_n(rst_n),
    .key_valid(1'b0),
    .key_data(18'd0),
    .key_end(1'b0),
    .key_credit(),
    .ld_valid(1'b0),
    .ld_mem(3'd0),
    .ld_addr(9'd0),
    .ld_data(64'd0),
    .rd_en(1'b0),
    .rd_addr(4'd0),
    .rd_data(),
    .rd_valid(),
    .done(),
    .bist_mode(1'b0),
    .bist_valid(1'b0),
    .bist_write(1'b0),
    .bist_addr(9'd0),
    .bist_data(2'd0),
    .bist_fail(),
    .st_hit(),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  function automatic int expected_phase(int chain);
    return 0;
  endfunction

  function automatic string chain_name(int chain);
    return $sformatf("chain %0d", chain);
  endfunction
`endif

  // mix chain, shift and salt into one pseudo-random bit
  function automatic logic mixed_bit(int chain, int shift, int salt);
    logic [31:0] x;
    x = 32'(chain) * 32'h9E3779B1 ^ 32'(shift) * 32'h85EBCA77 ^ 32'(salt) * 32'hC2B2AE3D;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x[7];
  endfunction

  // alternating bits, then a walking marker in zeros, then random bits
  function automatic logic pattern(int chain, int shift);
    if (shift < MARKER)
      return logic'((shift + chain) % 2);
    if (shift < RANDOM)
      return shift == MARKER;
    return mixed_bit(chain, shift, 1);
  endfunction

  int failures = 0;
  int shifts [CHAINS];
  int changes [CHAINS];
  int stray [CHAINS];
  int lengths [CHAINS];
  int total = 0;
  int scan_flops = -1;
  int top_scan_flops = -1;
  int longest = 0;
  int cycle = 0;
  int phase = 0;
  int wraps_high = 0;
  int captures = 0;
  int captured = 0;
  int after_wraps = 0;
  bit shifting = 1'b0;
  bit capture_due = 1'b0;
  bit capture_edge;
  logic [CHAINS-1:0] previous;

  initial begin
    void'($value$plusargs("scan_flops=%d", scan_flops));
    void'($value$plusargs("top_scan_flops=%d", top_scan_flops));
    for (int c = 0; c < CHAINS; c++) begin
      shifts[c] = 0;
      changes[c] = 0;
      stray[c] = 0;
    end

    // reset in test mode, where rst_n acts directly
`ifdef SCAN_TOP
    $display("scan: reset with test_mode high and scan_en low");
`else
    $display("scan: reset with test_mode and scan_en high");
    scan_en = 1'b1;
    shifting = 1'b1;
`endif
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
`ifdef SCAN_TOP
    cfg_rst_n = 1'b1;
    $display("scan: %0d wraps with scan_en low, then %0d shift periods from the wrap W0 and one capture",
             IDLE_WRAPS, SHIFTS);
`else
    $display("scan: shifting %0d bits into %0d chains, one a clock edge", SHIFTS, CHAINS);
`endif

    // One pass is one core cycle, from the falling edge before the rising
    // edge that ends it to the falling edge after.
    forever begin
`ifdef SCAN_TOP
      // follow the phase at the port
      if (scan_phase !== 2'(phase)) begin
        $display("scan: FAIL scan_phase is %b in cycle %0d after reset, expected %0d", scan_phase, cycle, phase);
        failures++;
        break;
      end

      // set scan_en for the next wrap in a cycle of phase 0
      if (phase == 0)
        scan_en = cycle >= 4 * IDLE_WRAPS && wraps_high < SHIFTS;
`else
      if (cycle == SHIFTS)
        break;
`endif

      // drive the next bit where a chain shifts, random bits elsewhere
      for (int c = 0; c < CHAINS; c++)
        if (shifting && expected_phase(c) == phase && shifts[c] < SHIFTS)
          scan_in[c] = pattern(c, shifts[c]);
        else
          scan_in[c] = mixed_bit(c, cycle, 2 + phase);
      previous = scan_out;
      capture_edge = PHASES > 1 && phase == PHASES - 1 && capture_due;
`ifdef SCAN_TOP
      pulses_before = pulses;
`endif

      @(negedge clk);

      // record each chain's output after its shift, and changes elsewhere
      for (int c = 0; c < CHAINS; c++) begin
        if (shifting && expected_phase(c) == phase && shifts[c] < SHIFTS) begin
          outputs[c][shifts[c]] = scan_out[c];
          if (scan_out[c] !== previous[c])
            changes[c]++;
          shifts[c]++;
        end else if (scan_out[c] !== previous[c]) begin
          if (capture_edge)
            captured++;
          else
            stray[c]++;
        end
      end

`ifdef SCAN_TOP
      // check that partition p is clocked at its shifts and at the capture alone
      for (int p = 0; p < 4; p++) begin
        int expected;
        expected = (shifting && p == phase) || capture_edge ? 1 : 0;
        if (pulses[p] - pulses_before[p] != expected) begin
          if (clock_errors[p] == 0)
            $display("scan: partition %0d clock pin has %0d pulses in cycle %0d (phase %0d), expected %0d",
                     p, pulses[p] - pulses_before[p], cycle, phase, expected);
          clock_errors[p]++;
        end
      end

      // follow the wrap's sample of scan_en as the clock unit does
      if (phase == PHASES - 1) begin
        if (capture_edge) begin
          captures++;
          $display("scan: capture wrap after cycle %0d, where %0d chains change scan_out", cycle, captured);
        end
        capture_due = shifting && !scan_en;
        if (scan_en)
          wraps_high++;
        if (captures > 0)
          after_wraps++;
        shifting = scan_en;
        if (wraps_high > 0 && wraps_high % 250 == 0 && scan_en)
          $display("scan: %0d shift periods", wraps_high);
      end
      phase = (phase + 1) % PHASES;
`endif
      cycle++;
`ifdef SCAN_TOP
      if (after_wraps > AFTER_WRAPS)
        break;
`else
      if (cycle % 250 == 0)
        $display("scan: %0d shifts", cycle);
`endif
    end
    scan_en = 1'b0;

    // judge each chain
    for (int c = 0; c < CHAINS; c++) begin
      int length;

      // find the length whose delay matches every bit since the chain filled
      length = 0;
      for (int candidate = 1; candidate <= SEARCH && length == 0; candidate++) begin
        bit match;
        match = 1'b1;
        for (int k = candidate - 1; k < shifts[c] && match; k++)
          if (outputs[c][k] !== pattern(c, k - candidate + 1))
            match = 1'b0;
        if (match)
          length = candidate;
      end
      lengths[c] = length;
      total += length;
      if (length > longest)
        longest = length;

      if (shifts[c] != SHIFTS) begin
        $display("scan: FAIL %s (scan_out[%0d]): %0d shifts, expected %0d", chain_name(c), c, shifts[c], SHIFTS);
        failures++;
      end else if (changes[c] == 0) begin
        $display("scan: FAIL %s (scan_out[%0d]): scan_out never changes after a shift of phase %0d",
                 chain_name(c), c, expected_phase(c));
        failures++;
      end else if (stray[c] != 0) begin
        $display("scan: FAIL %s (scan_out[%0d]): scan_out also changes at %0d edges where phase %0d does not shift",
                 chain_name(c), c, stray[c], expected_phase(c));
        failures++;
      end else if (length == 0) begin
        $display("scan: FAIL %s (scan_out[%0d]): no length up to %0d returns what went in", chain_name(c), c, SEARCH);
        failures++;
      end else if (length > MAX_LENGTH) begin
        $display("scan: FAIL %s (scan_out[%0d]): length %0d over %0d", chain_name(c), c, length, MAX_LENGTH);
        failures++;
      end else begin
        $display("scan: %s (scan_out[%0d]) phase %0d length %0d", chain_name(c), c, expected_phase(c), length);
      end
    end

    // every scan flop of each level is in one of its chains
`ifdef SCAN_TOP
    for (int p = 0; p < 4; p++)
      if (clock_errors[p] != 0) begin
        $display("scan: FAIL partition %0d clock pin: wrong pulse count in %0d cycles", p, clock_errors[p]);
        failures++;
      end
    for (int p = 0; p < 4; p++) begin
      int sum;
      sum = 0;
      for (int c = 8 + 16 * p; c < 24 + 16 * p; c++)
        sum += lengths[c];
      $display("scan: partition %0d chains hold %0d flops", p, sum);
      if (scan_flops >= 0 && sum != scan_flops) begin
        $display("scan: FAIL partition %0d: chains hold %0d flops, the netlist has %0d scan flops", p, sum, scan_flops);
        failures++;
      end
    end
    begin
      int sum;
      sum = 0;
      for (int c = 0; c < 8; c++)
        sum += lengths[c];
      $display("scan: top chains hold %0d flops", sum);
      if (top_scan_flops >= 0 && sum != top_scan_flops) begin
        $display("scan: FAIL top chains hold %0d flops, the netlist has %0d scan flops", sum, top_scan_flops);
        failures++;
      end
    end
`else
    $display("scan: chains hold %0d flops", total);
    if (scan_flops >= 0 && total != scan_flops) begin
      $display("scan: FAIL chains hold %0d flops, the netlist has %0d scan flops", total, scan_flops);
      failures++;
    end
`endif

    $display("FIGURE scan_longest_chain %0d", longest);
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d", failures);
    $finish;
  end

endmodule
