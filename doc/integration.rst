.. =====================================================================
.. integration.rst: notes for the chip's top level
.. =====================================================================

Penkridge-VTX integration
=========================

Penkridge-VTX is delivered as one hard macro, ``vtx_top``, which
contains the four partitions and all 20 SRAM macros and is integrated
unchanged. Its outline is 3,750.24 x 1,262.52 um with the long side
north, as derived in the Penkridge-VTX specification (section 7.2). Its
behaviour at the ports is given in the Penkridge-VTX interface, and its
floorplan, supply and timing budgets in the Penkridge-VTX specification.

1. Views
--------

``make handoff`` builds the views below into ``build/handoff/``. The
same set is written for ``vtx_part``, for timing the two levels flat.

============  ==================================================  ==========================
View          Files                                               Use
============  ==================================================  ==========================
GDS           ``vtx_top.gds``                                     Chip assembly
LEF abstract  ``vtx_top.lef``                                     Chip floorplan and routing
Liberty       ``vtx_top_slow.lib``, ``vtx_top_typ.lib``,          Chip timing, one per
              ``vtx_top_fast.lib``                                corner
Netlist       ``vtx_top.v``                                       Simulation, LVS, flat STA
SPEF          ``vtx_top_slow.spef``, ``vtx_top_typ.spef``,        Flat STA
              ``vtx_top_fast.spef``
SDC           ``vtx_top_func.sdc``, ``vtx_top_bist.sdc``,         Block constraints, one per
              ``vtx_top_shift.sdc``                               mode
Pin order     ``vtx_top_pins.txt``                                Event builder connection
============  ==================================================  ==========================

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V). The IR and EM reports of the peak workload are delivered with
the views, in ``vtx_top_supply/``: the solver's voltages and currents of
each rail, the drop of both levels together, the current density of every
supply wire and via, and the clock trunks' average current.

The SDC files are the block's own sign-off constraints. They source the
SDC procedures installed with the sign-off command (``sdc.tcl``), which
reference each port budget to the register nearest the clock's mean
arrival, so they are read only where that command is installed. The chip
times the block through its Liberty views, which need no SDC of the
block.

2. Pins
-------

The pins are placed on three sides, as listed below.

=====  ======================================================  =====================================
Side   Pins                                                    Placement
=====  ======================================================  =====================================
North  ``in_data[31:0]``, ``in_valid``, ``in_ready``,          Centre of the edge, in the event
       ``out_data[31:0]``, ``out_valid``, ``clk``, ``rst_n``   builder's pin order
West   ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``,         North end of the edge, beside the TAP
       ``scan_en``, ``test_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
South  ``VDD``, ``VSS``                                        Five taps per rail on TopMetal2
East   None
=====  ======================================================  =====================================

The north pin order is written from the event builder's interface
specification and is delivered as the pin order view.

3. Supply
---------

The block has one rail pair, ``VDD`` and ``VSS``, at 1.20 V. The macros'
array supply is joined to ``VDD`` inside the block. The chip's core ring
must connect to all ten taps on the south edge. The block's static drop
limit of 2% at 1.25 times the peak power is counted from these taps, so
the drop in the chip's ring and pads comes on top of it.

Each tap must carry a fifth of its rail's current. At 1.25 times the
peak power the 20 macros alone draw 136 mA per rail, which is 27 mA per
tap. The chip's connection to each tap must be at least as wide as the
tap.

4. Clocks and resets
--------------------

The clock and reset pins must be driven as listed below.

==========  ============================================================================
Pin         Requirement
==========  ============================================================================
``clk``     8.333 ns (120 MHz) in functional and BIST use, 40 ns (25 MHz) in scan shift
``tck``     100 ns (10 MHz), asynchronous to ``clk``
``rst_n``   Active low, may be asserted and released asynchronously. It must stay low
            for at least three ``clk`` cycles with ``clk`` running, because the core
            reset is asserted through a two-flop synchronizer.
``trst_n``  Active low, asynchronous. It must be asserted at power-up, and held low
            when the chip does not use the TAP.
