Release 1.2: the smaller outlines
=================================

Release 1.1 kept release 1.0's outlines, and its clock gating left the slice at 49.3% of its core. Release 1.2
gives that area back: the slice is 106.272 x 86.130 um (319 rows) at 52.1% placed, and the top, built around the
smaller slices, is 483.840 x 201.420 um. The function, memories, testbench, workload and ECO patch are those of
1.1. This record gives the floorplan's derivation and the cases of its review, the top's layouts built in this
work, the estimates of the top's tree stage against its routes, and the release run,
``make -j 2 signoff SIGNOFF_RECORD=--record`` from an empty build folder in a fresh clone of commit 8e0435d.
Figures of 1.1 come from record 17's release run (commit d66e0aa).

Verdicts of the run::

  SIGNOFF PASS exc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS exc_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS exc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN exc_top_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults,
       record

The record check is not applicable because the run wrote its figures into ``runs/signoff.csv``. The ECO top's
one open item is its 'tool:' row, tried again here: the command still refuses a ``[frozen]`` start that equals
the final layout ("frozen.start is the final layout itself"), and ``make eco-top-unchanged`` passed. Every own
check of both databases passed, and ``make handoff`` wrote both. The run took 4,456 s.

The slice outline
-----------------

The slice's height is set by the history memory and the top's bumps (plan, section Floorplan). The memory of
84.0 um and a row of halo above and below it need 314 rows. The top, two slices with the band and a margin row
above and below, must reach 200.50 um to keep the VDD bump row at y = 192.5 um, which takes 319 rows. At 319 rows,
release 1.1's 4,772 um2 of placed cells, taps and memories give 52.0% at 106.55 um, and the 0.432 um width step
gives 106.272 um and 52.1%.

========================  ==================================  ==================================
Slice                     1.1                                 1.2
========================  ==================================  ==================================
Outline                   106.704 x 90.720 um, 9,680 um2      106.272 x 86.130 um, 9,153 um2
Rows                      336                                 319
History memory            (0, 3.360), 3.36 um above and below (0, 1.056), 1.056 below, 1.074 above
Steering memory           (89.984, 0)                         (89.552, 0)
M6 straps                 33, from 2.160 to 88.560 um         31, from 2.565 to 83.565 um
Pins (226 on M5)          18.88 to 87.82 um                   18.88 to 87.39 um, 2 moved west
Pin strip                 18.64 to 88.06 um, 0.6 um deep      18.64 to 87.63 um, 0.6 um deep
ECO region                10.80 x 84.00 um beside the memory  10.80 x 84.00 um beside the memory
Placed utilization        49.30%                              52.12%
========================  ==================================  ==================================

The 1.1 column is from record 17's release build, the 1.2 column from the placed checks and floorplan prints of
the working build of f79ff0d, equal to the release run's (below). The pins keep the places that 1.1's outline
gave them; the free M5 tracks end 0.432 um sooner, so the last two pins move west, each at least two tracks from
the next. The ECO region keeps its size and stands beside the history memory from its new height.

The review of the new floorplan (design review, rows A1 to A5) found five cases, each run here:

* A1. With the offset of 1.0, ``fmod(H/2, 5.4)``, the slice at 319 rows failed the placed checks:
  ``FAIL grid_symmetry 30 M6 straps, 1 without a mirror of the same net``. With the history memory centred,
  1.065 um above the south edge, the floorplan's macro gate stopped: ``u_history.u_history_ram.u_macro has 267
  pins off their tracks, first rd_out[0]``. The straps now stand on 2.7 um steps counted from the centre line,
  from the lowest step that clears the pin strip by a strap's width up to its mirror, each net with its own
  count, and the memory stands on the 48 nm step nearest the centre. Probes at other heights, each through
  placement at the 106.272 um width::

    rows 316: history memory at y 0.672 um; 31 M6 straps from 2.160 to 83.160 um; grid_symmetry PASS
    rows 318: history memory at y 0.912 um; 31 M6 straps from 2.430 to 83.430 um; grid_symmetry PASS
    rows 320: history memory at y 1.200 um; 31 M6 straps from 2.700 to 83.700 um; grid_symmetry PASS
    rows 336: history memory at y 3.360 um; 33 M6 straps from 2.160 to 88.560 um; grid_symmetry PASS

  At 320 rows the old offset put a strap on the south edge; the new one starts at 2.700 um. At 312 rows the
  floorplan refused the width ("the cells need 107.136 um, wider than the outline of 106.272 um").
* A2. The top's floorplan counts the bumps whose pads lie on the die and stops below the planned 40 VSS and 36
  VDD. On a top of 199.80 um (a band of 100 rows), it stopped: ``27 VDD bumps fit the die, fewer than the 36
  planned``. The release top keeps all 76.
