.. =====================================================================
.. runs.rst: table of flow and sign-off runs
.. =====================================================================

Penkridge-VTX runs
==================

Every run that decided something is listed below, failed ones too. The
run name is the level, the stage reached and a number. Slack is at
``slow_1p08V_125C`` for setup and ``fast_1p32V_m40C`` for hold, with the
sign-off SDC of the mode named; placement runs have ideal clocks. Area is
the standard-cell area. A dash means the stage did not produce the figure.

===============  =======  ===============  ========  ========  =========  ========  =====  ==========  ========================
Run              Commit   Stage reached    WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area (um2)  Record
===============  =======  ===============  ========  ========  =========  ========  =====  ==========  ========================
part-place-1     ccdb78e  placement        +0.98     0         -0.28      \-        \-     206,087     ``vtx_part/place_1``
top-place-1      dd810fa  placement        -0.42     \-        \-         \-        \-     \-          ``vtx_top/place_1``
top-place-2      dd810fa  placement        -0.09     -0.14     \-         \-        \-     234,918     ``vtx_top/place_1``
top-ir-1         dd810fa  floorplan        \-        \-        \-         \-        \-     \-          ``vtx_top/ir_estimate``
part-place-ci    a62dc32  placement        +0.98     0         \-         \-        \-     206,063     ``vtx_part/place_1``
top-place-ci     a62dc32  placement        +0.03     0         +0.29      \-        \-     234,836     ``vtx_top/place_1``
part-cts-1       \-       global route     \-        \-        \-         overflow  \-     \-          ``vtx_part/macro_clock``
part-route-1     \-       sign-off         -0.093    -0.093    -0.024     0         0      233,250     ``vtx_part/route_1``
part-route-2     \-       sign-off         +0.413    0         -0.084     0         0      233,566     ``vtx_part/route_1``
part-route-3     \-       sign-off         +0.053    0         +0.029     0         0      243,534     ``vtx_part/route_1``
part-route-4     2210f79  sign-off         +0.463    0         +0.069     0         0      244,752     ``vtx_part/route_1``
part-signoff-1   2210f79  sign-off PASS    +0.463    0         +0.069     0         0      244,750     ``vtx_part/signoff_1``
top-cts-1        2481bfb  clock tree       -0.16     \-        \-         \-        \-     \-          ``vtx_top/cts_1``
top-grt-1        2481bfb  global route     \-        \-        \-         5,035     \-     \-          ``vtx_top/grt_1``
top-grt-2        2481bfb  global route     \-        \-        \-         0         \-     \-          ``vtx_top/grt_1``
top-route-1      2481bfb  stopped          \-        \-        \-         0         78     \-          ``vtx_top/route_1``
part-route-5     dd54de8  sign-off         +0.463    0         +0.069     0         0      244,752     ``vtx_part/signoff_1``
part-signoff-2   dd54de8  sign-off PASS    +0.463    0         +0.069     0         0      244,752     ``vtx_part/signoff_1``
part-signoff-3   dd54de8  sign-off PASS    +0.463    0         +0.069     0         0      244,752     ``vtx_part/signoff_1``
top-cts-2        558e4a3  clock tree       0.00      \-        \-         \-        \-     \-          ``vtx_top/cts_2``
top-route-2      367d301  GDS              \-        \-        \-         0         0      \-          ``vtx_top/route_2``
top-route-3      dd54de8  GDS              -2.12     -53.90    \-         0         0      257,857     ``vtx_top/route_2``
top-signoff-1    dd54de8  sign-off FAIL    -2.830    -102.2    -0.025     0         4,096  257,857     ``vtx_top/signoff_1``
top-signoff-1b   dd54de8  lvs, levels, ir  \-        \-        \-         \-        \-     \-          ``vtx_top/signoff_1``
top-drc-2        dd54de8  drc PASS         \-        \-        \-         \-        0      \-          ``vtx_top/drc_2``
part-route-6     32159bc  GDS, views       +0.466    0         +0.033     0         0      245,474     ``vtx_part/edge_tree``
part-signoff-4   32159bc  sign-off PASS    +0.466    0         +0.033     0         0      245,474     ``vtx_part/edge_tree``
top-route-4      32159bc  GDS              -1.52     -50.65    -0.201     0         0      262,014     ``vtx_top/route_4``
top-route-5      658d562  route, ECO       -3.678    \-        -2.622     0         0      \-          ``vtx_top/route_4``
top-signoff-2    32159bc  sign-off FAIL    -1.52     -50.65    -0.201     \-        0      262,014     ``vtx_top/route_4``
top-signoff-3    32159bc  sign-off OPEN    -1.52     -50.65    -0.201     \-        0      262,014     ``vtx_top/route_4``
top-route-6      9f06181  stopped (ECO)    +0.034    \-        +0.022     0         21     \-          ``vtx_top/route_4``
part-signoff-5   d001aca  sign-off PASS    +0.466    0         +0.033     0         0      245,474     ``vtx_top/clock_plan``
top-route-7      d001aca  stopped (ECO)    -0.230    \-        -1.000     0         0      \-          ``vtx_top/clock_plan``
part-route-7     a22bd1f  GDS, views       \-        \-        \-         0         0      \-          ``vtx_part/antenna_strict``
top-grt-3        a4dd932  stopped (GRT)    \-        \-        \-         GRT-0232  \-     \-          ``vtx_top/clock_plan``
top-grt-4        8e21ccf  stopped (GRT)    \-        \-        \-         GRT-0232  \-     \-          ``vtx_top/clock_plan``
part-route-8     2592454  GDS, views       +0.422    0         +0.039     0         0      247,814     ``vtx_top/closing``
part-signoff-6   d3a9d92  sign-off PASS    +0.422    0         +0.039     0         0      247,814     ``vtx_top/closing``
top-route-8      d3a9d92  GDS              -0.010    -0.010    +0.036     0         0      282,582     ``vtx_top/closing``
top-signoff-4    10639fa  sign-off OPEN    -0.010    -0.010    +0.036     \-        0      282,582     ``vtx_top/closing``
top-signoff-5    10639fa  sign-off OPEN    -0.010    -0.010    +0.036     \-        0      282,582     ``vtx_top/closing``
part-release-1   10639fa  release PASS     +0.422    0         +0.039     \-        0      247,814     ``vtx_top/closing``
top-release-1    10639fa  release FAIL     -0.010    -0.010    +0.036     \-        0      282,582     ``vtx_top/closing``
top-route-9      c7ff78c  GDS              -0.010    -0.010    \-         0         0      \-          ``vtx_top/closing``
top-eco-1        fd4b838  GDS (ECO)        +0.054    0         +0.036     0         \-     \-          ``vtx_top/eco``
part-route-9     2ece627  GDS, views       +0.422    0         +0.039     0         0      247,814     ``vtx_top/eco``
part-signoff-7   2ece627  sign-off PASS    +0.422    0         +0.039     0         0      247,814     ``vtx_top/eco``
top-route-10     2ece627  GDS (ECO)        +0.054    0         +0.036     0         9,986  \-          ``vtx_top/eco``
top-signoff-6    2ece627  stopped (drc)    +0.054    0         +0.036     \-        9,986  \-          ``vtx_top/eco``
top-cts-3        2ece627  stopped (CTS)    -6.65     \-        \-         \-        \-     \-          ``vtx_top/boundary_skew``
top-route-11     2ece627  stopped (route)  \-        \-        \-         0         452    \-          ``vtx_top/boundary_skew``
top-route-12     2ece627  GDS              -0.652    -11.31    +0.019     0         0      \-          ``vtx_top/boundary_skew``
top-eco-2        7f9446b  GDS (ECO)        +0.054    0         +0.036     0         0      \-          ``vtx_top/eco``
part-route-10    7f9446b  GDS, views       +0.422    0         +0.039     0         0      247,814     ``release_1``
part-signoff-8   7f9446b  sign-off PASS    +0.422    0         +0.039     0         0      247,814     ``release_1``
top-route-13     7f9446b  GDS (ECO)        +0.054    0         +0.036     0         0      282,587     ``release_1``
top-signoff-7    7f9446b  sign-off PASS    +0.054    0         +0.036     \-        0      282,587     ``release_1``
part-release-2   7f9446b  release PASS     +0.422    0         +0.039     \-        0      247,814     ``release_1``
top-release-2    7f9446b  release PASS     +0.054    0         +0.036     \-        0      282,587     ``release_1``
part-route-11    f7c9a6b  GDS, views       +0.422    0         +0.039     0         0      247,814     ``release_1``
part-signoff-9   f7c9a6b  sign-off PASS    +0.422    0         +0.039     0         0      247,814     ``release_1``
top-route-14     f7c9a6b  GDS (ECO)        +0.054    0         +0.036     0         0      282,587     ``release_1``
top-signoff-8    f7c9a6b  sign-off PASS    +0.054    0         +0.036     \-        0      282,587     ``release_1``
part-release-3   f7c9a6b  release PASS     +0.422    0         +0.039     \-        0      247,814     ``release_1``
top-release-3    f7c9a6b  release PASS     +0.054    0         +0.036     \-        0      282,587     ``release_1``
part-route-12    dcaf3d9  GDS, views       -0.296    \-        +0.077     0         0      \-          ``vtx_top/boundary_skew``
top-route-15     dcaf3d9  GDS (ECO)        +0.021    \-        +0.038     0         0      \-          ``vtx_top/boundary_skew``
part-route-13    dcaf3d9  GDS              \-        \-        \-         0         0      \-          ``vtx_top/boundary_skew``
part-route-14    dcaf3d9  stopped (route)  \-        \-        \-         \-        \-     \-          ``vtx_top/boundary_skew``
part-route-15    dcaf3d9  GDS              \-        \-        \-         0         0      \-          ``vtx_top/boundary_skew``
part-route-16    882cf7c  GDS, views       -0.119    -0.119    +0.111     0         0      252,898     ``vtx_top/boundary_skew``
part-signoff-10  882cf7c  sign-off FAIL    -0.119    -0.119    +0.111     \-        0      252,898     ``vtx_top/boundary_skew``
top-route-16     882cf7c  GDS (ECO)        +0.012    0         +0.027     0         0      286,098     ``vtx_top/boundary_skew``
top-signoff-9    882cf7c  sign-off FAIL    +0.012    0         +0.027     \-        0      286,098     ``vtx_top/boundary_skew``
part-route-17    882cf7c  GDS              -0.023    \-        +0.095     0         0      \-          ``vtx_top/boundary_skew``
part-route-18    bdf0e7e  GDS, views       -0.119    -0.119    +0.111     0         0      252,898     ``vtx_part/gate_enables``
part-route-19    \-       GDS, views       \-        \-        \-         0         0      \-          ``vtx_part/gate_enables``
part-route-20    \-       GDS, views       +0.521    0         +0.013     0         0      252,220     ``vtx_part/gate_enables``
part-signoff-11  \-       sign-off FAIL    +0.521    0         +0.013     \-        0      252,220     ``vtx_part/gate_enables``
part-route-21    a79cf3d  GDS, views       +0.505    0         -0.006     0         0      251,750     ``vtx_part/gate_enables``
part-signoff-12  a79cf3d  sign-off FAIL    +0.505    0         -0.006     \-        0      251,750     ``vtx_part/gate_enables``
part-route-22    a2ace71  GDS, views       +0.539    0         +0.003     0         0      251,821     ``vtx_part/gate_enables``
part-signoff-13  a2ace71  sign-off PASS    +0.539    0         +0.003     \-        0      251,821     ``vtx_part/gate_enables``
top-route-17     \-       route (ECO)      -0.257    \-        -0.017     0         \-     \-          ``vtx_top/boundary_skew``
top-route-18     \-       GDS (ECO)        -0.053    \-        +0.012     0         0      \-          ``vtx_top/boundary_skew``
top-route-19     1403a19  GDS (ECO)        -0.007    -0.007    +0.034     0         0      286,584     ``vtx_top/boundary_skew``
top-signoff-10   1403a19  sign-off FAIL    -0.007    -0.007    +0.034     \-        1      286,584     ``vtx_top/boundary_skew``
top-route-20     f02583a  GDS (ECO)        +0.056    0         +0.033     0         0      \-          ``vtx_top/boundary_skew``
top-signoff-11   f02583a  sign-off PASS    +0.056    0         +0.033     \-        1      286,675     ``vtx_top/boundary_skew``
part-route-23    c336287  GDS, views       +0.539    0         +0.003     0         0      251,821     ``release_1_1``
top-route-21     c336287  GDS (ECO)        +0.056    0         +0.033     0         0      286,675     ``release_1_1``
part-signoff-14  c336287  sign-off PASS    +0.539    0         +0.003     \-        0      251,821     ``release_1_1``
top-signoff-12   c336287  sign-off PASS    +0.056    0         +0.033     \-        1      286,675     ``release_1_1``
part-release-4   c336287  release PASS     +0.539    0         +0.003     \-        0      251,821     ``release_1_1``
top-release-4    c336287  release PASS     +0.056    0         +0.033     \-        1      286,675     ``release_1_1``
part-route-24    5405b09  GDS, views       +0.073    0         +0.090     0         0      255,364     ``release_1_2``
top-route-22     5405b09  GDS (ECO)        +0.091    0         +0.033     0         0      290,812     ``release_1_2``
part-signoff-15  5405b09  sign-off FAIL    +0.073    0         +0.090     \-        0      255,364     ``release_1_2``
top-signoff-13   5405b09  sign-off FAIL    +0.091    0         +0.033     \-        0      290,812     ``release_1_2``
part-signoff-16  38a28c2  sign-off PASS    +0.073    0         +0.090     \-        0      255,364     ``release_1_2``
top-signoff-14   38a28c2  sign-off FAIL    +0.091    0         +0.033     \-        0      290,812     ``release_1_2``
part-hold-dev-1  \-       sign-off timing  +0.539    0         +0.042     0         0      \-          ``vtx_part/hold_stage``
part-hold-dev-2  b948d82  sign-off timing  +0.539    0         +0.042     0         0      \-          ``vtx_part/hold_stage``
part-route-25    ad79f53  GDS, views       +0.073    0         +0.090     0         0      255,364     ``release_1_2``
top-route-23     ad79f53  GDS (ECO)        +0.091    0         +0.033     0         0      290,812     ``release_1_2``
part-signoff-17  ad79f53  sign-off PASS    +0.073    0         +0.090     \-        0      255,364     ``release_1_2``
top-signoff-15   ad79f53  sign-off PASS    +0.091    0         +0.033     \-        0      290,812     ``release_1_2``
part-release-5   ad79f53  release PASS     +0.073    0         +0.090     \-        0      255,364     ``release_1_2``
top-release-5    ad79f53  release PASS     +0.091    0         +0.033     \-        0      290,812     ``release_1_2``
spare-dry-1      f1329da  dry run, 3 PASS  \-        \-        \-         \-        0      \-          ``vtx_part/spare_dry_run``
spare-dry-2      6751656  dry run, 3 PASS  \-        \-        \-         \-        0      \-          ``vtx_part/spare_dry_run``
spare-dry-3      6751656  dry run, 3 PASS  \-        \-        \-         \-        0      \-          ``vtx_part/spare_dry_run``
spare-dry-4      2642a1d  dry run, 4 PASS  \-        \-        \-         \-        0      \-          ``vtx_part/spare_dry_run``
part-route-26    ca65d99  GDS, views       +0.073    0         +0.090     0         0      255,364     ``tap_mbist_build``
part-signoff-18  6d9f809  sign-off PASS    +0.073    0         +0.090     \-        0      255,364     ``tap_mbist_build``
top-route-24     6d9f809  stopped (GRT)    -3.353    -87.3     \-         \-        \-     \-          ``vtx_top/grt_2``
part-signoff-19  e3805d7  sign-off PASS    +0.073    0         +0.090     \-        0      255,364     ``tap_mbist_build``
top-route-25     e3805d7  stopped (GRT)    -0.017    -0.0      \-         27,917    \-     \-          ``vtx_top/grt_2``
top-route-26     c8aef9a  stopped (DRT)    -11.27    \-        -1.97      0         3,106  \-          ``vtx_top/grt_2``
top-grt-5        ec09ec1  stopped (GRT)    \-        \-        \-         overflow  \-     \-          ``vtx_top/grt_3``
top-grt-6        ec09ec1  stopped (GRT)    +0.015    \-        \-         0         \-     \-          ``vtx_top/grt_3``
top-grt-7        2afc10b  global route     -0.32     \-        +0.04      0         \-     \-          ``vtx_top/grt_3``
top-route-27     2afc10b  GDS (ECO)        +0.069    0         +0.020     0         0      272,690     ``vtx_top/grt_3``
top-signoff-16   2afc10b  sign-off PASS    +0.069    0         +0.020     \-        0      272,690     ``vtx_top/grt_3``
top-route-28     35561c3  GDS (ECO)        +0.069    0         +0.020     0         0      272,690     ``vtx_top/grt_3``
top-route-29     d4a7cde  GDS (ECO)        +0.067    0         +0.019     0         0      272,369     ``vtx_top/grt_3``
top-signoff-17   d4a7cde  sign-off PASS    +0.067    0         +0.019     \-        0      272,369     ``vtx_top/grt_3``
top-route-30     22d2e0e  GDS (ECO)        +0.068    0         +0.019     0         0      272,341     ``vtx_top/grt_3``
top-signoff-18   22d2e0e  sign-off PASS    +0.068    0         +0.019     \-        0      272,341     ``vtx_top/grt_3``
part-route-27    22d2e0e  GDS, views       +0.073    0         +0.090     0         0      255,364     ``release_1_3``
part-signoff-20  22d2e0e  sign-off PASS    +0.073    0         +0.090     \-        0      255,364     ``release_1_3``
top-route-31     22d2e0e  GDS (ECO)        +0.068    0         +0.019     0         0      272,341     ``release_1_3``
top-signoff-19   22d2e0e  sign-off PASS    +0.068    0         +0.019     \-        0      272,341     ``release_1_3``
part-route-28    c1f9625  GDS, views       +0.073    0         +0.090     0         0      255,364     ``release_1_3``
part-signoff-21  c1f9625  sign-off PASS    +0.073    0         +0.090     \-        0      255,364     ``release_1_3``
part-release-6   c1f9625  release PASS     +0.073    0         +0.090     \-        0      255,364     ``release_1_3``
top-route-32     c1f9625  GDS (ECO)        +0.068    0         +0.019     0         0      272,341     ``release_1_3``
top-signoff-20   c1f9625  sign-off PASS    +0.068    0         +0.019     \-        0      272,341     ``release_1_3``
top-release-6    c1f9625  release PASS     +0.068    0         +0.019     \-        0      272,341     ``release_1_3``
===============  =======  ===============  ========  ========  =========  ========  =====  ==========  ========================

