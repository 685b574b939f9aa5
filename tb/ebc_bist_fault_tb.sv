// Memory BIST fault testbench
`timescale 1ns/1ps

module ebc_bist_fault_tb;

  // ports
  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  wire         vox_ready;
  wire         blk_valid;
  wire  [63:0] blk_data;
  wire         blk_last;
  wire         dma_ready;
  wire         axi_awready;
  wire         axi_wready;
  wire         axi_bvalid;
  wire  [1:0]  axi_bresp;
  wire         axi_arready;
  logic        axi_arvalid = 1'b0;
  logic [11:0] axi_araddr = '0;
  wire         axi_rvalid;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  wire         tdo;
  logic        trst_n = 1'b0;
  wire  [71:0] scan_out;

  // clocks as in the top-level testbench
  real period_ns = 8.68;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.68;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #13.13;
    forever #50.0 tck = ~tck;
  end

  ebc_top dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .vox_valid(1'b0),
    .vox_ready(vox_ready),
    .vox_data(32'd0),
    .blk_valid(blk_valid),
    .blk_ready(1'b1),
    .blk_data(blk_data),
    .blk_last(blk_last),
    .dma_valid(1'b0),
    .dma_ready(dma_ready),
    .dma_data(64'd0),
    .dma_last(1'b0),
    .axi_awvalid(1'b0),
    .axi_awready(axi_awready),
    .axi_awaddr(12'd0),
    .axi_wvalid(1'b0),
    .axi_wready(axi_wready),
    .axi_wdata(32'd0),
    .axi_wstrb(4'd0),
    .axi_bvalid(axi_bvalid),
    .axi_bready(1'b1),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b1),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(72'd0),
    .scan_out(scan_out)
  );

  // core cycle count and the Update-DR that starts the BIST
  longint cycle = 0;
  longint start_cycle = 0;

  always @(posedge core_clk)
    cycle++;

  // AXI read on cfg_clk, with axi_rready held high
  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output longint data_cycle);
    @(posedge cfg_clk);
    @(negedge core_clk);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    do
      @(posedge cfg_clk);
    while (!axi_arready);
    @(negedge core_clk);
    axi_arvalid = 1'b0;
    do
      @(posedge cfg_clk);
    while (!axi_rvalid);
    data = axi_rdata;
    data_cycle = cycle;
  endtask

  // TAP master
  task automatic tap_step(bit mode, bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_scan(bit instruction, int length, logic [31:0] data_in, output logic [31:0] data_out);
    bit unused;
    bit bit_out;
    tap_step(1'b1, 1'b0, unused);
    if (instruction)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, unused);

    // leave Update-DR, noting the core cycle of its falling tck edge
    @(negedge tck);
    start_cycle = cycle;
    tms = 1'b0;
    tdi = 1'b0;
    @(posedge tck);
  endtask

  // main sequence
  int expect_flag = -1;
  logic [31:0] result;
  logic [31:0] status;
  bit done;
  int polls;
  longint done_cycle;

  initial begin
    bit unused;
    void'($value$plusargs("expect_flag=%d", expect_flag));

    // reset every domain
    repeat (6) @(negedge core_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    repeat (20) @(negedge core_clk);

    // identify, then start the BIST
    tap_step(1'b0, 1'b0, unused);
    tap_scan(1'b0, 32, 32'd0, result);
    if (result != 32'h1EBC0001) begin
      $display("IDCODE reads %08h", result);
      $display("BENCH FAIL");
      $finish;
    end
    tap_scan(1'b1, 4, 32'h8, result);
    tap_scan(1'b0, 1, 32'h1, result);
    $display("BIST started at %0t, core cycle %0d", $time, start_cycle);

    // time the march from Update-DR to the done bit of the BIST register
    done = 1'b0;
    for (polls = 0; polls < 8000 && !done; polls++) begin
      axi_read(12'h024, status, done_cycle);
      done = status[20];
    end
    if (!done) begin
      $display("BIST register never showed done");
      $display("BENCH FAIL");
      $finish;
    end
    $display("FIGURE bist_cycles %0d", done_cycle - start_cycle);
    if (done_cycle - start_cycle > 10000) begin
      $display("BIST took %0d cycles, above the bound of 10,000", done_cycle - start_cycle);
      $display("BENCH FAIL");
      $finish;
    end
    tap_scan(1'b1, 4, 32'h9, result);

    // poll BIST_STATUS until done
    done = 1'b0;
    for (polls = 0; polls < 400 && !done; polls++) begin
      repeat (20) @(posedge tck);
      tap_scan(1'b0, 23, 32'd0, status);
      done = status[0];
    end
    if (!done) begin
      $display("BIST not done after %0d polls", polls);
      $display("BENCH FAIL");
      $finish;
    end
    $display("BIST done at %0t: pass %0b refused %0b fail flags %05h", $time, status[1], status[2], status[22:3]);
    $display("RESULT pass=%0b flags=%05h", status[1], status[22:3]);
    if (status[2]) begin
      $display("BIST refused");
      $display("BENCH FAIL");
    end else if (expect_flag < 0 && status[1] && status[22:3] == 0) begin
      $display("BENCH PASS");
    end else if (expect_flag >= 0 && !status[1] && status[22:3] == (20'd1 << expect_flag)) begin
      $display("BENCH PASS");
    end else begin
      $display("expected %0s", expect_flag < 0 ? "pass with no flag" : $sformatf("fail flag %0d alone", expect_flag));
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
