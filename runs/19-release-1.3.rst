Release 1.3: the derivative for the 4.5:1 strip
===============================================

Release 1.2 misses the strip's outline: its top is 2.402:1 against about 4.5:1, because the upright 84 um
history memory sets the slice's height (design review R9). Release 1.3 adds a derivative that fits the strip: the
same logical 256x128 history from two fakeram_256x64 halves side by side, a slice of 229 rows (61.83 um) and a
top of 662.256 x 152.820 um, 4.334:1 (plan, section Derivative for the 4.5:1 strip). The released design builds
from the same checkout, unchanged. This record gives the derivative's figures beside 1.2's, the runs of review
cases D1 to D3, each slice and top layout built in this work, and the release run,
``make -j 2 release-strip released-layouts SIGNOFF_RECORD=--record`` from an empty build folder in a fresh clone of
commit a0dbb62. Figures of 1.2 come from record 18's release run (commit 8e0435d).

Verdicts of the run::

  SIGNOFF PASS exc_slice_strip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS exc_slice_strip_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS exc_top_strip: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN exc_top_strip_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt,
       faults, record

The record check is not applicable because the run wrote the derivative's figures into ``runs/signoff.csv``. The
ECO top's one open item is its 'tool:' row: the derivative's ECO top keeps its frozen top's layout byte for byte,
and the command refuses a ``[frozen]`` start that equals the final layout, as it does for the released design's
(signoff 1.6d, tried again here); ``make VARIANT=strip eco-top-unchanged`` stands in and passed. Every own check of
both derivative databases passed, ``make handoff`` wrote both beside the released design's folders, and the
released design's four databases equal 1.2's (below). The run took 5,513 s on 15 cores. Its final DEFs equal the
working build's byte for byte, and so do its sign-off figures.

The derivative's RTL
--------------------

``strip/history.patch`` changes one file of a copy of ``rtl/``: ``exc_history_ram`` holds two fakeram_256x64 on
the wrapper's address, bits [63:0] and [127:64], both disabled in ``test_mode``, and clocks them through its own
``exc_clock_gate``, enabled by the access enable and opened in test mode. The derivative's ECO design applies this
patch and then ``eco/gain.patch``. ``rtl/``, ``eco/gain.patch``, the released design's constraints, flow settings and
sign-off configurations keep their content.

The clock gate came from the first sign-off of the derivative's slice on the working build (after commit cdeae26,
the halves clocked like 1.2's memory): 24.10 mW on the workload against the bound of 19.8 mW. The fakeram Liberty
charges 1.345 pJ at each clock edge of any size of memory, so each half cost 2.82 mW from Liberty (2.69 mW of it
at the clock pin) although the history memory is idle but in the clear and the close, and the specification adds
4 mW a half. Gated, the slice read 18.47 mW in the same kind of run.

The locked bench, unchanged, ran from a tree of its own whose ``rtl/`` is the derivative's (``make VARIANT=strip
bench bench-eco``): every case passed in Verilator and the simulator, 30 runs on the derivative's RTL and 44 on its
ECO RTL. The sign-off's bench, coverage, mutants, equivalence and rtl checks ran on the derivative's levels in the
release run.

The slice
---------

========================  ==================================  ==================================
Slice                     1.2                                 derivative (1.3)
========================  ==================================  ==================================
Outline                   106.272 x 86.130 um, 9,153 um2      148.176 x 61.830 um, 9,162 um2
Rows                      319                                 229
History memory            one 256x128 at (0, 1.056)           two 256x64 at (0, 19.536) and
                                                              (18.900, 19.536), a row below the
                                                              north edge, 0.294 um above them
Steering memory           (89.552, 0)                         (131.456, 0)
M6 straps                 31, from 2.565 to 83.565 um         23, from 1.215 to 60.615 um
Pins (226 on M5)          18.88 to 87.39 um                   2.16 to 129.30 um, one in 10.6 tracks
ECO region                10.80 x 84.00 um (907 um2)          21.60 x 42.00 um (907 um2)
Placed utilization        52.12%                              52.20%
Memories a slice          2                                   3
========================  ==================================  ==================================

The derivative's column is from the floorplan prints and placed checks of the release run. The halves stand side
by side at the north-west corner, mirrored so that their pins face east, with a 2.16 um channel between them; the
ECO region stands beside the east half. The pins start at the west edge's channel, since the halves stand away
from them.

.. image:: pictures/exc_slice_strip_placed.png

The placed slice (``make VARIANT=strip layout-pictures``): the halves at the north-west, the ECO region beside
them, the steering memory at the south-east corner. The routed slice is ``pictures/exc_slice_strip_routed.png``.

