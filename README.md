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
the RTL at both levels and lays both levels out again from RTL. Its
partition is signed off in its closing run. Its top's recorded run passed
sign-off, DRC with the kit's extra rules included, but the top is not
signed off: flat timing across the hierarchy misses by 0.090 ns inside the
partitions, and the top's release run failed `record` against the figures
of release 1.1 (`runs/release_2_0.rst`). Release 2.1 is release 2.0 with
the partition repaired to a setup margin, which meets flat timing. Release
2.1 is signed off: its two closing runs, from clean checkouts beside the
locked limits, ended SIGNOFF PASS at both levels in the recorded and the
release runs, and every one of the project's own checks passed
(`runs/release_2_1.rst`).

![Routed top: four partitions around the spine, north and south port wires on TopMetal1 over the partitions, TopMetal2 supply straps across the die](runs/pictures/ebc_top_route.png)

## Release 2.1

| Item | Value |
|---|---|
| Version | 2.1, signed off at both levels |
| Change | release 2.0 with the partition's repair stage sizing setup to a margin of 0.15 ns (`flow/partition/eco.tcl`): four cells sized up and four pin swaps |
| `ebc_partition` | `make signoff-partition SIGNOFF_ARGS=--record` on commit `26325f1` from a clean checkout beside the locked limits: 9 steps of 9 passed in 1 h 26 min; the flow rebuilt package 2.1's `6_final.odb` byte for byte; recorded run SIGNOFF PASS, 30 groups (setup +0.194 ns, hold +0.064 ns, static IR drop 0.081% at 51.44 mW over the sustained frame); release run SIGNOFF PASS, 31 groups; package comparison PASS, 14 files; stricter antenna reading PASS |
| Release package | `release/ebc_partition/2.1/`, as the closing run wrote it; `make release-fault` PASS |
| `ebc_top` | `make signoff-top SIGNOFF_ARGS=--record` on commit `26325f1` from a clean checkout beside the locked limits: 22 steps of 22 passed in 3 h 25 min; recorded run SIGNOFF PASS, 30 groups (setup +0.542 ns, hold +0.049 ns, static IR drop 0.341% at 219.9 mW over the sustained frame, DRC with the kit's extra rules clean in 11,388 s, `equiv` 881 of 881 registers); release run SIGNOFF PASS, 31 groups, `record` included; every own check PASS (flat timing +0.014 ns setup, +0.015 ns hold), the stricter antenna reading, `make check-latchup-top`, `make handoff` and `make handoff-sims` PASS |
| Record | `runs/release_2_1.rst` |

## Release 2.0

| Item | Value |
|---|---|
| Version | 2.0; partition signed off, top not |
| Change | four RTL mends, each with a bench run that fails before it: `index_valid` after `cfg_rst_n` in a load session (`load_reset`), the W1C edge of `STATUS` (`w1c_race`), the BIST request during a running BIST (`bist_static`), and the scatter-merge's set-port order for lists spread over the four groups (`spread_list`); functional power taken over the workload's sustained frame; the hold-buffer check counts every hold cell that the flow inserts |
| RTL checks | `signoff run signoff/ebc_top.toml --only lock,design,bench,mutants,coverage`: every item passed, frame 4,063 cycles, latency 12 cycles, BIST 9,756 cycles |
| Layout | both levels from RTL by the main flows, no ECO: the partition's flow in 87 minutes, the top's in 22 |
| `ebc_partition` | `make signoff-partition SIGNOFF_ARGS=--record` on commit `54c4344` from a clean checkout beside the locked limits: 9 steps of 9 passed in 1 h 58 min; the flow rebuilt package 2.0's `6_final.odb` byte for byte; recorded run SIGNOFF PASS, 30 groups (setup +0.033 ns, hold +0.063 ns, static IR drop 0.081% at 51.44 mW over the sustained frame); release run SIGNOFF PASS, 31 groups; package comparison PASS, 14 files; stricter antenna reading PASS |
| `ebc_top` | `make signoff-top SIGNOFF_ARGS=--record` on commit `87c82f3` from a clean checkout beside the locked limits, 3 h 57 min: recorded run SIGNOFF PASS, 30 groups (setup +0.613 ns, hold +0.060 ns, static IR drop 0.342% at 219.9 mW, DRC with the kit's extra rules in 13,091 s, `equiv` 881 of 881 registers in a whole run); release run SIGNOFF FAIL on `record` alone, which compared with release 1.1's recorded figures; own checks: flat timing FAIL (setup -0.090 ns inside the partitions), `make scan-pattern` FAIL on a fault of the check (mended in `919ac2d`), every other own check, the stricter antenna reading, `make handoff` and the BIST hand-off simulations PASS; 17 of 20 steps passed |
| Record | `runs/release_2_0.rst` |

Release 1.1's ECO (`eco/eco1.mk`, `eco/eco1_partition.tcl`) and its
configurations (`signoff/ebc_partition_eco1.toml`,
`signoff/ebc_top_eco1.toml`) stay in the tree outside the build and CI. They
run at commit `98e7949`, where `make signoff-partition` and
`make signoff-top` build and judge release 1.1. Release 1.0 is built by its
own commit, `7879d33`, with `make signoff`. Release 2.0 is built and judged
at commit `87c82f3`, the last that holds `PART_RELEASE` at 2.0.

## Release 1.1

| Item | Value |
|---|---|
| Version | 1.1, partition signed off; the top is not: its closing run was stopped in its DRC's latch-up deck and failed one item that the command misjudges (`signoff/pending`) |
| Change | metal-only ECO of release 1.0's routed partition (`eco/eco1_partition.tcl`, `runs/eco1.rst`); hand-off views with the insertion of every sink and the 5% derates folded in, and every port group moved so that none reads better than flat timing (`doc/integration.rst`, `runs/handoff_3.rst`) |
| Sign-off | by level: `make signoff-partition`, then `make signoff-top` on the partition's release package (`runs/release_1_1.rst`) |
| `ebc_partition` | `signoff/ebc_partition_eco1.toml` in `make signoff-partition` from a clean checkout beside the locked limits: recorded run SIGNOFF PASS, 31 groups (setup +0.168 ns, hold +0.078 ns, `lock`, `rebuilt` and `[frozen]` included); release run SIGNOFF PASS, 32 groups; stricter antenna reading, floorplan check and package comparison PASS; 2 h 52 min |
| Release package | `release/ebc_partition/1.1/`: LEF, Liberty of each corner, both runs' reports and the manifest; databases, netlists, GDS and parasitics in the release store, held by MD5 sum |
| `ebc_top` | `signoff/ebc_top_eco1.toml` in `make signoff-top` from a clean checkout beside the locked limits, on the partition's package and release 1.0's routed top: recorded and release runs SIGNOFF FAIL, 29 and 30 groups passed (setup +0.413 ns, hold +0.061 ns, `lock`, `levels`, `frozen` and `goals` included); `drc` ERROR, its deck `LU.c`/`LU.c1` stopped after 5 h 24 min with no verdict (every other deck clean but the two known `M3.d` markers); `equiv` `registers` (803 scan flops) failed, passed 887 of 887 on the same netlists in 14 shorter runs and was a `tool:` row; `make check-equiv-top` proves all 875 registers; every own check, antenna, `make handoff` and `make handoff-sims` PASS; stopped at 5 h 41 min |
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

The figures of release 2.0 are from its two closing runs (`runs/release_2_0.rst`):
the partition's on commit `54c4344`, the top's on `87c82f3`. Those of
release 2.1 are from its two closing runs, both on commit `26325f1`
(`runs/release_2_1.rst`). The recorded figures of both levels are in
`runs/signoff.csv`. Release 1.0's figures are in `runs/signoff_4.rst`.

| Target | Limit | Release 2.0 (closing runs) | Release 2.1 (closing runs) | Where |
|---|---|---|---|---|
| Setup, partition, slow corner | 0 ns | +0.033 ns, met | +0.194 ns, met | partition sign-off (`slack`) |
| Hold, partition, every corner and mode | 0 ns | +0.063 ns, met | +0.064 ns, met | partition sign-off (`slack`) |
| DRC, LVS, antenna, partition | no marker | clean, met (main rules; the kit's extra rules are left out in a block of over 10,000 cells) | clean, met | partition sign-off |
| Setup, top, every mode | 0 ns | +0.613 ns, met | +0.542 ns, met | top sign-off (`slack`) |
| Hold, top, every corner and mode | 0 ns | +0.060 ns, met | +0.049 ns, met | top sign-off (`slack`) |
| Flat timing across the hierarchy | 0 ns | setup -0.090 ns on 12 endpoints inside the partitions (func and bist, slow), **missed**; hold +0.024 ns | setup +0.014 ns, hold +0.015 ns (shift, fast), met | `make check-flat-timing` |
| DRC, top | no marker | clean, the kit's extra rules included (13,091 s), met; `make check-latchup-top`: no marker in 70 windows | clean, the kit's extra rules included (11,388 s), met; `make check-latchup-top`: no marker in 70 windows | top sign-off (`drc`), `make check-latchup-top` |
| LVS, antenna, routing, slew, top | no marker, the Liberty limits | clean, met | clean, met | top sign-off |
| Stricter antenna reading | no gate over 200 | none over 200 at either level | none over 200 at either level | `make check-antenna-part check-antenna-top` |
| Frame of 4,000 voxels | under 4,200 cycles | 4,063 cycles | 4,063 cycles | `+test=workload`, sign-off (`bench`, `gatesim`) |
| Voxel-to-bit latency | 12 cycles | 12 cycles | 12 cycles | `+test=latency`, sign-off |
| Long lists, the interface specification's rate | lists of consecutive edges: last bit by edge 7 + max(ceil(n / 4), ceil(g / 2)) + 3; every list: no earlier than 7 + max(ceil(n / 4), ceil(g / 2)), read out whole | not measured | consecutive edges within 3 edges of the bound, met (`spread_list`); every list no earlier than the bound and read out whole, met (`make shuffled-list` on release 2.1's RTL: 12 lists, 4 to 41 edges after the bound) | `+test=spread_list`, `make shuffled-list` (`runs/scatter_rate.rst`) |
| March BIST, 20 SRAMs | 10,000 cycles on the routed netlist | 9,756 cycles on RTL; `make bist-handoff` PASS on the routed netlists | `make bist-handoff` PASS | `make handoff-sims` |
| Scan load, capture and unload | responses equal to the zero-delay runs' | **failed** in the closing run, a fault of the check (mended in `919ac2d`); the mended check passes on the closing run's netlists | passed at both corners | `make scan-pattern` |
| Die area goals | 2,356,000 um2 partition, 10,470,000 um2 top | 2,355,913 and 10,469,298 um2 | the same | sign-off (`goals`) |
| Insertion delay, core_clk | 5.1 ns | 3.912 ns, slow, flat | 4.014 ns, met | `make check-insertion-skew` |
| Skew, core and each shift phase | 0.8 ns | 0.585 ns on core_clk, 0.531 to 0.585 ns on the shift phases | 0.615 ns on core_clk, 0.571 to 0.603 ns on the shift phases, met | `make check-insertion-skew` |
| Static IR drop, per level share | 1.0% partition, 0.6% top, at the sustained workload's power | partition 0.081% at 51.44 mW; top 0.342% at 219.9 mW | partition 0.081% at 51.44 mW; top 0.341% at 219.9 mW | sign-off of each level (`ir`) |
| Static IR drop in shift | same shares | 0.036% partition, 0.203% top | 0.036% partition, 0.201% top | `make check-ir-shift` |
| Hold buffers | 10% of cell area | 1.29% of the chip, 1.24% of the partition, 2.04% of the top | 1.32% of the chip, 1.22%, 2.67% | `make check-hold-buffer-area` |
| Port-to-port paths | none | none | none | `make check-port-paths` |
| Scan flush and four-state reset | every chain; no X after reset | PASS | PASS | `make scan-flush four-state-reset` |
| Cells a partition | 17,500 estimate, 35,000 limit | 26,564 synthesized | 26,564 | partition sign-off |

## What is done and what is open

Done: the specification (`doc/`), the reference model and index builder,
the full RTL of both levels, the self-checking testbench with coverage and
mutants in CI, the BIST fault testbench, the constraints of every mode, both
levels from synthesis through scan stitching, clock tree, routing, repair on
the extraction, GDS and hand-off views (`make handoff`), the hand-off
simulations (`make handoff-sims`), the project's own checks
(`doc/checks.rst`, `tb/README.rst`), each with a bad-input target that fails
it. Release 1.0 was signed off in one `make signoff` from an empty build
folder (`runs/signoff_4.rst`), and release 2.1, the current one, in its two
closing runs (`runs/release_2_1.rst`). For release 1.1: the partition's
metal-only ECO and its sign-off configurations of both levels, the stricter
antenna check of both levels, and the hand-off views with the derates and
the full clock tree (`runs/eco1.rst`, `runs/handoff_2.rst`).

The store holds package 2.1 on this machine only; if the machine is
replaced, `make signoff-partition` writes it again (about 1.5 hours here)
before `make signoff-top` (about 3.5 hours). Releases 1.1 and 2.0 are not
signed off at the top. What a user should know, each with its record:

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
- Lists whose words hold their IDs unevenly over the edge groups are set
  at about one word a cycle: in `make shuffled-list`, release 2.1's
  shuffled 768-edge list sets its last bit at edge 143, 40 edges after the
  bound of 103 (`runs/scatter_rate.rst`).
- The kit's extra DRC rules run at the top but not at the partition, which
  has over 10,000 cells (sign-off's own rule), and the top's check cuts each
  partition's shapes 3.5 um inside its outline, so the partition's interior
  has the main rules only.
- Flat timing reads the partition's own paths 0.12 to 0.2 ns worse than
  the partition's sign-off (release 2.0: -0.090 against +0.033 ns; release
  2.1: +0.014 ns on a path that the partition's sign-off gives +0.229 ns).
  The flat check reads the kit's standard-cell Liberty (revision 0.1.4),
  and sign-off and the flow read the flow platform's copy (revision 0.1.3),
  whose input pins have one capacitance where 0.1.4 gives a range and which
  has older tables for 12 cells (`runs/flat_gap.rst`). The chip is held to
  0.1.4 by flat timing only. Release 2.1's flat setup margin is 0.014 ns
  and its flat hold margin 0.015 ns (shift, fast).
- The SRAMs are clocked and enabled while the chains shift
  (`rtl/ebc_sram_512x64.v` leaves `A_MEN`, `A_BIST_MEN` and `A_BIST_EN`
  ungated in shift), so the first pattern's SRAM read registers depend on
  the state at power-up, and the SRAMs switch during shift. `make
  scan-pattern` leaves such bits out. The shift IR-drop run counts that
  switching: in `make check-ir-shift` on release 2.1's partition, the five
  SRAMs draw 9.20 mW of the 28.77 mW in shift (the power stage's
  `instances.tsv`).
- `make check-latchup-top`, a reading of the kit's latch-up rules in
  windows, is exact at its windows' top and bottom edges but not proven
  exact where a window's side cuts a row's tie strip (`doc/checks.rst`).
  Sign-off's DRC reads the whole die.
- Two mutants survive at each level's sign-off, each shown to be visible
  only at a partition's own ports under conditions the top never makes
  (`tb/README.rst`, section "Coverage and mutants").
- A stricter reading of the kit's antenna deck, which counts a diffusion
  only from the layer at which the wires join it, finds two SRAM inputs in
  each partition of release 1.0 over the cumulative ratio of 200 (225.1 and
  204.9). The kit's deck and OpenROAD's check pass them. Release 1.1's ECO
  fixed both (`runs/eco1.rst`). `make check-antenna-part
  check-antenna-top` hold every level to 200, and release 2.0's partition
  and chip, laid out again with no ECO, pass in their closing runs
  (`runs/release_2_0.rst`).
- A reset pulse shorter than the specified minimum passes through the reset
  synchronizers in the probe runs; no bench run applies one
  (`tb/README.rst`).
- A whole `make signoff` took 6.0 hours for release 1.0 (`signoff_4`),
  most of it two of the kit's extra DRC decks on one core each. Release
  2.0's partition closing run took 1 h 58 min, and its top's closing run
  3 h 57 min, most of it the latch-up deck (12,399 s).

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
`[[inserted]]` allows, and release 2.0's recorded whole run passed the item.
`make check-equiv-top` still runs beside it in the top's closing run
(`doc/checks.rst`).

The test command, which CI runs through `.ci/run`, is:

    make ci

It regenerates the model's cases and compares them, runs the model's tests,
runs `signoff run signoff/ebc_top.toml --only lock,design,bench,mutants,coverage`,
runs the bench again with the clock and reset probes bound into the RTL
(`tb/checks/probe_runs.sh`), runs `shuffled_list` alone and on its bad
input (`make shuffled-list shuffled-list-bad`), runs the BIST fault testbench, takes the partition through global placement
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

    make signoff-partition SIGNOFF_ARGS=--record   # about 2 hours
    make signoff-top SIGNOFF_ARGS=--record         # about 4 hours, most of it the top's DRC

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
restores the partition's package into `build/` by its MD5 sums, puts the
package's views where the top's flow reads them (`make top-views-restore`),
runs the top's flow from RTL to the chip's GDS, checks that the views are
still the package's, and starts the top's recorded and release runs
of `signoff/ebc_top.toml` at once, since their DRC is the long pole. The
top's `[[macro]]` names the partition's release report, which the `levels`
check reads. Beside them run `make handoff`, the stricter antenna reading of
the chip (with its planted bad input), and the top's extraction alone
(`signoff run --only parasitics`, which writes the same netlist and SPEF as
the whole run), followed by the own checks on it (flat timing, insertion and
skew, hold-buffer area, shift-mode IR drop, port-to-port paths, the
register equivalence beside sign-off's, with its bad inputs, scan flush and
four-state reset) and the hand-off simulations (`make handoff-sims`), and
after `make handoff` the latch-up rules in windows with their bad input. If the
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