==========  ============================================================================

The Liberty views state the insertion delay of ``clk`` inside the block,
and the chip's clock tree balances the block's ``clk`` pin against the
chip's own registers with that delay. The block's port budgets are given
below, measured from ``clk`` or ``tck`` at the block's pins.

=============================  ======  ======================================
Ports                          Clock   Budget outside the block
=============================  ======  ======================================
``in_data``, ``in_valid``      clk     Input delay 3.3 ns
``in_ready``                   clk     Output delay 4.2 ns
``out_data``, ``out_valid``    clk     Output delay 3.75 ns
``tms``, ``tdi``, ``tdo``      tck     40% of the period (40 ns)
``scan_in``, ``scan_out``      clk     40% of the period (16 ns in scan shift)
=============================  ======  ======================================

5. Modes
--------

The block has three modes, set by the static pins below. The SDC view
of each mode holds these values as case analysis.

=========  ===========  =============  ========  ==========================================
Mode       ``scan_en``  ``test_mode``  ``clk``   Use
=========  ===========  =============  ========  ==========================================
``func``   0            0              8.333 ns  Traffic
``bist``   0            0              8.333 ns  MBIST started from the TAP
``shift``  1            1              40 ns     Scan shift
=========  ===========  =============  ========  ==========================================

With ``test_mode`` high, the ``rst_n`` pin drives the block's resets
directly, so the tester holds ``rst_n`` high while the chains shift.

6. Scan
-------

The block has eight scan chains, from ``scan_in[k]`` to ``scan_out[k]``,
which hold every ``clk`` flip-flop. Their lengths are equal within 2%,
and the lengths are recorded with the scan insertion run. Shift runs at
25 MHz with ``scan_en`` and ``test_mode`` high. The TAP is not on the
chains, so its set-up holds while they shift. With ``scan_en`` low,
each ``scan_out`` pin is held low by an AND gate at the chain's end.

7. Memory BIST
--------------

MBIST tests all 20 macros with March C- and is run entirely from the
TAP with ``clk`` running at 8.333 ns. The sequence is given below. The
instruction register is four bits, and the fields of ``MBIST_STATUS``
are given in the Penkridge-VTX interface (section 8.1).

====  =============================================================  ============================================
Step  TAP action                                                     Effect
====  =============================================================  ============================================
1     Assert ``trst_n``, or hold ``tms`` high for five ``tck``        TAP in Test-Logic-Reset, request 0
      cycles
2     Load instruction 0100 (``MBIST_CTRL``), shift 1, Update-DR      Request rises, previous result cleared
3     Load instruction 0101 (``MBIST_STATUS``), capture and shift     Repeat until done is 1 and running is 0
      22 bits
4     Check the 20 fail bits                                         All 0 is a pass
5     Load instruction 0100, shift 0, Update-DR                      Request falls
6     Reload the time tables on the input stream                     Block ready for traffic
====  =============================================================  ============================================

MBIST starts at a window boundary, so ``in_ready`` stays low from the end
of the open window until the run and its bank clear have ended. A
complete run takes at most 10,600 ``clk`` cycles from entry (88.3 us, or
884 ``tck`` cycles), as the Penkridge-VTX interface (section 8.2)
states. The time tables hold zeros after a run, and the registers keep
their values. With eight lanes the reload is 4 x 8 x 512 = 16,384 table
words, and at one word every two cycles it takes at least 32,768 cycles
(273 us).

8. Ties and constraints
-----------------------

Besides the clock, reset and supply rules above, the chip must provide
the following:

- ``scan_en`` and ``test_mode`` held low in functional and BIST use
- ``clk`` and ``tck`` constrained as asynchronous clock groups
- no routing over the block, which uses every layer up to TopMetal2 over
  its whole area

``tdo`` is driven at all times, low outside Shift-IR and Shift-DR, and
has no tristate enable, so a chip-level TAP chain must select it. The
manufacturer code of ``IDCODE`` is zero.
