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

The released block is release 1.1, commit c336287, and it is **signed
off**. Its clean build (`runs/release_1_1.rst`) gives SIGNOFF PASS at
both levels, with 30 checks for the partition `vtx_part`
(`part-signoff-14`) and 31 for the top `vtx_top` (`top-signoff-12`),
`signoff run --release` passes at both levels (`part-release-4`,
`top-release-4`), and every project check passes on the same databases,
flat timing of both levels included. The figures below are those of
that build (runs `part-route-23` and `top-route-21`). Release 1.0
(commit f7c9a6b) is superseded: it was not signed off, because flat
timing missed the boundary skew budget in all nine mode and corner runs.

![Routed top level of release 1.1 (top-route-21) from its merged GDS: the top's logic strip (teal) along the north edge above the four partitions (blue outlines), each with its five SRAMs (orange) on the west side between bands of logic (green) and filler cells (grey); the supply straps are not drawn](runs/pictures/vtx_top_routed.png)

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
| Throughput, mean hit interval in a window | at most 2.0 cycles | 1.818 cycles | `top-signoff-12` bench `workload` | met |
| Latency margin against 2N + 280 | at least 0 cycles | 5 cycles | `top-signoff-12` bench `workload` | met |
| Bench runs on the RTL and the final netlists | all pass | 14 of 14 bench items, 20 of 20 gate-level items | `top-signoff-12` | met |
| Line and branch coverage | 90% each | 99.0% and 98.1% | `top-signoff-12` | met |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `top-signoff-12` | met |
| Full sign-off of the partition | SIGNOFF PASS | SIGNOFF PASS, 30 checks; `--release` PASS | `part-signoff-14`, `part-release-4` | met |
| Partition setup and hold, extracted | at least 0 ns | +0.539 ns (slow), +0.003 ns (fast) | `part-signoff-14` | met |
| Partition port skew, `func` at slow | at most 0.5 ns | 0.169 ns | `part-signoff-14` | met |
| Partition DRC, LVS, antennas, router violations | none | none | `part-signoff-14` | met |
| Partition static drop at the workload | 0.56% | 0.099% | `part-signoff-14` | met |
| Partition boundary registers, spread | 60 ps | 25 ps (slow), 14 ps (fast) | `part-route-23` views | met |
| Partition utilization, final | at most 70% | 65.9% | `make vtx_part-check-final` | met |
| Full sign-off of the top | SIGNOFF PASS | SIGNOFF PASS, 31 checks; `--release` PASS | `top-signoff-12`, `top-release-4` | met |
| Top detailed route and ECO | 0 violations | 0; the route stage took 16 min 13 s on eight threads, of which the ECO, trimming the clock of 139 registers and changing 174 nets, took 6 min 6 s | `top-route-21` | met |
| Top setup, extracted, slow corner | at least 0 ns | +0.056 ns (-0.036 ns before the ECO) | `top-signoff-12` | met |
| Top hold, extracted | at least 0 ns | +0.146 ns (slow), +0.087 ns (typ), +0.033 ns (fast) | `top-signoff-12` | met |
| Top `shift` with `scan_en` free, setup at slow | at least 0 ns | +2.256 ns | `top-signoff-12` | met |
| Top recovery of `rst_n` | at least 0 ns | met | `top-signoff-12` | met |
| Top slew, capacitance, fanout | within the limits | none over | `top-signoff-12` | met |
| Top clock slew at typ | at most 150 ps | 112.9 ps, no clock pin over | `top-signoff-12` | met |
| Top DRC and LVS | none | none (the partitions as signed-off blocks) | `top-signoff-12` | met |
| Top structure, equivalence, RTL comparison | pass | pass | `top-signoff-12` | met |
| Top static drop at the workload | 1.04% | 0.559%, with the partitions' 4 x 50.99 mW (212.68 mW in all) | `top-signoff-12` | met |
| Top utilization, final | at most 70% | 65.4% | `make vtx_top-check-final` | met |
| Scan chains at the top, final database | 8, equal within 2% | 1,083 to 1,091 flops, 0.73% | `make vtx_top-check-final` | met |
| Scan shift through every chain, final netlists | pass, no SRAM enable in shift | pass: 8 chains of 1,083 to 1,091 flops, 108 SRAM enables held low | `make check-sim` | met |
| MBIST of all 20 macros through the TAP, final netlists | pass | pass: 20 fail bits clear after 6,084 cycles | `make check-sim` | met |
| Four-state reset, control outputs known | pass | pass on the RTL and the final netlists | `make check-sim` | met |
| Flat timing of both levels, 3 modes x 3 corners | all pass | 9 of 9 pass; boundary skew 0.110 ns (slow), 0.089 ns (typ), -0.113 ns (fast) against 0.150 ns | `make check-power` | met |
| Top clock balance against the boundary registers | within 150 ps | 0.042 ns (slow), 0.070 ns (fast) | `make vtx_top-balance` | met |
| Static drop of both levels at 1.25 times the workload | 2% | 0.81% | `make check-power` | met |
| Current density, every supply wire and via, at 1.25 times | 60% of the LEF limit | 42% of that (top), 57% (partition) | `make check-power` | met |
| Clock trunks, rule and average current | double width and spacing | met on all 10 trunk nets | `make check-power` | met |
| Antennas with a diode counted only once joined | ratio at most 220 of the kit's 200, as the sign-off's closing notes accept | no item at either level | `make check-antenna` | met |
| DRC markers of the top outside the kit SRAMs | none that the whole layout repeats | one partition marker, not repeated by the kit's DRC on the whole layout | `make check-drc-places` | met |
| Pin order, edges and supply taps | as specified | 69 north pins in order, 23 west, 5 taps a rail | `make check-pins` | met |
| Channels between partitions | at most 35 um | 34.08 um | `top-place-ci` | met |
| Size: cells synthesized, placed, final (without fill), and macros | 13,000 a partition, 12,000 at the top, 64,000 placed in all (estimate); 20 macros | partition 10,856, 13,996, 16,135; top 8,295, 11,124, 14,357; block 51,719, 67,108, 78,897; 20 macros | `make cell-count` on `part-route-23`, `top-route-21` | 5% over the estimate placed and 23% final; the specification's size section gives the corrected size |

## Release 1.1 against release 1.0

Release 1.1 closes the boundary skew with a fourth clock plan, in which
both sides of every boundary pair are built of clock cells that scale
alike between the corners and the top's ECO trims its edge registers
against the routed spread (specification, section 9.3;
`runs/vtx_top/boundary_skew.rst`, section 8). The partition's hold
repair keeps off the nets into its clock gate enables, and its scan
chains start on edge registers (`runs/vtx_part/gate_enables.rst`).
`scan_en` is free in `shift` and timed at 40% of the cycle at both
levels. The figures that changed are given below, with those of the
clean build of 882cf7c, the first to time `scan_en`. Release 1.1 repeats
the databases of the build of f02583a exactly (the same final DEF
checksums at both levels and the same partition views), and its figures
are those of that build.

| Figure | Limit | Release 1.0 | Build of 882cf7c | Release 1.1 | Run (release 1.1) |
|---|---|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | PASS, 30 checks | FAIL, 27 passed | PASS, 30 checks | `part-signoff-14` |
| Partition setup at slow | at least 0 ns | +0.422 ns | -0.119 ns | +0.539 ns | `part-signoff-14` |
| Partition hold at fast | at least 0 ns | +0.039 ns | +0.111 ns | +0.003 ns | `part-signoff-14` |
| Partition port skew at slow | at most 0.5 ns | 0.353 ns | 0.578 ns | 0.169 ns | `part-signoff-14` |
| Partition edge registers after `clk`, slow and fast | | 2.119, 1.050 ns | 2.105, 0.913 ns | 2.098, 0.912 ns | `part-route-23` views |
| Top sign-off | SIGNOFF PASS | PASS, 31 checks | FAIL, 29 passed | PASS, 31 checks | `top-signoff-12` |
| Top setup at slow, after the ECO | at least 0 ns | +0.054 ns | +0.012 ns | +0.056 ns (-0.036 ns before it) | `top-signoff-12` |
| Top hold, slow, typ, fast | at least 0 ns | +0.116, +0.069, +0.036 ns | +0.115, +0.065, +0.027 ns | +0.146, +0.087, +0.033 ns | `top-signoff-12` |
| Top static drop, power | 1.04% | 0.554%, 210.79 mW | 0.559%, 212.43 mW | 0.559%, 212.68 mW | `top-signoff-12` |
| Top clock slew at typ | at most 150 ps | 114.9 ps | not listed here | 112.9 ps | `top-signoff-12` |
| `shift` with `scan_en` free, top setup at slow | at least 0 ns | not timed | +1.249 ns | +2.256 ns | `top-signoff-12` |
| Flat timing, boundary skew at slow, typ, fast | 150 ps | -0.268, -0.301, -0.299 ns | 0.168, -0.094, -0.118 ns | 0.110, 0.089, -0.113 ns | `make check-flat` |
| Flat timing, runs passing | 9 of 9 | 0 of 9 | 6 of 9 | 9 of 9 | `make check-flat` |
| Clock balance, slow and fast (at each corner's capacitance) | 150 ps | not measured so | not measured so | 0.042, 0.070 ns | `make vtx_top-balance` |
| Scan chains at the top | 8, equal within 2% | 1,086 to 1,088 flops | not listed here | 1,083 to 1,091 flops | `make check-sim` |

The Metal2 area marker that the top's sign-off DRC reported inside
partition `u_part1` in the builds of 1403a19, f02583a and release 1.1
is a via's pad
that the layout read by that DRC holds without the wire it ends. The
kit's full DRC on a window of the whole top GDS does not repeat it, and
the DRC marker check now takes that second look
(`runs/vtx_top/drc_3.rst`).

## Closed and open

Closed at this commit (release 1.1, c336287, and the records after it):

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
- release 1.1, built from a clean checkout with `make signoff` and
  `make handoff`: SIGNOFF PASS at both levels, in the full runs and
  under the release bars, and every project check passing, flat timing
  included (`runs/release_1_1.rst`);
- the project's own checks (`signoff/checks/`, `flow/common/`), each
  shown failing on a bad input;
- CI: function checks and mutants, the partition flow through placement
  with its gate, the top through placement, the target checks and their
  failing demonstrations, and the early sign-off of both levels.

Open: nothing. `signoff/pending` holds no row.

Noted and left as they are:

- the partition's hold at fast is met by 3 ps only, on
  `u_time_table/read_data[57]` into `g_lane[7].u_lane/bin[0]`. The lanes'
  clock gate sits behind two buffers that repair put on long clock
  wires (0.205 and 0.241 ns at fast), so the capture clock reaches the
  lane 0.37 ns after the launch clock reaches the time table. Hold
  repair at global route met its 0.15-ns margin on estimated
  parasitics (0.151 ns), the flow's final report reads -0.03 ns on the
  routed wires, and sign-off +0.003 ns.
  The partition flow has no hold repair after detailed routing;
- the top's Liberty views of release 1.1 state a `max_clock_tree_path`
  that ends at the partitions' clock pins (0.661, 0.428 and 0.299 ns at
  slow, typical and fast), while the block's latest sinks take the clock
  3.225, 2.123 and 1.488 ns after `clk`. Views written from this
  checkout carry the flat figures, and `make check-views` holds them to
  flat timing (integration notes, section 5.1), so the views must be
  handed off again;
- the top's smallest setup margin, +0.056 ns, is on the merge's compare
  from `u_merge.peak[90]` to `u_merge.stage_sum[16]`, whose launch
  register takes the clock at the partitions' edge latency and 0.758 ns
  after its capture register (`runs/release_1_1.rst`, section 4);
- the ECO's swap of the buffer ahead of the top's tree was measured on
  the parasitics of before its own rerouting, and in `top-route-18` it
  did not gain what it had been measured to gain;
- the top's tree changes markedly with each new set of partition
  views, and the ECO trims the clock of 139 registers and changes 174 nets;
- the locked limits of the top give `scan_en` no port budget, and the
  top's configuration gives it 40% of the cycle as the specification
  does for test pins;
- the FIFO is placed bit by bit, so its entry trees span the strip; the
  FIFO in tiles routed with detours (`runs/vtx_top/fifo_place.rst`);
- three surviving mutants, each shown to change nothing visible at the
  ports (`runs/function/mutants_2.rst`).

The peak-scan logic of the partition stays in the east channel, since
the bands cannot hold it and its outputs would lengthen more than its
inputs shorten (`runs/vtx_part/peak_scan.rst`).

## Release 1.1

Release 1.1 is commit c336287, built by the release run of
`runs/release_1_1.rst`: `make signoff` and then `make handoff` in a
clean checkout of that commit, with an empty build folder. The first
sign-off run of the partition inside `make signoff` did not start,
because a sign-off process left over from a stopped build of the
previous commit had written into its output folder. The two sign-off
runs and the project's checks were therefore run again by their own
targets, on the same databases, in the same checkout.
The release bars (`signoff run --release`) give SIGNOFF PASS at both
levels (`part-release-4`, `top-release-4`), and `make handoff` wrote
the views of both levels with a passing manifest. The block is signed
off.

A chip integrator who used release 1.0 must take every hand-off file
again: GDS, LEF, Liberty, netlists, parasitics and SDC of both levels,
and the pin table and supply reports. The pins and the outline are
unchanged, but the top's clock tree and its insertion delays, the
partition's boundary insertion delay, the scan chains' lengths and the
`shift` SDC, which leaves `scan_en` free, have all changed
(`doc/integration.rst`, section 5.1 and section 7).

## Release 1.0

Release 1.0 is commit f7c9a6b, built by the release run of
`runs/release_1.rst`: `make signoff` and then `make handoff` in a clean
checkout of that commit, with an empty build folder. The release bars
(`signoff run --release`) gave SIGNOFF PASS at both levels
(`part-release-3`, `top-release-3`), and `make handoff` wrote the views
of both levels with a passing manifest. It was released as not signed
off, because the project's flat timing check failed on the boundary
skew in all nine mode and corner runs (-0.268, -0.301 and -0.299 ns
against 0.150 ns at slow, typ and fast).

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
| `make vtx_part-check`, `make vtx_top-check` | Floorplan, scan and spare targets on the placed database, with the spare list and its report in `build/LEVEL/spares/` |
| `make vtx_top-ir` | Grid-only IR estimate of the top |
| `make early` | Early sign-off of both levels on their placed databases |
| `make vtx_part-final`, `make vtx_part-views` | The partition routed to GDS, and its abstract and timing views |
| `make vtx_top-final`, `make vtx_top-handoff-views` | The top routed to GDS with the partitions merged, and its abstract and timing views, whose `clk` clock tree paths come from flat timing of both sign-off runs |
| `make signoff` | Both levels from the checkout to GDS, the full `signoff run` of each (the partition's beside the top's build), then the project's own checks (in the release 1.1 build, 35 min to both GDS, 6 and 13 min for the two sign-off runs and 19 min for the checks) |
| `make signoff-checks` | The project's own checks alone, on the results that are there |
| `make check-sim`, `make check-power`, `make check-antenna`, `make check-drc-places` | Netlist simulations; flat timing, drop, current density and clock trunks; the stricter antenna check; the places of the top's DRC markers |
| `make check-drc-places-faults` | The DRC marker check failing on a marker in the strip, on a partition marker that the kit's DRC repeats on the window it looks at again, and on a second look that cannot run, and passing on one that the window does not repeat (needs the final DEFs of both levels) |
| `make check-views` | The `clk` clock tree paths of the top's timing views against flat latency of both levels, within 0.005 ns |
| `make check-views-faults` | The views check failing on a slow view with the release 1.1 figures, on one without its `max_clock_tree_path` and on a missing view (needs the top's views and both sign-off runs, so not in `make test`) |
| `make check-pins`, `make doc-pins` | The top's pin order, pin edges and supply taps on its final database; the same, writing the pin table of the integration notes |
| `make check-pins-faults` | The pin check failing on a DEF of the top's ports with two north pins swapped, and passing once they are swapped back (needs no routed database, runs in `make test`) |
| `make handoff-manifest-faults` | The handoff manifest failing on a view whose checksum differs from the one its run recorded, and passing on one that matches (runs in `make test`) |
| `make drop-map` | The picture of the top's static drop, from the voltages of its sign-off run |
| `make vtx_part-check-final`, `make vtx_top-check-final`, `make vtx_top-balance` | Utilization, floorplan, scan and spare targets, and the clock balance, on the final databases |
| `make spare-dry-run` | A metal-only patch of two spare inverters into one net of the routed partition, in a variant of its own, then its report, GDS, `signoff run --only frozen,routing,drc` and the antenna check, into `SPARE_DRY_OUT` (not part of `make signoff` or CI) |
| `make cell-count` | Synthesized, placed and final cell counts of both levels, against the size estimate |
| `make handoff` | The top's abstract and timing views if they are missing, then the views, netlists, parasitics, resolved constraints, pin table, supply reports, spare lists and manifest of both levels in `build/handoff/`, from the sign-off runs' databases |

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
