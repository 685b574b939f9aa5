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

![Routed top: four partitions around the spine, north and south port wires on TopMetal1 over the partitions, TopMetal2 supply straps across the die](runs/pictures/ebc_top_route.png)

## Targets and results

The figures are from one `make signoff SIGNOFF_ARGS="--record -j 12"` run,
end to end, on the RTL of commit `eda9a3f` (the review changes R10 to R15)
and the flow of commit `6f6f98f`, started at commit `fd958cd` on the routed
and streamed databases of both levels (`runs/signoff_1.rst`). It ran every
step and ended `signoff: 9 passed, 3 failed`. The partition's run ended
SIGNOFF OPEN with 25 checks passed. The top's run ended SIGNOFF FAIL with 20
passed: every one of its DRC decks passed, the kit's extra rules included
(4 h 24 min of the run), and the only failure is the stale pending row that
had been written for that group while it had no result. The other misses of
the top are open rows. Both levels' figures are recorded in
`runs/signoff.csv`. Flat timing and insertion and skew, two of the project's
own checks, failed; the other five passed.

The top's flow changed after that run (commit `f0b62b5`, `runs/top_route_4.rst`):
its clock is balanced to the partitions' flops again on the extraction, and
shift mode gets its own repair. A partial sign-off run on that flow's top
met every hold and shift setup and the clock slew, and the project's skew
check passed at 0.730 ns, but it has had no whole sign-off run, DRC and LVS
included, so the table below and `signoff/pending` still give `signoff_1`.

| Target | Limit | Measured | Where | State |
|---|---|---|---|---|
| Setup, partition, slow corner | 0 ns | +0.012 ns, routed and extracted | partition sign-off | met |
| Hold, partition, every corner and mode | 0 ns | -0.004 ns fast, one endpoint at an SRAM data input | partition sign-off | open |
| Setup, top, every mode | 0 ns | +0.063 ns in func and bist at the slow corner; -0.309 ns in shift (3 endpoints from the shift enable register to the partition gates) | top sign-off | open |
| Hold, top, every corner and mode | 0 ns | -0.084 ns fast in func and bist (a scan input), -0.090 ns output hold in shift | top sign-off | open |
| Flat timing across the hierarchy | 0 ns | -6.350 ns setup in func (clear-to-output arcs into the hash SRAMs' address pins), -0.605 ns hold (a scan input) | `make check-flat-timing` | open |
| DRC, LVS, partition | no marker | 0, clean | partition sign-off | met (main rules; the kit's extra rules are left out in a block of over 10,000 cells) |
| Antenna, partition | no net over the limit | one net at ratio 295 against 200 | partition sign-off | open |
| DRC, LVS, antenna, top | no marker | DRC 0 markers on every deck, the extra rules included; LVS one short (the eight TopMetal1 shorts of `scan_in[2]`, which the router's own check finds); antenna 0 | top sign-off | DRC met; LVS and routing open |
| Frame of 4,000 voxels | under 4,200 cycles | 4,063 cycles | `+test=workload` | met on RTL and both netlists |
| Voxel-to-bit latency | 12 cycles | 12 cycles | `+test=latency` | met on RTL and both netlists |
| March BIST, 20 SRAMs | 10,000 cycles on the routed netlist | 9,755 cycles at the ports, on the RTL and on the top's routed netlist | `+test=bist`, and the top's sign-off (`gatesim`) | met |
| Partition outline and utilization | 1.6:1, 52% | 1,941.60 x 1,213.38 um, 51% placed, 54% routed | `make part-check`, partition sign-off | met at placement |
| Insertion delay, core_clk | 5.1 ns | 4.681 ns at the slow corner, flat, to every flop and SRAM clock pin | `make check-insertion-skew` | met |
| Skew, core and each shift phase | 0.8 ns | 1.376 ns on core_clk; shift phases 0.742, 0.926, 0.754 and 1.299 ns | `make check-insertion-skew` | open |
| Static IR drop, per level share | 1.0% partition, 0.6% top | partition 0.12% (1.5 mV at 46.4 mW); top VSS 0.97% (11.6 mV), VDD within | sign-off of each level | open at the top |
| Static IR drop in shift | same shares | 0.032% partition, 0.535% top | `make check-ir-shift` | met |
| Hold buffers | 10% of cell area | 1.58% of the chip's cell area (2,076 hold buffers), 1.91% of the top's | `make check-hold-buffer-area` | met |
| Cells a partition | 17,500 estimate, 35,000 limit | 26,786 synthesized at 768 edges | partition sign-off | within the limit |
| Key capacity a partition | stated | 480 keys clustered, 810 random (20 of 20 trials) | `model/capacity.py` | stated |

Every miss stands in `signoff/pending` with its figure. The design is not
signed off.

## RTL freeze

The RTL was frozen at commit `9f6b29d`. The review changes R10 to R15
(`doc/design_review.rst`) came after it, each commit naming its row, and the
last of them is commit `eda9a3f`. The outlines, as placed and routed, are:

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

Open, each with its figure in `signoff/pending`: at the partition, one
antenna, one hold endpoint, four overloaded drivers and three scan inputs
without a port buffer; at the top, eight shorts of one scan input, the load
bus's drivers over their capacitance, a few slack misses in shift, clock slew
at nine pins, the VSS drop, two synchronizers that feed a scan chain and a
bench test that holds only on the RTL.

## Building and testing

The tools needed are those installed on the build machine: Yosys,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, KLayout,
Python 3 with pytest, the IHP SG13G2 PDK in `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off and the only judge of it.

The test command, which CI runs through `.ci/run`, is:

    make ci

It regenerates the model's cases and compares them, runs the model's tests,
runs `signoff run signoff/ebc_top.toml --only lock,design,bench,mutants,coverage`,
runs the BIST fault testbench, takes the partition through global placement
with its own checks (unconstrained endpoints, unmatched constraints, illegal
macros, unconnected supplies), holds the placed partition to the floorplan
targets, and runs `signoff run --early` at both levels. It ends with a line
`ci: N passed, N failed`.

Stages, each writing a database under `build/`:

    make part-synth part-floorplan part-pdn part-place part-scan part-cts \
         part-grt part-route part-eco part-final part-gds part-views   # partition
    make top-synth top-views top-floorplan top-pdn top-place top-scan \
         top-cts top-shift top-grt top-route top-eco top-final top-gds top-handoff   # top
    make top-report part-picture top-picture

`make signoff` rebuilds every level from a clean checkout, runs
`signoff run` on the partition and then the top, and runs the project's own
checks: the floorplan check, the scan flush and four-state reset
simulations, flat timing, insertion and skew, hold-buffer area and the
shift-mode IR drop. It takes hours and ends with `signoff: N passed, N
failed`. The partition's hand-off views (GDS, LEF, Liberty for each corner,
netlist, SDC, pin order) are in `build/part_flow/views/`, and the top's in
`build/top_flow/handoff/` (`make top-handoff`).

`build/` is meant to be a link to a cache folder; everything in it is made
again from the committed files.

## Documents

- `doc/specification.rst`: the design, its sizes and budgets with their
  arithmetic, floorplan and clocking.
- `doc/interface.rst`: every port, format and register, with the outcome
  wherever requests meet.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: findings R1 to R15 and the runs that cover them.
- `runs/README.rst`: the table of runs and a record of each.
- `tb/README.rst`: the testbench runs.
