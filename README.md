# Hawarden-EBC

Hawarden-EBC is the roadmap edge-blocking checker of a motion-planning
processor, built in IHP SG13G2 for 115.2 MHz at the slow corner (1.08 V,
125 C). Each occupied voxel from the voxelizer is probed in four identical
hardened partitions, each holding a quarter of the roadmap's edges in a
seeded two-way hash table, four list banks and a blocked-edge vector in
flops. At the end of a frame the top drains the four vectors to the
graph-search block. The top also holds the DMA loader, the AXI4-Lite
registers, the memory BIST controller, the IEEE 1149.1 TAP and the shift
clock gates for scan. The partition is signed off; the top is not.

![Routed top: four partitions around the spine, north and south port wires on TopMetal1 over the partitions, TopMetal2 supply straps across the die](runs/pictures/ebc_top_route.png)

## Targets and results

The figures are from `closure_2` (`runs/closure_2.rst`), both levels built
again with the reset tree, read port, SRAM guard and sizing fixes of that
record. The partition had a whole sign-off run, which ended SIGNOFF OPEN with
29 checks passed and one capacitance pin open. The top had a sign-off run of
every group but DRC and the RTL-only groups, and its DRC ran on the same GDS
in a run of its own: the main decks and five of the seven extra decks found no
marker, and the two longest decks had not ended. `runs/signoff.csv` still
holds the whole run of the partition of `closure_1b`, the last one recorded.
The project's own checks ran on `closure_2`: all passed but flat timing.

| Target | Limit | Measured | Where | State |
|---|---|---|---|---|
| Setup, partition, slow corner | 0 ns | +0.233 ns, routed and extracted | partition sign-off | met |
| Hold, partition, every corner and mode | 0 ns | +0.076 ns | partition sign-off | met |
| Capacitance, partition | the Liberty limits | one flop output at 330 fF against 300 | partition sign-off | open |
| Setup, top, every mode | 0 ns | +0.211 ns | top sign-off | met |
| Hold, top, every corner and mode | 0 ns | +0.062 ns | top sign-off | met |
| Flat timing across the hierarchy | 0 ns | -1.526 ns setup in func and bist on 29 endpoints (clear paths from a partition's reset stage through `st_hit` into the top's hit counters); hold met | `make check-flat-timing` | open |
| DRC, LVS, antenna, partition | no marker | clean | partition sign-off | met (main rules; the kit's extra rules are left out in a block of over 10,000 cells) |
| LVS, antenna, routing, slew, top | no marker, the Liberty limits | clean, met | top sign-off | met |
| DRC, top | no marker | 0 on the main decks and five extra decks; the general and latch-up extra decks not ended | `top_drc_2a` | not complete on this layout |
| Frame of 4,000 voxels | under 4,200 cycles | 4,063 cycles | `+test=workload` | met on RTL and both netlists |
| Voxel-to-bit latency | 12 cycles | 12 cycles | `+test=latency` | met on RTL and both netlists |
| March BIST, 20 SRAMs | 10,000 cycles on the routed netlist | 9,753 cycles at the ports | `+test=bist`, and the top's sign-off (`gatesim`) | met |
| Partition outline and utilization | 1.6:1, 52% | 1,941.60 x 1,213.38 um, 53.5% routed | `make part-check`, partition sign-off | met |
| Insertion delay, core_clk | 5.1 ns | 4.243 ns at the slow corner, flat | `make check-insertion-skew` | met |
| Skew, core and each shift phase | 0.8 ns | 0.771 ns on core_clk; 0.714 ns on each shift phase | `make check-insertion-skew` | met |
| Static IR drop, per level share | 1.0% partition, 0.6% top | partition 0.18% (2.2 mV); top 0.34% (4.0 mV) | sign-off of each level | met |
| Static IR drop in shift | same shares | 0.052% partition, 0.214% top | `make check-ir-shift` | met |
| Hold buffers | 10% of cell area | 1.25% of the chip's cell area (1,711 hold buffers), 2.30% of the top's | `make check-hold-buffer-area` | met |
| Port-to-port paths | none | none | `make check-port-paths` | met |
| Cells a partition | 17,500 estimate, 35,000 limit | 26,677 synthesized at 768 edges | partition sign-off | within the limit |
| Key capacity a partition | stated | 480 keys clustered, 810 random (20 of 20 trials) | `model/capacity.py` | stated |

Every miss stands in `signoff/pending` with its figure. The design is not
signed off.

## RTL freeze

The RTL was frozen at commit `9f6b29d`. The review changes R10 to R15
(`doc/design_review.rst`) came after it, each commit naming its row, and so
did R16 to R18: the partition's port data registers without reset and its
local reset stage (flat timing), the registered AXI4-Lite readies
(port-to-port paths), and the partition's synchronous read port clear (flat
timing). Each of these commits names the report line it fixes.
The outlines, as placed and routed, are:

