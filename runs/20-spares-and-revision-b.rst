Spare cells in the derivative's base, and the first metal-only revision B
=========================================================================

Release 1.4 gives the derivative for the 4.5:1 strip a base with spare cells at both levels, lays the
element-gain ECO again on it, and makes revision B in the metal and via masks alone (plan, section Spare cells
and the metal-only revision B). This record covers two sessions on the working build. In the first, the base and
its ECO were built and signed off level by level, and revision B's RTL, bench and metal-only stage were built,
but its slice missed timing. The second (section Revision B closed, below) rebuilt the netlist change and the
mapping, gave the tail more spares, and signed off both revision B levels on the working build before the
release run. Every figure below names the run that gave it; "working build" means ``build/strip`` of the commit
named.

The spare groups
----------------

Each group holds two INVxp33, two BUFx2, two NAND2xp33, two NOR2xp33, an AOI22xp33, an OAI22xp33, an XOR2xp5, an
AO22x1 and two SDFHx1, RVT, with a TIELOx1 for their inputs (``flow/lib/spares.tcl``). The kit has no MUX2, so
the AO22 stands in with an inverter (design review B5). Groups go in after the second global placement, at the
points of a grid over each region less those on a memory, and at the farthest cell wherever one stands more than
the reach from every point. They are fixed once legalized.

The placed checks (``make VARIANT=strip check-placed``, working build of 1c432c1) count them::

  PASS spares   25 whole groups, 0 partial or used; AO22x1 25, AOI22xp33 25, BUFx2 50, INVxp33 50,
                NAND2xp33 50, NOR2xp33 50, OAI22xp33 25, SDFHx1 50, TIELOx1 25, XOR2xp5 25;
                farthest cell port_buffer1056 at (72.8, 0.1), 17.7 um from a whole group, bound 30 um
  PASS spares   26 whole groups, 0 partial or used; AO22x1 26, ..., SDFHx1 52, TIELOx1 26, XOR2xp5 26;
                farthest cell rebuffer912 at (47.8, 115.2), 34.9 um from a whole group, bound 40 um

and, with the tail's six groups of the second session (working build of 8b83dc2)::

  PASS spares   29 whole groups, 0 partial or used; AO22x1 29, AOI22xp33 29, BUFx2 58, INVxp33 58,
                NAND2xp33 58, NOR2xp33 58, OAI22xp33 29, SDFHx1 58, TIELOx1 29, XOR2xp5 29;
                farthest cell rebuffer912 at (47.7, 115.7), 35.1 um from a whole group, bound 40 um

With ``SPARE_BOUND=1`` the slice's check reads ``FAIL spares ... bound 1 um``, so it is seen to fail. The
slice's placed utilization rose from 52.20% (1.3) to 52.66%, within 52% to 54%.

The first top placed 31 groups: global placement leaves some cells over the slices, and the fill-in took them
as cells to reach. Cells over a macro no longer count, which leaves 26: 6 in the head (two grid points fall on
the cap banks), 15 along the band, 3 in the tail and 2 added at the head's corners beside the band. The plan's
"about 22" became 26 for the cap banks and the 40 um bound, and 29 once the tail took six groups for revision B
(below).

``runs/pictures/exc_slice_strip_spares.png`` and ``exc_top_strip_spares.png`` show the placed levels with the
spares marked (``make VARIANT=strip spare-pictures``; the top's picture redrawn on the base with six tail
groups, working build of 8b83dc2).

Layouts built
-------------

=====  ==========================================================  =========================================
Name   Change                                                      Result
=====  ==========================================================  =========================================
S1     base slice, 25 groups, spare flip-flops sinks of the tree    sign-off: all passed but record (below)
T1     base top, 31 groups (cells over macros counted)              stopped at placement
T2     base top, 26 groups                                          sign-off FAIL electrical: a 171 um band
                                                                   wire between slew buffers at 328 ps
                                                                   against 320
T3     T2 with slew repaired at 10% margin on the global routes     electrical passed; spine hold buffers
                                                                   1,887 against at most 1,600
T3a    T3 without the slew margin (a probe in a clone)              hold buffers 1,987: the margin is not
                                                                   the cause
