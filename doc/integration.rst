.. =====================================================================
.. integration.rst: notes for the chip's top level
.. =====================================================================

Penkridge-VTX integration
=========================

Penkridge-VTX is delivered as one hard macro, ``vtx_top``, which
contains the four partitions and all 20 SRAM macros and is integrated
unchanged. Its behaviour at the ports is given in the Penkridge-VTX
interface, and its floorplan, supply and timing budgets in the
Penkridge-VTX specification. The partition ``vtx_part`` and the top are
each signed off by the sign-off command. The block as a whole is signed
off only if the project's own checks of the same build pass as well,
flat timing of the two levels included. Release 1.3 is judged by the
full sign-off runs ``part-signoff-21`` and ``top-signoff-20`` and by
the release bars ``part-release-6`` and ``top-release-6``. Both levels
give SIGNOFF PASS in the full runs and under the release bars, and the
project's own checks pass on the same databases. Runs are named as in the Penkridge-VTX runs.

Every figure names the run that made it. The databases are those of
release 1.3, ``part-route-28`` and ``top-route-32``, judged by
``part-signoff-21`` and ``top-signoff-20``. A make target in the run
column ran on those databases or on those runs' outputs. Figures marked
as estimates are derived from measured ones by the stated rule and were
not measured themselves.

Release 1.3 replaces release 1.2. Three changes of the RTL bring the
TAP and the MBIST start to the rules of the Penkridge-VTX interface,
sections 8.1 and 8.2. The instruction and the MBIST request are loaded
on the falling edge of ``tck``, and a request seen during a bank clear
keeps ``in_ready`` low into the run, with running read as 1 from the
moment the core sees the request. ``MBIST_STATUS`` is 22 bits long for
either value of ``LANES``.

The top was laid out again, with the FIFO entries placed in tiles and a
changed ECO, so a chip that used release 1.2 must take every file of
the top in section 2.1 again, the timing views, GDS, netlist, SPEF and
SDC included. The partition's layout is that of release 1.2, and its
figures are unchanged. The pins, the outline, the modes and the spare
groups are unchanged. The scan chains keep their ports and partition
segments, but four top segments differ by two flops (section 7.2). The
figures of the two releases are compared below.

=================================================  ======================  ======================
Figure                                             Release 1.2             Release 1.3
=================================================  ======================  ======================
``clk`` insertion delay in the views, slow         1.614 to 3.334 ns       2.308 to 4.302 ns
``clk`` insertion delay in the views, typical      1.046 to 2.082 ns       1.485 to 2.716 ns
``clk`` insertion delay in the views, fast         0.731 to 1.455 ns       1.023 to 1.809 ns
``tck`` insertion delay, slow                      0.418 to 0.493 ns       0.474 to 0.537 ns
``tck`` insertion delay, typical                   0.265 to 0.317 ns       0.298 to 0.338 ns
``tck`` insertion delay, fast                      0.179 to 0.215 ns       0.198 to 0.226 ns
Partition view, boundary insertion, slow and fast  2.085 and 0.908 ns      2.085 and 0.908 ns
Top registers at a partition, mean, slow and fast  3.014 and 1.216 ns      3.623 and 1.474 ns
Partition boundary registers, slow                 2.932 to 2.952 ns       3.604 to 3.615 ns
Partition boundary registers, fast                 1.259 to 1.271 ns       1.541 to 1.547 ns
Scan chain lengths                                 1,083 to 1,091 flops    1,083 to 1,092 flops
Spare groups, partition and top                    17 and 19               17 and 19
Power at the workload                              212.38 mW               213.69 mW
=================================================  ======================  ======================

1. Outline and layers
---------------------

1.1 Outline
~~~~~~~~~~~

The block is a rectangle with its long side north, placed R0. Its
outline is given below (Penkridge-VTX specification, section 7.2).