* A3. The placed check bounds the slice's utilization from both sides. On release 1.1's placed slice it failed:
  ``FAIL utilization 49.30% of the core (cells, taps and macros), from 52 to 52 + 2``; the release slice passes
  at 52.12%.
* A4. ``scripts/pin_table.py --release 1.1 --outline 483840 201420`` moves the east pins onto the new edge, and
  refuses a pin that lies above the outline (seen with a height of 100 um: "pin axi_aclk ends at y 102936, above
  the new outline's 100000"). The top's floorplan holds all 293 pins and the placed check finds them on their
  edges.
* A5. The floorplan figures give the ratio to three decimals: 2.402:1, against 1.1's 2.305:1.

The top around the smaller slices
---------------------------------

========================  ==================================  ==================================
Top                       1.1                                 1.2
========================  ==================================  ==================================
Outline                   484.272 x 210.060 um                483.840 x 201.420 um
Die area                  101,726 um2                         97,455 um2 (goal at most 97,500)
Ratio                     2.305:1                             2.402:1
Slice pitch, channel      108.864 um, 2.160 um                108.864 um, 2.592 um
Band                      104 rows, 28.08 um                  106 rows, 28.62 um
Bumps                     40 VSS, 36 VDD                      40 VSS, 36 VDD
========================  ==================================  ==================================

Columns stand on a 1.728 um step with a channel of at least 2 um, so the narrower slice keeps the pitch and
widens the channel. The first top built with a band of 104 rows (200.88 um high) routed with 80 V6 cut spacing
markers, all at y = 114.30 to 114.50 um: the top's M6 strap at 114.4 um crossed the north slices' edge at
114.48 um, and the markers lay between the two rows of its cuts to the M7 straps. The M6 straps can't move, because
release 1.1's M6 pins, held at their places on both edges, lie between straps on 2.7 um steps from 1.0 um; a top
with the straps started 1.81 um above the south slices left 26 markers of M6 shorts and spacing at those pins.
With 106 rows the north slices' edge lies 0.62 um above the strap's centre, the top routes with no marker, and
its area stays 45 um2 under the goal.

The bump feed points that ``scripts/bump_sources.py`` writes for the sign-off from the new DEF are the same as
1.1's.

The top's estimates against its routes
--------------------------------------

``make estimate-correlation`` opens the routed top and times the 200 worst ``clk`` endpoints at the slow corner
three ways: (a) on the placement estimate as the tree stage sets it up, (b) on the global-route estimate, and
(c) on the flow's extracted SPEF. The endpoints are the 200 worst by (c).

Cause. The platform's signal wire model is 32.3 ohm/um and 0.173 fF/um, which fit nets on M2 and M3. The top's
long nets run on the upper layers: on the routed top of 1.1, the 155 nets of 20 um and more on the 200 worst
paths (9,127 um) lay 49% on M6, 17% on M4, 14% on M7, 9% on M3, 7% on M5 and 4% on M2, and extracted to 20.7
ohm/um and 0.138 fF/um, vias included. The estimate so gave them 1.6 times their resistance. One net on the path
to ``scan_out[3]``, 241 um almost all on M6, was estimated at 7.82 kohm and 41.8 fF against 2.96 kohm and 27.5 fF
extracted, 152.5 ps of wire delay against 46.4.

Fix. The top's tree stage and placement estimate signal wires at 20.7 ohm/um and 0.138 fF/um
(``signal_wire_rc`` in the top's settings), the values of those nets. The clock wires keep M5.

On one netlist, the release top's routed layout (working build of b20a5a9, equal to the release run's), timed
with each model::

  model                   mean a-c   mean |a-c|   max |a-c|   beyond 25 ps
  platform (before)       -44.7 ps   45.0 ps      194.2 ps    119 of 200
  top's own (after)       -0.8 ps    8.5 ps       42.9 ps     20 of 200
  global route (b)        -25.9 ps   27.1 ps      90.7 ps     90 of 200

and on release 1.1's routed top: before -24.3 ps mean, 193.1 ps at most, 75 beyond 25 ps; after +7.5 ps, 57.0
ps, 19 beyond. On the top of the release's floorplan built with the platform model (layout 3 below): before
-19.7 ps, 139.4 ps, 77 beyond; after +10.7 ps, 82.2 ps, 30 beyond.

The estimate is not within 25 ps on all 200 endpoints. Of the 20 left, 14 are register-bus returns into
``u_reg_master`` (``rb_data``, ``clear_strobe_lost``, ``clear_hdr_errors``), 27 to 43 ps pessimistic. Their
paths cross the band on four nets of 80 to 150 um that lie wholly on M6, which extract to about 13.6 ohm/um and
0.177 fF/um against the model's 20.7 and 0.138: one value a length can't fit both those nets and the mixed ones.
A model with a resistance for each direction (15.6 ohm/um horizontal, 28.2 vertical, 0.145 fF/um, the fits of
both netlists) gave 17 beyond and 38.0 ps at most on the same netlist; it was built once (layout 6 below) and
left out, because its gain was small and that top (with a 40 ps margin) kept 1,760 hold buffers. The other six are ports and argmax
stages, some with a clock share of 10 to 50 ps, which ``set_wire_rc -clock`` does not reach in this estimate.

The tree stage's repairs, on the top of the release's floorplan (``clock.log``; SLVT is barred at that stage in
both, so no cell is swapped to SLVT)::

  layout                              resized   to LVT   hold buffers   worst setup at stage end
  platform model, no margin (3)       4,476     1,045    775            -22.7 ps
  top's model, 60 ps margin (5)       4,511     1,768    1,046          +96.6 ps
  release 1.1 (record 17)             6,382     1,795    940

With the top's own model and no setup margin (layout 4), the routed top met setup by only 25.0 ps: the estimate
no longer overstates the band, and the routed repairs mend only misses. The tree stage now repairs setup to 60 ps
(``tree_setup_margin``), which covers the estimate's residual miss of up to 43 ps.

Top layouts built in this work
------------------------------

Each on the slice of 319 rows (working builds, flow figures at the end of routing unless sign-off is named;
SLVT share from ``scripts/vt_share.py`` on the final DEF, hold buffers from ``make cell-classes``)::

  layout  change                                          setup    hold    SLVT    spine hold buffers
  1       new floorplan, band of 104 rows                 +75.4    +6.0    -       -   (80 V6 markers, not finished)
  2       M6 straps 1.81 um above the south slices        -        -       -       -   (26 M6 markers, not finished)
  3       band of 106 rows (f79ff0d)                      +74.1    +5.7    0.5%    1,326; sign-off +70.5 / +8.9
  4       top's own signal wire model                     +25.0    +5.1    -       -   (not measured)
  5       and setup repaired to 60 ps after the tree      +66.2    +5.6    1.1%    1,527; sign-off +53.7 / +9.2
  6       wire model split by direction, 40 ps margin     +48.0    +5.0    1.4%    1,760
  7       as 6 at 60 ps, hold repaired on the platform    +95.4    +5.1    1.4%    1,830
          model after the setup repair
  8       layout 5 again (b20a5a9), the release layout    +66.2    +5.6    1.1%    1,527

Layouts 6 and 7 were trials of the direction model and of a hold repair on the platform's model, which were
meant to take hold buffers out and added 233 and 303. Layout 8 reproduced layout 5 byte for byte. The spread
over these layouts, setup +25.0 to +95.4 ps and 1,326 to 1,830 hold buffers, is as wide as record 17's.

Release run
-----------

==========================================  ==============  ==============  ========================
Figure                                      1.1             1.2             Bound of 1.2
==========================================  ==============  ==============  ========================
Slice power on the workload                 19.10 mW        18.87 mW        at most 19.3 mW, met
Top power, slices included                  171.86 mW       169.96 mW       at most 173.6 mW, met
Slice setup / hold                          +70.4 / +4.2    +72.4 / +8.7    setup +35.7 or more, met
Top setup / hold                            +96.7 / +8.8    +53.7 / +9.2    setup +45.7 or more, met
Flat setup (slow) / hold (fast)             +66.2 / +2.4    +60.0 / +2.2    setup +28.6 or more, met
Hold buffers in the spine (1)               1,439           1,527           at most 1,600, met
Hold buffers on scan inputs, spine (1)      278             144             at most 213, met
Hold buffers on scan inputs, slice (2)      6               23              at most 5, missed
Transfer hold buffers (1)                   228             215             \-
SLVT share, slice and spine (3)             0.6%, 0.8%      0.6%, 1.1%      3.9%, 3.2%, met
Static drop, slice and top                  0.49%, 1.26%    0.52%, 1.28%    within the limits, met
Drop sum                                    1.76%           1.80%           at most 1.9%, met
Port skew                                   22.1 ps         10.9 ps         at most 50 ps, met
Transfer skew, slow and fast                16.6, 5.6 ps    23.7, 10.7 ps   at most 30 ps, met
Slice utilization at placement              49.3%           52.12%          52.0% to 54%, met
Die area, slice and top                     9,680, 101,726  9,153, 97,455   9,180 and 97,500 um2, met
Placed cells, slice and spine               18,228, 14,849  18,528, 14,456  \-
Throughput, cycles a vector                 128.00          128.00          128, met
ECO slice setup / hold, power               +51.4 / +13.3   +47.2 / +12.8   PASS, 19.43 mW
ECO top power, slices included              176.21 mW       174.40 mW       \-
==========================================  ==============  ==============  ========================

(1) ``make cell-classes`` at the fast corner, by each buffer's worst early path, on the working build of b20a5a9,
whose final DEF equals the release run's byte for byte. (2) ``scripts/power_baseline.py`` on the slice's sign-off
folder of the working build (f79ff0d), the same slice DEF. (3) ``scripts/vt_share.py`` on the final DEFs. The
coverage (top 99.8% lines and 98.8% branches, slice 100% and 97.1%) and mutants (top 28 of 30 and 17 of 20
control, slice 30 of 30 and 18 of 20) equal 1.1's. The broadcast stays at 3 cycles to every slice. The RTL,
memories, ``eco/gain.patch``, ``tb/`` and ``tests/cases/`` are those of 1.1 (no commit since d66e0aa touches them),
and ``tb/`` and ``tests/cases/`` equal the locked copies file by file (``diff -r``), with one exception: the locked
``tb/`` also holds a file ``pending`` whose one row is ``*``. A bench pending list with that row would list every
failing check as open, so it is not taken into the project; the sign-off's lock check passes without it.

Own checks of the release run (``make own-checks`` and ``make own-checks-eco``)::

  FOURSTATE PASS: rtl synth place
  check_placed: both levels pass; utilization 52.12%; grid_symmetry 31 M6 straps, 0 without a mirror;
       columns 4, widest channel 2.59 um; scan_chains {1008 1008 1008 1009} and {1046 1046 1046 1046}
  flat timing: every mode and corner PASS; func slow +60.0 / +28.4 (top), +65.2 / +38.0 (slice alone);
       func fast +252.9 / +2.2 (top), +357.5 / +10.4 (slice alone)
  clock: transfer at slow: skew 23.7 ps (at most 30); at fast 10.7 ps
  SCAN SHIFT PASS: slice top (top chains of 9,110, 9,110, 9,110 and 9,118 flip-flops)
  drop: slice and top together 1.800% (at most 3%), PASS drop sum
  ECO databases: eco-top-unchanged PASS; flat timing every mode and corner PASS, func slow +37.4 ps setup,
       func fast +4.2 ps hold, 4 cell outputs in each slice drive nothing; clock reports PASS;
       SCAN SHIFT PASS (slice chains of 1,073 and 1,074, top chains of 9,630 and 9,638); drop sum 1.804% PASS

The ECO database is rebuilt on the new frozen slice: its outline, pins and memory places are the frozen slice's
(sign-off's ``frozen`` check passed), and its netlist is proved equal to the patched RTL (``rtl`` passed).

The DEF of each database equals the working build's byte for byte (sha256, first 16 digits)::

  exc_slice/final/exc_slice.def  7a1706d745392413    exc_slice/final/exc_slice.gds  723ee7783d6e5685
  exc_top/final/exc_top.def      60e2e021536a44e1    exc_top/final/exc_top.gds      df84802694109a76
  eco_slice/final/exc_slice.def  193b3c4d5b590d75    eco_slice/final/exc_slice.gds  950a535906f02c48
  eco_top/final/exc_top.def      60e2e021536a44e1    eco_top/final/exc_top.gds      8f2c876d61d956a1

CI (``.ci/run``) passed on 9bc3052, the commit of this record, in 510 s.


Not run or open
---------------

* The placement estimate misses the extracted slack by more than 25 ps on 20 of the 200 worst endpoints (42.9 ps
  at most), for the cause above.
* The slice's hold buffers on scan inputs: 23 against at most 5 (6 at 1.1). A probe outside the repository
  traced each SI pin of the final slice back through its hold buffers: 20 pins have them (5 at 1.1). 3 are fed
  from the scan-input ports' buffers. The other 17 are hops between flip-flops 0.1 to 19 um apart on different
  clock nets, 15 of them on branches of two different clock gates (10 in ``u_energy``'s ``prb_energy`` and
  ``slot_energy``, the rest in ``u_history`` and ``u_regs``). Why the smaller outline gives more such hops than
  1.1 was not traced.
* The outline ratio, 2.402:1 against about 4.5:1, and the transfer's 215 hold buffers, kept for the extraction
  gap of record 17.
* ``exc_top_eco:frozen:run``, the 'tool:' row, tried again in the release run.
* The locked testbench's ``pending`` file (one row, ``*``) is not in ``tb/``, for the reason above.
* The tree stage's hold repair: how the setup margin adds hold buffers (1,326 at layout 3, 1,527 at layout 5)
  was not traced.
* The weaknesses of record 17 stand: the sign-off's DRC samples windows of the top, and why the two extractions
  differ inside their engines was not traced.
