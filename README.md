# Hawarden-EBC

Hawarden-EBC is the roadmap edge-blocking checker of a motion-planning
processor, built in IHP SG13G2 for 115.2 MHz at the slow corner (1.08 V,
125 C). Each occupied voxel from the voxelizer is probed in four identical
hardened partitions, each holding a quarter of the roadmap's edges in a
seeded two-way hash table, four list banks and a blocked-edge vector in
flops. At the end of a frame the top drains the four vectors to the
graph-search block. The top also holds the DMA loader, the AXI4-Lite
registers, the memory BIST controller, the IEEE 1149.1 TAP and the shift
clock gates for scan. Both levels have a whole sign-off run that ended
SIGNOFF PASS, but the design is not signed off (see below).

![Routed top: four partitions around the spine, north and south port wires on TopMetal1 over the partitions, TopMetal2 supply straps across the die](runs/pictures/ebc_top_route.png)

## Targets and results

The figures are from `closure_4` (`runs/closure_4.rst`). The partition's
are from the whole run of `closure_3`, whose routed partition both tops of
`closure_4` read unchanged: SIGNOFF PASS with 29 checks, recorded in
`runs/signoff.csv`. The top was built twice on it: `closure_4a` (commit
`68f65a9`, partition views that carry the derates) and `closure_4b`
(commit `0437151`, with the partition clock trim as well), which is what the
committed flow builds. `closure_4b` passed every sign-off group but DRC in a
run without DRC, and every own check. The whole run of `closure_4a`
(`--record`) ended SIGNOFF PASS with 30 checks, DRC with the kit's extra rules included (15,573 s), and its figures are in `runs/signoff.csv`. Its layout differs from `closure_4b`'s in four
resized clock delay buffers and their nets, but it misses the skew limit
(0.831 ns). No top has both a whole run and every own check passed, so the
top is not signed off.