==========  ==============================================  ===============
Item        Value                                           Run
==========  ==============================================  ===============
Die         3,750.24 x 1,262.52 um                          ``top-route-32``
Origin      (0, 0), the south-west corner of the die
Core        (3.84, 0) to (3,746.40, 1,258.74)               ``top-route-32``
Partitions  R0, south edges at 41.58 um, west edges at      ``top-route-32``
            23.52, 957.60, 1,891.68 and 2,825.76 um
==========  ==============================================  ===============

1.2 Routing layers and keep-outs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block routes on Metal2 to TopMetal2, draws its cell rails on
Metal1, and runs its TopMetal2 supply straps from the south edge to the
north edge over the partitions. The abstract therefore obstructs every
layer from Metal1 to TopMetal2 over the outline, and the chip may route
no layer over the block.

The obstruction in the abstract ends at x = 3,749.24 um, 1 um short of
the east edge, because the block's own shapes stop there. The chip must
treat the whole outline as a keep-out on every layer, including that
strip. The chip reaches the block only at its pins, which all touch the
die edge. The signal pins are on Metal2 at the
north edge and on Metal3 at the west edge, and the supply taps are on
TopMetal2 at the south edge. The east edge has no pin.

2. Views
--------

2.1 Contents
~~~~~~~~~~~~

``make handoff`` writes the files below into ``build/handoff/``, for
``vtx_top`` and for ``vtx_part``. The partition's set serves flat
timing of the two levels. Nothing in the handoff is rebuilt by it. Each
file comes from the database that a level's sign-off run judged, or
from that run's own outputs.

=================  ================================================  ==================================
View               Files                                             Use
=================  ================================================  ==================================
GDS                ``vtx_top.gds``                                   Chip assembly
LEF abstract       ``vtx_top.lef``                                   Chip floorplan and routing
Liberty            ``vtx_top_slow.lib``, ``vtx_top_typ.lib``,        Chip timing, one a corner
                   ``vtx_top_fast.lib``
Netlist            ``vtx_top.v``                                     Simulation, LVS, flat timing
SPEF               ``vtx_top_slow.spef``, ``vtx_top_typ.spef``,      Flat timing, one a corner
                   ``vtx_top_fast.spef``
SDC                ``vtx_top_func.sdc``, ``vtx_top_bist.sdc``,       Constraints of each mode
                   ``vtx_top_shift.sdc``
Pin table          ``vtx_top_pins.inc``, ``vtx_top_pins.tsv``        Chip floorplan (section 3)
Supply reports     ``vtx_top_supply/``, ``vtx_part_supply/``         Chip grid (section 4)
Spare lists        ``vtx_top_spares.tsv``, ``vtx_part_spares.tsv``,  Metal-only ECOs (section 10)
                   ``vtx_top_spares.rpt``, ``vtx_part_spares.rpt``
Manifest           ``MANIFEST``                                      Size, SHA-256, run and commit of
                                                                     every file
=================  ================================================  ==================================

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C for the cells). Each Liberty view is written in a session
that loads one corner alone, from the views' own constraints, which
hold the clocks, the crossing groups and the derates but no driving
cell, load or uncertainty, because the view would count them into every
arc. ``scan_en`` and ``test_mode`` are left free in the views, so the
shift paths keep their arcs. The ``clk`` clock tree paths of the top's
views are then set from flat timing of both levels (section 5.1).

The manifest is written by ``make handoff``. It names the sign-off run
of each file's level, and the commit of the checkout that wrote the
handoff, marked ``-dirty`` where files were changed and not committed.
Where a sign-off run recorded the checksum of a file that it read, the
file handed off must match it, or the handoff fails. The manifest also
lists the verdict line of every report.

2.2 SRAM timing models
~~~~~~~~~~~~~~~~~~~~~~

Both macro types come with the kit's Liberty at three corners only. The
corners that exist for ``RM_IHPSG13_1P_512x64_c2_bm_bist`` and
``RM_IHPSG13_2P_256x32_c2_bm_bist`` are listed below. The kit has no
-40 C view of its SRAMs, so every fast-corner figure pairs the cells at
-40 C with the macros at -55 C.