The runs ``part-route-19``, ``part-route-20``, ``top-route-17`` and
``top-route-18`` ran on working trees between commits bdf0e7e and
1403a19, as their records describe. ``part-route-22`` ran on the flow of
commit a2ace71 before a comment in ``flow/vtx_part/layer_rc.tcl`` was
reworded, and ``top-route-19`` on the flow of commit 1403a19, so both
are the build of 1403a19. ``top-route-20`` repeated the route stage of
``top-route-19`` from its global route with the ECO of commit f02583a,
the only flow file that commit changed, so with ``part-route-22`` it is
the build of f02583a. None of these was a clean checkout. The DRC count
of ``top-signoff-10`` to ``top-signoff-12`` and the two release runs is
the one marker of the top's deck run, M2.d inside ``u_part1`` (not in
the strip as first written), which the sign-off's own DRC item passed
and which the whole layout does not repeat (``vtx_top/drc_3``).

The runs at commits 7f9446b, f7c9a6b and c336287 are the clean builds
with ``make signoff`` and ``make handoff``. Those at f7c9a6b are release
1.0 (``release_1``), and those at c336287 release 1.1
(``release_1_1``), whose databases equal those of the build of f02583a. The hand-off of the build of 7f9446b failed
its manifest, since later steps had merged the top's GDS again.

