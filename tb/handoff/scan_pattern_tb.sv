// Scan load, capture and unload testbench
`timescale 1ns/1ps

module scan_pattern_tb;

  localparam int CHAINS = 72;
  localparam int PHASES = 4;
  localparam int MAX_SHIFTS = 272;
  localparam int ENTRIES = 3 * MAX_SHIFTS + 2;
  localparam int IDLE_WRAPS = 2;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              cfg_rst_n = 1'b1;
  logic              trst_n = 1'b1;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [1:0]        scan_phase;

  real period_ns = 8.68;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.68;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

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
    .trst_n(trst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_phase(scan_phase)
  );

`ifdef SDF_FILE
  initial $sdf_annotate(`SDF_FILE, dut);
`endif

  // top chains 2q and 2q+1 on phase q, partition p's chains on phase p
  function automatic int chain_phase(int chain);
    return chain < 8 ? chain / 2 : (chain - 8) / 16;
  endfunction

  // mix chain, shift and salt into one pseudo-random bit
  function automatic logic mixed_bit(int chain, int shift, int salt);
    logic [31:0] x;
    x = chain * 32'h9E3779B1 ^ shift * 32'h85EBCA77 ^ salt * 32'hC2B2AE3D;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x[7];
  endfunction

  // bit k of the pattern loaded in shift period j
  function automatic logic pattern(int period, int chain, int shift);
    return mixed_bit(chain, shift, 11 + period);
  endfunction

  // scan_en at wrap k after W0: three shift periods with one capture after each of the first two
  int shifts = 256;

  function automatic bit wanted(int wrap);
    return (wrap >= 0 && wrap < shifts) || (wrap > shifts && wrap <= 2 * shifts)
           || (wrap > 2 * shifts + 1 && wrap <= 3 * shifts + 1);
  endfunction

  logic seq [CHAINS][ENTRIES];
  int   recorded [CHAINS];
  int   waiting [CHAINS];
  int   shifted [CHAINS];
  bit   clocked [8][CHAINS];
  bit   shift_edge [8][CHAINS];
  bit   capture_edge [8];
  int   failures = 0;
  int   captures = 0;
  int   cycle = 0;
  int   wrap = -IDLE_WRAPS;
  bit   shifting = 1'b0;
  bit   capture_due = 1'b0;
  bit   done = 1'b0;
  reg [8*256-1:0] out_path;
  int   out_file;

  initial begin
    int phase;
    int slot;
    int later;
    if (!$value$plusargs("shifts=%d", shifts))
      shifts = 256;
    if (shifts < 1 || shifts > MAX_SHIFTS) begin
      $display("scan: FAIL +shifts=%0d is outside 1 to %0d", shifts, MAX_SHIFTS);
      $finish;
    end
    if (!$value$plusargs("out=%s", out_path))
      out_path = "responses.txt";
    for (int c = 0; c < CHAINS; c++) begin
      recorded[c] = 0;
      waiting[c] = -1;
      shifted[c] = 0;
      for (int s = 0; s < 8; s++) begin
        clocked[s][c] = 1'b0;
        shift_edge[s][c] = 1'b0;
        capture_edge[s] = 1'b0;
      end
    end

    // reset in test mode, where rst_n acts directly
    // Fall from high, because the two-state cell models clear a flop on the
    // reset's edge, and a flop with no clock during reset would keep its start value.
    $display("scan: test_mode high, rst_n low for 4 cycles, then %0d idle wraps with scan_en low", IDLE_WRAPS);
    #1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("scan: %0d shifts a load, one capture a load, responses unloaded while the next load shifts in",
             shifts);

    // One pass is one core cycle n, from its falling edge (T(n) + T/2) to
    // the strobe 0.68 ns before T(n+1). A chain's scan_out is strobed in the
    // last pass before its next edge, which is three cycles after a shift.
    // After a capture the chains of phases 0 to 2 shift again one to three
    // cycles later, so their captured bit is strobed that much sooner.
    while (!done && cycle < 4 * (3 * MAX_SHIFTS + 20)) begin
      phase = cycle % PHASES;
      slot = cycle % 8;
      later = (cycle + 1) % 8;

      // count the shifts of edge T(n) and present each chain's next bit
      for (int c = 0; c < CHAINS; c++) begin
        if (shift_edge[slot][c])
          shifted[c]++;
        scan_in[c] = shifted[c] < 3 * shifts ? pattern(shifted[c] / shifts, c, shifted[c] % shifts) : 1'b0;
      end

      // set scan_en for the wrap that ends this group, in its phase 0 cycle
      if (phase == 0 && scan_en !== wanted(wrap)) begin
        scan_en = wanted(wrap);
        $display("scan: scan_en %b from core cycle %0d (scan_phase 0) for the wrap W%0d", scan_en, cycle, wrap);
      end

      // chains clocked at T(n+1): their phase while shifting, every chain at a capture wrap
      for (int c = 0; c < CHAINS; c++) begin
        shift_edge[later][c] = shifting && chain_phase(c) == phase;
        clocked[later][c] = shift_edge[later][c] || (phase == PHASES - 1 && capture_due);
      end
      capture_edge[later] = phase == PHASES - 1 && capture_due;
      if (phase == PHASES - 1) begin
        capture_due = shifting && !scan_en;
        shifting = scan_en;
        if (wrap >= 0 && wrap % 64 == 0 && scan_en) begin
          $display("scan: wrap W%0d, scan_en high", wrap);
          $fflush();
        end
        wrap++;
      end

      #(period_ns / 2.0 - 0.68);

      // scan_phase follows the cycle count
      if (scan_phase !== 2'(phase)) begin
        if (failures < 5)
          $display("scan: FAIL scan_phase is %b in cycle %0d, expected %0d", scan_phase, cycle, phase);
        failures++;
      end

      // strobe each chain clocked at T(n) or before, ahead of its next edge
      if (capture_edge[slot]) begin
        captures++;
        $display("scan: capture %0d at the edge ending core cycle %0d", captures, cycle - 1);
      end
      for (int c = 0; c < CHAINS; c++) begin
        if (clocked[slot][c])
          waiting[c] = 0;
        if (waiting[c] >= 0 && (clocked[later][c] || waiting[c] == 3)) begin
          if (recorded[c] < ENTRIES)
            seq[c][recorded[c]] = scan_out[c];
          recorded[c]++;
          waiting[c] = -1;
        end else if (waiting[c] >= 0) begin
          waiting[c]++;
        end
      end
      done = 1'b1;
      for (int c = 0; c < CHAINS; c++)
        if (recorded[c] < 3 * shifts + 2)
          done = 1'b0;

      @(negedge clk);
      cycle++;
    end
    scan_en = 1'b0;
    $display("scan: sequence ended after %0d core cycles, %0d captures", cycle, captures);
    if (!done) begin
      $display("scan: FAIL not every chain was clocked %0d times", 3 * shifts + 2);
      failures++;
    end
    if (captures != 2) begin
      $display("scan: FAIL %0d captures, expected 2", captures);
      failures++;
    end
    judge();
  end

  // find each chain's length, check every shifted bit and write the responses
  task automatic judge();
    int total;
    int captured;
    int longest;
    int unknown_captured;
    int unknown_reset;
    out_file = $fopen(out_path, "w");
    if (out_file == 0) begin
      $display("scan: FAIL cannot write %0s", out_path);
      failures++;
    end
    total = 0;
    captured = 0;
    longest = 0;
    unknown_captured = 0;
    unknown_reset = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int length;
      int base;
      int changes [2];
      length = 0;
      for (int candidate = 1; candidate <= shifts && length == 0; candidate++) begin
        bit match;
        match = 1'b1;
        for (int period = 0; period < 3 && match; period++) begin
          base = period * (shifts + 1);
          for (int k = candidate - 1; k < shifts && match; k++)
            if (seq[c][base + k] !== pattern(period, c, k - candidate + 1))
              match = 1'b0;
        end
        if (match)
          length = candidate;
      end
      if (length == 0 || length > shifts - 8) begin
        $display("scan: FAIL chain %0d (scan_out[%0d], phase %0d): no length up to %0d returns all three loads",
                 c, c, chain_phase(c), shifts - 8);
        failures++;
        continue;
      end

      // the response is the capture strobe and the first length-1 unload strobes
      // An unknown response bit comes from state that no load sets, such as
      // the SRAMs' contents, and is counted apart.
      for (int load = 0; load < 2; load++) begin
        base = shifts + load * (shifts + 1);
        changes[load] = 0;
        for (int i = 0; i < length; i++)
          if (seq[c][base + i] !== 1'b0 && seq[c][base + i] !== 1'b1)
            unknown_captured++;
          else if (seq[c][base + i] !== pattern(load, c, shifts - length + i))
            changes[load]++;
      end
      for (int k = 0; k < length - 1; k++)
        if (seq[c][k] !== 1'b0 && seq[c][k] !== 1'b1)
          unknown_reset++;
      total += length;
      captured += changes[0] + changes[1];
      if (length > longest)
        longest = length;
      $display("scan: chain %0d phase %0d length %0d, capture changed %0d and %0d bits",
               c, chain_phase(c), length, changes[0], changes[1]);
      if (out_file != 0) begin
        $fwrite(out_file, "%0d %0d %0d ", c, chain_phase(c), length);
        for (int load = 0; load < 2; load++) begin
          base = shifts + load * (shifts + 1);
          for (int i = 0; i < length; i++)
            $fwrite(out_file, "%b", seq[c][base + i]);
          if (load == 0)
            $fwrite(out_file, " ");
          else
            $fwrite(out_file, "\n");
        end
      end
    end
    if (out_file != 0)
      $fclose(out_file);
    $display("scan: %0d flops in %0d chains, longest %0d, %0d known response bits differ from the load",
             total, CHAINS, longest, captured);
    $display("scan: %0d response bits unknown, %0d unknown bits unloaded from the state after reset",
             unknown_captured, unknown_reset);
    if (captured == 0) begin
      $display("scan: FAIL no response bit differs from its load, so no capture took place");
      failures++;
    end
    $display("FIGURE scan_flops %0d", total);
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d", failures);
    $finish;
  endtask

endmodule
