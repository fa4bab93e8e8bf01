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
`signoff run` gives SIGNOFF PASS with 30 checks (run `part-signoff-6`).
The top `vtx_top` gives SIGNOFF OPEN with 30 checks passed (run
`top-signoff-5`): the only open check is slack, with one setup endpoint
in the merge at -0.010 ns at the slow corner. Of the project's own
checks, flat timing (boundary skew 0.30 ns against 0.150 ns) and the
strict antenna deck (one gate at 201 of 200) fail. Every miss stands in
`signoff/pending` with its figure (`runs/vtx_top/closing.rst`).

The figures below come from the closing build, `make signoff` from a
clean checkout: the partition of run `part-route-8` (commit 2592454) and
the top of run `top-route-8` (commit d3a9d92, whose partition flow is
that of 2592454), judged by `part-signoff-6` (commit d3a9d92) and
`top-signoff-4` and `top-signoff-5` (commit 10639fa, which changes only
the pending list and the order of the runs), and the project's own
checks on the same databases (`runs/runs.rst`). `top-signoff-5`
repeated `top-signoff-4` on the top's GDS as the hand-off carries it,
merged again after the first run.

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
| Throughput, mean hit interval in a window | at most 2.0 cycles | 1.818 cycles | `top-signoff-5` bench `workload` | met |
| Latency margin against 2N + 280 | at least 0 cycles | 5 cycles | `top-signoff-5` bench `workload` | met |
| Bench runs on the RTL and the final netlists | all pass | 13 of 13 bench items, 20 of 20 gate-level items | `top-signoff-5` | met |
| Line and branch coverage | 90% each | 99.0% and 98.1% | `top-signoff-5` | met |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `top-signoff-5` | met |
| Full sign-off of the partition | SIGNOFF PASS | SIGNOFF PASS, 30 checks | `part-signoff-6` | met |
| Partition setup and hold, extracted | at least 0 ns | +0.422 ns (slow), +0.039 ns (fast) | `part-signoff-6` | met |
| Partition DRC, LVS, antennas, router violations | none | none | `part-signoff-6` | met |
| Partition static drop at the workload | 0.56% | 0.090% | `part-signoff-6` | met |
| Partition boundary registers, spread | 60 ps | 24 ps (slow), 17 ps (fast) | `part-route-8` views | met |
| Partition utilization, final | at most 70% | 64.8% | `make vtx_part-check-final` | met |
| Full sign-off of the top | SIGNOFF PASS | SIGNOFF OPEN, 30 checks passed, slack open | `top-signoff-5` | open |
| Top detailed route | 0 violations | 0, after 8 min on eight threads | `top-route-8` | met |
| Top setup, extracted, slow corner | at least 0 ns | -0.010 ns, 1 endpoint (merge) | `top-signoff-5` | open |
| Top hold, extracted | at least 0 ns | +0.116 ns (slow), +0.069 ns (typ), +0.036 ns (fast) | `top-signoff-5` | met |
| Top recovery of `rst_n` | at least 0 ns | met | `top-signoff-5` | met |
| Top slew, capacitance, fanout | within the limits | none over | `top-signoff-5` | met |
| Top clock slew at typ | at most 150 ps | 114.9 ps, no clock pin over | `top-signoff-5` | met |
| Top DRC and LVS | none | none (the partitions as signed-off blocks) | `top-signoff-5` | met |
| Top structure, equivalence, RTL comparison | pass | pass, scan ports rewired only at `scan_out` | `top-signoff-5` | met |
| Top static drop at the workload | 1.04% | 0.554%, with the partitions' 4 x 50.60 mW (210.79 mW in all) | `top-signoff-5` | met |
| Top utilization, final | at most 70% | 64.4% | `make vtx_top-check-final` | met |
| Scan chains at the top, final database | 8, equal within 2% | 1,086 to 1,088 flops, 0.18% | `make vtx_top-check-final` | met |
| Scan shift through every chain, final netlists | pass, no SRAM enable in shift | pass: 8 chains of 1,086 to 1,088 flops, 108 SRAM enables held low | `make check-sim` | met |
| MBIST of all 20 macros through the TAP, final netlists | pass | pass: 20 fail bits clear after 6,084 cycles | `make check-sim` | met |
| Four-state reset, control outputs known | pass | pass on the RTL and the final netlists | `make check-sim` | met |
| Flat timing of both levels, 3 modes x 3 corners | all pass | 9 of 9 fail on boundary skew: -0.268 ns (slow), -0.301 ns (typ), -0.299 ns (fast); hold met, setup -0.010 ns | `make check-power` | open |
| Top clock balance against the boundary registers | within 150 ps | 0.108 ns (slow), 0.065 ns (fast) | `make vtx_top-balance` | met |
| Static drop of both levels at 1.25 times the workload | 2% | 0.80% | `make check-power` | met |
| Current density, every supply wire and via, at 1.25 times | 60% of the LEF limit | 48% of that (top), 52% (partition) | `make check-power` | met |
| Clock trunks, rule and average current | double width and spacing | met on all 10 trunk nets | `make check-power` | met |
| Antennas with a diode counted only once joined | none | 8 items on one gate of the partition, ratio 201 of 200, at each level | `make check-antenna` | open |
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
- the top routed with no router violation in 8 min, with hold, clock
  slew, DRC, LVS, structure, equivalence, RTL comparison, electrical
  limits and the `rst_n` recovery passing at sign-off;