==========  ===================  ===================================
Corner      SRAM Liberty         Cells used with it
==========  ===================  ===================================
Slow        ``slow_1p08V_125C``  ``sg13g2_stdcell_slow_1p08V_125C``
Typical     ``typ_1p20V_25C``    ``sg13g2_stdcell_typ_1p20V_25C``
Fast        ``fast_1p32V_m55C``  ``sg13g2_stdcell_fast_1p32V_m40C``
==========  ===================  ===================================

The figures that rest on these models are listed below. The scan and
MBIST simulations use the kit's functional Verilog models instead and do
not depend on them.

=======================================  ==========================================  =================
Figure                                   Through                                     Run
=======================================  ==========================================  =================
Partition setup and hold                 Macro clock-to-output, setup and hold       ``part-signoff-21``
Partition and top Liberty views          The partition's arcs, which include the     ``part-route-28``,
                                         macros'                                     ``top-route-32``
Flat timing of both levels               As the partition                            ``make check-power``
Partition power (29.74 of 50.91 mW in    Macro internal power tables at the typical  ``part-signoff-21``
the macros)                              corner
Top power, static drop, current density  The partitions' power                       ``top-signoff-20``
=======================================  ==========================================  =================

3. Pins
-------

The pins lie on three edges. The stream ports, ``clk`` and ``rst_n``
are at the centre of the north edge in the event builder's order, the
test pins on the west edge at the north end, beside the TAP, and the
supply taps on the south edge on TopMetal2, five per rail. ``make
check-pins`` compares the final database with that order and these
edge rules, and passes on the database of ``top-route-32``.

The tables below are written by ``make doc-pins``, which runs the same
check and reads every port shape from the final database.

.. include:: vtx_top_pins.inc

4. Supply
---------

4.1 Taps
~~~~~~~~

The block has one rail pair, ``VDD`` and ``VSS``, at 1.20 V. The
macros' array supply is joined to ``VDD`` inside the block. The chip's
core ring must connect to all ten taps, and its connection to each tap
must be at least as wide as the tap (30 um). The block's static drop
limit of 2% at 1.25 times the peak power is counted from the taps, so
the drop in the chip's ring and pads comes on top of it.

The supply current is given below. The power was measured at the
typical corner over the workload window of the bench's ``workload``
test (10,859 to 53,413 ns).

==============================================  ==========  =====================
Item                                            Value       Run or rule
==============================================  ==========  =====================
Power at the workload, whole block              213.69 mW   ``top-signoff-20``
Of which in the four partitions                 203.65 mW   ``top-signoff-20``
Power at 1.25 times                             267.12 mW   ``top-signoff-20``
Current per rail at 1.25 times                  223 mA      ``top-signoff-20``
Current per tap at 1.25 times, estimate         45 mA       A fifth of the rail
Tap capacity at 60% of the TopMetal2 DC limit   288 mA      30 um x 9.6 mA/um
==============================================  ==========  =====================

The per-tap figure is an estimate, since the taps need not share the
rail's current equally. Even a tap that carried all of it would stay
within its capacity.

4.2 Drop and current density
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The supply reports are given below, all at 1.25 times the power of each
level's workload run. The drop at 1.25 times is the measured drop
scaled by 1.25, since static drop is proportional to current.

==========================================  ====================  ==========  ================================
Check                                       Result                Limit       Run
==========================================  ====================  ==========  ================================
Static drop, ``VDD``, partition and top     0.112% + 0.640%       2% in all   ``make check-ir``
                                            = 0.752%
Static drop, ``VSS``, partition and top     0.104% + 0.703%       2% in all   ``make check-ir``
                                            = 0.807%
Current density, top, worst wire or via     36% (Metal1 cell      60% of the  ``make check-em``
                                            pin)                  LEF limit
Current density, top, TopMetal2             14.9%                 60% of the  ``make check-em``
                                                                  LEF limit