T4     T3 with the spine's spare flip-flops off the clock while     hold buffers 1,726; flat timing misses
       the tree is built, then hung on the nearest leaf             hold by 1.8 ps on ``wgt_data`` inputs
T5     T4 with the west inputs' extra hold margin at 10 ps, not 5   flat timing passed; hold buffers 1,795;
                                                                   sign-off FAIL electrical: a hold buffer
                                                                   at the end of a 150 um band wire from a
                                                                   BUFx2 loaded it to 326 ps
T5a    T5 letting the routed repair mend slew (5% margin)           unchanged: the flow's extraction read no
                                                                   pin over 320 ps, so no repair ran
T5b    T5 timed at 300 ps in the layout stages, with the 10%        routed setup +50.3 ps: the two margins
       margin at global route                                      together cost 41 ps
T6     T5 timed at 300 ps in the layout stages, without the 10%     sign-off: all passed but levels and
       margin                                                      record (below)
E1     element-gain ECO slice on S1                                 spares unchanged (same 400 lines in the
                                                                   DEF); sign-off: all passed but record
M1     revision B slice on E1                                      routed clean, wiring equal but for the
                                                                   changed nets, setup -729 ps
M2     revision B top on the ECO top                               stopped: M1's abstract does not read
=====  ==========================================================  =========================================

Sign-off of S1 (``signoff run signoff/exc_slice_strip.toml --out build/so/slice_b1``, working build of
5269339): every check passed but record, which a working build fails by design; setup +61.7 ps, hold +12.6 ps,
18.74 mW (1.3: 18.47 mW, bound 19.8), drop 0.627% (limit 0.75%), port skew 9.7 ps.

Sign-off of E1 (``signoff run signoff/exc_slice_strip_eco.toml --out build/so/slice_eco_b2``, working build of
1c432c1): every check passed but record; setup +36.6 ps (1.3: +44.3), hold +13.2 ps, 19.28 mW (1.3: 19.01),
drop 0.63%, port skew 24.3 ps. Its mutant run left one survivor in control logic, number 92: the condition
``closing && step == 3'd0`` of ``u_history`` stuck at 1 where it loads ``slot_lane``. It is listed here and has no
better test yet. The ECO top equals the base top byte for byte at every top layout of this record (``make
VARIANT=strip eco-top-unchanged``), and the command still refuses its frozen start (``signoff run
signoff/exc_top_strip_eco.toml --only frozen``: "frozen.start is the final layout itself"), so its 'tool:' row
stands.

Sign-off of T6 (``signoff run signoff/exc_top_strip.toml --out build/so/top_b6``, working build of 7b80339):
every check passed, drc and electrical among them, but levels, which finds the slice's run in another folder,
and record; setup +72.1 ps (bound +45.7; 1.3: +82.6), hold +8.9 ps (1.3: +9.2), drop 1.07%, port skew 24.1 ps,
mutants 28 of 30 and 17 of 20. The top's power with its slices was not computed, since levels failed; the top
alone read 19.30 mW.

T2 (``build/so/top_b1``): setup +83.9 ps, hold +0.8 ps; electrical failed on ``load_slew3841/A`` at 0.3279 ns,
a BUFx2 driving 171 um of the band; levels failed only because the slice's run stood in another folder.

The spine's hold buffers (``make VARIANT=strip cell-classes``) by class:

=====================  ========  =====  =====  =====  =====  =====
Class                  1.3       T3     T3a    T4     T5     T6
=====================  ========  =====  =====  =====  =====  =====
clk to clk             450       574    576    611    612    649
clk to axi_aclk        66        80     72     67     67     69
axi_aclk to clk        222       296    402    299    301    254
port paths             713       934    934    748    813    805
all                    1,452     1,887  1,987  1,726  1,795  1,778
=====================  ========  =====  =====  =====  =====  =====

Most of them are surplus at the constraints' own uncertainty in every layout (for T4, 608 of 611 clk to clk
and 711 of 748 on port paths), as at 1.3. Hanging the spare flip-flops on the leaves after the tree brought
the port paths back near 1.3's count; clk to clk stays 161 above it, not traced. T5's 10 ps margin on the west
inputs added 65 on port paths. Every layout here misses the bound of 1,600, a listed miss of the base.

