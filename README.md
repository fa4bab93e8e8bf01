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

![Placed top level: logic strip along the north edge, four partitions below](runs/pictures/vtx_top_placed.png)

The block is **not signed off**. The partition `vtx_part` is routed and
signed off: its full `signoff run` gives SIGNOFF PASS on the database of
commit 2210f79 (`runs/vtx_part/signoff_1.rst`). The top `vtx_top` is
placed at full size, has its clock tree and a global route with no
overflow, but its detailed routing was stopped at 78 violations in the
logic strip (`runs/vtx_top/route_1.rst`), so it has no routed database,
GDS or full sign-off run yet.

## Targets and results

The figures below come from the clean-checkout run of `make test` at commit
a62dc32 (runs `part-place-ci` and `top-place-ci` in `runs/runs.rst`), unless
the run column names another. Placement figures have ideal clocks.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Throughput, mean hit interval in a window | at most 2.0 cycles | 1.818 cycles | bench `workload`, a62dc32 | met |
| Latency margin against 2N + 280 | at least 0 cycles | 5 cycles | bench `workload`, a62dc32 | met |
| Bench runs on the RTL | all pass | 10 of 10 | `signoff --only bench`, a62dc32 | met |
| Line and branch coverage | 90% each | 99.0% and 98.1% | `signoff --only coverage`, a62dc32 | met |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `signoff --only mutants`, a62dc32 | met |
| Cells per partition, synthesized | 13,000 planned | 10,411 without ABC buffers | `part-place-ci` | below plan, `LANES` = 8 |
| Cells at the top, synthesized | 12,000 planned | 7,820 without ABC buffers | `top-place-2` | below plan |
| Placed cells, whole block | 64,000 planned | 67,094 (4 x 13,785 + 11,954) | `part-place-ci`, `top-place-ci` | |
| Partition utilization at start | 54% | 53.9% | `part-place-ci` | met |
| Top utilization at start | 52% | 53.5% | `top-place-ci` | met (within 3 points) |
| Channels between partitions | at most 35 um | 34.08 um | `top-place-ci` | met |
| Placed setup WNS, partition, slow corner | at least -0.42 ns | +0.98 ns | `part-place-ci` | met |
| Placed setup WNS, top, slow corner | at least -0.42 ns | +0.03 ns (func), +0.10 ns (shift) | `top-place-ci` | met |
| Scan chains at the top | 8, equal within 2% | 1,087 to 1,090 flops, 0.28% | `top-place-ci` | met |
| Static drop of the top, grid-only estimate at 1.25 times planned power | 1.04% of the 1.6% at measured power | 0.762% (VDD), 0.789% (VSS) at planned power | `top-ir-1` | met, estimate |
| Current density, grid-only estimate | 60% of the LEF DC limit | at most 28% of that (TopVia2) | `top-ir-1` | met, estimate |
| Early sign-off of both levels (lock, sdc, constrained, exceptions) | pass | PARTIAL with every check passed | `make early`, a62dc32 | met |
| Full sign-off of the partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `part-signoff-1`, 2210f79 | met |
| Partition setup and hold after routing, extracted | at least 0 ns | +0.463 ns (slow), +0.069 ns (fast) | `part-signoff-1` | met |
| Partition DRC, LVS, antennas, router violations | none | none | `part-signoff-1` | met |
| Partition static drop at the workload | 0.56% | 0.103% | `part-signoff-1` | met |
| Partition clock insertion delay, slow corner | about 1.7 ns planned | 1.93 ns mean (1.61 to 2.57) | `part-route-4` | for the top's tree |
| Partition scan chains on the final netlist | shift through unchanged | 2 chains of 796, pass | `make check-scan-part`, 2210f79 | met |
| Top clock balance against partition registers | within 150 ps | +0.213 ns (slow), -0.041 ns (fast) | `top-cts-1` | open |
| Top global route overflow | 0 | 0 | `top-grt-2` | met |
| Top detailed route | 0 violations | stopped at 78 | `top-route-1` | open |
| Full sign-off of the top | SIGNOFF PASS | not run yet | | open |

## Closed and open

Closed at this commit:

- specification, interface specification, design review table and
  integration notes in `doc/`;
- the reference model (`model/`) and the self-checking bench (`tb/`), ten
  runs that cover every finding of the design review and the cases of the
  second review;
- the RTL of both levels at full size, with `LANES` = 8, the count that
  comes nearest to the 13,000 planned cells per partition;
- constraints by level and mode (`constraints/`), and the flow of both
  levels through placement (`flow/`), with scan inserted and stitched;
- CI: function checks and mutants, the partition flow through placement
  with its gate, the top through placement, the target checks of both
  levels and their failing demonstrations, and the early sign-off of both
  levels.

- the partition through clock tree, routing, GDS, LEF abstract and one
  timing view per corner, signed off with every check passing.

Open:

- the top's routed database of run `top-route-2` (clock tree from
  `sg13g2_buf_4`, shared tie cells, a site of cell padding; detailed
  routing ended with no violations after 1 h 26 min on six threads,
  `runs/vtx_top/cts_2.rst`) has its GDS but no full sign-off run yet,
  so `make signoff` and `make handoff` have not yet run at the top;
- the top's detailed routing (the strip is crowded: the 48 FIFO entry
  clock trees each span the FIFO's 1.3 mm), GDS and full sign-off run,
  and its clock balance at the slow corner;
- RTL freeze is not declared yet, since the top's routed timing may still
  call for an RTL change (the merge compare and the FIFO clock gates are
  its longest paths after the clock tree);
- flat timing across both levels, the total IR drop and current density
  with the workload's power, and the clock-trunk current, which need the
  routed top (the scripts are in `signoff/checks/`);
- the scan-shift and MBIST simulations on the final top netlist (both
  pass on the placed top), and the four-state reset simulation, which
  fails on the netlist because `scan_out` is unknown in functional mode:
  each partition chain ends on a register without a reset;
- the peak-scan logic of the partition places in the east channel rather
  than in the bank bands (`runs/vtx_part/place_1.rst`);
- the merge compare is the top's longest path and has little margin;
- during scan shift the SRAM input registers shift too, so the macros see
  random operations; the memory enables are not held off in test mode;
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
| `make test` | The CI checks: cases, bench, coverage, mutants, both levels through placement, target checks, early sign-off |
| `make cases` | Writes the bench's stimulus and expected primitives from the reference model |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make vtx_part-place`, `make vtx_top-place` | Each level through placement |
| `make vtx_part-check`, `make vtx_top-check` | Floorplan and scan targets on the placed database |
| `make vtx_top-ir` | Grid-only IR estimate of the top |
| `make early` | Early sign-off of both levels on their placed databases |
| `make vtx_part-final`, `make vtx_part-views` | The partition routed to GDS, and its abstract and timing views |
| `make check-sim`, `make check-power` | The project's own netlist simulations and power and timing checks |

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