Current density, partition, worst           43% (Metal1 cell      60% of the  ``make check-em``
                                            pin)                  LEF limit
Clock trunks, largest average current       13% of the limit      60% of the  ``make check-trunk``
                                                                  LEF limit
==========================================  ====================  ==========  ================================

The drop rows read ``top-signoff-20`` and ``part-signoff-21``, and the
current density rows their solvers' currents. The percentages of
current density are shares of the derated limit. Every trunk net
carries the double-width, double-spacing rule to the partition pin.
Each report names its run, workload window and power, and lists the
worst 20 wires and vias.

The drop map of the top at the workload is shown below, from the
voltages of ``top-signoff-20`` (``make drop-map``). ``VDD`` is above
``VSS``, and the colour runs from 4.35 mV (blue) to 6.75 mV (red). The
top's analysis sees each partition as one node, drawn as a square at
its centre, and the partition's own drop of 0.090% (``VDD``,
``part-signoff-21``) comes on top of it.

.. image:: ../runs/pictures/vtx_top_drop.png
   :alt: Static drop of the top's VDD and VSS at the workload

5. Clocks and resets
--------------------

5.1 Clocks
~~~~~~~~~~

The clock pins must be driven as listed below.

==========  ============================================================================
Pin         Requirement
==========  ============================================================================
``clk``     8.333 ns (120 MHz) in functional and BIST use, 40 ns (25 MHz) in scan shift.
            May be stopped low between cycles while no MBIST runs, and the block
            resumes where it stopped.
``tck``     100 ns (10 MHz) or longer, asynchronous to ``clk``, and may be stopped low
==========  ============================================================================

The Liberty views state the insertion delay of each clock from its pin
to the block's sinks as ``min_clock_tree_path`` (earliest sink) and
``max_clock_tree_path`` (latest sink), each for the rising and the
falling edge. The chip's tree takes the latter as the pin's insertion
delay and balances the block's ``clk`` pin against the chip's own
registers with it.

The sinks of ``clk`` are the top's registers, the partitions' registers
and the clock pins of the 20 SRAM macros. The model writer sees each
partition as its timing view and stops at its ``clk`` pin, so the
``clk`` figures are set by a step of ``make vtx_top-handoff-views``
that times both levels flat. It reads the netlists of both sign-off
runs with their extracted parasitics, as the flat timing check reads
them, under the views' own clocks, and writes the earliest and latest
arrival into each view. The view's header names the step. The figures
carry no derates, like the model writer's own figures for ``tck``.
``make check-views`` times the same netlists and parasitics again and
fails if a view's figure is more than 0.005 ns from the flat latency.

The SRAM clock pins are included, because the macros launch and capture
data at them as registers do, and the partition's own views count them
in the same way. They are the earliest sinks at every corner. Without
them the slow ``min_clock_tree_path`` would be 2.883 ns, a partition
register, instead of 2.308 ns. The latest sink is a register of the
top's spine at every corner.

The figures of the views are given below. They were measured on the
release 1.3 databases (``part-route-28`` and ``top-route-32``, through
the netlists and parasitics of ``part-signoff-21`` and
``top-signoff-20``) and hold for that build alone.

=====  ===========  ============  ============  ============  ======================
Clock  Figure       Slow (ns)     Typical (ns)  Fast (ns)     Run
=====  ===========  ============  ============  ============  ======================
clk    Min, rise    2.308         1.485         1.023         ``make check-views``
clk    Min, fall    2.354         1.522         1.046         ``make check-views``
clk    Max, rise    4.114         2.568         1.734         ``make check-views``
clk    Max, fall    4.302         2.716         1.809         ``make check-views``
tck    Min to max   0.474 to      0.298 to      0.198 to      ``top-route-32``
                    0.537         0.338         0.226
=====  ===========  ============  ============  ============  ======================

The sinks that set the ``clk`` figures are listed below by kind, as
the rising edge's earliest to latest arrival.