Flat timing with S1 in all eight positions (``make VARIANT=strip flat-timing``) passed in both modes at both
corners on T5 (+54.6 ps setup at the slow corner, +3.2 ps hold at the fast one) and on T6 (+54.6 and +3.7 ps).
On T4 it missed hold by 1.8 ps on ``wgt_data[43]`` to ``u_ingest.wgt_data_q[43]``. The clock report of T6 gives
the transfer's skew as 8.3 ps slow and 18.2 ps fast (at most 30), and the scan flush of every chain passed at
both levels.

Revision B
----------

``revb/revision_b.patch`` applies after the history and gain patches. The bench runs revision B with ``tb/run.sh
--revb``: 24 cases in both simulators passed, and the revision B cases failed on the ECO RTL and on seven broken
copies (CAPS_LATE on ``STATUS[1]`` or ``STATUS[2]`` alone, not cleared by a core reset, cleared by any spine write;
FULL at index 62, without the advance, kept through a reset). Every earlier case file is unchanged
(``make cases-check``), and the released, ECO, derivative and derivative ECO designs passed their cases as before.

The netlist change (``make VARIANT=strip revb-diff``) is derived against the ECO's routed netlist from a
synthesis of revision B on the spares' masters alone. A full comparison changed 153 sinks, 152 of them
``u_history.window_lane`` registers that the new synthesis put behind other clock gates, and would have taken
335 cells, so the change patches only the registers that revision B changes and leaves the rest to the
equivalence check:

==========  =====================================  ===========================================================
Level       Sinks patched                          New cells
==========  =====================================  ===========================================================
slice       ``bin_full`` (new), ``read_value[8]``  12 NOR2, 10 OAI22, 4 NAND2, 3 INV, 1 AOI22, 1 SDFH
spine       ``caps_late`` (new), 3 ``ack_rdata``   11 NOR2, 10 OAI22, 8 NAND2, 6 INV, 1 SDFH
==========  =====================================  ===========================================================

``revb/exc_slice_spares.txt`` and ``revb/exc_top_spares.txt`` give each new gate and the spare that took it, and
the spares used and left by master (slice: 31 used, 319 left; spine: 36 used, 328 left). The spine's flip-flop
is ``spare_22_flop_0`` in the tail, on the transfer registers' leaf. The change leaves 10 and 21 cells of the ECO
unloaded in place, since none may be removed.

M1's wiring against E1 (``scripts/compare_wiring.py``)::

  compare: nets compared 22766, equal 22673, differing 93
  compare: clock nets compared 586, equal 586
  compare: changed nets 93, of them differing 93
  compare: special nets compared 2, equal 2
  compare: components compared 149018, equal 149018
  PASS wiring: nets 22766, equal 22673, differing 93 (changed 93, untouched 0), special nets equal 2 of 2,
  components equal 149018 of 149018

The router left 0 markers, 0 antenna faults and 0 opens, and no changed wire inside a clock net's non-default
spacing. ``FULL``'s flip-flop ``spare_11_flop_1`` joined chain 2 after ``u_history.clear_address[7]``.

