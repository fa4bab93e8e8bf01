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

The block is **not signed off**. Both levels are routed to GDS from a
clean checkout with `make`, and the RTL is frozen at commit 0c24076 with
the outlines below. The partition `vtx_part` is signed off: its full
`signoff run` gives SIGNOFF PASS (runs `part-signoff-2` and
`part-signoff-3`, `runs/vtx_part/signoff_1.rst`). The top `vtx_top` has
had its first full `signoff run` (run `top-signoff-1`,
`runs/vtx_top/signoff_1.rst`), which gives SIGNOFF FAIL: 21 checks pass
and 9 fail (structure, electrical, slack, clocks, equiv, rtl and drc, and
lvs and levels, which a second run, `top-signoff-1b`, passes once the
partition's own run is named). Every miss stands in `signoff/pending`
with its figure, and the record sorts them by class.

Unless the run column names another, the figures below come from the
database that `make` rebuilt from a clean checkout of commit dd54de8
(`part-route-5`, `top-route-3`). The sign-off runs (`part-signoff-3`,
`top-signoff-1`, `top-signoff-1b`) and the project's own checks ran on
that database (`runs/runs.rst`). Since then the top's scan stitch has
changed, so that each top segment follows its partition chain, and the
scan checks have changed with it. The new order has been checked on the
placed top only (`make vtx_top-check`, and `make check-scan-top` on the
placed netlist, 1,087 to 1,090 flops), and the routed top has not been
rebuilt with it.

![Routed top level: the logic strip along the north edge, four partitions below under the top's TopMetal2 straps](runs/pictures/vtx_top_routed.png)

## RTL freeze and outlines

The RTL is frozen at commit 0c24076, the last commit that changed `rtl/`
or the file list. A later change to it needs a reason from a report, a
review finding or a failing test. The outlines, fixed with it, are those
of the Penkridge-VTX specification (sections 1 and 7):

| Level | Die (um) | Core (um) |
|---|---|---|
| `vtx_part` | 900.00 x 1,096.20 | 898.08 x 1,088.64, from (0.96, 3.78) |
| `vtx_top` | 3,750.24 x 1,262.52 | 3,742.56 x 1,258.74, from (3.84, 0) |

## Targets and results

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Throughput, mean hit interval in a window | at most 2.0 cycles | 1.818 cycles | `top-signoff-1` bench `workload` | met |
| Latency margin against 2N + 280 | at least 0 cycles | 5 cycles | `top-signoff-1` bench `workload` | met |
| Bench runs on the RTL and the final netlists | all pass | 14 of 14 (RTL), 20 of 20 (gate level) | `top-signoff-1` | met |
| Line and branch coverage | 90% each | 99.0% and 98.1% | `top-signoff-1` | met |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `top-signoff-1` | met |
| Full sign-off of the partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `part-signoff-3` | met |
| Partition setup and hold, extracted | at least 0 ns | +0.463 ns (slow), +0.069 ns (fast) | `part-signoff-3` | met |
| Partition DRC, LVS, antennas, router violations | none | none | `part-signoff-3` | met |
| Partition static drop at the workload | 0.56% | 0.103% | `part-signoff-3` | met |
| Partition utilization, final | at most 70% | 64.0% | `make vtx_part-check-final` | met |
| Full sign-off of the top | SIGNOFF PASS | SIGNOFF FAIL, 21 checks passed, 9 failed | `top-signoff-1` | open |
| Top detailed route | 0 violations | 0, after 1 h 47 min on six threads | `top-route-3` | met |
| Top setup, extracted, slow corner | at least 0 ns | -2.830 ns, 121 endpoints (FIFO clock-gate enables) | `top-signoff-1` | open |
| Top hold, extracted | at least 0 ns | -0.513 ns (slow), -0.197 ns (typ), -0.025 ns (fast) | `top-signoff-1` | open |
| Top slew, fanout, clock slew | within the limits | 30 pins over slew, 1 over fanout, 869 clock pins over 150 ps at typ | `top-signoff-1` | open |
| Top DRC and LVS | none | DRC: 4,096 off-grid Metal1 pin markers, all inside the kit SRAMs; LVS clean once the partition's run is named | `top-signoff-1`, `top-signoff-1b` | open (`tool:` row for DRC) |
| Top utilization, final | at most 70% | 58.8% | `make vtx_top-check-final` | met |
| Scan chains at the top, final database | 8, equal within 2% | 1,087 to 1,090 flops, 0.28% | `make vtx_top-check-final` | met |
| Scan shift through every chain, final netlists | pass | pass: 8 chains at the top, 2 in the partition | `make check-sim` | met |
| MBIST of all 20 macros through the TAP, final netlists | pass | pass: 20 fail bits clear after 6,084 cycles | `make check-sim` | met |
| Four-state reset, control outputs known | pass | pass on the RTL and the final netlists | `make check-sim` | met |
| Flat timing of both levels, 3 modes x 3 corners | all pass | 9 of 9 fail: setup -2.830 ns, hold -0.828 ns (slow), boundary skew -1.565 ns | `make check-power` | open |
| Top clock balance against partition registers | within 150 ps | +0.400 ns (slow), +0.060 ns (fast) | `make vtx_top-balance` | open |
| Static drop of both levels at 1.25 times the workload | 2% | 0.78% (VSS); at the workload the top drops 0.545% with the partitions' 4 x 50.07 mW, the partition 0.103% | `make check-power` | met |
| Current density, every supply wire and via, at 1.25 times | 60% of the LEF limit | 29% of that (top), 47% (partition), in Metal1 cell pins | `make check-power` | met |
| Clock trunks, rule and average current | double width and spacing | 4 end stubs without the rule; 1% to 13% of the limit | `make check-power` | open |
| Antennas with a diode counted only once joined | none | none at either level | `make check-antenna` | met |
| Channels between partitions | at most 35 um | 34.08 um | `top-place-ci` | met |

## Closed and open

Closed at this commit:

- specification, interface specification, design review table and
  integration notes in `doc/`;
- the reference model (`model/`) and the self-checking bench (`tb/`);
- the RTL of both levels at full size, frozen, with `LANES` = 8;
- constraints by level and mode (`constraints/`), and the flow of both
  levels to GDS (`flow/`), with scan, the partition's views one corner a
  session, and the top's abstract and timing views;
- the partition, signed off with every check passing;
- the top routed with no router violation, its GDS with the partitions
  merged, and its first full sign-off run;
- the project's own checks (`signoff/checks/`, `flow/common/`), each
  shown failing on a bad input: scan shift, MBIST and four-state reset
  on the final netlists, flat timing, drop, current density, clock
  trunks, clock balance, floorplan and scan targets, and the stricter
  antenna check;
- CI: function checks and mutants, the partition flow through placement
  with its gate, the top through placement, the target checks and their
  failing demonstrations, and the early sign-off of both levels.

Open, by class (`runs/vtx_top/signoff_1.rst`, `signoff/pending`):

- timing at the top: the FIFO entries' clock-gate enables, each driven
  by one small gate over about 0.16 pF of routed wire, miss setup by up
  to 2.83 ns and the slew limit, since the routed top has had no repair
  yet; the clock gates take `clk` 2.5 ns before the registers that
  launch their enables;
- clock balance (finding B3): the top's tree is balanced to the
  partition view's largest insertion delay (2.451 ns at slow), while the
  partitions' edge registers take the clock about 1.6 ns after their
  pin, so the top's registers are late: hold misses from the partitions
  into the merge, boundary skew of 1.565 ns in flat timing, and the
  reset budget;
- the FIFO entries' clock leaf nets (415 ps of slew at typ), since the
  FIFO is laid out bit by bit and each entry's tree spans 1.3 mm;
- the `tck` tree's root drives 16 loads against 8;
- the last stub of each clock trunk lacks the double-width rule;
- three decoder registers that lose their names in synthesis, so the
  RTL comparison cannot pair them;
- DRC of the top: the sign-off deck reads the kit SRAMs inside the
  partitions' GDS and marks 4,096 off-grid Metal1 pin shapes in them,
  where the partition's own run takes the same macros as black boxes;
  the row is a `tool:` one, and `make check-drc-places` stands in (every
  marker lies inside a kit SRAM);
- during scan shift the SRAM input registers shift too, so the macros see
  random operations; the memory enables are not held off in test mode;
- the peak-scan logic of the partition places in the east channel rather
  than in the bank bands (`runs/vtx_part/place_1.rst`);
- four surviving mutants, each shown to change nothing visible at the
  ports (reset values overwritten before use, a clock-gate enable whose
  extra loads are never used, BIST address pins while BIST is off).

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
| `make signoff` | Both levels from the checkout to GDS, the full `signoff run` of each, then the project's own checks (hours) |
| `make signoff-checks` | The project's own checks alone, on the results that are there |
| `make check-sim`, `make check-power`, `make check-antenna`, `make check-drc-places` | Netlist simulations; flat timing, drop, current density and clock trunks; the stricter antenna check; the places of the top's DRC markers |
| `make check-pins`, `make doc-pins` | The top's pin order, pin edges and supply taps on its final database; the same, writing the pin table of the integration notes |
| `make check-pins-faults` | The pin check failing on a DEF of the top's ports with two north pins swapped, and passing once they are swapped back (needs no routed database, runs in `make test`) |
| `make handoff-manifest-faults` | The handoff manifest failing on a view whose checksum differs from the one its run recorded, and passing on one that matches (runs in `make test`) |
| `make drop-map` | The picture of the top's static drop, from the voltages of its sign-off run |
| `make vtx_part-check-final`, `make vtx_top-check-final`, `make vtx_top-balance` | Utilization, floorplan and scan targets, and the clock balance, on the final databases |
| `make handoff` | The views, netlists, parasitics, resolved constraints, pin table, supply reports and manifest of both levels in `build/handoff/`, from the sign-off runs' databases, which it never rebuilds |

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
