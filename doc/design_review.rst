.. =====================================================================
.. design_review.rst: faults found in the plan and their tests
.. =====================================================================

Penkridge-VTX design review
===========================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who reported only faults that they could
show with a failing case. A second set of cases (C1 to C5) was found
later by reading the plan and the requirements. Every fault has its fix
in the Penkridge-VTX specification or the Penkridge-VTX interface, and
the section numbers in the fix column are those of the specification.
The covering runs are runs of the top-level testbench unless another
check is named. A status of passed means that the covering run or check
passed at the commit that the README names for its figures, and planned
means that it has not run yet, and failed that it ran and failed. The
statuses are those of release 1.2 (commit ad79f53), the build that the
README names (``runs/release_1_2.rst``), where flat timing passes in all
nine mode and corner runs with a boundary skew of at most 0.133 ns. The
spare cells of release 1.2 add no logic to the RTL or its function and
were not reviewed as an architecture change. The IR estimate of B2 rests
on planned currents, and B4 is judged on the routed partition, where
hold is met at every corner. E7 was found after the RTL freeze. Its
check failed on the final netlists built before the fix, where all 27
enable pins of the partition's five macros are asserted during shift,
and passes on the rebuilt ones, where none is. Sections 5 and 6 hold the
findings on the clock plan of release 1.1 and on the scan enable.

1. Ordinary operation
---------------------

The faults found in ordinary traffic are listed below.

===  ==============================================  =========  ============================================  ====================  =======
ID   Failing case                                    Severity   Fix in the specification                      Covered by            Status
===  ==============================================  =========  ============================================  ====================  =======
R1   Hits k and k+1 both fall on bin 10 of vertex 0  serious    A last-written word register for each vertex  ``bins``              passed
     and bin 100 of vertex 1 of one bank. With one              of a bank, selected by slot phase (3.3).
     last-written register for the bank, the
     vertex-0 update of hit k+1 takes vertex 1's
     word, and bin 10 ends at 1 instead of 2.
R2   A ready register that learns of the window end  serious    The ready flip-flop is cleared at the port    ``order``             passed
     from the decoded word lets the next window's               in the cycle the window end is accepted, and
     first hit in during the following cycle, and               stays low until the primitive has left
     that window's result comes about 2N + 540                  (3.1).
     cycles after it.
R3   A ``RESIDUAL_BASE`` write accepted behind 40    moderate   Every word goes down the spine in stream      ``order``             passed
     queued hits reaches the lanes on static wires              order, and each partition keeps its own copy
     before those hits, so they use the new base.               at the lane stage (3.1).
R4   Words of the next window overwrite the tag,     moderate   The window record is captured when the        ``order``             passed
     hit count and vertex base of the primitive                 window end is decoded (3.1).
     still being formed.
R5   A port-A read and a port-B write of one word    moderate   No read is issued on an address match, and    bank SRAM model       passed
     on one edge have no defined result in the                  the bypass supplies the word (3.3).
     macro, and the behavioural model hides this.
R6   The merge kept its holder on a tie, so vertex   minor      The tie rule is applied against the running   ``bins``              passed
     2, sent in the first half of the scan, beat                best too (3.4).
     vertex 1, sent in the second, at an equal sum.
R7   The time-table read was budgeted at 5.3 ns,     minor      Figure corrected, read register at the macro  placed setup, slow    passed
     but its slow-corner clock-to-output is 6.42 to             pins (9.4).
     6.73 ns and leaves little of the cycle.
===  ==============================================  =========  ============================================  ====================  =======

2. Limits, errors and mode changes
----------------------------------

The faults found at limits, on errors and across mode changes are
listed below.

===  ==============================================  =========  ============================================  ====================  =======
ID   Failing case                                    Severity   Fix in the specification                      Covered by            Status
===  ==============================================  =========  ============================================  ====================  =======
E1   An MBIST start that arrives during the          serious    Fixed entry sequence that waits until every   ``mbist_entry``       passed
     previous window's scan, or with a hit already              stage is idle before the BIST enables rise
     in the input register, loses that window's                 (4.3).
     result.
E2   A core reset alone leaves the TAP's start in    serious    After a core reset the core ignores a         ``mbist_abort``       passed
     place, so MBIST restarts after the reset and               request of 1 until it has seen 0 (5.1).
     collides with the post-reset bank clear.