========================  =====  ==============  ==============  ==============
Sinks                     Count  Slow (ns)       Typical (ns)    Fast (ns)
========================  =====  ==============  ==============  ==============
Top registers             2,328  3.094 to 4.114  1.932 to 2.568  1.311 to 1.734
Partition registers       6,368  2.883 to 3.775  1.837 to 2.474  1.270 to 1.727
SRAM clock pins           36     2.308 to 2.615  1.485 to 1.699  1.023 to 1.182
========================  =====  ==============  ==============  ==============

The earliest sink is ``B_CLK`` of the SRAM in bank 1 of ``u_part3``
(``u_part3/g_bank[1].u_bank/u_sram/u_macro``). The latest is the spine
register ``u_spine.stage_data[12]`` at slow and typical and
``u_spine.stage_data[8]`` at fast. Each partition
contains one single-port and four two-port macros, and a two-port macro
has two clock pins, so the 20 macros give 36 clock pins.

The registers that time the ports, and their balance across the
partition edge, are given below, measured from the ``clk`` pin with
extracted parasitics. The top's registers are the 482 that meet a
partition. The partitions' registers are counted at their clock pin's
arrival plus the boundary insertion delay of the partition's view,
which is 2.085 ns at slow, 1.320 ns at typical and 0.908 ns at fast
(``part-route-28``).

=======================  ====================  ====================  =======================
Registers                Slow (ns)             Fast (ns)             Run
=======================  ====================  ====================  =======================
Top, mean                3.623                 1.474                 ``make vtx_top-balance``
Top, earliest to latest  3.535 to 3.723        1.426 to 1.551        ``make vtx_top-balance``
Partitions               3.604 to 3.615        1.541 to 1.547        ``make vtx_top-balance``
=======================  ====================  ====================  =======================

The top's registers take the clock at most 0.020 ns after the
partitions' boundary registers at the slow corner and 0.073 ns before
them at the fast corner, within the limit of 150 ps.

5.2 Resets
~~~~~~~~~~

The resets must be driven as listed below.

==========  ============================================================================
Pin         Requirement
==========  ============================================================================
``rst_n``   Active low, asserted and released asynchronously. It must stay low for
            at least three ``clk`` cycles with ``clk`` running, because the core reset
            is asserted through a two-flop synchronizer.
``trst_n``  Active low, asynchronous. It must be asserted at power-up, and held low
            when the chip does not use the TAP.
==========  ============================================================================

``in_ready`` and ``out_valid`` fall as soon as ``rst_n`` falls. On the
release, both synchronizers release two ``clk`` edges after ``rst_n``
rises, the partitions then clear their histogram banks, and ``in_ready``
rises at most 300 cycles after ``rst_n`` (Penkridge-VTX interface,
section 7.1). The time tables keep their contents through ``rst_n``.
``trst_n`` puts the TAP in Test-Logic-Reset and clears the MBIST request
and status. It aborts a waiting or running MBIST and otherwise leaves
traffic alone. With ``test_mode`` high, the
``rst_n`` pin drives every reset directly.

6. Constraints
--------------

6.1 Modes
~~~~~~~~~

The block has three modes, set by the pins below. Each SDC in the
handoff holds these values as case analysis, except ``scan_en`` in
``shift``, which switches between the shift and the capture cycles and
is timed at its port budget.

=========  ===========  =============  ========  ========  ==========================================
Mode       ``scan_en``  ``test_mode``  ``clk``   ``tck``   Use
=========  ===========  =============  ========  ========  ==========================================
``func``   0            0              8.333 ns  100 ns    Traffic
``bist``   0            0              8.333 ns  100 ns    MBIST started from the TAP
``shift``  switching    1              40 ns     100 ns    Scan shift and capture
=========  ===========  =============  ========  ========  ==========================================

The ``bist`` mode differs from ``func`` only in its name, because MBIST
is entered and left while ``clk`` runs and every top path is live in
both.