``top-eco-1`` and ``top-eco-2`` repeated the route stage of
``top-route-8`` from its global-route database, in working trees of the
commits named, with the ECO of ``vtx_top/eco``. ``part-route-9`` and
``top-route-10`` are the first clean build of commit 2ece627; its top
sign-off run (``top-signoff-6``) found the ECO's lost patch shapes
(the DRC column counts the routing check's markers) and was stopped in
its DRC step. ``top-cts-3``, ``top-route-11`` and ``top-route-12`` tried
a tree of ``sg13g2_buf_16`` (``vtx_top/boundary_skew``); the slack of
``top-cts-3`` is the tree database's worst path before repair, the DRC
column of ``top-route-11`` its router violations when it was stopped,
and the figures of ``top-route-12`` those of its routed database before
its ECO, which was stopped.

The closing runs built both levels from a clean checkout with
``make signoff``. ``part-route-8`` is the partition of the checkout of
commit 2592454, whose partition flow and RTL commit d3a9d92 leaves
unchanged, and ``top-route-8`` the top of commit d3a9d92 built on it in
the same checkout after two earlier tops stopped in global routing
(``top-grt-4``, and ``top-grt-3`` in a working tree). ``part-signoff-6``
ran in that checkout at commit d3a9d92, and ``top-signoff-4`` at commit
10639fa (pending rows only) with ``--record``; the same checkout's first
top run had started beside the partition's and found no partition
report. ``top-signoff-5`` repeated ``top-signoff-4`` without
``--record`` after the top's GDS had been merged again, and the
``-release`` runs are ``signoff run --release`` on the same databases. ``part-signoff-5`` judged the database of ``part-route-6`` with
its views rewritten at each corner's capacitance. ``top-route-7`` was
stopped in its ECO's route; its slack and hold are the ECO's figures on
the routed wires before the ECO. ``part-route-7`` was the working-tree
trial of the diodes at the SRAM pins.

The runs ``part-route-6``, ``part-signoff-4``, ``top-route-4`` and
``top-route-5`` ran on working trees of the commits named, the top's on
the partition of ``part-route-6``; ``part-signoff-4`` and
``top-signoff-2`` judged them with the configuration of commit 9f06181,
which changes none of their inputs. The slack of ``top-route-5`` is the
extracted figure of its ECO session (flow SDC, one extraction corner),
where the run was stopped. The slack and hold of ``top-route-6`` are
its ECO's figures on the routed wires before the ECO's own route, which
was stopped at 21 violations; ``top-signoff-3`` repeated
``top-signoff-2`` with ``--record``.

The runs at commit dd54de8 rebuilt both levels from a clean checkout of
that commit on a new machine (``make vtx_part-views``, then
``make vtx_top-final``), and the sign-off runs judged those databases
with the configuration of the commit that records them. ``top-cts-2``
and ``top-route-2`` ran on the working trees that became commits 558e4a3
and 367d301; ``top-route-3`` repeated ``top-route-2`` pass for pass. The
slack of ``top-cts-2`` is the tree's hook, and that of ``top-route-3``
the flow's final report (flow SDC, slow corner); the DRC column of
``top-signoff-1`` counts the sign-off deck's markers, all inside the kit
SRAMs.

The partition's clock-tree and route runs ran on working trees between
commits 5107806 and 0c24076, ``part-route-4`` again from synthesis on the
flow of commit 2210f79, which gave the same figures. Two further route
runs that carried the crossings over the macro stack on TopMetal1 were
stopped in detailed routing (``vtx_part/topmetal1_crossing``). The
runs ``top-place-1``, ``top-place-2`` and ``top-ir-1`` ran on the
working tree that became commit dd810fa, ``top-place-1`` before
``SLEW_MARGIN`` was set, and ``part-place-1`` on the RTL of commit
ccdb78e. The top's clock-tree and route runs ran on the flow of commit 2481bfb; the
clock-tree slack is the sign-off ``func`` mode with placement parasitics,
and the route run's DRC column is the router's violation count when it
was stopped. The runs named ``-ci`` are the clean-checkout run of the CI target
(``make test``) at the commit named. Their top-level slack comes from
``make vtx_top-timing`` on that database, in the ``func`` mode; the
``shift`` mode gave +0.10 ns. Hold at the top before the clock tree is
reported at the slow corner by that script.

The runs at 5405b09 built both levels with their spare groups in one
checkout (``make signoff``), before the partition's routed hold stage
was added. Both sign-off runs failed only their ``record`` check,
because the spares moved the recorded figures, and the top's ``levels``
check with it. ``part-signoff-16`` and ``top-signoff-14`` judged the same
databases with ``--record`` and wrote the figures of release 1.2 into
``runs/signoff.csv``. ``top-signoff-14`` still failed ``levels``, because
that check reads the partition's run of ``make signoff``.

The release runs at ad79f53 are described in ``release_1_2``. Their
final DEFs equal those of the build of 5405b09.

The ``spare-dry`` runs patched a copy of the routed partition of
``part-route-24``, and were discarded. Their stage column counts
the sign-off checks that passed of frozen, routing, drc and antenna.

The runs from ``top-grt-5`` to ``top-route-27`` placed the top of the
build of ``part-route-26`` again from its synthesis and floorplan, each
in a build folder of its own on seven threads (``vtx_top/grt_3``).
``top-route-27`` then went on in ``build/``, and ``top-signoff-16``
judged it with ``--record`` against ``part-signoff-19``. Its hold is
the fast corner's. ``top-route-28`` is a clean clone's rebuild of the
same top, with equal final DEF, whose figures are therefore those of
``top-route-27``. ``top-route-29`` ran the route stage again from the
global route of ``top-route-27`` with the ECO of d4a7cde, and
``top-signoff-17`` judged it with ``--record``. ``top-route-30`` did the
same with the trim check of 22d2e0e, judged by ``top-signoff-18``.

The release runs of release 1.3 are described in ``release_1_3``. A
first build at 22d2e0e (``part-route-27`` to ``top-signoff-19``) was
lost with its machine before its release bars gave a verdict. The
release build ran again in a clean clone of c1f9625 (``part-route-28``
to ``top-release-6``). The final DEFs of both builds equal those of
``part-route-26`` and ``top-route-30``.