E3   An aborted MBIST leaves all-ones words in the   moderate   The banks are cleared on every MBIST exit,    ``mbist_abort``       passed
     banks, so the next window reports a sum of                 complete or aborted (4.3).
     1,275 whatever its hits.
E4   A core reset clears the fail bits while the     moderate   Done and fail are copied into ``tck``         ``mbist_fail``        passed
     TAP still sees done, so a status read at that              registers at the synchronized done, and a
     moment reports a false pass.                               core reset leaves the copies (5.1).
E5   An asynchronous ``rst_n`` edge 0.3 ns after a   moderate   Every register feeding a memory is on the     ``resets``            passed
     table-write clock edge moves ``A_ADDR`` inside             core reset, synchronous in both edges (5.2).
     the macro's 0.85-ns hold window and can
     corrupt an entry of the retained table.
E6   A ``VERTEX_BASE`` above 480 wraps the vertex    minor      The 4-bit ``CHIP_INDEX`` replaces it, so      ``bins``              passed
     numbers and breaks the tie rule.                           vertex numbers never wrap (Penkridge-VTX
                                                                interface, section 3).
E7   In scan shift the time table's input            moderate   Each wrapper passes every memory and BIST     scan shift check      passed
     registers shift with the chains at 25 MHz, so              enable through one gate that holds it low
     the macro sees ``A_MEN`` and ``A_WEN`` high                while ``scan_en`` is high (6).
     with a shifting address and writes the table.
     The banks read and write at random, and
     ``BIST_EN`` changes beside live operations.
===  ==============================================  =========  ============================================  ====================  =======

3. Budgets
----------

The faults found in the area, power and timing budgets are listed below.

===  ==============================================  =========  ============================================  ====================  =======
ID   Failing case                                    Severity   Fix in the specification                      Covered by            Status
===  ==============================================  =========  ============================================  ====================  =======
B1   The top cannot start at 52%, because 260,000    serious    Utilization over the placeable area, with     utilization check     passed
     um2 over the 888,000 um2 outside the                       channels and margins as blockages. The strip
     partitions is 29%. The partition's rows left               is sized for 52% over its own area, and the
     61 um of its height unassigned.                            bank bands are 127 um (7.1 to 7.3).
B2   The top has no metal of its own to carry        serious    TopMetal2 straps north to south over the      grid IR estimate      passed
     current north. TopMetal2 runs east to west,                partitions' TopMetal1 stripes, at least 70
     and the channels hold at most 75 um of                     um per rail (8.1, 8.3).
     TopMetal1 per rail, which for the macro
     current alone drops 1.4% at measured power
     against the top's 1.04%.
B3   The partition's clock insertion delay of about  moderate   The top's tree delivers ``clk`` early to      flat timing           passed
     1.7 ns against the top's registers leaves more             each partition by its insertion delay,
     than 1.2 ns of negative hold slack on every                within 150 ps (9.3).
     boundary bit.
B4   Macro input hold at the slow corner, 0.85 to    minor      Stated with the memory paths and allowed in   hold reports          passed
     1.05 ns against a 0.44-ns register                         the area estimate (9.4).
     clock-to-output, needs about 460 hold cells
     per partition that the estimate left out.
B5   The latency table was two cycles short. It      minor      Table recounted to at most 2N + 276, 4        bench latency         passed
     missed one of the three registers between the              cycles inside the bound (3.5).
     FIFO and the partition, and the second
     primitive word.
===  ==============================================  =========  ============================================  ====================  =======

4. Second review
----------------

The cases found in the second reading are listed below.

===  ==============================================  =========  ============================================  ====================  =======
ID   Failing case                                    Severity   Fix in the specification                      Covered by            Status
===  ==============================================  =========  ============================================  ====================  =======
C1   A TAP reset could start MBIST in mid-traffic,   serious    The start is a request level, synchronized    ``mbist_abort``       passed
     because with a toggle start a register                     to ``clk`` and cleared by ``trst_n``. A rise
     returning to 0 after a run reads as a change.              starts, a fall aborts, and after a core
     It could also fail to abort a running MBIST.               reset the core must see 0 before it accepts
                                                                1 (5.1).
C2   MBIST requested with a window open either       serious    Words are taken until the window end, and     ``mbist_entry``       passed
     hangs the block, because the open window                   MBIST waits until the primitive has left
     counts as busy and its window end is never                 (4.3).
     accepted, or corrupts that window's result.