6.2 Port budgets
~~~~~~~~~~~~~~~~

The block's port budgets are given below, measured outside the block
from the clock at its pin.

=============================  ======  =============  ======================================
Ports                          Clock   Mode           Budget outside the block
=============================  ======  =============  ======================================
``in_data``, ``in_valid``      clk     func, bist     Input delay 3.3 ns
``in_ready``                   clk     func, bist     Output delay 4.2 ns
``out_data``, ``out_valid``    clk     func, bist     Output delay 3.75 ns
``tms``, ``tdi``, ``tdo``      tck     all            40% of the period (40 ns)
``scan_in``, ``scan_out``      clk     shift          40% of the period (16 ns)
``scan_en``                    clk     shift          Input delay 40% of the period (16 ns)
=============================  ======  =============  ======================================

Every mode applies an uncertainty of 0.25 ns for setup and 0.05 ns for
hold, 5% on-chip variation, a ``sg13g2_buf_2`` driving every input and
0.020 pF on every output. The crossings between ``clk`` and ``tck`` are
bounded to one ``clk`` period with no hold check. ``rst_n`` is bounded
from its pin to 4.0 ns in ``func`` and ``bist`` and to one period in
``shift``, and ``trst_n`` to 10.0 ns. The chip must constrain ``clk``
and ``tck`` as asynchronous clock groups.

6.3 SDC files
~~~~~~~~~~~~~

The SDC of each mode is written out resolved by ``make handoff``, in a
session that loads the final netlist and the parasitics of all three
corners. The block's own SDCs reference every port budget to the clock
pin of the register nearest the clock's mean arrival, found by
procedures of the sign-off tool. The handoff files name that register's
pin with ``-reference_pin``, so they read in any STA tool without those
procedures, and hold with the block's netlist and SPEF. The chip times
the block through its Liberty views, which need no SDC of the block.

7. Scan
-------

7.1 Set-up
~~~~~~~~~~

The block has eight scan chains, from ``scan_in[k]`` to ``scan_out[k]``,
which hold every ``clk`` flip-flop. The 85 flip-flops of the TAP run on
``tck`` and are not on the chains, so scan patterns do not reach the TAP
controller, its instruction decode, ``MBIST_CTRL``, ``MBIST_STATUS`` or
the ``tdo`` path. The TAP is exercised only by the sequences of section
8, which are not fault-graded. The shift set-up is given below.

=============  ======================================================
Pin            State in shift
=============  ======================================================
``clk``        40 ns (25 MHz), as the shift clock
``scan_en``    1 for the shift cycles and 0 for each capture cycle,
               changed no earlier than the clock edge at the pin and
               settled within 16 ns of it
``test_mode``  1
``rst_n``      Held high, since it drives every reset in test mode
``trst_n``     Low in the shift check, which holds the TAP in
               Test-Logic-Reset
``scan_in``    Driven within 16 ns of the ``clk`` edge
``scan_out``   Sampled 16 ns before the next ``clk`` edge
=============  ======================================================

In ``top-signoff-20`` the tightest ``scan_en`` path of ``shift`` at the
slow corner is the one through chain 4's output gate to ``scan_out[4]``,
with 2.481 ns of slack against the 16-ns budgets of both pins, and the
tightest to a partition's ``scan_en`` pin is the one to ``u_part3``,
with 11.908 ns. In the partition (``part-signoff-21``) the worst is the
test input of bank 1's clock gate, with 13.787 ns. The tester must
therefore hold ``scan_en`` still until the ``clk`` edge has reached the
block and have it settled within 16 ns after it, as for ``scan_in``.

With ``scan_en`` low, each ``scan_out`` pin is held low by an AND gate
at the chain's end. Every clock gate takes ``scan_en`` on its test
input, so the gated registers shift too.

7.2 Chains
~~~~~~~~~~