The top
-------

========================  ==================================  ==================================
Top                       1.2                                 derivative (1.3)
========================  ==================================  ==================================
Outline                   483.840 x 201.420 um                662.256 x 152.820 um
Die area                  97,455 um2 (goal at most 97,500)    101,206 um2 (goal at most 103,000)
Ratio                     2.402:1                             4.334:1 (placed check: 4.3 to 4.7)
Slice pitch, channel      108.864 um, 2.592 um                150.336 um, 2.160 um
Head                      38.016 um                           50.112 um
Band                      106 rows, 28.62 um                  106 rows, 28.62 um
Bumps                     40 VSS, 36 VDD                      39 VSS, 39 VDD
M6 straps of the top      2.7 um steps from 1.0 um            2.7 um steps from 0.916 um
Memories in all           18                                  26
========================  ==================================  ==================================

The head keeps 1.2's area over the lower top. The band is 24.3 um lower than at 1.2, nine steps of the straps;
the pins move 24.384 um down their edges (a whole number of M4 and M6 tracks, generated by ``scripts/pin_table.py
--release 1.2 --outline 662256 152820 --shift-y 24384`` from 1.2's final DEF), and the four east pins at y = 2 um
keep their place. The top's M6 straps move the other 0.084 um down with the pins.

Review cases
------------

* D1. A slice of 224 rows (a probe build outside the repository's settings: ``rows 224``, 152.064 um) gave a top
  of 681.696 x 150.120 um, where the floorplan's bump check stopped: ``26 VDD bumps fit the die, fewer than the
  39 planned`` (42 VSS on the die). At 229 rows the check counts 39 and 39, and every routed top of this work
  routed with no marker in the flow's check; the release run's drc passed at the top. 1.2's top fails the placed
  check's ratio bound: ``FAIL outline_ratio 2.402:1 (483.840 x 201.420 um), from 4.3 to 4.7``.
* D2. ``scripts/long_paths.tcl`` times the one-cycle paths between head, trunk and tail (the plan lists them). On
  1.2's routed top (its working build) the worst were ``reset_master`` +69.1 ps over 452 um and ``close_status``
  +75.4 ps over 449 um. On the derivative's first placed top, by the placement estimate and before the tree
  stage's repair, ``clear_strobe_lost`` missed by 25.1 ps over 629 um; every other group met. On the routed tops::

    group               first routed top (layout T3)    release top (layout T5)
    reset_ready         +339.7 ps over 622.2 um         +397.4 ps over 613.7 um
    reset_master        +71.0 ps over 629.0 um          +160.8 ps over 628.0 um
    clear_done          +271.1 ps over 636.6 um         +353.2 ps over 632.7 um
    close_status        +49.9 ps over 635.1 um          +104.9 ps over 634.3 um
    counters            +159.7 ps over 622.2 um         +142.3 ps over 624.9 um
    gap_grant           +166.7 ps over 622.8 um         +154.4 ps over 624.3 um
    gap_request         +379.0 ps over 629.1 um         +364.2 ps over 621.2 um
    clear_hdr_errors    +290.1 ps over 629.0 um         +265.1 ps over 638.2 um
    clear_strobe_lost   +249.4 ps over 626.7 um         +265.0 ps over 627.9 um
    broadcast_trunk     +215.9 ps over 369.0 um         +217.9 ps over 387.4 um
    register_trunk      +495.0 ps over 302.8 um         +473.8 ps over 299.9 um
    response_return     +261.3 ps over 274.5 um         +314.8 ps over 283.7 um
    return_tail         +159.8 ps over 341.4 um         +231.0 ps over 342.7 um
    ready_axi           +295.7 ps over 15.8 um          +366.0 ps over 9.9 um

  These slacks use the flow's extraction of the final top. No group missed, so no stage and no latency
  changed; the broadcast stays at 3 cycles to every slice. The script fails on a pattern that matches no register
  and on a negative slack: a misspelled capture pattern gave ``FAIL long paths: reset_ready``, and a clock of
  850 ps on 1.2's routed top gave ``FAIL long paths: reset_master, close_status, ready_axi``.
* D3. The plan's section, the README's targets table and this record give both memory counts, 18 and 26.

Layouts built in this work
--------------------------

Working builds, flow figures at the end of routing unless sign-off is named::

  layout  change                                             setup    hold    result
  S1      slice at 229 rows, halves at the north-west        +56.7    +12.3   sign-off +65.7 / +12.3, 24.10 mW
  S2      halves behind their own clock gate (d6e5e14)       +50.4    +7.5    sign-off +56.9 / +4.0, 18.47 mW
  T1      top on S1, pins 24.384 um down, straps at 1.0 um   -        -       2 router markers: M6 spacing between
                                                                              wgt_data[93], wgt_data[86] and straps
  T2      straps moved 0.084 um up (the wrong way)           -        -       8 router markers: 3 shorts, 3 end-of-
                                                                              line, 2 spacing at the east edge
  T3      straps moved 0.084 um down, from 0.916 um          +47.9    +6.8    no marker; long paths all met
  T4      T3 rebuilt with the outline ratio bound added to   +46.2    +6.8    as timed by the ECO stage on the
          the settings                                                        final top
  T5      on S2's views (the release layout)                 +104.9   +9.9    sign-off +82.6 / +9.2

The clock stage of T1 ended with -67.5 ps of hold, which the routed repair mended (+5.1 ps), as at 1.2. T3 and T5
differ by 57 ps of setup for a new slice view alone, as record 18 saw for small flow changes at 1.2.

Release run
-----------

==========================================  ==============  ==============  ============================
Figure                                      1.2             derivative      Bound of 1.3
==========================================  ==============  ==============  ============================
Outline                                     483.840 x       662.256 x       \-
                                            201.420 um      152.820 um
Ratio                                       2.402:1         4.334:1         4.3 to 4.7, met
Die area, slice and top (um2)               9,153, 97,455   9,162, 101,206  9,180 and 103,000, met
Memories                                    18              26              \- (a departure, plan)
Slice utilization at placement              52.12%          52.20%          52.0% to 54%, met
Placed cells, slice and spine               18,528, 14,456  18,341, 15,408  \-
Slice power on the workload (1)             18.87 mW        18.47 mW        at most 19.8 mW, met
Top power, slices included                  169.96 mW       167.39 mW       at most 178 mW, met
Slice setup / hold                          +72.4 / +8.7    +56.9 / +4.0    setup +35.7 or more, met
Top setup / hold                            +53.7 / +9.2    +82.6 / +9.2    setup +45.7 or more, met
Flat setup (slow) / hold (fast)             +60.0 / +2.2    +50.4 / +3.5    setup +28.6 or more, met
Hold buffers in the spine (2)               1,527           1,452           at most 1,600, met
Hold buffers on scan inputs, spine (2)      144             109             \-
Hold buffers on scan inputs, slice (3)      23              4               \-
Transfer hold buffers (2)                   215             288             \-
SLVT share, slice and spine (4)             0.6%, 1.1%      0.6%, 3.3%      at most 35%, met
Static drop, slice and top                  0.52%, 1.28%    0.63%, 1.18%    0.75% and 2.25%, met
Drop sum                                    1.80%           1.80%           at most 3%, met
Port skew                                   10.9 ps         9.9 ps          within 50 ps, met
Transfer skew, slow and fast                23.7, 10.7 ps   5.0, 14.8 ps    within 30 ps, met
Broadcast depth                             3 cycles        3 cycles        at most 6, equal, met
Throughput, cycles a vector                 128.00          128.00          128, met
ECO slice setup / hold, power               +47.2 / +12.8,  +44.3 / +12.7,  PASS
                                            19.43 mW        19.01 mW
ECO top power, slices included              174.40 mW       171.71 mW       \-
==========================================  ==============  ==============  ============================

(1) The slice draws less than 1.2's for all its third memory: the halves take the clock only when accessed
(2.82 mW of Liberty power each, ungated), and the specification adds 4 mW a half against 6 mW for the 256x128,
8.0 against 6.0 mW. Macro power is 14.12 mW against 14.65 mW, clock power 1.28 against 1.17 mW, and the logic is
that of 1.2 up to synthesis's choices (16,606 cells against 16,531). The top's 2.57 mW less is the slices' 3.2 mW
less, with the spine's own power about 0.6 mW higher (a longer band, 952 more placed cells). (2) ``make
VARIANT=strip cell-classes`` on the working build, whose final DEFs equal the release run's byte for byte.
(3) ``scripts/power_baseline.py`` on the slice's sign-off folder of the working build. (4)
``scripts/vt_share.py`` on the final DEFs. The coverage (top 99.8% lines and 98.8% branches, slice 100% and 97.1%)
and mutants (top 28 of 30 and 17 of 20 control, slice 30 of 30 and 18 of 20) equal 1.2's.

The derivative's spine keeps 288 transfer hold buffers (222 from ``axi_aclk`` to ``clk``, each counted surplus at
the constraints' own uncertainty, for the extraction gap of record 17), against 215 at 1.2, and 3.3% SLVT against
1.1%: its tree stage repaired a longer band. Why these two grew was not traced further.

Own checks of the release run (``make own-checks`` and ``make own-checks-eco`` with ``VARIANT=strip``)::

  FOURSTATE PASS: rtl synth place
  check_placed: both levels pass; utilization 52.20%; grid_symmetry 23 M6 straps, 0 without a mirror;
       eco_region 21.60 um wide; columns 4, widest channel 2.16 um; outline_ratio 4.334:1, from 4.3 to 4.7;
       scan_chains {1008 1008 1008 1009} and {1046 1046 1046 1046}
  measure: broadcast 3 cycles to each of the eight slices; trunk and column stages within their spans
  flat timing: every mode and corner PASS; func slow +50.4 / +34.9 (top), +50.4 / +16.1 (slice alone);
       func fast +233.4 / +5.7 (top), +358.9 / +3.5 (slice alone)
  clock: transfer at slow: skew 5.0 ps (at most 30); at fast 14.8 ps; every clock report PASS
  SCAN SHIFT PASS: slice top (top chains of 9,110, 9,110, 9,110 and 9,118 flip-flops)
  drop: slice 0.627%, top 1.175%, together 1.802% (at most 3%), PASS drop sum
  ECO databases: eco-top-unchanged PASS; flat timing every mode and corner PASS, func slow +31.3 ps setup,
       func fast +6.8 ps hold; clock reports PASS; SCAN SHIFT PASS (slice chains of 1,073 and 1,074, top
       chains of 9,630 and 9,638); drop sum 1.808% PASS

The derivative's final DEFs and GDS (sha256, first 16 digits)::

  strip/exc_slice/final/exc_slice.def  46a1c0999cb64724    exc_slice.gds  12cdf01d66f98e7b
  strip/exc_top/final/exc_top.def      4280c6371a305690    exc_top.gds    ac42db8dc782d06b
  strip/eco_slice/final/exc_slice.def  3148d537f2ade81b    exc_slice.gds  39ff3521a15b8e62
  strip/eco_top/final/exc_top.def      4280c6371a305690    exc_top.gds    ee9c1fbffea34c01


The released design
-------------------

``make released-layouts`` rebuilt the released design's four databases beside the derivative's and compared
them with ``runs/release-1.2.sha256``, the sums of 1.2's final DEFs and GDS::

  build/exc_slice/final/exc_slice.def: OK       build/exc_slice/final/exc_slice.gds: OK
  build/exc_top/final/exc_top.def: OK           build/exc_top/final/exc_top.gds: OK
  build/eco_slice/final/exc_slice.def: OK       build/eco_slice/final/exc_slice.gds: OK
  build/eco_top/final/exc_top.def: OK           build/eco_top/final/exc_top.gds: OK
  PASS the released design's four databases equal release 1.2's DEF and GDS

Its DEFs begin 7a1706d745392413, 60e2e021536a44e1, 193b3c4d5b590d75 and 60e2e021536a44e1, as in record 18. No GDS
differs. The variant's make variables, the stage scripts' reading of ``FLOW_SETUP``, the floorplan's placement of
every history memory, and the tree stage's handling of memories behind a clock gate leave the released design's
databases as they were. On the working build the slice's clock stage ran again for its new script and wrote the
same database, so every later stage kept its stamp; the release run built all of them from an empty folder.

CI (``.ci/run``), which now runs the derivative's constraints check, its bench on both RTLs and its slice through
placement with the placed checks and the proof, passed in 527 s on 84f3a85, the commit of this record.

Not run or open
---------------

* ``exc_top_strip_eco:frozen:run`` and ``exc_top_eco:frozen:run``, the 'tool:' rows; the derivative's was tried
  in this run, the released design's in record 18's.
* The derivative's slice holds by +4.0 ps at sign-off and +3.5 ps in flat timing at the fast corner, against
  +8.7 ps at 1.2: the tree stage's hold margin of 10 ps was not raised for it, since both passed.
* The derivative's top's setup moved from +47.9 to +104.9 ps between layouts T3 and T5, which differ only in the
  slice's views; the spread is as wide as record 18's, and its cause was not traced.
* The transfer's hold buffers (288, 215 at 1.2) and the spine's SLVT share (3.3%, 1.1% at 1.2) grew with the
  longer band; not traced further.
* The D1 probes at 225, 226 and 227 rows were not run; the review's cases for them stand as reasoned, and the
  229-row top routed and passed drc.
* The released design's listed misses stand with their 1.2 figures (record 18): the outline ratio (2.402:1), the
  slice's 23 hold buffers on scan inputs, the transfer's 215 hold buffers, and the placement estimate's misses.
* The locked testbench's ``pending`` file (one row, ``*``) is still not in ``tb/``, for the reason in record 18.
