# Hawarden-EBC

Hawarden-EBC is the roadmap edge-blocking checker of a motion-planning
processor, built in IHP SG13G2 for 115.2 MHz at the slow corner (1.08 V,
125 C). Each occupied voxel from the voxelizer is probed in four identical
hardened partitions, each holding a quarter of the roadmap's edges in a
seeded two-way hash table, four list banks and a blocked-edge vector in
flops. At the end of a frame the top drains the four vectors to the
graph-search block. The top also holds the DMA loader, the AXI4-Lite
registers, the memory BIST controller, the IEEE 1149.1 TAP and the shift
clock gates for scan. Release 1.0 is signed off: one `make signoff` from an
empty build folder ended SIGNOFF PASS at both levels and passed every one of
the project's own checks (`runs/signoff_4.rst`). Release 1.1, release 1.0
with a metal-only ECO of the partition, was signed off at the partition but
not at the top (`runs/release_1_1.rst`). Release 2.0 mends four faults of
the RTL at both levels and lays both levels out again from RTL. Its RTL,
bench, coverage and mutants pass, and its layout and closing runs are in
progress (`runs/release_2_0.rst`). Release 2.0 is not signed off.

![Routed top: four partitions around the spine, north and south port wires on TopMetal1 over the partitions, TopMetal2 supply straps across the die](runs/pictures/ebc_top_route.png)

## Release 2.0

| Item | Value |
|---|---|
| Version | 2.0, not signed off: its layout and its two closing runs are not yet done |
| Change | four RTL mends, each with a bench run that fails before it: `index_valid` after `cfg_rst_n` in a load session (`load_reset`), the W1C edge of `STATUS` (`w1c_race`), the BIST request during a running BIST (`bist_static`), and the scatter-merge's set-port order for lists spread over the four groups (`spread_list`); functional power taken over the workload's sustained frame; the hold-buffer check counts every hold cell that the flow inserts |
| RTL checks | `signoff run signoff/ebc_top.toml --only lock,design,bench,mutants,coverage`: every item passed, frame 4,063 cycles, latency 12 cycles, BIST 9,756 cycles (`runs/release_2_0.rst`) |
| Layout | both levels from RTL by the main flows, no ECO: the partition's flow in 87 minutes, the top's in 22 (`runs/release_2_0.rst`) |
| `ebc_partition` so far | recorded run of `signoff/ebc_partition.toml` on this session's build in the working checkout (not a closing run): SIGNOFF PASS, 30 groups; setup +0.033 ns, hold +0.063 ns, static IR drop 0.081% at 51.44 mW over the sustained frame; stricter antenna reading PASS without an ECO, and on the chip's GDS |
| `ebc_top` so far | runs without DRC, `levels` and `record`: 23 groups passed, setup +0.613 ns, hold +0.060 ns, static IR drop 0.342% at 219.9 mW over the sustained frame, LVS clean; no whole run |
| Hold cells | 1.29% of the chip's cell area (partition 1.24%, top 2.04%), every hold cell of the flow counted |
| Sign-off | by level: `make signoff-partition`, then `make signoff-top`, which restores the partition's package 2.0 and runs the top's flow from RTL |
| Record | `runs/release_2_0.rst` |

Release 1.1's ECO (`eco/eco1.mk`, `eco/eco1_partition.tcl`) and its
configurations (`signoff/ebc_partition_eco1.toml`,
`signoff/ebc_top_eco1.toml`) stay in the tree outside the build and CI. They
run at commit `98e7949`, where `make signoff-partition` and
`make signoff-top` build and judge release 1.1. Release 1.0 is built by its
own commit, `7879d33`, with `make signoff`.

## Release 1.1

