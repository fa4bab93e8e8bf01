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

Release 1.3 is commit c1f9625, and it is **signed off**. It carries
three mends of the RTL of release 1.2: the TAP loads its
instruction and the MBIST request on the falling edge of `tck`, an
MBIST request seen during a bank clear keeps `in_ready` low into the
run, and `MBIST_STATUS` keeps 22 bits with six lanes
(`runs/function/tap_mbist_mends.rst`). Both levels were laid out again
from them. The partition repeated its release 1.2 layout
(`part-route-26`) and gives SIGNOFF PASS with 30 checks
(`part-signoff-19`). The top now places each FIFO entry in a tile of
its own (commit 2afc10b), which took the clock trees out of the strip's
horizontal tracks, and it routes with no violation. Its ECO trims the
clock of early edge registers with single cells or pairs (commit
d4a7cde), and then removes a trim cell where the placed trim overshot
(commit 22d2e0e, `top-route-30`, `runs/vtx_top/grt_3.rst`). Its
sign-off run gives SIGNOFF PASS with 30 checks (`top-signoff-18`), and
every check of the project passes on the same databases, flat timing
included (`make signoff-checks`). The views of both levels and the
hand-off were made from this build (`make handoff`, MANIFEST PASS).
`signoff/pending` is empty. A clean run of `make signoff` at commit
c1f9625 then built both levels again with equal final databases, gave
SIGNOFF PASS at both levels, and passed every check of the project, and
the release bars (`signoff run --release`) pass at both levels
(`runs/release_1_3.rst`). The figures below are those of the working
build at commit 22d2e0e, which the release build repeats, unless a row
names another run.
Releases 1.2 (commit ad79f53), 1.1 (commit c336287) and 1.0 (commit
f7c9a6b) are superseded.

