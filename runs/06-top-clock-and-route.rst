Top, clock trees and routing
============================

This run took ``exc_top`` from its placement through both clock trees, routing, fill, the final database and GDS,
on the views of the routed slice. The first detailed routes did not close, and the causes changed the floorplan:
the band is taller, the head stops short of the slices, and the slice's pins are kept open for the top's router.

Clock trees
-----------

``flow/exc_top/clock.tcl`` builds both trees with the slow and the fast corner loaded, as the slice's does: clock
wires estimated as M5, LVT buffers, a skew limit of 20 ps, the SDC read again once the trees stand, and setup and
hold repaired at both corners with a 10 ps margin. The cap banks' clock pins come off the clock before the trees are
built and get a leaf buffer each afterwards, fed from the nearest leaf that reaches ``clk`` through buffers alone. A
first version hung them on the nearest leaf net, which put bank A behind a vector buffer's clock gate and raised the
clock slew of 48 flip-flops on bank B's leaf to 67 ps at the typical corner.

The slices stay on the ``clk`` tree, and the builder balances their clock pins by the insertion delay that the
slice's views give. After extraction the slices' registers arrive 15 to 20 ps ahead of the top's mean:

======  ========================  =====================  ============================  ==========================
Corner  Slice clock pins (ps)     Slice's own tree (ps)  Slices' flip-flops (ps)       Top's flip-flops (ps)
======  ========================  =====================  ============================  ==========================
slow    211.7 to 221.3            180.3                  392.0 to 401.6                400.8 to 430.9, mean 416.8
fast    130.4 to 140.8            107.3                  237.7 to 248.1                244.5 to 263.6, mean 255.1
======  ========================  =====================  ============================  ==========================

Transfer between the clocks
---------------------------

The ``clk`` tree reaches the east tail about 415 ps late at the slow corner, the ``axi_aclk`` tree only about 85 ps.
``balance_transfer`` adds BUFx4 cells at the ``axi_aclk`` root, or takes them out, until the mean arrivals at the
registers of ``u_reg_master`` and ``u_axi_slave`` lie within half a buffer at the slow corner. It runs three
times, because the estimate of the long ``clk`` trunk moves between the stages: at the tree, on the global routes
(where the trunk read 37 ps slower) and on the extracted wires after the detailed route (where it read faster
again: balanced on the global routes alone, the first routed top had its two sides 48 ps apart at the fast corner
and missed hold on the transfer by 11.8 ps). After the last balance,
``repair_routed_timing`` repairs hold on extracted wires with a 5 ps margin.

======  ==================  =================  ================================
Corner  ``clk`` side (ps)   ``axi_aclk`` (ps)  Both sides within (ps, limit 30)
======  ==================  =================  ================================
slow    410.5 to 422.4      407.8 to 409.7     14.6
fast    246.9 to 254.8      236.9 to 238.7     18.0
======  ==================  =================  ================================

The root holds 14 buffers after the three rounds: 16 added at the tree, one more on the global routes and three
taken out on the extracted wires.

Routing
-------

The top routes on M2 to M7 with the slice's flow: global route with a stop on overflow, repair, detailed route, a
fresh check of the router's markers, fill. Each cause below was read from the congestion report, the router's
markers and a layout picture of the band, and its fix went into the next run:

===  ==========================================================  ========================  ==================  ==================
Run  Cause                                                       Fix                       First global route  Detailed route
===  ==========================================================  ========================  ==================  ==================
1    Nets turn from the head into the band beside the corners    soft blockage over the    25 gcells over      \-
     of slices 0 and 1, where no horizontal layer crosses the    band's mouth              before, 0 after
     slices
2    The head's fence keeps out every cell not its own, so the   port and repair buffers   1,202 nets across   \-
     128 ``wgt_data`` port buffers stood in the band at          join the fence of their   the mouth before,
     x = 40 um, and their nets crossed the mouth twice           nets                      898 after
3    Column 0's cells piled against their fence's east edge      routability-driven        35, then 12 gcells  \-
                                                                 placement, density 0.5    over before, 0
                                                                                           after
4    The repair's crosstalk cures put 14,006 buffers on the      ``set_signoff_parts       repair taken back   \-
     nets over the slices at the global route, which no limit    -noise_cures 0            before, 20 buffers
     asks for                                                    -block_copies 0``         after