| Item | Value |
|---|---|
| Version | 1.1, partition signed off; the top is not: its closing run was stopped in its DRC's latch-up deck and failed one item that the command misjudges (`signoff/pending`) |
| Change | metal-only ECO of release 1.0's routed partition (`eco/eco1_partition.tcl`, `runs/eco1.rst`); hand-off views with the insertion of every sink and the 5% derates folded in, and every port group moved so that none reads better than flat timing (`doc/integration.rst`, `runs/handoff_3.rst`) |
| Sign-off | by level: `make signoff-partition`, then `make signoff-top` on the partition's release package (`runs/release_1_1.rst`) |
| `ebc_partition` | `signoff/ebc_partition_eco1.toml` in `make signoff-partition` from a clean checkout beside the locked limits: recorded run SIGNOFF PASS, 31 groups (setup +0.168 ns, hold +0.078 ns, `lock`, `rebuilt` and `[frozen]` included); release run SIGNOFF PASS, 32 groups; stricter antenna reading, floorplan check and package comparison PASS; 2 h 52 min |
| Release package | `release/ebc_partition/1.1/`: LEF, Liberty of each corner, both runs' reports and the manifest; databases, netlists, GDS and parasitics in the release store, held by MD5 sum |
| `ebc_top` | `signoff/ebc_top_eco1.toml` in `make signoff-top` from a clean checkout beside the locked limits, on the partition's package and release 1.0's routed top: recorded and release runs SIGNOFF FAIL, 29 and 30 groups passed (setup +0.413 ns, hold +0.061 ns, `lock`, `levels`, `frozen` and `goals` included); `drc` ERROR, its deck `LU.c`/`LU.c1` stopped after 5 h 24 min with no verdict (every other deck clean but the two known `M3.d` markers); `equiv` `registers` (803 scan flops) failed, passed 887 of 887 on the same netlists in 14 shorter runs and is a `tool:` row; `make check-equiv-top` proves all 875 registers; every own check, antenna, `make handoff` and `make handoff-sims` PASS; stopped at 5 h 41 min |
| Antenna, stricter reading | no gate over 200 in the ECO'd partition and in the chip (both closing runs); release 1.0's GDS fails both as their bad input |
| Record | `runs/release_1_1.rst`, `runs/eco1.rst` |

Up to commit `98e7949`, `make part-gds top-gds` rebuild release 1.0's
databases unchanged (the partition's `6_final.odb` has the MD5 sum
`838921e45713485db95ea714c8fcf5cc`, the top's `6_final.def`
`036bd33b2f41d02ba6cd3faafecd3547`).

## Release 1.0

| Item | Value |
|---|---|
| Version | 1.0 |
| Design commit | `7879d33` (RTL, constraints, flow and checks as signed off) |
| Closing run | `make signoff SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1` on that commit, `build/` empty: `runs/signoff_4.rst` |
| `ebc_partition` | SIGNOFF PASS, 28 groups passed (recorded run); release run SIGNOFF PASS, 29 groups |
| `ebc_top` | SIGNOFF PASS, 29 groups passed (recorded run); release run SIGNOFF PASS, 30 groups |
| Locked limits | the run's checkout had none beside it, so each run lists `lock` as not applicable; `signoff lock` on the same commit: LOCK PASS (`runs/signoff_4.rst`) |
| Own checks | every one passed on that run's databases |
| Hand-off | `make handoff` and `make handoff-sims` on that run's databases, both PASS |
| Record | `runs/release_1_0.rst` |

## Targets and results

Every figure is from release 1.0's closing run `signoff_4`
(`runs/signoff_4.rst`) on commit `7879d33`, unless the row names another
run. Its recorded figures are in `runs/signoff.csv`. The routed partition
equals `closure_3`'s byte for byte. The routed top's database differs from
`closure_4b`'s in its checksum only because it carries the absolute paths of
the RTL files and was built in another folder; the same four clock trims and
every figure read from it equal that round's. Release 1.1's partition
figures equal these in its closing run (`runs/release_1_1.rst`). Release
2.0 has no layout figures yet: its bench figures on the RTL are 4,063 cycles
a frame, 12 cycles of latency and 9,756 BIST cycles, and the table is
replaced by its closing runs' figures when they exist.

