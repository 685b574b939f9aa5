// Memory BIST hand-off testbench
`timescale 1ns/1ps

module bist_handoff_tb;

  localparam int SRAMS = 20;
  localparam int MARCH_OPERATIONS = 9728;
  localparam int BOUND_CYCLES = 10000;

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
  wire  [1:0]  scan_phase;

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
    .scan_out(scan_out),
    .scan_phase(scan_phase)
  );

  // core cycle count
  longint cycle = 0;
  longint update_cycle = 0;

  always @(posedge core_clk)
    cycle++;

  // BIST mode and operations at each partition's pins
  wire [3:0] part_mode = {dut.u_part3.bist_mode, dut.u_part2.bist_mode,
                          dut.u_part1.bist_mode, dut.u_part0.bist_mode};
  wire [3:0] part_valid = {dut.u_part3.bist_valid, dut.u_part2.bist_valid,
                           dut.u_part1.bist_valid, dut.u_part0.bist_valid};
  int mode_cycles [4] = '{0, 0, 0, 0};
  int operations [4] = '{0, 0, 0, 0};
  int writes [4] = '{0, 0, 0, 0};

  always @(posedge core_clk)
    for (int p = 0; p < 4; p++) begin
      if (part_mode[p])
        mode_cycles[p]++;
      if (part_mode[p] && part_valid[p])
        operations[p]++;
    end

  always @(posedge core_clk) begin
    if (part_mode[0] && part_valid[0] && dut.u_part0.bist_write)
      writes[0]++;
    if (part_mode[1] && part_valid[1] && dut.u_part1.bist_write)
      writes[1]++;
    if (part_mode[2] && part_valid[2] && dut.u_part2.bist_write)
      writes[2]++;
    if (part_mode[3] && part_valid[3] && dut.u_part3.bist_write)
      writes[3]++;
  end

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

  // TAP master, from Run-Test/Idle back to Run-Test/Idle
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

    // note the core cycle at the falling tck edge that leaves Update-DR
    @(negedge tck);
    update_cycle = cycle;
    tms = 1'b0;
    tdi = 1'b0;
    @(posedge tck);
  endtask

  task automatic tap_bist_status(output logic [22:0] status);
    logic [31:0] data_out;
    tap_scan(1'b1, 4, 32'h9, data_out);
    tap_scan(1'b0, 23, 32'd0, data_out);
    status = data_out[22:0];
  endtask

  function automatic string sram_name(int flag);
    return flag % 5 == 0 ? $sformatf("u_part%0d hash SRAM", flag / 5)
                         : $sformatf("u_part%0d bank SRAM %0d", flag / 5, flag % 5 - 1);
  endfunction

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("bist: FAIL %s", message);
  endfunction

  // main sequence
  int expect_flag = -1;
  logic [31:0] result;
  logic [31:0] register;
  logic [22:0] status;
  longint start_cycle;
  longint done_cycle;
  longint unused_cycle;
  bit done;

  initial begin
    bit unused;
    void'($value$plusargs("expect_flag=%d", expect_flag));

    // reset every domain
    $display("bist: reset of every domain, core_clk at %0.2f ns", period_ns);
    repeat (6) @(negedge core_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    repeat (20) @(negedge core_clk);

    // identify the TAP and check that the core is idle
    tap_step(1'b0, 1'b0, unused);
    tap_scan(1'b0, 32, 32'd0, result);
    $display("bist: IDCODE %08h", result);
    if (result !== 32'h1EBC0001)
      fail($sformatf("IDCODE reads %08h, expected 1ebc0001", result));
    axi_read(12'h008, register, unused_cycle);
    $display("bist: STATUS %08h before the start", register);
    if (register[0] !== 1'b1 || register[4] !== 1'b0)
      fail("STATUS.idle clear or STATUS.load_active set before the start");

    // start through BIST_START and Update-DR
    tap_scan(1'b1, 4, 32'h8, result);
    tap_scan(1'b0, 1, 32'h1, result);
    start_cycle = update_cycle;
    $display("bist: BIST_START updated at core cycle %0d", start_cycle);

    // BIST_STATUS must read not done while the march runs
    tap_bist_status(status);
    $display("bist: BIST_STATUS %06h while running", status);
    if (status !== 23'd0)
      fail($sformatf("BIST_STATUS %06h while the BIST runs, expected 0", status));

    // time the march from Update-DR to the done bit of the BIST register
    done = 1'b0;
    for (int poll = 0; poll < 8000 && !done; poll++) begin
      axi_read(12'h024, register, done_cycle);
      done = register[20];
      if (poll % 200 == 0 && !done)
        $display("bist: running, core cycle %0d, partition 0 has done %0d operations", cycle, operations[0]);
    end
    if (!done) begin
      fail("the BIST register never showed done");
    end else begin
      $display("FIGURE bist_cycles %0d", done_cycle - start_cycle);
      if (done_cycle - start_cycle > BOUND_CYCLES)
        fail($sformatf("BIST took %0d cycles, above the bound of %0d", done_cycle - start_cycle, BOUND_CYCLES));
    end

    // the march seen at each partition
    for (int p = 0; p < 4; p++) begin
      $display("bist: u_part%0d: bist_mode high %0d cycles, %0d operations, %0d writes",
               p, mode_cycles[p], operations[p], writes[p]);
      if (operations[p] != MARCH_OPERATIONS)
        fail($sformatf("u_part%0d received %0d march operations, expected %0d", p, operations[p], MARCH_OPERATIONS));
    end

    // result through the TAP, polled until done
    done = 1'b0;
    for (int poll = 0; poll < 40 && !done; poll++) begin
      tap_bist_status(status);
      done = status[0] === 1'b1;
    end
    $display("bist: BIST_STATUS %06h: done %b, pass %b, refused %b, fail flags %05h",
             status, status[0], status[1], status[2], status[22:3]);
    $display("bist: BIST register %08h: done %b, pass %b, refused %b, fail flags %05h",
             register, register[20], register[21], register[22], register[19:0]);
    if (!done)
      fail("BIST_STATUS never showed done");
    if (status[2] !== 1'b0)
      fail("the BIST was refused");
    if (status[22:3] !== register[19:0] || status[1] !== register[21])
      fail("BIST_STATUS and the BIST register differ");

    // each SRAM's flag
    for (int flag = 0; flag < SRAMS; flag++) begin
      bit expected;
      expected = flag == expect_flag;
      $display("SRAM %0d %s %s", flag, sram_name(flag), status[3 + flag] === 1'b0 ? "pass" : "FAIL");
      if (status[3 + flag] !== expected)
        fail($sformatf("%s (flag %0d) reads %b, expected %0d", sram_name(flag), flag, status[3 + flag], expected));
    end
    if (status[1] !== (expect_flag < 0))
      fail($sformatf("pass bit %b, expected %0d", status[1], expect_flag < 0));

    if (failures == 0)
      $display("BIST PASS");
    else
      $display("BIST FAIL %0d", failures);
    $finish;
  end

  // watchdog
  initial begin
    #400us;
    fail("watchdog expired at 400 us");
    $display("BIST FAIL %0d", failures);
    $finish;
  end

endmodule
