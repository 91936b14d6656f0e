Runs
====

Each row is one run that decided something. Slack is at the slow corner in the ``func`` mode, hold at the same
corner with ideal clocks until the clock tree is built. Area is the standard-cell area without fill.

====  ===========  ===============  ==========  ========  ========  ========  ========  =====  ===========
Run   Commit       Stage reached    Level       WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area (um2)
====  ===========  ===============  ==========  ========  ========  ========  ========  =====  ===========
01    a9024e9      synthesis        slice       -33 (1)   \-        \-        \-        \-     4,470
01    a9024e9      synthesis        top         -98 (1)   \-        \-        \-        \-     3,174
02    dd3c910      synthesis        slice       -17 (1)   \-        \-        \-        \-     4,679
02    dd3c910      synthesis        top         \-        \-        \-        \-        \-     3,219
03    dd3c910      placement        slice       +43.5     0         -10.3     \-        \-     5,111
04    dd3c910      placement        top         +52.6     0         -5.9      \-        \-     \-
05    8a9874c      GDS              slice       +43.6     0         +4.4 (2)  0         0      5,227
06    8a9874c      GDS              top         +88.0     0         +8.9 (2)  0         0      81,889 (3)
11    0e30ae6      sign-off         slice       +50.7     0         +3.7      0         0      3,428
11    0e30ae6      sign-off         top         +93.3     0         +8.9      0         \-(4)   3,019
11    014b0d4      sign-off         slice       +50.7     0         +3.7      0         0      3,428
11    014b0d4      sign-off         top         +101.5    0         +10.3     0         0      3,019 (5)
12    554f52b      sign-off         slice       +50.7     0         +3.7      0         0      3,428
12    554f52b      sign-off         top         +60.7     0         +7.3      0         0      3,004
12    aaf77ed      sign-off         slice       +50.7     0         +3.7      0         0      3,428
12    aaf77ed      sign-off         top         +60.7     0         +7.3      0         0      3,004
13    c0cefca      sign-off         ECO slice   +46.6     0         +12.9     0         0      3,684
13    c0cefca      sign-off         ECO top     +60.7     0         +7.3      0         0      3,004
13    bd94457      sign-off         ECO slice   +37.2     0         +12.9     0         0      3,684
14    072a7f8      sign-off         slice       +50.7     0         +3.7      0         0      3,428
14    072a7f8      sign-off         top         +60.7     0         +7.3      0         0      3,004
14    072a7f8      sign-off         ECO slice   +37.2     0         +12.9     0         0      3,684
14    072a7f8      sign-off         ECO top     +60.7     0         +7.3      0         0      3,004
16    fec8992      sign-off         slice       +46.6     0         +6.0      0         0      3,142
16    fec8992      sign-off         top         +100.5    0         +0.4      0         2 (6)  2,687
16    fec8992      sign-off         ECO slice   +45.1     0         +12.1     0         0      3,397
17    d177bec      sign-off (7)     top         +100.8    0         -7.1 (8)  0         0      \-
17    9f4eb26      sign-off (7)     top         +96.7     0         +8.8      0         \-     \-
17    d66e0aa      sign-off         slice       +70.4     0         +4.2      0         0      3,126
17    d66e0aa      sign-off         top         +96.7     0         +8.8      0         0      2,662
17    d66e0aa      sign-off         ECO slice   +51.4     0         +13.3     0         0      3,397
17    d66e0aa      sign-off         ECO top     +96.7     0         +8.8      0         0      2,662
18    f79ff0d      sign-off (9)     slice       +72.4     0         +8.7      0         0      3,142
18    f79ff0d      sign-off (10)    top         +70.5     0         +8.9      0         \-     2,651
18    b20a5a9      sign-off (9)     top         +53.7     0         +9.2      0         0      2,567
18    b20a5a9      sign-off (9)     ECO slice   +47.2     0         +12.8     0         0      3,413
19    cdeae26      sign-off (9)     slice       +65.7     0         +12.3     0         0      3,251
19    cdeae26      routing (11)     top         \-        \-        \-        0         2      \-
19    a0dbb62      sign-off         slice       +56.9     0         +4.0      0         0      3,124
19    a0dbb62      sign-off         top         +82.6     0         +9.2      0         0      2,694
19    a0dbb62      sign-off         ECO slice   +44.3     0         +12.7     0         0      3,400
19    a0dbb62      sign-off         ECO top     +82.6     0         +9.2      0         0      2,694
18    8e0435d      sign-off         slice       +72.4     0         +8.7      0         0      3,142
18    8e0435d      sign-off         top         +53.7     0         +9.2      0         0      2,567
18    8e0435d      sign-off         ECO slice   +47.2     0         +12.8     0         0      3,413
18    8e0435d      sign-off         ECO top     +53.7     0         +9.2      0         0      2,567
20    5269339      sign-off (9)     slice       +61.7     0         +12.6     0         0      3,221
20    1c432c1      sign-off (9)     ECO slice   +36.6     0         +13.2     0         0      3,489
20    5269339      sign-off (12)    top         +83.9     0         +0.8      0         0      2,736
20    7b80339      sign-off (9)     top         +72.1     0         +8.9      0         0      2,759
20    fc5975c      routing (13)     revB slice  -729      -828      +13.3     0         \-     \-
20    8b83dc2      sign-off (9)     revB slice  +35.9     0         +13.2     0         0      3,489
20    8b83dc2      sign-off (9)     top         +94.7     0         +8.2      0         0      2,781
20    8b83dc2      sign-off (14)    revB top    +85.7     0         -5.7      0         \-     2,781
20    8b83dc2      sign-off (15)    revB top    +85.7     0         +8.2      0         0      2,781
21    50e7e7a      synthesis        1g25 slice  +1.2 (1)  \-        \-        \-        \-     4,690
21    50e7e7a      synthesis        1g25 top    -26 (1)   \-        \-        \-        \-     3,180
21    (16)         GDS              1g25 top    -72.7     -97       +8.5      0         0      \-
21    (16)         GDS              1g25 top    +17.8     0         +5.4      0         0      \-
21    50e7e7a      GDS              1g25 slice  +51.2     0         +6.0      0         0      \-
21    50e7e7a      GDS              1g25 top    +26.8     0         +5.3      0         0      \-
21    23eac0f      sign-off (9)     1g25 slice  +56.3     0         +6.9      0         0      3,570
21    6634934      sign-off (9)     1g25 top    +26.6     0         +4.1      0         0      2,802
22    9f765c3      GDS (17)         revB top    -657.8    -1,293    -49.8     0         \-     \-
22    d974296      sign-off         top         +53.8     0         +9.2      0         0      2,567
22    d974296      sign-off         top         +94.7     0         +8.2      0         0      2,781
22    d974296      sign-off         revB top    +86.8     0         +8.2      0         0      2,781
22    d974296      sign-off (18)    1g25 top    +26.6     0         +4.1      0         0      2,802
22    4624730      sign-off         ECO top     +53.8     0         +9.2      0         0      2,567
22    4624730      sign-off         ECO top     +88.1     0         +8.2      0         0      2,781
22    4624730      sign-off         1g25 top    +26.6     0         +4.1      0         0      2,802
====  ===========  ===============  ==========  ========  ========  ========  ========  =====  ===========