Chain k runs from ``scan_in[k]`` straight into chain k mod 2 of
partition ``u_part`` k/2 (rounded down), and from that partition's
``scan_out`` through top segment k to ``scan_out[k]``.
The lengths are given below, counted by shifting a walking one through
each chain of the final netlists (``make check-sim`` on the netlists of
``top-signoff-20`` and ``part-signoff-21``), which also checked that
every pattern bit came out unchanged.

=====  =====  ===========  =========================  =========
Chain  Flops  Top segment  Partition chain            Its flops
=====  =====  ===========  =========================  =========
0      1,084  290          ``u_part0`` chain 0        794
1      1,090  292          ``u_part0`` chain 1        798
2      1,083  289          ``u_part1`` chain 0        794
3      1,092  294          ``u_part1`` chain 1        798
4      1,084  290          ``u_part2`` chain 0        794
5      1,089  291          ``u_part2`` chain 1        798
6      1,086  292          ``u_part3`` chain 0        794
7      1,088  290          ``u_part3`` chain 1        798
=====  =====  ===========  =========================  =========

The chains hold 8,696 flops in all, and the longest is 0.83% longer
than the shortest, against the specification's 2%. A full load takes
1,092 shifts, 43.7 us at 25 MHz.

7.3 Hazard to the memories
~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers that drive the SRAM inputs are on the chains, but every
macro enable is held off while ``scan_en`` is high, so shifting reads
and writes no macro. The scan shift simulation on the final netlists
checks every macro enable low through the shift (108 at the top, 27 in
a partition alone). The capture cycles between shifts run with
``scan_en`` low and can write the macros, so the time tables must be
reloaded after any scan test, as after MBIST.

8. Memory BIST
--------------

8.1 TAP registers
~~~~~~~~~~~~~~~~~

MBIST tests all 20 macros with March C- and is run entirely from the
TAP with ``clk`` running at 8.333 ns. The TAP follows IEEE 1149.1 with a
four-bit instruction register, which captures 0101. ``tms`` and ``tdi``
are sampled on the rising edge of ``tck``, ``tdo`` changes on the
falling edge, and every register shifts least significant bit first.
The instruction is loaded on the falling edge of ``tck`` in Update-IR,
and the MBIST request on the falling edge in Update-DR. Both are reset
on the falling edge in Test-Logic-Reset, the instruction to ``IDCODE``
and the request to 0, so each holds with ``tck`` stopped low after that
edge. The instructions are listed below.

=====  ================  ====  ============================================
Code   Instruction       Bits  Data register
=====  ================  ====  ============================================
0001   ``IDCODE``        32    0x1565_4001
0100   ``MBIST_CTRL``    1     Bit 0 is the MBIST request
0101   ``MBIST_STATUS``  22    Bit 0 done, bit 1 running, bits 21:2 fail
other  ``BYPASS``        1     Captures 0
=====  ================  ====  ============================================

Fail bit 5p + m (status bit 5p + m + 2) belongs to partition p, with
m = 0 for the time table and m = 1 to 4 for histogram banks 0 to 3.

8.2 TAP sequences
~~~~~~~~~~~~~~~~~

The sequences below start and end in Run-Test/Idle. The ``tms`` values
are listed in ``tck`` order, and n is the register length.

============  ================================================================
Scan          ``tms``
============  ================================================================
Reset         1 1 1 1 1, then 0 into Run-Test/Idle
IR scan       1 1 0 0, then 0 0 0 1 while the four code bits shift, then 1 0
DR scan       1 0 0, then n - 1 zeros and a 1 while n bits shift, then 1 0
============  ================================================================

8.3 Procedure
~~~~~~~~~~~~~

The MBIST procedure is given below.

====  ===============================================================  ============================================
Step  TAP action                                                       Effect
====  ===============================================================  ============================================
1     Assert ``trst_n``, or the reset sequence                         TAP in Test-Logic-Reset, request 0
2     IR scan 0100 (``MBIST_CTRL``), DR scan of 1 bit with the value   Request rises on the falling ``tck`` edge in
      1                                                                Update-DR, previous result cleared