| Level | Die width | Die height |
|---|---|---|
| `ebc_partition` | 1,941.60 um | 1,213.38 um |
| `ebc_top` | 3,923.04 um | 2,668.68 um |

The top's die holds the four partitions, a 241.92 um spine and a 39.84 um
channel. The spine grew from 181.44 um in the routing work of
`runs/top_route_3.rst`. A later RTL change needs a reason from a report, a
review finding or a failing test, named in its commit.

## What is done and what is open

Done: the specification (`doc/`), the reference model and index builder,
the full RTL of both levels, the self-checking testbench with coverage and
mutants in CI, the BIST fault testbench, the constraints of every mode, both
levels from synthesis through scan stitching, clock tree, routing, repair on
the extraction, GDS and hand-off views, a whole sign-off run of each level,
and the project's own checks (`doc/checks.rst`, `tb/README.rst`), each with
a bad-input target that fails it.

Open, each with its figure in `signoff/pending`: the flat timing check's
clear paths from a partition's reset stage through its hit flag into the
top's hit counters, and one partition flop output over its capacitance limit.
The top's DRC has not ended its two longest decks on the latest layout. The
flow's typical-corner extraction was corrected after `closure_2`.

## Building and testing

The tools needed are those installed on the build machine: Yosys,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, KLayout,
Python 3 with pytest, the IHP SG13G2 PDK in `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off and the only judge of it.

The test command, which CI runs through `.ci/run`, is:

    make ci

It regenerates the model's cases and compares them, runs the model's tests,
runs `signoff run signoff/ebc_top.toml --only lock,design,bench,mutants,coverage`,
runs the bench again with the clock and reset probes bound into the RTL
(`tb/checks/probe_runs.sh`), runs the BIST fault testbench, takes the partition through global placement
with its own checks (unconstrained endpoints, unmatched constraints, illegal
macros, unconnected supplies), holds the placed partition to the floorplan
targets, and runs `signoff run --early` at both levels. It ends with a line
`ci: N passed, N failed`.

Stages, each writing a database under `build/`:

    make part-synth part-floorplan part-pdn part-place part-scan part-cts \
         part-grt part-route part-eco part-fix part-final part-gds   # partition
    make top-synth top-views top-floorplan top-pdn top-place top-scan \
         top-cts top-shift top-grt top-route top-eco top-size top-final top-gds   # top
    make top-report part-picture top-picture
    make handoff          # hand-off views of both levels, build/handoff/

`make signoff` (`scripts/signoff_all.sh`) rebuilds every level from a clean
checkout and runs the steps that don't depend on each other side by side:
the partition's flow to GDS; then the partition's whole `signoff run` beside
the top's flow; then the top's whole `signoff run` (once the partition's has
ended, since its levels check reads it), `make handoff`, and the project's own
checks on the top's extraction (`signoff run --only parasitics`, which writes
the same netlist and SPEF as the whole run): the floorplan check, the scan
flush and four-state reset simulations, flat timing, insertion and skew,
hold-buffer area, the shift-mode IR drop and the port-to-port path check.
Each step's start and wall time go to `build/signoff_steps/steps.txt`. The
partition's run uses 4 cores and the top's 8 (`-j`). The top's DRC, whose
extra decks run on one core each, takes most of the time. It ends with
`signoff: N passed, N failed`.

`build/` is meant to be a link to a cache folder; everything in it is made
again from the committed files.

## Documents

- `doc/specification.rst`: the design, its sizes and budgets with their
  arithmetic, floorplan and clocking.
- `doc/interface.rst`: every port, format and register, with the outcome
  wherever requests meet.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: findings R1 to R17 and the runs that cover them.
- `runs/README.rst`: the table of runs and a record of each.
- `tb/README.rst`: the testbench runs.