(1) with ideal clocks and fan-out wires only; synthesis's own layout estimate met the period at both levels.
(2) at the fast corner, on extracted wires with the clock trees built.
(3) with the slices and cap banks, 80% of the core.
(4) drc did not judge the rules: the south slices stood at the wrong place in the GDS (record 11).
(5) its drop and power were measured with every slice at 0 mW, because the slice's report was being rewritten
    (record 12).
(6) two M5 spacing markers at the south-west corner of slice 0, and port skew 52.5 ps against 50 (record 16).
(7) the top alone on the working build, with ``--only``: clocks, slack, electrical and drc for d177bec; clocks,
    slack and electrical for 9f4eb26 (record 17).
(8) at the fast corner, on 6 hold paths from ``axi_aclk`` to ``clk`` that the sign-off's extraction reads later
    than the flow's (record 17).
(9) a whole run on the working build, which failed only the record check (the outlines and figures are new
    against ``runs/signoff.csv`` of 1.1) and, at the top, the check of levels, which reads that slice run.
(10) the top alone on the working build, with ``--only`` and without drc (record 18).
(11) the router's markers left in the flow's own check, M6 spacing between two west-edge pins and the top's
     straps. The rows of record 19 are the derivative for the 4.5:1 strip; its first two ran on the working tree
     after cdeae26, with the settings and configurations that later commits of the record hold.