- the top's clock tree on parasitics fitted to the sign-off extraction,
  evened out by delay cells and balanced to the partitions' boundary
  registers within 150 ps at slow and at fast (`runs/vtx_top/clock_plan.rst`);
- diodes at the SRAM inputs that carry antenna ratio inside the macro
  (`runs/vtx_part/antenna_strict.rst`);
- the closing build from a clean checkout (`runs/vtx_top/closing.rst`);
- the project's own checks (`signoff/checks/`, `flow/common/`), each
  shown failing on a bad input;
- CI: function checks and mutants, the partition flow through placement
  with its gate, the top through placement, the target checks and their
  failing demonstrations, and the early sign-off of both levels.

Open, by class (`runs/vtx_top/closing.rst`, `signoff/pending`):

- setup at the top: one endpoint in the merge at -0.010 ns on the
  routed top, which repair at global route had met by 0.072 ns; no ECO
  runs after routing, since the in-session ECO's route did not converge
  in the time of a run (`top-route-6`, `top-route-7`);
- flat timing's boundary skew, 0.30 ns against 0.150 ns: the top's cells
  scale between the slow and the fast corner by 2.3 to 2.7 and the
  partition's tree by 2.16, so the balance leaves 0.07 ns at slow and
  -0.10 ns at fast, and the routed top spreads its registers over 0.2 ns
  with one outlier at 0.3 ns (`runs/vtx_top/clock_plan.rst`);
- the stricter antenna check marks one standard-cell gate of the
  partition at 201 of 200, whose net reaches its driver on Metal4; the
  router's antenna repair counts the driver's diffusion on any layer;
- the FIFO is placed bit by bit, so its entry trees span the strip; the
  FIFO in tiles routed with detours (`runs/vtx_top/fifo_place.rst`);
- three surviving mutants, each shown to change nothing visible at the
  ports (`runs/function/mutants_2.rst`).

The peak-scan logic of the partition stays in the east channel, since
the bands cannot hold it and its outputs would lengthen more than its
inputs shorten (`runs/vtx_part/peak_scan.rst`).

## Release 1.0

Release 1.0 is not made: the block is not signed off. The release bars
of `signoff run --release` give SIGNOFF PASS with 30 checks for
`vtx_part` (run `part-release-1`) and SIGNOFF FAIL for `vtx_top` (run
`top-release-1`, 30 passed, slack failed), since the release allows no
pending row and the top's setup endpoint stands at -0.010 ns. The
candidate is the closing build of `runs/vtx_top/closing.rst`, whose
hand-off `make handoff` writes to `build/handoff/` with its manifest.

A chip integrator needs first the top's LEF and Liberty views, the pin
table and supply taps, and the clock insertion delays of
`doc/integration.rst` (section 5.1), where the typical and fast views'
own `max_clock_tree_path` must not be used.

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