5    998 nets cross the band beside column 0, where 80 rows      band of 104 rows          incremental route   2,789 markers
     give 1,082 tracks (GRT-1286)                                (28.08 um)                stopped before
6    Top wires shorted the slices' obstructions at their pins    pin strip kept free in    0                   3,836 markers,
                                                                 the slice and opened in                       then 655
                                                                 its abstract
7    324 of the 655 markers lay at the band's mouth              the head stops 4.32 um    0                   0
                                                                 short of the slices
===  ==========================================================  ========================  ==================  ==================

The last detailed route went from 950 violations to 0 in six rounds (950, 173, 85, 22, 17, 0), the change at the
root after it routed clean, and the fresh check finds 0 markers and check_wiring 0 faults.
Both global routes ended at 0 overflow with 9.5% of the resources used. Fill adds 586,972 cells.

The power grid is the floorplan's: M5 and M6 straps for the spine's cells, M7 straps over everything reaching the
slices' M6, M8 and M9 for the feed, with the deck's cut pitches between M6 and M7 and between M8 and M9, and the
pins on M9. The platform gives M8 and M9 no resistance, so the layout stages set 8.4e-3 and 8.9e-3 for them.

``final.tcl`` writes ``build/exc_top/final/exc_top.def``, ``.odb``, ``.v`` and one SPEF a corner from one
extraction, and ``make top-gds`` streams the GDS with the slice's GDS last, so that the slice brings its own cells.

Results
-------

======================  ========  =================================
Figure                  Before    After
======================  ========  =================================
Die (um)                480.8 x   484.272 x 210.060
                        203.6
Head                    34.56 um  38.016 um, 4.32 um of it the mouth
Band                    80 rows   104 rows (28.08 um)
Cell area with macros   \-        81,889 um2, 80% of the core
======================  ========  =================================

=============================  ===============  ===============  ===============  ===============
Stage (wires)                  Setup slow (ps)  Hold slow (ps)   Setup fast (ps)  Hold fast (ps)
=============================  ===============  ===============  ===============  ===============
Placement (ideal clock)        -248.9           +19.1            \-               \-
Clock trees (estimate)         +0.6             +25.6            +243.7           +10.0
Global route                   +86.8            +28.9            +273.9           +10.2
Final (extracted)              +88.0            +28.0            +279.4           +8.9
=============================  ===============  ===============  ===============  ===============

The figures are the worst of both clocks, and TNS is 0 from the clock trees on. The placed slack reads the slices'
views, which hold their insertion delay, against ideal top clocks, so the miss at placement is not a path to mend.
Repair added 1,808 hold buffers at the trees and 2,060 at the global route, most of them on the scan paths between
the head, the band and the tail.

The first sign-off run on the routed top failed two checks. ``electrical`` found 17 outputs (``cap_data`` and
others) driven straight from logic, so placement now gives such outputs a buffer of their own at the port, in
the fence of their driver (54 at the top). ``clocks`` found the clock slew of 48 flip-flops at 67 ps, against 60 ps
at the typical corner, on the leaf that carried bank B's clock pin, which led to the banks' own leaf buffers. The
run on this layout passed every check that it ran::

  PASS  clocks       16 of 16 items passed, 506 s
  figures: ... setup_slack_ns=0.10794 hold_slack_ns=0.010094
  SIGNOFF PARTIAL exc_top (not signed off): 5 passed; not applicable: antenna

Make targets and run times on 8 threads, after the slice's (about 80 s):

=============  ================================================  ====
Target         Result                                            Time
=============  ================================================  ====
``top-place``  ``build/exc_top/place/3_place.odb`` and ``.v``    27 s
``top-cts``    ``build/exc_top/cts/4_cts.odb``                   23 s
``top-route``  ``build/exc_top/route/6_final.odb``               28 s
``top-final``  DEF, netlist and SPEF in ``build/exc_top/final``  7 s
``top-gds``    ``build/exc_top/final/exc_top.gds``               30 s
=============  ================================================  ====

Not checked
-----------

The rule deck, LVS, power, IR drop and flat timing were not run here. The slices are timed by their Liberty views,
the banks by a typical view with the constraints' 10% derate. The shorter clock trunk after extraction was measured,
not explained.