3     IR scan 0101 (``MBIST_STATUS``), then DR scans of 22 bits        Repeat until done is 1 and running is 0.
                                                                       If done and running both read 0 after
                                                                       running has read 1, the run was aborted:
                                                                       lower the request and start again at
                                                                       step 2.
4     Compare the status word with 0x000001                            Equal is a pass
5     IR scan 0100, DR scan of 1 bit with the value 0                  Request falls
6     Reload the time tables on the input stream                       Block ready for traffic
====  ===============================================================  ============================================

MBIST starts at a window boundary, so ``in_ready`` stays low from the
end of the open window until the run and its bank clear have ended. A
request seen during a bank clear keeps ``in_ready`` low from that clear
into the run. Running reads 1 from the moment the core sees the request
until the run and its bank clear have ended. The time tables hold zeros
after a complete run, and the registers keep their values. With eight
lanes the reload is 4 x 8 x 512 = 16,384 table words, and at one word
every two cycles it takes at least 32,768 cycles (273 us).

8.4 Results
~~~~~~~~~~~

The results of the procedure on the final netlists are given below
(``make check-sim`` on the netlists of ``top-signoff-20`` and
``part-signoff-21``, and ``make check-mbist-faults`` for the failing
case). Polls were 47 ``tck`` cycles apart, so a run ends
up to 564 ``clk`` cycles before the poll that shows done.

========================================  =============================  =============================
Case                                      Status word                    ``clk`` cycles from Update-DR
========================================  =============================  =============================
All 20 macros good                        0x000001                       6,084 (50.7 us), 11 polls
Partition 2, bank 1, one bit wrong on     0x004001 (fail bit 12)         6,084 (50.7 us), 11 polls
port A (``make check-mbist-faults``)
========================================  =============================  =============================

A failing macro sets only its own fail bit, and done still rises, so
the status word tells which macro failed. The Penkridge-VTX interface (section 8.2) bounds a complete run at
10,600 ``clk`` cycles from entry (88.3 us, or 884 ``tck`` cycles).

9. Ties
-------

Besides the clock, reset and supply rules above, the chip must provide
the following:

- ``scan_en`` and ``test_mode`` held low in functional and BIST use
- ``clk`` and ``tck`` constrained as asynchronous clock groups
- no routing over the block on any layer

``tdo`` is driven at all times, low outside Shift-IR and Shift-DR, and
has no tristate enable, so a chip-level TAP chain must select it. The
manufacturer code of ``IDCODE`` is zero.

10. Spare cells
---------------

Both levels carry groups of spare cells for metal-only ECOs after
release, 17 in each partition and 19 at the top, as laid out in the
Penkridge-VTX specification, section 7.5. Every placed standard cell
lies within 150 um of a group. The spare list of each level names every
spare of its final database, one a line, with the columns below.

===============  ========================================================
Column           Contents
===============  ========================================================
``instance``     Instance name at the level's top (``spare_NN_<cell>``)
``master``       Cell master
``x_um``         x of the placed cell's origin, lower left, in um
``y_um``         y of the placed cell's origin, lower left, in um
``orientation``  Placement orientation (``R0``, ``MX`` and so on)
===============  ========================================================

The partition's list gives places in the partition's own frame. Its
spares appear in each of the four instances ``u_part0`` to ``u_part3``,
which stand R0 with their origins at x = 23.52, 957.60, 1,891.68 and
2,825.76 um and y = 41.58 um of the top, so a spare's place at the top
is its listed place plus its instance's origin.

Every input of a spare is tied low by a tie cell of its group, so an
ECO must disconnect an input from its tie net before connecting it. The
gates, the tie cells and the tie nets are dont_touch in the database,
and an ECO that uses them must clear the flag first. The
flop's clock pin is on a tie net as well, and joining it to the clock
changes the clock tree's load. The report beside each list gives the
verdict of the spare check on that database, with its worst distance
and spare area.
