# Penkridge-VTX

Penkridge-VTX is the vertex-fit trigger engine of a water Cherenkov
detector's trigger ASIC, one hard block in IHP SG13G2 at 120 MHz. It takes
hits from the event builder on a 32-bit valid/ready stream, histograms the
residual time of every hit against 32 candidate vertices, and returns the
best vertex, its 10-ns peak and its time as a two-word trigger primitive.
The top level `vtx_top` holds the stream decoder, a 48-entry hit FIFO, the
broadcast spine, the merge and a test access port. Four hardened
partitions `vtx_part` each serve eight vertices with one 512x64 time table
and four 256x32 two-port histogram banks, 20 SRAM macros in all.

The released block is release 1.0, commit f7c9a6b. Its clean build
passes the sign-off command at both levels: the partition `vtx_part`
gives SIGNOFF PASS with 30 checks (run `part-signoff-9`) and the top
`vtx_top` SIGNOFF PASS with 31 checks (run `top-signoff-8`), and
`signoff run --release` passes at both levels (`part-release-3`,
`top-release-3`). Release 1.0 is **not signed off**, because flat timing
across both levels misses the boundary skew budget in all nine mode and
corner runs, 0.30 ns against 0.150 ns.

The main branch after it holds a fourth clock plan, in which both sides
of every boundary pair are built of clock cells that scale alike
between the corners, with clock steps in the top's ECO that judge each
top edge register against the partitions, and `scan_en` timed in
`shift`. Its latest build (commit f02583a, runs `part-route-22` and
`top-route-20`, from synthesis but not from a clean checkout) gives
SIGNOFF PASS at both levels (`part-signoff-13`, `top-signoff-11`) and
passes flat timing in all nine mode and corner runs, with a boundary
skew of at most 0.113 ns. Release 1.1 is not made yet: it needs that
build repeated from a clean checkout with `make signoff`, `make handoff`
and the release bars. The figures of the table below are those of
release 1.0, from `make signoff` and `make handoff` in a clean checkout
of f7c9a6b (runs `part-route-11` and `top-route-14`, judged by
`part-signoff-9` and `top-signoff-8`; `runs/release_1.rst`). Those of
the build of f02583a are in the section on it below.