C3   An asynchronous reset assertion can move the    moderate   Every partition register and every register   ``resets``            passed
     registers feeding a time-table write within                feeding a memory input is reset
     the macro's hold window, so a wrong entry is               synchronously in both edges. Only
     written and survives the reset.                            ``in_ready`` and ``out_valid`` clear at once
                                                                (5.2).
C4   A repeated MBIST run could report the previous  moderate   An Update-DR that changes the request from 0  ``mbist``             passed
     run's pass, because the ``tck`` copies of done             to 1 also clears the copies (5.1).
     and fail were cleared only by ``trst_n``.
C5   After a window end whose tag differs from the   minor      The primitive carries the window end's tag.   ``order``             passed
     window tag, the primitive's tag could be the               Flag bit 9 marks the mismatch and bits 8:0
     first hit's or the window end's, and the flags             count dropped hits, saturating
     had no definition.                                         (Penkridge-VTX interface, section 6).
===  ==============================================  =========  ============================================  ====================  =======


5. Review of the release 1.1 clock plan
---------------------------------------

The clock plan of release 1.1 (specification, section 9.3) was reviewed
before its first clean build by a reader who had no part in it, with the
plan, the scripts and the release 1.0 databases. The cases below were
reported with their failing figures. K4 was found by reading the same
figures while the plan was written.

===  ==============================================  =========  ============================================  ====================  =======
ID   Failing case                                    Severity   Fix in the specification                      Covered by            Status
===  ==============================================  =========  ============================================  ====================  =======
K1   The last flop of partition chain 0,             serious    Each partition chain ends at the ungated      flat timing           passed
     ``u_mbist/fail[0]``, sat behind the MBIST                  edge register nearest to its ``scan_out``
     clock gate and off the edge tree. Against a                pin (9.3).
     top segment starting at a spine register the
     scan pair came to -0.28 ns at slow and -0.21
     ns at fast by
     estimate, and to -0.676 ns and -0.455 ns in
     the flat check of ``top-route-15``.
K2   With the edge tree fed from the ``clk`` pin,    moderate   The edge tree's delay is set on estimates     partition hold and    passed
     hold paths out of the edge registers lose the              scaled to the routed partition, so that the   setup, sign-off
     credit of a shared clock path (0.06 ns at                  edge registers stay at the other registers'
     fast on ``reset`` into ``u_mbist/fail[0]``).               mean (9.3). Hold repair keeps off the nets
     In ``part-route-12``, whose edge registers                 into clock gate enables (5.4).
     came 0.30 ns early at slow, hold repair put
     three delay cells on ``reset`` and its path to
     a bank clock gate missed setup by 0.296 ns.
K3   Setup from ``bc_*`` into the edge registers     minor      None needed.                                  partition setup,      passed
     loses the shared-path credit too, about 0.23                                                             sign-off
     ns of the 0.42 ns that ``bc_data[30]`` into
     ``residual_base[8]`` had at slow.
K4   The top balanced the mean of all its            moderate   The top's balance and the clock balance       flat timing, clock    passed
     registers, while the check judges those that               check take only the top registers that meet   balance
     meet a partition. After routing a few leaf                 a partition, and the ECO's clock steps judge
     groups of them came 0.15 to 0.25 ns early at               each of them against the partitions (9.3).
     slow (``u_spine.bc_data[91]`` at -0.246 ns in
     ``top-route-15``).
===  ==============================================  =========  ============================================  ====================  =======

6. Scan enable
--------------

The finding below came from the review of release 1.0.

===  ==============================================  =========  ============================================  ====================  =======
ID   Failing case                                    Severity   Fix in the specification                      Covered by            Status
===  ==============================================  =========  ============================================  ====================  =======
S1   Every sign-off mode held ``scan_en`` by case    moderate   ``scan_en`` is free in ``shift``, with its    sign-off ``shift``    passed
     analysis, so its switch from the port to the               port budget at 40% of the 40-ns cycle, and    timing of both
     8,696 scan flops and every clock gate's test               ``test_mode`` is held at 1 (5.3, 9.2).        levels
     input, and the capture cycle between shifts,
     were timed in no mode. A slow ``scan_en`` tree
     would pass sign-off and fail on the tester.
===  ==============================================  =========  ============================================  ====================  =======