| Target | Limit | Measured | Where | State |
|---|---|---|---|---|
| Setup, partition, slow corner | 0 ns | +0.168 ns, routed and extracted | partition sign-off (`slack`) | met |
| Hold, partition, every corner and mode | 0 ns | +0.078 ns | partition sign-off (`slack`) | met |
| Slew, capacitance, partition | the Liberty limits | met | partition sign-off (`electrical`) | met |
| Setup, top, every mode | 0 ns | +0.413 ns (func and bist, slow corner) | top sign-off (`slack`) | met |
| Hold, top, every corner and mode | 0 ns | +0.061 ns (shift, fast corner) | top sign-off (`slack`) | met |
| Flat timing across the hierarchy | 0 ns | setup +0.030 ns (func and bist, a partition's reset stage to a `scan_out` bit); hold +0.026 ns (shift, fast) | `make check-flat-timing` | met |
| DRC, LVS, antenna, partition | no marker | clean | partition sign-off | met (main rules; the kit's extra rules are left out in a block of over 10,000 cells) |
| DRC, top | no marker | clean, the kit's extra rules included | top sign-off (`drc`, 16,920 s) | met |
| LVS, antenna, routing, slew, top | no marker, the Liberty limits | clean, met | top sign-off | met |
| Frame of 4,000 voxels | under 4,200 cycles | 4,063 cycles | `+test=workload`, both sign-offs (`bench`, `gatesim`) | met on RTL and both netlists |
| Voxel-to-bit latency | 12 cycles | 12 cycles | `+test=latency` | met on RTL and both netlists |
| March BIST, 20 SRAMs | 10,000 cycles on the routed netlist | 9,754 cycles from the start's Update-DR; 20 of 20 pass; 7 of 7 planted faults caught on the routed netlist | `make bist-handoff`, the top's sign-off (`gatesim`) | met |
| Partition outline and utilization | 1.6:1, 52% | 1,941.60 x 1,213.38 um, 53.7% routed | `make part-check`, partition sign-off | met |
| Die area goals | 2,356,000 um2 partition, 10,470,000 um2 top | 2,355,913 and 10,469,298 um2 (1,941.60 x 1,213.38 and 3,923.04 x 2,668.68 um) | sign-off of each level (`goals`) | met |
| Insertion delay, core_clk | 5.1 ns | 4.226 ns at the slow corner, flat | `make check-insertion-skew` | met |
| Skew, core and each shift phase | 0.8 ns | 0.764 ns on core_clk, 0.686 ns on each shift phase, slow corner | `make check-insertion-skew` | met |
| Static IR drop, per level share | 1.0% partition, 0.6% top | partition 0.115% (1.4 mV); top 0.336% (4.0 mV, VSS) | sign-off of each level (`ir`) | met |
| Static IR drop in shift | same shares | 0.041% partition, 0.213% top | `make check-ir-shift` | met |
| Hold buffers | 10% of cell area | 1.22% of the chip's cell area, 2.37% of the top's | `make check-hold-buffer-area` | met |
| Port-to-port paths | none | none | `make check-port-paths` | met |
| Scan flush and four-state reset | every chain; no X after reset | PASS on RTL and both netlists | `make scan-flush four-state-reset` | met |
| Scan load, capture and unload | responses equal to the zero-delay run | equal at the slow and fast corners' delays, 72 chains, 15,295 flops | `make scan-pattern` | met |
| Cells a partition | 17,500 estimate, 35,000 limit | 26,682 synthesized at 768 edges | partition sign-off | within the limit |
| Key capacity a partition | stated | 480 keys clustered, 810 random (20 of 20 trials) | `model/capacity.py` (not part of the closing run) | stated |

## What is done and what is open

Done: the specification (`doc/`), the reference model and index builder,
the full RTL of both levels, the self-checking testbench with coverage and
mutants in CI, the BIST fault testbench, the constraints of every mode, both
levels from synthesis through scan stitching, clock tree, routing, repair on
the extraction, GDS and hand-off views (`make handoff`), the hand-off
simulations (`make handoff-sims`), the project's own checks
(`doc/checks.rst`, `tb/README.rst`), each with a bad-input target that fails
it, and both levels signed off in one `make signoff` from an empty build
folder (`runs/signoff_4.rst`), with each level's release run. For release
1.1: the partition's metal-only ECO and its sign-off configurations of both
levels, the stricter antenna check of both levels, and the hand-off views
with the derates and the full clock tree (`runs/eco1.rst`,
`runs/handoff_2.rst`).

Open for release 2.0: its layout of both levels from RTL, the partition's
release package 2.0, both closing runs, and with them the measurements that
release 2.0 changes (the functional IR drop over the sustained frame and the
hold-buffer area with every hold cell counted). The top's closing run needs
over 6 hours here, most of it the kit's latch-up deck `LU.c`/`LU.c1`, which
no run on this chip has yet finished (`runs/release_1_1.rst`). Release 1.1's
top is not signed off either: its closing run failed `equiv` `registers` on
the scan flops and its DRC had no verdict. The release store is not
committed: if the machine is replaced, `make signoff-partition` must write it
again first, about 3 hours
here. No sign-off check and no own check of release 1.0 is open. What a
user should know, each with its record:

- Release 1.0's hand-off Liberty views carry no on-chip variation derates
  (input setup read up to 0.41 ns and hold up to 0.26 ns too well with
  them), and its top view gives the clock tree arcs of `core_clk` without
  the trees inside the partitions. Release 1.1's views fix both
  (`runs/handoff_2.rst`), and move every port group of the top's views by
  its measured residual and a guard of 0.015 ns, so that no group reads
  better than flat timing with the derates at any corner, in `func`, `bist`
  and `shift`; `make handoff` fails a group that does (`runs/handoff_3.rst`,
  `doc/integration.rst`). Output hold needs each view's min companion
  (`read_liberty -min`), and the figures hold for the `sg13g2_buf_4` drivers
  and 20 fF loads that sign-off assumes: with `sg13g2_buf_2` drivers the
  AXI4-Lite input setup reads up to 0.052 ns better than flat. The
  partition's hand-off views are not moved or compared with flat timing.
- The kit's extra DRC rules run at the top but not at the partition, which
  has over 10,000 cells (sign-off's own rule), and the top's check cuts each
  partition's shapes 3.5 um inside its outline, so the partition's interior
  has the main rules only.
- Flat setup holds +0.030 ns, on a partition's reset stage through a hold
  delay cell to a `scan_out` bit, which func mode times against its
  3.472 ns budget.
- Two mutants survive at each level's sign-off, each shown to be visible
  only at a partition's own ports under conditions the top never makes
  (`tb/README.rst`, section "Coverage and mutants").
- A stricter reading of the kit's antenna deck, which counts a diffusion
  only from the layer at which the wires join it, finds two SRAM inputs in
  each partition of release 1.0 over the cumulative ratio of 200 (225.1 and
  204.9). The kit's deck and OpenROAD's check pass them. Release 1.1's ECO
  fixed both (`runs/eco1.rst`). `make check-antenna-part
  check-antenna-top` hold every level to 200, and release 2.0's partition
  and chip, laid out again with no ECO, pass (`runs/release_2_0.rst`).
- A reset pulse shorter than the specified minimum passes through the reset
  synchronizers in the probe runs; no bench run applies one
  (`tb/README.rst`).
- A whole `make signoff` took 6.0 hours for release 1.0 (`signoff_4`:
  partition flow 60 minutes, top flow 20, the top's whole run 4 hours
  42 minutes), most of it two of the kit's extra DRC decks on one core
  each. On the machines of the later records the partition's flow takes
  about two hours, at the same thread counts and without oversubscribed
  cores, so the two closing runs apart are what fits a working session
  (`runs/release_1_1.rst`, section *Machine time and cores*).

## Building and testing

The tools needed are those installed on the build machine: Yosys,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, KLayout,
Python 3 with pytest, the IHP SG13G2 PDK in `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off and the only judge of it. Where the
command itself is at fault, the item stays open in `signoff/pending` as a
row whose reason starts with `tool:`, and the smallest own check stands in.
`signoff/pending` is empty. In release 1.1, whole runs of the top failed
sign-off's `equiv` `registers` on the scan flops, whose scan enable is a
register; the top's configuration now holds their `SCE` pins at 0 as
`[[inserted]]` allows, and `make check-equiv-top` runs beside it in the
top's closing run until a whole run has passed the item (`doc/checks.rst`).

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

The design is signed off level by level, as a hard macro is. Each level
has a closing run from a clean checkout beside the locked limits and an
empty build folder:

    make signoff-partition SIGNOFF_ARGS=--record   # about 2 to 3 hours
    make signoff-top SIGNOFF_ARGS=--record         # over 6 hours, most of it the top's DRC

`make signoff-partition` (`scripts/signoff_partition.sh`) builds the
partition from RTL to GDS, writes the top's views of it, and then runs side
by side the partition's recorded and release runs of
`signoff/ebc_partition.toml`, the floorplan and scan check and the stricter
antenna reading (with a planted unprotected gate as its bad input). It ends
by writing the partition's release package (`make release-partition`) and
holding it to the committed one, and by `make release-fault`. A release's
first package has no committed manifest: `PACK_FIRST=1` writes it, for you
to commit.

The package (`release/ebc_partition/2.0/`) holds what the top reads of the
partition. Its views (LEF and the Liberty view of each corner, valid in
every mode) and the reports of the recorded and release runs are committed,
with `MANIFEST.tsv`, which lists every file with its size, MD5 sum, the
make target that wrote it and the commit. The databases, netlists, GDS and
parasitics are not committed: they stay in the release store
(`RELEASE_STORE`, by default `/var/cache/ebc/release`), and the manifest
holds them by their MD5 sums. The partition's configuration holds the
committed views to the ones its run builds (`[[rebuilt]]`), and the
package's comparison holds every stored file to its content digest (GDS
header times and SPEF dates left out), so a build that drifts from the
package fails the partition's closing run.

`make signoff-top` (`scripts/signoff_top.sh`) runs no partition flow. It
restores the partition's package into `build/` by its MD5 sums, runs the
top's flow from RTL to the chip's GDS, checks that the partition's views it
wrote equal the package's, and starts the top's recorded and release runs
of `signoff/ebc_top.toml` at once, since their DRC is the long pole. The
top's `[[macro]]` names the partition's release report, which the `levels`
check reads. Beside them run `make handoff`, the stricter antenna reading of
the chip (with its planted bad input), and the top's extraction alone
(`signoff run --only parasitics`, which writes the same netlist and SPEF as
the whole run), followed by the own checks on it (flat timing, insertion and
skew, hold-buffer area, shift-mode IR drop, port-to-port paths, the
register equivalence beside sign-off's, with its bad inputs, scan flush and
four-state reset) and the hand-off simulations (`make handoff-sims`). If the
store has been lost with the machine, `make signoff-partition` writes it
again.

`make signoff` (`scripts/signoff_all.sh`) runs both in order, for a
machine that has the time. Every
script writes each step's start, end and wall time to
`build/signoff_steps/LEVEL/steps.txt` and ends with `N passed, N failed`.
The thread counts are pinned: the partition's flow uses 5 threads (6 in
routing), its recorded run 4 cores and its release run 2, the top's
recorded and release runs 4 each, `make handoff` 3 sessions and the
antenna reading 2 threads. `signoff` refuses `--release` with `--record`,
so each release run goes in a folder of its own (`build/signoff/release_*`).

`build/` is meant to be a link to a cache folder; everything in it is made
again from the committed files.

## Documents

- `doc/specification.rst`: the design, its sizes and budgets with their
  arithmetic, floorplan and clocking.
- `doc/interface.rst`: every port, format and register, with the outcome
  wherever requests meet.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: findings R1 to R24 and the runs that cover them.
- `runs/README.rst`: the table of runs and a record of each.
- `tb/README.rst`: the testbench runs.