(12) the base top with spares before its slew and hold fixes: electrical failed on one pin at 328 ps (record 20).
(13) the revision B slice's final stage on the flow's extraction; it was not signed off (record 20).
(14) the revision B top before its spare buffers for hold, stopped after slack failed on one hold path at the fast
     corner (record 20).
(15) as (9), and power and ir, which read the revision B slice's report from ``build/signoff``, where no run of the
     working build stood.
(16) the speed grade's first two tops, on the working tree before 50e7e7a: T1 with the first constraints, T2 with
     the scan outputs timed in shift and the top's synthesis at 50 ps more setup (record 21). The grade's GDS rows
     give the flow's own final reports; its synthesis rows the layout estimate, which at the top counts the cap
     outputs against a clock that has no tree yet.
(17) the derivative's revision B top with the clear-strobe repair, whose hold pad merged with revision B's own
     hold_buffer_1_y net; the flow's final report (record 22).
(18) the grade's first repaired top, which its own flat timing failed at -7.8 ps of hold (record 22). The rows of
     record 22 are the repaired tops of the released design (483.840 um wide), the derivative's base, revision B and
     the grade; those of 4624730 are the second part of the same release run.

Records
-------

* 01-first-synthesis.rst: cell counts against the plan and the ``LANES`` decision
* 02-pipelining.rst: the long stages split in the RTL
* 03-slice-floorplan.rst: the slice's outline, grid, pins and placement
* 04-top-floorplan.rst: the top's outline, fences and placement
* 05-slice-clock-and-route.rst: the flow gates, and the slice's clock tree, routing and views
* 06-top-clock-and-route.rst: the top's clock trees, the clk to axi_aclk transfer and routing
* 07-mutants.rst: the surviving mutants and the tests that answered them
* 08-own-simulations.rst: the four-state run and the scan flush of every chain
* 09-flat-timing.rst: flat timing across both levels, clock report and drop sum
* 10-lockup-and-eco.rst: lock-up latches on the top's chains, and the ECO stage of each level
* 11-first-full-pass.rst: the first whole sign-off of both levels, its failures and their fixes
* 12-closure.rst: the top's power delivery, the run order and the run record, cells by class, clock spread, and
  both levels signed off in clean runs
* 13-eco.rst: the element-pattern gain ECO, its netlist change, layout and sign-off
* 14-release.rst: release 1.0, the release run of all four levels, the own checks and the hand-off
* 15-power-baseline.rst: release 1.0's power by class, its flip-flops and their enables, and its hold buffers
* 16-release-1.1-run.rst: the power recovery of 1.1 and its first release run, with the top's two failures
* 17-release-1.1.rst: the fixes of the top's port skew, the slice abstract, the placed chain check, SLVT and the
  transfer's extraction gap, and the release run of 1.1
* 18-release-1.2.rst: the smaller outlines of 1.2 and their review cases, the top's layouts, its placement
  estimate against its routes, and the release run of 1.2
* 19-release-1.3.rst: the derivative for the 4.5:1 strip, its review cases D1 to D3, its slice and top layouts, and
  the release run of 1.3 with the released design's layouts against 1.2's sums
* 20-spares-and-revision-b.rst: spare groups in the derivative's base, its top's hold and slew fixes, revision
  B's bench, its netlist change at the register, its spare mapping against the start layout's timing, the tail's
  six groups, both revision B levels, and the release run of 1.4
* 21-speed-grade.rst: release 1.4's open items, its layouts timed at 800 ps, the speed grade at 1.25 GHz (first
  synthesis by unit, its slice and four tops, the groups that keep their cycle), the traces of the spine's hold
  buffers and of the flow's timer against the sign-off, and both levels' sign-off
* 22-clear-strobe-repair.rst: the strobe during the clear after a core reset, its RTL change and bench case, the
  repair of every released top on new cells or spares, the two faults of the ECO scripts and the grade's flat hold,
  and the release run of 1.6
* 23-steering-gap-case.rst: the bench case ``table_gap`` for the steering write's broadcast gap, the decode fault
  that it shows, its timing margin in the bench, and the function checks of the six tops with it