M1 misses setup by 729 ps at the slow corner (the final stage's report): the new logic of ``read_value[8]`` is
seven xp33 gates in five groups 15 to 60 um apart, after the existing address decode that arrives at 758 ps,
and ten pins break the 320 ps slew limit. The synthesis on the spares' masters rebuilt the whole read
multiplexer of bit 8 rather than adding FULL to it. The fix is a shallower change: FULL's read term OR-ed into
the existing next value of ``read_value[8]`` near the flip-flop, with the term's 14 register inputs, which have
600 ps to spare, on the far side; and spares taken group by group, nearest the change's centre. The slice's
abstract written from the spliced database also comes out with its obstructions outside an ``OBS`` section,
which stopped M2's routing when the top read it. Neither was fixed in this session.

Revision B closed
-----------------

Two faults of M1 were fixed first. The abstract of a database read back from DEF lists the supply pins first,
so its last pin is a signal pin on M5, and the pass that opens the pins dropped the ``OBS`` line after it
(``flow/lib/common.tcl``); the keyword is now kept, and the abstracts of the other levels are unchanged. And the
netlist change no longer rebuilds a read multiplexer: ``scripts/eco_patch.py diff --rectify`` keeps a changed
register's old input X and adds X | P or X & ~P, where P is a product of a few frozen nets and new flip-flop
outputs. A read value's change hides from random patterns, so the prover's counterexamples join them: one
counterexample gave the slice's term, 4 to 16 the spine's. Each product is proven before it is taken, and the
sign-off's equivalence judges the whole netlist again. X is taken ahead of hold buffers that fed only the pin
(three on each of ``ack_rdata[0]`` and ``[1]``, left unloaded in place). In the spine, each new net that is such
a product is built as a short tree ordered by arrival (``--express``). The change's cells:

==========  ===========================================================  ==============================================
Level       Change                                                       Spares (committed tables ``revb/*_spares.txt``)
==========  ===========================================================  ==============================================
slice       ``read_value[8]``: X | (~_12712_ & FULL), an AO22 and a NOR2;  11: 6 NOR2, 2 INV, 1 NAND2, 1 AO22, 1 SDFH;
            FULL's own input, 8 gates                                     0 frozen cells left unloaded
spine       ``ack_rdata[0]``: X & ~(ID read), ``[1]``: X | (ID read),      29: 8 NAND2, 5 NOR2, 4 INV, 4 BUFx2 (hold),
            ``[3]``: X | (STATUS read & CAPS_LATE, 6 literals);            2 AO22, 1 OAI22, 1 SDFH; 4 hold buffers of
            CAPS_LATE's input, 9 gates; 4 spare buffers for hold          the ECO left unloaded
==========  ===========================================================  ==============================================

Spares left: slice 339 of 350; spine 377 of 406. FULL's flip-flop ``spare_10_flop_1`` joined chain behind
``u_energy.slot_old[9]`` (1.7 um away) and CAPS_LATE's ``spare_23_flop_1`` behind ``u_reg_master.rb_data[6]``
(2.9 um), by the same metal change. The wiring comparison (``make VARIANT=strip revb``, working build of
8b83dc2)::

  PASS wiring: nets 22746, equal 22720, differing 26 (changed 26, untouched 0), special nets equal 2 of 2,
  components equal 149018 of 149018
  PASS wiring: nets 17237, equal 17187, differing 50 (changed 50, untouched 0), special nets equal 2 of 2,
  components equal 751481 of 751481

The mapping (``revb/map_spares.py``) first took each gate's nearest free spare. In the slice that gave a 37 um
wire from a NOR2xp33 to the AO22 (slew 320.75 ps against 320) and, once spares stood by their loads, a new
flip-flop's input cone spread over three groups (-325 ps). In the spine, eleven mappings on the three-group
tail all failed setup, by 96 to 849 ps: the first drew the reset's root net 466 um to a spare; taking the
nearest net of equal value on a pin's buffer tree, AOI22 and OAI22 standing in for NAND2 and NOR2, a delay model
against the start layout's timing (``flow/metal/timing.tcl``) with annealing, and products built as trees each
helped, but every mapping hopped 50 um between the tail's groups, which held too few NAND2 for the tail's logic.
The tail now takes a group every 25 um (six groups, 29 in the spine; layout T7 below). On T7 the flow gave
-126 ps, +9.4 ps once the delay model also counted the buffer-tree taps, and +59.8 ps once ``ack_rdata[0]``'s
term X & ~P took the two literals' complements straight into its AO22 instead of an inverted shared product.

The spine's first sign-off on T7, of N3 (``build/so/top_meco3``), passed setup and every check through equivalence, but
missed hold by 5.7 ps at the fast corner, ``u_axi_slave.req_word[12]`` to ``ack_rdata[3]``: the new product
reaches the register three gates after an AXI-side decode, and the register's hold requirement for AXI-launched
paths (392 ps) stands 90 ps above the one of its old net's earliest path. The timing stage now also writes
each register input's hold requirement over the launching clocks, and the mapping pads a new path that its
delay model puts within 15 ps of it with spare BUFx2 on its earliest input: four buffers in the spine, none in
the slice. Layout hold at the moved pins went from +10.2 to +36.2 ps (``ack_rdata[3]``), setup stayed +59.8 ps.

Layouts of this session:

=====  ==========================================================  =========================================
Name   Change                                                      Result
=====  ==========================================================  =========================================
M3     revision B slice, rectified at the register                 layout setup +22.9 ps (the ECO's own
                                                                   worst path); slew 320.75 ps at the AO22
M4     M3, mapping against the start layout's timing               sign-off all passed but record (below)
T7     base top with six tail groups                               layout setup +110.4 ps; sign-off below
E2     the ECO top on T7 (the same layout)                         ``eco-top-unchanged``
N1     revision B top on the three-group tail, eleven mappings    layout setup -849 to -96 ps, none signed
                                                                   off (two sign-off runs stopped on
                                                                   layouts rebuilt under them)
N2     revision B top on E2, four mappings                         layout setup -126 to +41.2 ps
N3     revision B top on E2, timed mapping                         sign-off FAIL slack: hold -5.7 ps
N4     N3 with four spare buffers for hold                         sign-off below
=====  ==========================================================  =========================================

Sign-off of M4 (``signoff run signoff/exc_slice_strip_meco.toml --out build/so/slice_meco4``, working build of
8b83dc2): every check passed but record, which a working build fails by design. Frozen: 0 cells added, removed,
resized or moved, 26 nets rerouted, ports, pins, pin order, outline and base layers unchanged. Setup +35.9 ps
(bound +35.7; the ECO's own worst path, ``u_history.window_lane[36]``), hold +13.2 ps, 19.281 mW (bound 19.8),
drop 0.627% (at most 0.75%), port skew 24.7 ps (at most 50), equivalence and bench passed, mutants 30 of 30 and
18 of 20 with survivor 92 as on the ECO slice.

Sign-off of T7 (``signoff run signoff/exc_top_strip.toml --out build/so/top_b8``, working build of 8b83dc2):
every check passed, drc, lvs and mutants among them, but levels (the slice's run in another folder) and record
(the spares' cell area against 1.3's recorded figure, and power without the slices); setup +94.7 ps (T6:
+72.1), hold +8.2 ps (T6: +8.9).

Sign-off of N4 (``signoff run signoff/exc_top_strip_meco.toml --out build/so/top_meco4``, working build of
8b83dc2): every check passed, frozen, equivalence, slack, electrical, drc, lvs and mutants among them, but power,
ir and levels, which read the revision B slice's report from ``build/signoff`` where no run of this working build
stood, and record. Frozen: 0 cells added, removed, resized or moved, 50 nets rerouted. Setup +85.7 ps (bound
+45.7; the worst path is ``scan_in[2]`` into a slice, as on the ECO top), hold +8.2 ps, port skew 14.8 ps,
mutants 28 of 30 and 17 of 20.

Own checks of M4 and N4 on the same working build (``make VARIANT=strip flat-timing clock-report`` and
``scripts/sim/scan_shift.sh`` with the revision B databases, as ``make own-checks-meco`` runs them): flat timing
passed in both modes at both corners, +22.8 ps setup at the slow corner and +6.0 ps hold at the fast one. The
setup is the ECO slice's own ``window_lane`` path, which the flow's timer reads at +22.7 ps in the slice alone
against the sign-off's +35.9, and it misses the flat bound of +28.6 ps that 1.3 held: a listed miss, which the
ECO on the new base shares (its slice reads +23.4 ps at its final stage). The clock report passed, the transfer
with CAPS_LATE among its registers at 12.3 ps slow and 14.6 ps fast (at most 30). The scan flush passed every
chain at its new length: the slice's four of 1,074, 1,073, 1,073 and 1,074, the top's of up to 9,638.

Traces asked for
----------------Traces asked for
----------------

The derivative slice's hold at 1.3 (+4.0 ps at sign-off, record 19) was on a path from the port ``scan_in[1]``,
timed from the registers' mean clock arrival, to the scan input of ``u_energy.slot_energy[475]``, behind the
``clockgate$_12`` branch, at the fast corner (the release run's ``timing/func/FF/hold.rpt``). It ends at no
memory pin, so 1.2's +8.7 ps at a memory pin does not apply. On S1 the worst hold path is register to register,
``u_history.close_step[0]`` to ``power_q[10]``, +12.6 ps.

The top's setup swing of 57 ps between layouts T3 and T5 of record 19 was not traced: those layouts are gone, and
rebuilding them from their commits did not fit this session.

Spares used and spare power
---------------------------

The spares' share of power was not separated: the base slice reads 18.74 mW against 1.3's 18.47 mW on the same
workload, and that 0.27 mW (1.5%) bounds the 50 idle spare flip-flops' clock pins and the groups' leakage
together with the layout's other changes.

The drop sum of S1 and T6 (``scripts/drop_sum.py`` on ``build/so/slice_b1`` and ``build/so/top_b6``, with the
final DEFs' hashes taken after T6 was built, which it compares with each run's record of its inputs) passed:
0.627% and 1.067%, 1.694% together against 3%.

CI (``.ci/run``, which now runs revision B's bench too) passed in 737 s on 7b80339, from an empty build folder
in a fresh clone; the later commits of this record add documents only.

The release run of 1.4
----------------------

Two first attempts on the release commit stopped early: make found no rule for the ECO top's database that the
timing stage read (fixed in edb81b7), and then revision B's slice failed size, equiv and gatesim because its own
synthesis was no prerequisite of its sign-off (fixed in 6c554ba). The release run proper is ``make -j 3
release-strip released-layouts SIGNOFF_RECORD=--record SIGNOFF_CORES=5`` from an empty build folder in a fresh
clone of 6c554ba, started at 04:30 and ended at 06:11 (6,079 s). Its verdicts:

======================  ==============  ==========================================================================
Level                   Verdict         Figures
======================  ==============  ==========================================================================
``exc_slice_strip``     SIGNOFF PASS    +61.7 / +12.6 ps, 18.74 mW, drop 0.627%, port skew 9.7 ps
``exc_top_strip``       SIGNOFF PASS    +94.7 / +8.2 ps, 169.48 mW with the slices, drop 1.177%, port skew 14.8 ps
``exc_slice_strip_eco`` SIGNOFF PASS    +36.6 / +13.2 ps, 19.28 mW, drop 0.627%, port skew 24.3 ps
``exc_top_strip_eco``   SIGNOFF OPEN    +88.1 / +8.2 ps, 173.80 mW, drop 1.183%; frozen open on its 'tool:' row alone,
                                        and ``make VARIANT=strip eco-top-unchanged`` passed
``exc_slice_strip_meco`` SIGNOFF PASS   +35.9 / +13.2 ps, 19.28 mW, drop 0.627%, port skew 24.7 ps; frozen: 0 cells
                                        changed, 26 nets rerouted
``exc_top_strip_meco``  SIGNOFF PASS    +85.7 / +8.2 ps, 173.81 mW with the slices, drop 1.183%, port skew 14.8 ps;
                                        frozen: 0 cells changed, 50 nets rerouted
======================  ==============  ==========================================================================

The same run rebuilt the released design's four databases, whose DEF and GDS equal release 1.2's sums. Own
checks: four-state (RTL, synthesis, placement) passed on the base; the placed checks passed, ``spares`` reading 25
and 29 whole groups; flat timing passed in both modes at both corners, +54.6 / +5.4 ps on the base, +23.5 / +5.9
ps on the ECO and +22.8 / +6.0 ps on revision B, the last two under the +28.6 ps that 1.3 held (a listed miss,
on the ECO slice's own path); the clock report passed on all three, the transfer 12.4 / 14.7 ps on the base and
12.3 / 14.6 ps on revision B with CAPS_LATE among its registers; the scan flush passed every chain of all three;
the drop sums read 1.805% (base), 1.810% (ECO) and 1.810% (revision B) of 3%. ``make cell-classes`` counts
1,862 hold buffers in the spine against at most 1,600, a listed miss. ``make handoff`` wrote the six levels.
``runs/release-1.4.sha256`` holds the six levels' final DEF and GDS sums of this run.

Not run
-------

- Four-state simulation of revision B (``make fourstate`` runs on the released and derivative RTL and netlists,
  not on revision B's), and its SLVT share, long paths and broadcast depth, which revision B's metal change does
  not touch.
- The top's power with its slices on revision B before the release run; the spares' own share of power.
- The top's setup swing of record 19, and why the base's ``clk`` to ``clk`` hold buffers rose by 199.
- A better test for the ECO slice's surviving mutant 92.
- No unit test covers ``scripts/eco_patch.py``'s rectification or ``revb/map_spares.py``'s delay model: the
  prover proves each product, and the sign-off's equivalence, frozen check and timing judge their result.