![Routed top level of release 1.0 (top-route-14) from its merged GDS: the top's logic strip (teal) along the north edge above the four partitions (blue outlines), each with its five SRAMs (orange) on the west side between bands of logic (green) and filler cells (grey); the supply straps are not drawn](runs/pictures/vtx_top_routed.png)

## RTL freeze and outlines

The RTL was frozen at commit 0c24076. Two changes followed with their
reasons: the SRAM enables are held off while `scan_en` is high (design
review finding E7), and the decoder's state keeps its own code, so that
synthesis no longer kept an unnamed copy beside a one-hot recoding. The
outlines, fixed at the freeze, are those of the Penkridge-VTX
specification (sections 1 and 7):

| Level | Die (um) | Core (um) |
|---|---|---|
| `vtx_part` | 900.00 x 1,096.20 | 898.08 x 1,088.64, from (0.96, 3.78) |
| `vtx_top` | 3,750.24 x 1,262.52 | 3,742.56 x 1,258.74, from (3.84, 0) |

## Targets and results

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Throughput, mean hit interval in a window | at most 2.0 cycles | 1.818 cycles | `top-signoff-8` bench `workload` | met |
| Latency margin against 2N + 280 | at least 0 cycles | 5 cycles | `top-signoff-8` bench `workload` | met |
| Bench runs on the RTL and the final netlists | all pass | 14 of 14 bench items, 20 of 20 gate-level items | `top-signoff-8` | met |
| Line and branch coverage | 90% each | 99.0% and 98.1% | `top-signoff-8` | met |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `top-signoff-8` | met |
| Full sign-off of the partition | SIGNOFF PASS | SIGNOFF PASS, 30 checks; `--release` PASS | `part-signoff-9`, `part-release-3` | met |
| Partition setup and hold, extracted | at least 0 ns | +0.422 ns (slow), +0.039 ns (fast) | `part-signoff-9` | met |
| Partition DRC, LVS, antennas, router violations | none | none | `part-signoff-9` | met |
| Partition static drop at the workload | 0.56% | 0.090% | `part-signoff-9` | met |
| Partition boundary registers, spread | 60 ps | 24 ps (slow), 17 ps (fast) | `part-route-11` views | met |
| Partition utilization, final | at most 70% | 64.8% | `make vtx_part-check-final` | met |
| Full sign-off of the top | SIGNOFF PASS | SIGNOFF PASS, 31 checks; `--release` PASS | `top-signoff-8`, `top-release-3` | met |
| Top detailed route and ECO | 0 violations | 0; the route stage took 8 min 17 s on eight threads, of which the ECO, resizing 1 cell and rerouting 2 nets, took 84 s | `top-route-14` | met |
| Top setup, extracted, slow corner | at least 0 ns | +0.054 ns | `top-signoff-8` | met |
| Top hold, extracted | at least 0 ns | +0.116 ns (slow), +0.069 ns (typ), +0.036 ns (fast) | `top-signoff-8` | met |
| Top recovery of `rst_n` | at least 0 ns | met | `top-signoff-8` | met |
| Top slew, capacitance, fanout | within the limits | none over | `top-signoff-8` | met |
| Top clock slew at typ | at most 150 ps | 114.9 ps, no clock pin over | `top-signoff-8` | met |
| Top DRC and LVS | none | none (the partitions as signed-off blocks) | `top-signoff-8` | met |
| Top structure, equivalence, RTL comparison | pass | pass, scan ports rewired only at `scan_out` | `top-signoff-8` | met |
| Top static drop at the workload | 1.04% | 0.554%, with the partitions' 4 x 50.60 mW (210.79 mW in all) | `top-signoff-8` | met |
| Top utilization, final | at most 70% | 64.4% | `make vtx_top-check-final` | met |
| Scan chains at the top, final database | 8, equal within 2% | 1,086 to 1,088 flops, 0.18% | `make vtx_top-check-final` | met |
| Scan shift through every chain, final netlists | pass, no SRAM enable in shift | pass: 8 chains of 1,086 to 1,088 flops, 108 SRAM enables held low | `make check-sim` | met |
| MBIST of all 20 macros through the TAP, final netlists | pass | pass: 20 fail bits clear after 6,084 cycles | `make check-sim` | met |
| Four-state reset, control outputs known | pass | pass on the RTL and the final netlists | `make check-sim` | met |
| Flat timing of both levels, 3 modes x 3 corners | all pass | 9 of 9 fail on boundary skew alone: -0.268 ns (slow), -0.301 ns (typ), -0.299 ns (fast); setup and hold met | `make check-power` | open |
| Top clock balance against the boundary registers | within 150 ps | 0.108 ns (slow), 0.065 ns (fast) | `make vtx_top-balance` | met |
| Static drop of both levels at 1.25 times the workload | 2% | 0.80% | `make check-power` | met |
| Current density, every supply wire and via, at 1.25 times | 60% of the LEF limit | 48% of that (top), 52% (partition) | `make check-power` | met |
| Clock trunks, rule and average current | double width and spacing | met on all 10 trunk nets | `make check-power` | met |
| Antennas with a diode counted only once joined | ratio at most 220 of the kit's 200, as the sign-off's closing notes accept | one gate of the partition at 201.25, listed at each level | `make check-antenna` | met |
| Pin order, edges and supply taps | as specified | 69 north pins in order, 23 west, 5 taps a rail | `make check-pins` | met |
| Channels between partitions | at most 35 um | 34.08 um | `top-place-ci` | met |
| Size: cells synthesized, placed, final (without fill), and macros | 13,000 a partition, 12,000 at the top, 64,000 placed in all (estimate); 20 macros | partition 10,856, 13,996, 15,850; top 8,295, 11,147, 14,000; block 51,719, 67,131, 77,400; 20 macros | `make cell-count` on `part-route-11`, `top-route-14` | 5% over the estimate placed and 21% final; the specification's size section gives the corrected size |

## The build of commit f02583a

The partition's hold repair now keeps off the nets into its clock gate
enables and its scan chains start on edge registers
(`runs/vtx_part/gate_enables.rst`), and the top's ECO has clock steps
against the routed spread of its edge registers and delay cells ahead
of capture registers that miss setup (specification, section 9.3;
`runs/vtx_top/boundary_skew.rst`, section 8). Both levels were built
from synthesis with an empty build folder, in the working checkout and
not a clean one. The top's route stage was run again from the global
route of the build of 1403a19, whose flow differs only in the ECO. The
figures that differ from release 1.0 are given below, with those of the
clean build of 882cf7c.

| Figure | Limit | Release 1.0 | Build of 882cf7c | Build of f02583a | Run (f02583a) |
|---|---|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | PASS, 30 checks | FAIL, 27 passed | PASS, 29 checks | `part-signoff-13` |
| Partition setup at slow | at least 0 ns | +0.422 ns | -0.119 ns | +0.539 ns | `part-signoff-13` |
| Partition hold at fast | at least 0 ns | +0.039 ns | +0.111 ns | +0.003 ns | `part-signoff-13` |
| Partition port skew at slow | at most 0.5 ns | 0.353 ns | 0.578 ns | 0.169 ns | `part-signoff-13` |
| Partition edge registers after `clk`, slow and fast | | 2.119, 1.050 ns | 2.105, 0.913 ns | 2.098, 0.912 ns | `part-route-22` views |
| Top sign-off | SIGNOFF PASS | PASS, 31 checks | FAIL, 29 passed | PASS, 30 checks | `top-signoff-11` |
| Top setup at slow, after the ECO | at least 0 ns | +0.054 ns | +0.012 ns | +0.056 ns (-0.036 ns before it) | `top-signoff-11` |
| Top hold, slow, typ, fast | at least 0 ns | +0.116, +0.069, +0.036 ns | +0.115, +0.065, +0.027 ns | +0.146, +0.087, +0.033 ns | `top-signoff-11` |
| Top static drop, power | 1.04% | 0.554%, 210.79 mW | 0.559%, 212.43 mW | 0.559%, 212.68 mW | `top-signoff-11` |
| Top clock slew at typ | at most 150 ps | 114.9 ps | not listed here | 112.9 ps | `top-signoff-11` |
| `shift` with `scan_en` free, top setup at slow | at least 0 ns | not timed | +1.249 ns | +2.256 ns | `top-signoff-11` |
| Flat timing, boundary skew at slow, typ, fast | 150 ps | -0.268, -0.301, -0.299 ns | 0.168, -0.094, -0.118 ns | 0.110, 0.089, -0.113 ns | `make check-flat` |
| Flat timing, runs passing | 9 of 9 | 0 of 9 | 6 of 9 | 9 of 9 | `make check-flat` |
| Clock balance, slow and fast (at each corner's capacitance) | 150 ps | not measured so | not measured so | 0.042, 0.070 ns | `make vtx_top-balance` |

The project's own checks on the same build (`make signoff-checks`)
pass. Flat timing passes in all nine runs.
Scan shift passes through all 8 chains (1,083 to 1,091 flops, 108 macro
enables held low), MBIST of the 20 macros through the TAP (6,084
cycles), the four-state reset on the RTL and the netlist, the total drop
of both levels (0.81% of 2%), current density (57% of the derated limit
in the partition, 42% at the top) and the clock trunks. The stricter
antenna check lists no item at either level, the pin order, edges and
taps pass, and the final utilization (65.9% and 65.4%) and chain targets
are met. The DRC marker check failed on one Metal2 minimum-area marker
(M2.d, a pad of 0.21 x 0.29 um) that the sign-off's DRC item passed. It
lies inside partition `u_part1`, not in the strip as first recorded, and
the kit's full DRC on a window of the whole top GDS does not repeat it:
in the whole layout the pad ends a Metal2 wire, which the layout that
the sign-off's DRC of the top reads leaves out. The check now gives such
a marker that second look, and passes on this build
(`runs/vtx_top/drc_3.rst`).

## Closed and open

Closed at this commit (f02583a and the records after it):

- specification, interface specification, design review table and
  integration notes in `doc/`, with the size section and the pair
  budget of the boundary skew;
- the reference model (`model/`) and the self-checking bench (`tb/`);
- the RTL of both levels at full size, with `LANES` = 8;
- constraints by level and mode (`constraints/`), with `scan_en` free in
  `shift` at 40% of the cycle, timed and met at both levels;
- the flow of both levels to GDS (`flow/`), with scan, the partition's
  views one corner a session, the top's abstract and timing views, and
  the fourth clock plan with the ECO's clock steps;
- both levels of the build of f02583a, which give SIGNOFF PASS with 29
  and 30 checks (`part-signoff-13`, `top-signoff-11`, recording runs
  whose figures are in `runs/signoff.csv`);
- flat timing of both levels, which passes in all nine mode and corner
  runs, with the boundary skew within 150 ps;
- release 1.0 (commit f7c9a6b), built from a clean checkout, with its
  hand-off and the release bars of both levels (`runs/release_1.rst`);
- the project's own checks (`signoff/checks/`, `flow/common/`), each
  shown failing on a bad input;
- CI: function checks and mutants, the partition flow through placement
  with its gate, the top through placement, the target checks and their
  failing demonstrations, and the early sign-off of both levels.

Open (`signoff/pending` holds no row):

- release 1.1, which is not made: the build of f02583a did not come from
  a clean checkout, and neither its hand-off nor the release bars have
  run.

Noted and left as they are:

- the partition's hold at fast is met by 3 ps only, on
  `u_time_table/read_data[57]` into `g_lane[7].u_lane/bin[0]`, behind
  the lanes' clock gate; the flow's hold margin of 0.15 ns did not see
  that path short, and why was not traced;
- the ECO's swap of the buffer ahead of the top's tree was measured on
  the parasitics of before its own rerouting, and in `top-route-18` it
  did not gain what it had been measured to gain;
- in release 1.0 the stricter antenna check lists one standard-cell
  gate of the partition at 201.25 of 200, within the 220 that the
  sign-off's closing notes let stand. The build of 882cf7c lists none
  there, but its added repair with a 10% margin after routing found
  nothing to repair, so the item went with the new routing and not with
  a diode;
- the FIFO is placed bit by bit, so its entry trees span the strip; the
  FIFO in tiles routed with detours (`runs/vtx_top/fifo_place.rst`);
- three surviving mutants, each shown to change nothing visible at the
  ports (`runs/function/mutants_2.rst`).

The peak-scan logic of the partition stays in the east channel, since
the bands cannot hold it and its outputs would lengthen more than its
inputs shorten (`runs/vtx_part/peak_scan.rst`).

## Release 1.0

Release 1.0 is commit f7c9a6b, built by the release run of
`runs/release_1.rst`: `make signoff` and then `make handoff` in a clean
checkout of that commit, with an empty build folder. The release bars
(`signoff run --release`) give SIGNOFF PASS at both levels
(`part-release-3`, `top-release-3`), and `make handoff` wrote the views
of both levels with a passing manifest. The block is released as not
signed off, because the project's flat timing check fails on the
boundary skew, as stated above.

A chip integrator needs first the top's LEF and Liberty views, the pin
table and supply taps, and the clock insertion delays of
`doc/integration.rst` (section 5.1), where the typical and fast views'
own `max_clock_tree_path` must not be used. The boundary skew concerns
paths inside the block only and changes nothing at its ports.

## Using the repository

The project needs these tools, all installed on the build machine:
`signoff` (the project's sign-off command), OpenROAD-flow-scripts with
OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout,
Python 3, and the IHP SG13G2 PDK at `$PDK_ROOT` with `$FLOW_HOME` pointing
at the flow scripts.

| Command | What it does |
|---|---|
| `make test` | The CI checks: cases, bench, coverage, mutants, both levels through placement, target checks and their failing demonstrations (the pin check's included), early sign-off |
| `make cases` | Writes the bench's stimulus and expected primitives from the reference model |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make vtx_part-place`, `make vtx_top-place` | Each level through placement |
| `make vtx_part-check`, `make vtx_top-check` | Floorplan and scan targets on the placed database |
| `make vtx_top-ir` | Grid-only IR estimate of the top |
| `make early` | Early sign-off of both levels on their placed databases |
| `make vtx_part-final`, `make vtx_part-views` | The partition routed to GDS, and its abstract and timing views |
| `make vtx_top-final`, `make vtx_top-handoff-views` | The top routed to GDS with the partitions merged, and its abstract and timing views |
| `make signoff` | Both levels from the checkout to GDS, the full `signoff run` of each (the partition's beside the top's build), then the project's own checks (53 min for the release build) |
| `make signoff-checks` | The project's own checks alone, on the results that are there |
| `make check-sim`, `make check-power`, `make check-antenna`, `make check-drc-places` | Netlist simulations; flat timing, drop, current density and clock trunks; the stricter antenna check; the places of the top's DRC markers |
| `make check-drc-places-faults` | The DRC marker check failing on a marker in the strip, on a partition marker that the kit's DRC repeats on the window it looks at again, and on a second look that cannot run, and passing on one that the window does not repeat (needs the final DEFs of both levels) |
| `make check-pins`, `make doc-pins` | The top's pin order, pin edges and supply taps on its final database; the same, writing the pin table of the integration notes |
| `make check-pins-faults` | The pin check failing on a DEF of the top's ports with two north pins swapped, and passing once they are swapped back (needs no routed database, runs in `make test`) |
| `make handoff-manifest-faults` | The handoff manifest failing on a view whose checksum differs from the one its run recorded, and passing on one that matches (runs in `make test`) |
| `make drop-map` | The picture of the top's static drop, from the voltages of its sign-off run |
| `make vtx_part-check-final`, `make vtx_top-check-final`, `make vtx_top-balance` | Utilization, floorplan and scan targets, and the clock balance, on the final databases |
| `make cell-count` | Synthesized, placed and final cell counts of both levels, against the size estimate |
| `make handoff` | The top's abstract and timing views if they are missing, then the views, netlists, parasitics, resolved constraints, pin table, supply reports and manifest of both levels in `build/handoff/`, from the sign-off runs' databases |

`build/` holds every generated file; make it a link to a folder outside
the checkout if the checkout is small.

## Documents

- `doc/specification.rst`: the block's specification, floorplan, clocking
  and power plan.
- `doc/interface.rst`: ports, words, registers, TAP, MBIST and the outcome
  where requests meet.
- `doc/design_review.rst`: findings of the design reviews, their fixes and
  covering tests.
- `doc/integration.rst`: notes for the chip's top level.
- `runs/runs.rst`: the table of runs, with a record of each run that
  decided something.