| Target | Limit | Measured | Where | State |
|---|---|---|---|---|
| Setup, partition, slow corner | 0 ns | +0.168 ns, routed and extracted | partition sign-off (`closure_3`) | met |
| Hold, partition, every corner and mode | 0 ns | +0.078 ns | partition sign-off (`closure_3`) | met |
| Slew, capacitance, partition | the Liberty limits | met | partition sign-off | met |
| Setup, top, every mode | 0 ns | +0.413 ns | top sign-off (`slack`, `closure_4b`) | met |
| Hold, top, every corner and mode | 0 ns | +0.061 ns (shift, fast corner) | top sign-off (`slack`, `closure_4b`) | met |
| Flat timing across the hierarchy | 0 ns | setup +0.030 ns (func and bist, a partition's reset stage to a `scan_out` bit); hold +0.026 ns (shift, fast) | `make check-flat-timing` (`closure_4b`) | met |
| DRC, LVS, antenna, partition | no marker | clean | partition sign-off | met (main rules; the kit's extra rules are left out in a block of over 10,000 cells) |
| LVS, antenna, routing, slew, top | no marker, the Liberty limits | clean, met | top sign-off (`closure_4b`) | met |
| DRC, top | no marker | clean, the kit's extra rules included | top sign-off, whole run of `closure_4a` | met on `closure_4a`; `closure_4b` not run |
| Frame of 4,000 voxels | under 4,200 cycles | 4,063 cycles | `+test=workload` | met on RTL and both netlists |
| Voxel-to-bit latency | 12 cycles | 12 cycles | `+test=latency` | met on RTL and both netlists |
| March BIST, 20 SRAMs | 10,000 cycles on the routed netlist | 9,754 cycles from the start's Update-DR; 20 of 20 pass | `make bist-handoff`, the top's sign-off (`gatesim`) | met |
| Partition outline and utilization | 1.6:1, 52% | 1,941.60 x 1,213.38 um, 53.7% routed | `make part-check`, partition sign-off | met |
| Insertion delay, core_clk | 5.1 ns | 4.226 ns at the slow corner, flat | `make check-insertion-skew` (`closure_4b`) | met |
| Skew, core and each shift phase | 0.8 ns | 0.764 ns on core_clk, 0.686 ns on each shift phase (`closure_4b`; 0.831 ns on `closure_4a`) | `make check-insertion-skew` | met |
| Static IR drop, per level share | 1.0% partition, 0.6% top | partition 0.115% (1.4 mV); top 0.336% (4.0 mV) | sign-off of each level | met |
| Static IR drop in shift | same shares | 0.041% partition, 0.213% top | `make check-ir-shift` | met |
| Hold buffers | 10% of cell area | 1.22% of the chip's cell area, 2.37% of the top's | `make check-hold-buffer-area` | met |
| Port-to-port paths | none | none | `make check-port-paths` | met |
| Scan load, capture and unload | responses equal to the zero-delay run | equal at the slow and fast corners' delays, 72 chains | `make scan-pattern` (`closure_4a`) | met |
| Cells a partition | 17,500 estimate, 35,000 limit | 26,682 synthesized at 768 edges | partition sign-off | within the limit |
| Key capacity a partition | stated | 480 keys clustered, 810 random (20 of 20 trials) | `model/capacity.py` | stated |

Every miss stands in `signoff/pending` with its figure. The design is not
signed off: the top's layout with a whole run (`closure_4a`) misses the skew limit, the one that meets it (`closure_4b`) has no whole run, and no single `make signoff` from a clean checkout has given both levels' verdicts. A release run of the partition
(`signoff run --release`) ended SIGNOFF PASS with 30 checks on `closure_3`;
the top's was not run, so release 1.0 has not been made.

## RTL freeze

The RTL was frozen at commit `9f6b29d`. The review changes R10 to R15
(`doc/design_review.rst`) came after it, each commit naming its row, and so
did R16 to R18: the partition's port data registers without reset and its
local reset stage (flat timing), the registered AXI4-Lite readies
(port-to-port paths), and the partition's synchronous read port and hit flag
clears (flat timing). Each of these commits names the report line it fixes.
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
the extraction, GDS and hand-off views (`make handoff`), the hand-off
simulations (`make handoff-sims`), the partition signed off, and the
project's own checks (`doc/checks.rst`, `tb/README.rst`), each with a
bad-input target that fails it.

Open:

- The top's whole run on the layout that the committed flow builds
  (`closure_4b`); `closure_4a`'s ended SIGNOFF PASS but misses the skew
  limit (0.831 ns against 0.8, `signoff/pending`).
- One `make signoff SIGNOFF_ARGS=--record` from a clean checkout. It takes
  about 6.3 hours (partition flow 55 minutes, top flow 25, the top's
  whole run about 5 hours, most of it two of the kit's extra DRC decks on
  one core each), so it has to start at the very beginning of a working
  session; with `SIGNOFF_RELEASE=1` the release runs go beside it.
- Release 1.0 (`signoff run --release` at both levels) follows a closing run
  that ends PASS at both levels.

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
         top-cts top-shift top-grt top-route top-eco top-size top-trim \
         top-final top-gds   # top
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
hold-buffer area, the shift-mode IR drop and the port-to-port path check,
then the hand-off simulations on the same netlist (`make handoff-sims`: BIST
through the TAP, the shift SDF, and scan load, capture and unload).
Each step's start and wall time go to `build/signoff_steps/steps.txt`. The
partition's run uses 4 cores and the top's 8 (`-j`). The top's DRC, whose
extra decks run on one core each, takes most of the time. With
`SIGNOFF_RELEASE=1` each level's release run (`make part-release
top-release`, `signoff run --release` in `build/signoff/release_*`) runs
beside its recorded run, since `signoff` refuses `--release` with
`--record`. It ends with `signoff: N passed, N failed`.

`build/` is meant to be a link to a cache folder; everything in it is made
again from the committed files.

## Documents

- `doc/specification.rst`: the design, its sizes and budgets with their
  arithmetic, floorplan and clocking.
- `doc/interface.rst`: every port, format and register, with the outcome
  wherever requests meet.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: findings R1 to R18 and the runs that cover them.
- `runs/README.rst`: the table of runs and a record of each.
- `tb/README.rst`: the testbench runs.