![Routed top level of release 1.3 (top-route-30) from its merged GDS: the top's logic strip (teal) along the north edge above the four partitions (blue outlines), each with its five SRAMs (orange) on the west side between bands of logic (green) and filler cells (grey); the supply straps are not drawn](runs/pictures/vtx_top_routed.png)

## RTL freeze and outlines

The RTL was frozen at commit 0c24076. Two changes followed with their
reasons: the SRAM enables are held off while `scan_en` is high (design
review finding E7), and the decoder's state keeps its own code, so that
synthesis no longer kept an unnamed copy beside a one-hot recoding.
Commit 1f54324 then mended the TAP's update edge, the MBIST start during
a bank clear and the length of `MBIST_STATUS` with six lanes, against
the Penkridge-VTX interface (sections 8.1 and 8.2). The
outlines, fixed at the freeze, are those of the Penkridge-VTX
specification (sections 1 and 7):

| Level | Die (um) | Core (um) |
|---|---|---|
| `vtx_part` | 900.00 x 1,096.20 | 898.08 x 1,088.64, from (0.96, 3.78) |
| `vtx_top` | 3,750.24 x 1,262.52 | 3,742.56 x 1,258.74, from (3.84, 0) |

## Targets and results

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Throughput, mean hit interval in a window | at most 2.0 cycles | 1.818 cycles | `top-signoff-18` bench `workload` | met |
| Latency margin against 2N + 280 | at least 0 cycles | 5 cycles (the specification's count gives at least 4) | `top-signoff-18` bench `workload` | met |
| Bench runs on the RTL and the final netlists | all pass | 16 of 16 bench items, with the cases `tap_update` and `mbist_clear`, and 24 of 24 gate-level items | `top-signoff-18` | met |
| `MBIST_STATUS` with `LANES` = 6 | 22 bits, fail bit 5p + m | 22 bits, fail bits of partitions 1 to 3 at 5p + m, bank 3 bits 0 | `make bench-lanes6` | met |
| Line and branch coverage | 90% each | 99.0% and 98.1% | `top-signoff-18` | met |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `top-signoff-18` | met |
| Full sign-off of the partition | SIGNOFF PASS | SIGNOFF PASS, 30 checks | `part-signoff-19` | met |
| Partition setup, extracted, slow corner | at least 0 ns | +0.073 ns | `part-signoff-19` | met |
| Partition hold, extracted, every corner | at least +0.020 ns | +0.207 ns (slow), +0.202 ns (typ), +0.090 ns (fast) | `part-signoff-19` | met |
| Partition port skew, `func` at slow | at most 0.5 ns | 0.111 ns | `part-signoff-19` | met |
| Partition DRC, LVS, antennas, router violations | none | none | `part-signoff-19` | met |
| Partition static drop at the workload | 0.56% | 0.090% | `part-signoff-19` | met |
| Partition boundary registers, spread | 60 ps | 22 ps (slow), 17 ps (fast) | `part-route-25` views, whose layout `part-route-26` repeats | met |
| Partition utilization, final | at most 70% | 66.8% | `make vtx_part-check-final` | met |
| Full sign-off of the top | SIGNOFF PASS | SIGNOFF PASS, 30 checks | `top-signoff-18` | met |
| Top detailed route and ECO | 0 violations | 0; the route stage took 37 min 9 s on seven threads, with the ECO trimming the clock of 145 registers (17 with two cells), changing 193 nets, and its trim check removing the second cell of three pairs | `top-route-30` | met |
| Top setup, extracted, slow corner | at least 0 ns | +0.068 ns (the ECO read +0.187 ns before its trims) | `top-signoff-18` | met |
| Top hold, extracted | at least 0 ns | +0.102 ns (slow), +0.075 ns (typ), +0.019 ns (fast) | `top-signoff-18` | met |
| Top `shift` with `scan_en` free and budgeted at 40%, setup at slow | at least 0 ns | +2.481 ns (`scan_en` to `scan_out[4]`), +11.908 ns to `u_part3/scan_en` | `top-signoff-18` | met |
| Top recovery of `rst_n` | at least 0 ns | +3.408 ns | `top-signoff-18` | met |
| Top slew, capacitance, fanout | within the limits | none over | `top-signoff-18` | met |
| Top clock slew at typ | at most 150 ps | 103.7 ps, no clock pin over | `top-signoff-18` | met |
| Top DRC and LVS | none | none (the partitions as signed-off blocks) | `top-signoff-18` | met |
| Top structure, equivalence, RTL comparison | pass | pass | `top-signoff-18` | met |
| Top static drop at the workload | 1.04% | 0.563%, with the partitions' 4 x 50.91 mW (213.69 mW in all) | `top-signoff-18` | met |
| Top utilization, final | at most 70% | 62.1% | `make vtx_top-check-final` | met |
| Full scan | every flip-flop on a chain | every `clk` flip-flop; the TAP's 85 `tck` flip-flops are off the chains, so no scan pattern reaches them | synthesized netlist | not met |
| Scan chains at the top, final database | 8, equal within 2% | 1,083 to 1,092 flops, 0.82% | `make vtx_top-check-final` | met |
| Scan shift through every chain, final netlists | pass, no SRAM enable in shift | pass: 8 chains of 1,083 to 1,092 flops, 108 SRAM enables held low | `make check-sim` | met |
| MBIST of all 20 macros through the TAP, final netlists | pass | pass: 20 fail bits clear after 6,084 cycles | `make check-sim` | met |
| Four-state reset, control outputs known | pass | pass on the RTL and the final netlists | `make check-sim` | met |
| Flat timing of both levels, 3 modes x 3 corners | all pass | 9 of 9 pass; boundary skew 0.106 ns (slow), -0.099 ns (typ), -0.129 ns (fast) against 0.150 ns | `make check-power` | met |
| Top clock balance against the boundary registers | within 150 ps | 0.020 ns (slow), 0.073 ns (fast) | `make vtx_top-balance` | met |
| `clk` insertion delay of the top's timing views against flat timing | within 0.005 ns | within 0.005 ns at all three corners; 2.308 to 4.302 ns at slow | `make check-views` | met |
| Static drop of both levels at 1.25 times the workload | 2% | 0.81% | `make check-power` | met |
| Current density, every supply wire and via, at 1.25 times | 60% of the LEF limit | 36% of that (top), 43% (partition) | `make check-power` | met |
| Clock trunks, rule and average current | double width and spacing | met on all 11 trunk nets | `make check-power` | met |
| Antennas with a diode counted only once joined | ratio at most 220 of the kit's 200, as the sign-off's closing notes accept | none over 200 at either level | `make check-antenna` | met |
| DRC markers of the top outside the kit SRAMs | none that the whole layout repeats | none | `make check-drc-places` | met |
| Pin order, edges and supply taps | as specified | 69 north pins in order, 23 west, 5 taps a rail | `make check-pins` | met |
| Spare cells for metal-only ECOs, area | about 1.5% of the cell area (check: 1.2% to 2.0%) | 1.52% (partition, 17 groups), 1.59% (top, 19 groups) | `make vtx_part-check-final`, `make vtx_top-check-final` | met |
| Spare coverage, farthest placed cell from a group | at most 150 um | 126.2 um (partition), 123.3 um (top) | `make vtx_part-check-final`, `make vtx_top-check-final` | met |
| Spare dry run: metal-only patch judged by frozen (base layers), routing, DRC and antenna | all pass | all pass; Metal2, Metal3, Via1 and Via2 changed | `spare-dry-4` | met |
| Channels between partitions | at most 35 um | 34.08 um | `top-place-ci` | met |
| Size: cells synthesized, placed, final (without fill), and macros | 13,000 a partition, 12,000 at the top, 64,000 placed in all (estimate); 20 macros | partition 10,856, 14,302, 16,428; top 8,360, 11,739, 13,857; block 51,784, 68,947, 79,569 with 1,566 spare cells; 20 macros | `make cell-count` on `part-route-26`, `top-route-30` | 8% over the estimate placed and 24% final; the specification's size section gives the corrected size |

## Release 1.3 against release 1.2

The partition of release 1.3 repeats the layout of release 1.2. The top
has the RTL mends and the FIFO in tiles, so its placement, tree and
routing changed, and with them every top figure below.

| Figure | Limit | Release 1.2 | Release 1.3 | Run (1.3) |
|---|---|---|---|---|
| Top setup at slow, after the ECO | at least 0 ns | +0.091 ns | +0.068 ns | `top-signoff-18` |
| Top hold, slow, typ, fast | at least 0 ns | +0.086, +0.055, +0.033 ns | +0.102, +0.075, +0.019 ns | `top-signoff-18` |
| Top cell area and wire length | | 290,812 um2, 1.441 m | 272,341 um2, 1.266 m | `top-signoff-18` |
| Top utilization, final | at most 70% | 66.3% | 62.1% | `make vtx_top-check-final` |
| Top power and static drop | 1.04% | 212.38 mW, 0.559% | 213.69 mW, 0.563% | `top-signoff-18` |
| Flat timing, boundary skew at slow, typ, fast | 150 ps | 0.133, -0.056, -0.096 ns | 0.106, -0.099, -0.129 ns | `make check-power` |
| Clock balance, slow and fast | 150 ps | 0.082, 0.055 ns | 0.020, 0.073 ns | `make vtx_top-balance` |
| `clk` in the top's views at slow, earliest and latest sink | | 1.614, 3.334 ns | 2.308, 4.302 ns | `make check-views` |
| ECO clock trims and changed nets | | 50, 85 | 145 (17 of two cells, three of them cut to one by the trim check), 193 | `top-route-30` |
| Strict antenna check, items at the top | at most 220 of 200 | 10, at 200.92 | none | `make check-antenna` |

## Closed and open

Closed at this commit:

- release 1.3, built by a clean run of `make signoff` with SIGNOFF PASS
  at both levels, every project check passing, the release bars
  passing at both levels (`part-release-6`, `top-release-6`) and
  `make handoff` writing a passing manifest (`runs/release_1_3.rst`);
  the integration notes describe it;
- the three RTL mends of the TAP and the MBIST start, with the bench
  cases `tap_update` and `mbist_clear` and the six-lane run
  `make bench-lanes6`, each seen to fail on the RTL of release 1.2
  (`runs/function/tap_mbist_mends.rst`);
- the partition laid out again on main (`part-route-26`), SIGNOFF PASS
  with 30 checks (`part-signoff-19`), with the figures of release 1.2;
- the top laid out again on main with the FIFO in tiles, paired trims
  and the trim check in its ECO (`top-route-30`), with no router
  violation, and SIGNOFF PASS with 30 checks (`top-signoff-18`); a
  clean rebuild of the top before the paired trims (`top-route-28`)
  gave a final DEF equal to that of its first build (`top-route-27`);
  scan shift, MBIST and four-state reset on its final netlists, flat
  timing in all nine runs, drop, current density, trunks, antennas, DRC
  places, pins, clock balance, the views' clock figures and the final
  target checks pass on it, and `make handoff` wrote its views with a
  passing manifest of 43 files (`runs/vtx_top/grt_3.rst`);
- the top's repair at global route, followed each time by a full
  global route, and capture trims at the clock tree
  (`runs/vtx_top/grt_2.rst`);
- specification, interface specification, design review table and
  integration notes in `doc/`, with the size section, the pair budget
  of the boundary skew and the spare cells;
- the reference model (`model/`) and the self-checking bench (`tb/`);
- the RTL of both levels at full size, with `LANES` = 8;
- constraints by level and mode (`constraints/`), with `scan_en` free in
  `shift` and budgeted at 40% of the cycle by the locked top limits;
- the flow of both levels (`flow/`), to GDS, with scan, spare groups,
  the partition's hold stage on the routed wires and its views one
  corner a session, the top's FIFO tiles, abstract and timing views,
  and the fourth clock plan with the top's ECO;
- release 1.2, built from a clean checkout with `make signoff` and
  `make handoff`: SIGNOFF PASS at both levels, in the full runs and
  under the release bars, and every project check passing
  (`runs/release_1_2.rst`), now superseded;
- the spare dry run on the routed partition, a metal-only patch judged
  by its own sign-off configuration and discarded
  (`runs/vtx_part/spare_dry_run.rst`); the partition of main repeats
  the layout it was made on;
- the project's own checks (`signoff/checks/`, `flow/common/`), each
  shown failing on a bad input;
- CI: function checks and mutants, the partition flow through placement
  with its gate, the top through placement, the target checks with the
  spare check and their failing demonstrations, and the early sign-off
  of both levels.

Open:

- full scan: the TAP's 85 flip-flops run on `tck` and are off the
  chains, so no scan pattern reaches the TAP's controller, instruction
  decode, MBIST registers or `tdo`, and the TAP sequences that exercise
  them are not fault-graded (specification, section 6).

`signoff/pending` is empty.

Noted and left as they are:

- the interface states no limit on the MBIST start latency after the
  falling edge of Update-DR; the bench allows 4 `clk` edges;
- the instruction's load on the falling edge is not observable at the
  ports while `tck` is stopped, and no bench case tells it from a load
  on the rising edge (`runs/function/tap_mbist_mends.rst`);
- the partition's setup margin fell from +0.539 ns to +0.073 ns with the
  spares, on the path from the time table's read register
  `u_time_table/read_data[8]` to `u_mbist/fail[0]`, which was not
  traced further;
- the partition's hold stage found nothing to repair in release 1.2
  (hold +0.090 ns at fast before it). Its repair was shown only on the
  release 1.1 database (`part-hold-dev-1` and `-2`), and it cannot
  repair the typical corner, which the flow does not load, only report
  it;
- the top's smallest setup margin, +0.068 ns, is again on the merge's
  compare (`u_merge.peak[99]` to `u_merge.stage_sum[19]`), and the
  ECO's edge trims took it from +0.187 ns, as the ECO read it;
- the ECO's plan counts a pair of trim cells as the sum of the two
  cells' delays in place, and placed pairs of `top-route-29` delayed
  from 0.06 ns less to 0.11 ns more at slow; the trim check removes
  cells where a trim overshot, but nothing adds a cell where one fell
  short;
- the views' `clk` figures come from the sign-off runs' netlists and
  parasitics, while the views' arcs come from the flow's database. Make
  rebuilds the views when either changes, but no check holds them to
  the same build, and the check of the figures uses the same timer as
  the step that writes them;
- a fresh router session on the routed partition reroutes 48 nets that
  a patch never touched, most of them clock nets with the double
  spacing rule, and one of them then broke an antenna rule. The dry
  run's patch lifts those rules for its route and puts them back,
  which leaves 58 clock nets' segments marked as tapered in the
  database (`runs/vtx_part/spare_dry_run.rst`);
- the spare coverage is judged from each group's centre, so a group
  that legalization spread reads nearer than its far cells are (in
  release 1.2, group 06 of the top spread to 72.7 um from its centre);
- the ECO's swap of the buffer ahead of the top's tree was measured on
  the parasitics of before its own rerouting, and in `top-route-18` it
  did not gain what it had been measured to gain;
- with the FIFO in tiles the hold repair at global route took 104
  buffers, against 70 in `top-route-26`, and the top's tree before its
  trims spans 2.692 to 3.840 ns at slow, against 2.130 to 3.187 ns
  there, which the partitions' trunk delay follows;
- three surviving mutants, each shown to change nothing visible at the
  ports (`runs/function/mutants_2.rst`).

The peak-scan logic of the partition stays in the east channel, since
the bands cannot hold it and its outputs would lengthen more than its
inputs shorten (`runs/vtx_part/peak_scan.rst`).

## Release 1.3

Release 1.3 is commit c1f9625, built by the release run of
`runs/release_1_3.rst`: `make signoff` in a clean checkout of commit
c1f9625 with an empty build folder, then the release bars and `make
handoff` on the same databases. `make signoff` ended with status 0
after 74 minutes, the release bars give SIGNOFF PASS at both levels
(`part-release-6`, `top-release-6`), and `make handoff` wrote the views
of both levels, the spare lists and a passing manifest of 43 files. The
final databases of both levels equal those of the working build. The
failing cases of the netlist simulations, the views check, the DRC
marker check and the power checks were then seen to fail on their bad
inputs on the same build, the power checks' after their 5-ns case was
mended at commit 9645e1d, which changes no design file. The block is
signed off.

A chip integrator who used release 1.2 must take every hand-off file of
the top again: GDS, LEF, Liberty, netlist, parasitics and SDC, and the
pin table and supply reports, because the top was laid out again. The
top's `clk` insertion delay in its views rose from 1.614 to 3.334 ns to
2.308 to 4.302 ns at slow. The partition's files are those of release
1.2. The pins, the outline, the modes and the spare groups are
unchanged, and four top scan segments differ by two flops
(`doc/integration.rst`, sections 5.1 and 7.2). The TAP and the MBIST
start follow the mended rules of the Penkridge-VTX interface, sections
8.1 and 8.2.

## Release 1.2

Release 1.2 is commit ad79f53, built by the release run of
`runs/release_1_2.rst`: `make signoff` and then `make handoff` in a
clean checkout of that commit, with an empty build folder, 79 minutes
in all with the release bars. `make signoff` ended with status 0, the
release bars (`signoff run --release`) give SIGNOFF PASS at both levels
(`part-release-5`, `top-release-5`), and `make handoff` wrote the views
of both levels, the spare lists and a passing manifest of 43 files. The
block is signed off.

A chip integrator who used release 1.1 must take every hand-off file
again: GDS, LEF, Liberty, netlists, parasitics and SDC of both levels,
and the pin table and supply reports, because the spares changed the
placement and routing of both levels. The top's Liberty views of 1.1
must not be used in any case, since their `clk` clock tree paths end at
the partitions' clock pins, about 2.7 ns before the block's latest sink
at slow. The pins, the outline, the chain lengths and the modes are
unchanged. The spare lists are new (`doc/integration.rst`, sections 5.1
and 10).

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
| `make test` | The CI checks: cases, bench, the six-lane bench, coverage, mutants, both levels through placement, target checks and their failing demonstrations (the pin check's included), early sign-off |
| `make cases` | Writes the bench's stimulus and expected primitives from the reference model |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make bench-lanes6` | Builds the bench on a copy of `vtx_pkg.sv` with `LANES` = 6 and runs the `lanes6` case, the length of `MBIST_STATUS` and its fail map (runs in `make test`) |
| `make vtx_part-place`, `make vtx_top-place` | Each level through placement |
| `make vtx_part-check`, `make vtx_top-check` | Floorplan, scan and spare targets on the placed database, with the spare list and its report in `build/LEVEL/spares/` |
| `make vtx_top-ir` | Grid-only IR estimate of the top |
| `make early` | Early sign-off of both levels on their placed databases |
| `make vtx_part-final`, `make vtx_part-views` | The partition routed to GDS, and its abstract and timing views |
| `make vtx_top-final`, `make vtx_top-handoff-views` | The top routed to GDS with the partitions merged, and its abstract and timing views, whose `clk` clock tree paths come from flat timing of both sign-off runs |
| `make signoff` | Both levels from the checkout to GDS, the full `signoff run` of each (the partition's beside the top's build), then the project's own checks (in the release 1.3 build, 41 min to both GDS, 6 and 13 min for the two sign-off runs and 20 min for the checks) |
| `make signoff-checks` | The project's own checks alone, on the results that are there |
| `make check-sim`, `make check-power`, `make check-antenna`, `make check-drc-places` | Netlist simulations; flat timing, drop, current density and clock trunks; the stricter antenna check; the places of the top's DRC markers |
| `make check-drc-places-faults` | The DRC marker check failing on a marker in the strip, on a partition marker that the kit's DRC repeats on the window it looks at again, and on a second look that cannot run, and passing on one that the window does not repeat (needs the final DEFs of both levels) |
| `make check-sim-faults`, `make check-power-faults` | The netlist simulations failing on a cut partition chain with a macro enable held high, an inverted top segment, a failing macro and `in_ready` without its reset; flat timing, total drop, current density and the trunk check failing on a 5-ns period, a top report 1.7% down on `VDD`, ten times the partition's currents and a 50-pF clock net (need both sign-off runs, so not in `make test`) |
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
