// Clock and reset probes of the top-level testbench
`timescale 1ns/1ps

package ebc_probe_pkg;

  // clock edges counted at each partition's clk pin and each of the top's gated group clocks
  int  partition_edges [4];
  bit  partition_probed [4];
  int  group_edges [4];
  bit  group_probed = 1'b0;

  // core reset synchronizer output, as the partitions must see it
  logic core_reset_n = 1'b1;
  bit   core_reset_probed = 1'b0;
  int   reset_probes = 0;

  // clock unit clear, for the gate model
  logic clock_unit_reset_n = 1'b0;

  // judged events, for the summary
  int   resets_judged = 0;
  int   clears_judged = 0;
  int   edges_judged = 0;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // digit after the last "part" in an instance path, or -1
  function automatic int partition_number(string path);
    int found;
    found = -1;
    for (int i = 0; i + 4 < path.len(); i++)
      if (path.substr(i, i + 3) == "part" && path[i + 4] >= "0" && path[i + 4] <= "3")
        found = path[i + 4] - "0";
    return found;
  endfunction

endpackage

// Edges of a reset while asserted
// Counts the rising edges of its own clock that sample a reset low. A reset that is already low at the
// start of simulation is not judged, since nothing has asserted it yet.
module ebc_reset_length_probe #(
  parameter string WHAT = "reset"
) (
  input wire clock,
  input wire reset_n,
  input wire test_mode,
  input int  min_edges
);

  string path;
  bit    seen_high = 1'b0;
  bit    counting = 1'b0;
  bit    bypassed = 1'b0;
  int    low_edges = 0;

  initial path = $sformatf("%m");

  always @(posedge clock) begin
    if (reset_n === 1'b0) begin
      if (seen_high && !counting) begin
        counting = 1'b1;
        low_edges = 0;
        bypassed = 1'b0;
      end
      low_edges++;
      if (test_mode !== 1'b0)
        bypassed = 1'b1;
    end else if (reset_n === 1'b1) begin
      if (counting && !bypassed)
        ebc_probe_pkg::resets_judged++;
      if (counting && !bypassed && low_edges < min_edges)
        $error("%s (%s) was asserted for %0d edges of its clock, at least %0d are needed to cover its clear paths",
               WHAT, path, low_edges, min_edges);
      counting = 1'b0;
      seen_high = 1'b1;
    end
  end

endmodule

// Reset synchronizer output
// The longest clear path of the reset tree and the logic behind it is about 1.6 core_clk periods, so each
// output must stay asserted for 3 core_clk periods or more: 3 core_clk edges, 2 cfg_clk edges or 1 tck edge.
module ebc_reset_sync_probe (
  input wire clk,
  input wire rst_out_n,
  input wire test_mode
);

  string path;
  bit    core = 1'b0;
  int    min_edges = 3;

  initial begin
    path = $sformatf("%m");
    if (ebc_probe_pkg::contains(path, "u_core_reset")) begin
      core = 1'b1;
      ebc_probe_pkg::core_reset_probed = 1'b1;
    end else if (ebc_probe_pkg::contains(path, "u_cfg_reset")) begin
      min_edges = 2;
    end else if (ebc_probe_pkg::contains(path, "u_tap_reset")) begin
      min_edges = 1;
    end else begin
      $error("unknown reset synchronizer %s", path);
    end
    ebc_probe_pkg::reset_probes++;
  end

  // publish the core reset for the partitions' check
  always @(rst_out_n or posedge clk)
    if (core)
      ebc_probe_pkg::core_reset_n = rst_out_n;

  ebc_reset_length_probe #(.WHAT("reset synchronizer output")) length_probe (
    .clock(clk),
    .reset_n(rst_out_n),
    .test_mode(test_mode),
    .min_edges(min_edges)
  );

endmodule

// Partition clock and reset pins
module ebc_partition_probe (
  input wire clk,
  input wire rst_n,
  input wire test_mode
);

  string path;
  int    number = -1;

  initial begin
    path = $sformatf("%m");
    number = ebc_probe_pkg::partition_number(path);
    if (number < 0)
      $error("no partition number in the instance path %s", path);
    else
      ebc_probe_pkg::partition_probed[number] = 1'b1;
  end

  // count clock pulses
  always @(posedge clk)
    if (number >= 0)
      ebc_probe_pkg::partition_edges[number]++;

  // follow the core reset synchronizer
  always @(negedge clk)
    if (ebc_probe_pkg::core_reset_probed && rst_n !== ebc_probe_pkg::core_reset_n)
      $error("partition %0d: rst_n is %b while the core reset synchronizer gives %b", number, rst_n,
             ebc_probe_pkg::core_reset_n);

  ebc_reset_length_probe #(.WHAT("partition rst_n")) length_probe (
    .clock(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .min_edges(3)
  );

endmodule

// Gated group clocks and the scan enable register
module ebc_clock_unit_probe (
  input wire       core_clk,
  input wire       rst_n,
  input wire       test_mode,
  input wire [3:0] group_clock,
  input wire       shift_enable
);

  initial ebc_probe_pkg::group_probed = 1'b1;

  // count clock pulses
  for (genvar q = 0; q < 4; q++) begin : gen_group
    always @(posedge group_clock[q])
      ebc_probe_pkg::group_edges[q]++;
  end

  // The flat timing leaves out the clear of shift_enable, because outside test mode the register
  // already holds 0 when its clear is asserted. The value read here is the one that the clear meets,
  // after any load at the same edge. Judging starts at the first release, since the power-up value is random.
  bit released = 1'b0;

  always @(posedge rst_n)
    released = 1'b1;

  always @(rst_n)
    ebc_probe_pkg::clock_unit_reset_n = rst_n;

  always @(negedge rst_n)
    if (released && test_mode === 1'b0) begin
      ebc_probe_pkg::clears_judged++;
      if (shift_enable !== 1'b0)
        $error("the clear of u_clock_unit.shift_enable was asserted outside test mode while it held %b", shift_enable);
    end

endmodule

// Gated clocks against the phase gate table of the interface specification
// Each partition's clk pin and each group clock must pass exactly the edges that the table gives, in
// every test. An edge is judged 1 ns after it, and ends the cycle whose scan_phase was seen at the
// judgement before. scan_en and test_mode are taken at the edge itself.
module ebc_gate_monitor (
  input wire       core_clk,
  input wire       test_mode,
  input wire       scan_en,
  input wire [1:0] scan_phase
);

  int         last [8];
  bit         watch = 1'b0;
  bit         shifting = 1'b0;
  bit         capture_due = 1'b0;
  logic [1:0] cycle_phase = '0;
  int         errors = 0;

  function automatic int edges(int clock);
    if (clock < 4)
      return ebc_probe_pkg::partition_edges[clock];
    return ebc_probe_pkg::group_edges[clock - 4];
  endfunction

  function automatic string clock_name(int clock);
    if (clock < 4)
      return $sformatf("partition %0d clk", clock);
    return $sformatf("group %0d clock", clock - 4);
  endfunction

  always @(posedge core_clk) begin
    bit edge_scan_en;
    bit edge_test_mode;
    bit edge_reset;
    bit new_shifting;
    edge_scan_en = scan_en;
    edge_test_mode = test_mode;
    edge_reset = ebc_probe_pkg::clock_unit_reset_n !== 1'b1;
    #1;

    // In test mode rst_n reaches the clock unit directly, so a clear between edges closes every gate at once.
    if (edge_reset) begin
      shifting = 1'b0;
      capture_due = 1'b0;
    end
    for (int clock = 0; clock < 8; clock++) begin
      int seen;
      bit expected;
      seen = edges(clock) - last[clock];
      last[clock] = edges(clock);
      expected = !edge_test_mode || (shifting && cycle_phase == 2'(clock % 4)) || (capture_due && cycle_phase == 2'd3);
      if (watch && (clock < 4 || ebc_probe_pkg::group_probed)) begin
        ebc_probe_pkg::edges_judged++;
        if (seen != int'(expected)) begin
          errors++;
          if (errors <= 8)
            $error("%s gave %0d edges at the core edge ending a cycle of scan_phase %0d, expected %0d (test_mode %b)",
                   clock_name(clock), seen, cycle_phase, expected, edge_test_mode);
        end
      end
    end

    // scan_en sampled at the wrap, cleared by the core reset
    if (ebc_probe_pkg::clock_unit_reset_n !== 1'b1) begin
      shifting = 1'b0;
      capture_due = 1'b0;
    end else if (cycle_phase == 2'd3) begin
      new_shifting = edge_test_mode && edge_scan_en;
      capture_due = shifting && !new_shifting;
      shifting = new_shifting;
    end
    if (ebc_probe_pkg::clock_unit_reset_n === 1'b1)
      watch = 1'b1;
    cycle_phase = scan_phase;
  end

  // summary of what was judged
  final begin
    if (!ebc_probe_pkg::group_probed || ebc_probe_pkg::reset_probes != 3 || !ebc_probe_pkg::core_reset_probed)
      $error("probes missing: clock unit %0b, %0d of 3 reset synchronizers", ebc_probe_pkg::group_probed,
             ebc_probe_pkg::reset_probes);
    for (int clock = 0; clock < 4; clock++)
      if (!ebc_probe_pkg::partition_probed[clock])
        $error("no probe on partition %0d", clock);
    $display("PROBES %0d clock edges judged, %0d reset assertions judged for length, %0d clears of shift_enable outside test mode, %0d wrong edges",
             ebc_probe_pkg::edges_judged, ebc_probe_pkg::resets_judged, ebc_probe_pkg::clears_judged, errors);
  end

endmodule

bind ebc_tb ebc_gate_monitor gate_monitor (
  .core_clk(core_clk),
  .test_mode(test_mode),
  .scan_en(scan_en),
  .scan_phase(scan_phase)
);

// The synchronizers and the clock unit exist only in the RTL, so these two probes bind nowhere in a netlist.
bind ebc_reset_sync ebc_reset_sync_probe reset_sync_probe (
  .clk(clk),
  .rst_out_n(rst_out_n),
  .test_mode(test_mode)
);

bind ebc_partition ebc_partition_probe partition_probe (
  .clk(clk),
  .rst_n(rst_n),
  .test_mode(test_mode)
);

bind ebc_top_clock_unit ebc_clock_unit_probe clock_unit_probe (
  .core_clk(core_clk),
  .rst_n(rst_n),
  .test_mode(test_mode),
  .group_clock(group_clock),
  .shift_enable(shift_enable)
);
