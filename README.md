# Hawarden-EBC

Hawarden-EBC is the roadmap edge-blocking checker of a motion-planning
processor, built in IHP SG13G2 for 115.2 MHz at the slow corner (1.08 V,
125 C). Each occupied voxel from the voxelizer is probed in four identical
hardened partitions, each holding a quarter of the roadmap's edges in a
seeded two-way hash table, four list banks and a blocked-edge vector in
flops. At the end of a frame the top drains the four vectors to the
graph-search block. The top also holds the DMA loader, the AXI4-Lite
registers, the memory BIST controller, the IEEE 1149.1 TAP and the shift
clock gates for scan. The design is not signed off.

![Placed partition: hash SRAM top left, bank SRAMs in two rows along the bottom](runs/pictures/ebc_partition_place.png)

## Targets and results

Figures are from commit `4bcb933`, as recorded in `runs/`
(placement) and by the testbench on the RTL. Placement figures use ideal
clocks and estimated wires, so they are estimates.

| Target | Limit | Measured | Where | State |
|---|---|---|---|---|
| Setup, partition, slow corner | 0 ns | WNS -0.157 ns placed | `runs/part_place_2.rst` | open, not routed |
| Setup, top, slow corner | 0 ns | WNS +0.02 ns placed | `runs/top_place_2.rst` | met at placement, not routed |
| Hold, fast corner | 0 ns | -0.047 ns partition (fast), +0.24 ns top (slow corner only), ideal clocks | runs above | open, no tree |
| Frame of 4,000 voxels | under 4,200 cycles | 4,063 cycles | `+test=workload` | met on RTL |
| Voxel-to-bit latency | 12 cycles | 12 cycles | `+test=latency` | met on RTL |
| March BIST, 20 SRAMs | 10,000 cycles on the routed netlist | 9,240 cycles on RTL | `+test=bist` | open, no routed netlist |
| Partition utilization and aspect | 52%, 1.6:1 | 50.2%, 1,941.60 x 1,213.38 um | `make part-check` | met at placement |
| Insertion delay | 5.1 ns | not measured | | open, no tree |
| Skew, core and each shift phase | 0.8 ns | not measured | | open, no tree |
| Static IR drop, per level share | 1.0% partition, 0.6% top | 0.27% partition estimate at flat activity | `make part-ir` | open |
| Hold buffers | 10% of cell area | not measured | | open |
| Cells a partition | 17,500 estimate, 35,000 limit | 26,051 synthesized at 768 edges | `make part-synth` | within the limit |
| Cells of the top's own logic | 13,000 estimate, 26,000 limit | 3,952 synthesized | `make top-synth` | within the limit |
| Key capacity a partition | stated | 400 keys (random roadmap, 20 of 20 trials) | `model/capacity.py` | stated |

`EDGES` is 768: the flow's synthesis gave 28,676 cells a partition at 1,024
edges and 26,051 at 768, so 768 is the setting nearest the 17,500-cell
estimate. Every miss stands in `signoff/pending` with its figure.

## What is done and what is open

Done: the specification (`doc/`), the reference model and index builder,
the full RTL of both levels, the self-checking testbench (twelve runs, all
passing, mutants caught above the bars), the BIST fault testbench, the
constraints of every mode at both levels, and both levels through global
placement on the planned floorplan.

Open: scan stitching, clock trees, routing, GDS, hand-off views, the
project's own sign-off scripts (scan flush, four-state reset simulation, flat
timing, insertion and skew, hold-buffer area, shift-mode IR drop) and a whole
`signoff run` at either level. RTL freeze is not declared.

## Building and testing

The tools needed are those installed on the build machine: Yosys,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, KLayout,
Python 3 with pytest, the IHP SG13G2 PDK in `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off and the only judge of it.

The test command, which CI runs through `.ci/run`, is:

    make ci

It regenerates the model's cases and compares them, runs the model's tests,
runs `signoff run signoff/ebc_top.toml --only lock,design,bench,mutants`,
runs the BIST fault testbench, takes the partition through global placement
with its own checks (unconstrained endpoints, unmatched constraints, illegal
macros, unconnected supplies), holds the placed partition to the floorplan
targets, and runs `signoff run --early` at both levels. It ends with a line
`ci: N passed, N failed`.

Stages, each writing a database under `build/`:

    make part-synth part-floorplan part-pdn part-place   # partition
    make top-synth top-views top-floorplan top-pdn top-place   # top
    make top-report part-picture top-picture

`build/` is meant to be a link to a cache folder; everything in it is made
again from the committed files.

## Documents

- `doc/specification.rst`: the design, its sizes and budgets with their
  arithmetic, floorplan and clocking.
- `doc/interface.rst`: every port, format and register, with the outcome
  wherever requests meet.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: findings R1 to R9 and the runs that cover them.
- `runs/README.rst`: the table of runs and a record of each.
- `tb/README.rst`: the testbench runs.
