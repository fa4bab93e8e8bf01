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

The block is **not signed off**. The partition `vtx_part` is: its full
`signoff run` gives SIGNOFF PASS with 29 checks (run `part-signoff-4`,
`runs/vtx_part/edge_tree.rst`). The top `vtx_top` gives SIGNOFF OPEN
with 28 checks passed (run `top-signoff-3`, `runs/vtx_top/route_4.rst`):
everything that still fails is on the pending list, namely setup on the
FIFO's clock-gate enables, hold at the merge and on a few scan paths,
and the clock slew of the FIFO's leaf nets. Every miss stands in
`signoff/pending` with its figure.

The figures below come from the partition of run `part-route-6` (commit
32159bc) and the top of run `top-route-4` (the top's flow of commit
32159bc on that partition), judged by `part-signoff-4` and
`top-signoff-2` with the configuration of commit 9f06181, and from the
project's own checks on the same databases (`runs/runs.rst`). Run
`top-signoff-3` repeated `top-signoff-2` with `--record`, so that
`runs/signoff.csv` holds the top's new figures. Run `top-route-6`, the
same top with the ECO in the router's session (commit 9f06181), was
stopped with 21 router violations left in the ECO's route
(`runs/vtx_top/route_4.rst`), so no routed top with the ECO exists yet.

![Routed top level: the logic strip along the north edge, four partitions below under the top's TopMetal2 straps](runs/pictures/vtx_top_routed.png)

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
| Throughput, mean hit interval in a window | at most 2.0 cycles | 1.818 cycles | `top-signoff-2` bench `workload` | met |
| Latency margin against 2N + 280 | at least 0 cycles | 5 cycles | `top-signoff-2` bench `workload` | met |
| Bench runs on the RTL and the final netlists | all pass | 14 of 14 (RTL), 20 of 20 (gate level) | `top-signoff-2` | met |
| Line and branch coverage | 90% each | 99.0% and 98.1% | `top-signoff-2` | met |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `top-signoff-2` | met |
| Full sign-off of the partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `part-signoff-4` | met |
| Partition setup and hold, extracted | at least 0 ns | +0.466 ns (slow), +0.033 ns | `part-signoff-4` | met |
| Partition DRC, LVS, antennas, router violations | none | none | `part-signoff-4` | met |
| Partition static drop at the workload | 0.56% | 0.090% | `part-signoff-4` | met |
| Partition boundary registers, spread | 60 ps | 24 ps (slow), 17 ps (fast) | `part-route-6` views | met |
| Partition utilization, final | at most 70% | 64.2% | `make vtx_part-check-final` | met |
| Full sign-off of the top | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed, slack and clocks open | `top-signoff-3` | open |
| Top detailed route | 0 violations | 0, after 42 min on six threads | `top-route-4` | met |
| Top setup, extracted, slow corner | at least 0 ns | -1.52 ns, 82 endpoints (FIFO clock-gate enables) | `top-signoff-2` | open |
| Top hold, extracted | at least 0 ns | -0.201 ns (slow), -0.033 ns (typ), -0.038 ns (fast) | `top-signoff-2` | open |
| Top recovery of `rst_n` | at least 0 ns | met | `top-signoff-2` | met |
| Top slew, capacitance, fanout | within the limits | none over | `top-signoff-2` | met |
| Top clock slew at typ | at most 150 ps | 344 ps, 1,003 of 2,412 clock pins (FIFO leaves) | `top-signoff-2` | open |
| Top DRC and LVS | none | none (DRC in 668 s, the partitions as signed-off blocks) | `top-signoff-2` | met |
| Top structure, equivalence, RTL comparison | pass | pass, scan ports rewired only at `scan_out` | `top-signoff-2` | met |
| Top static drop at the workload | 1.04% | 0.551%, with the partitions' 4 x 50.57 mW (209.64 mW in all) | `top-signoff-2` | met |
| Top utilization, final | at most 70% | 59.7% | `make vtx_top-check-final` | met |
| Scan chains at the top, final database | 8, equal within 2% | 1,086 to 1,089 flops, 0.28% | `make vtx_top-check-final` | met |
| Scan shift through every chain, final netlists | pass, no SRAM enable in shift | pass: 8 chains of 1,086 to 1,089 flops, 108 SRAM enables held low | `make check-sim` | met |
| MBIST of all 20 macros through the TAP, final netlists | pass | pass: 20 fail bits clear after 6,084 cycles | `make check-sim` | met |
| Four-state reset, control outputs known | pass | pass on the RTL and the final netlists | `make check-sim` | met |
| Flat timing of both levels, 3 modes x 3 corners | all pass | 9 of 9 fail: boundary skew 0.696 ns (slow), 0.297 ns (typ), -0.179 ns (fast); setup -1.520 ns | `make check-power` | open |
| Top clock balance against the boundary registers | within 150 ps | +0.408 ns (slow), +0.017 ns (fast) | `make vtx_top-balance` | open |
| Static drop of both levels at 1.25 times the workload | 2% | 0.80% | `make check-power` | met |
| Current density, every supply wire and via, at 1.25 times | 60% of the LEF limit | 46% of that (top), 51% (partition) | `make check-power` | met |
| Clock trunks, rule and average current | double width and spacing | met on all 10 trunk nets | `make check-power` | met |
| Antennas with a diode counted only once joined | none | 10 items on two gates inside one SRAM, at each level | `make check-antenna` | open |
| Pin order, edges and supply taps | as specified | 69 north pins in order, 23 west, 5 taps a rail | `make check-pins` | met |
| Channels between partitions | at most 35 um | 34.08 um | `top-place-ci` | met |

## Closed and open

Closed at this commit:

- specification, interface specification, design review table and
  integration notes in `doc/`;
- the reference model (`model/`) and the self-checking bench (`tb/`);
- the RTL of both levels at full size, with `LANES` = 8;
- constraints by level and mode (`constraints/`), and the flow of both
  levels to GDS (`flow/`), with scan, the partition's views one corner a
  session, and the top's abstract and timing views;
- the partition, signed off with every check passing, its boundary
  registers on a tree of their own;
- the top routed with no router violation in 42 min, with DRC, LVS,
  structure, equivalence, RTL comparison, electrical limits and the
  `rst_n` recovery passing at sign-off;
- the project's own checks (`signoff/checks/`, `flow/common/`), each
  shown failing on a bad input;
- CI: function checks and mutants, the partition flow through placement
  with its gate, the top through placement, the target checks and their
  failing demonstrations, and the early sign-off of both levels.

Open, by class (`runs/vtx_top/route_4.rst`, `signoff/pending`):

- setup at the top: the FIFO's clock-gate enables miss by up to
  1.52 ns after routing, where global routing had estimated them met;
  the ECO in the router's session repaired them to +0.034 ns on the
  routed wires, but its route did not close in the time the run had
  (`top-route-6`);
- clock balance: the top's tree was balanced on placement parasitics
  and routes 0.4 ns slower at slow, so hold misses at the merge and the
  flat check's boundary skew stay open; the balance should be set on
  global-route parasitics;
- clock slew at typ on the FIFO's leaf nets, since the FIFO is placed
  bit by bit; the FIFO in tiles met the slew on the tree but routed with
  detours (`runs/vtx_top/fifo_place.rst`, `runs/vtx_top/route_4.rst`);
- the stricter antenna check marks two gates inside one SRAM of the
  partition since its enables pass through gates;
- the peak-scan logic of the partition places in the east channel rather
  than in the bank bands (`runs/vtx_part/place_1.rst`);
- three surviving mutants, each shown to change nothing visible at the
  ports (`runs/function/mutants_2.rst`).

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
