Clear-strobe repair
===================

Release 1.6 repairs the spine of every released top, so that a slot strobe during the clear after a core reset
is ignored (plan, section Clear-strobe repair; interface, section Clocks and resets). This record covers the
fault, the RTL change, the bench case, the netlist change and layout of each top, and the sign-off. Every figure
names the run that gave it; "working build" means ``build/`` of this session, built from an empty folder at
5764954 for the released layouts and from the commits named for the repair.

Fault
-----

A strobe sampled on edge ``k`` after the release of ``rst_n`` (edge 0 being the first edge that samples it
high), with nothing else sent, gave on the RTL as it stood:

==============  ============================================================================================
``k``           Outcome
==============  ============================================================================================
0, or rst_n     ignored
low
1 to 172        cap control starts a close at once; the slices, still clearing, drop ``bc_close`` and the
                walk's ``bc_query``, the walk waits for answers that never come, ``wgt_ready`` stays low,
                ``STATUS`` reads 0x3 and register reads are never answered until the next core reset
173 to 272      the close completes and 273 caps leave, ``SLOT_COUNT`` reads 1, but every slice missed
                ``bc_close``: ``BIN[31:16]`` reads 0 in all eight and no slice took the slot
273 and later   a normal close
==============  ============================================================================================

The ingest registered ``slot_strobe`` whatever the clear was doing, cap control leaves ``IDLE`` on the registered
strobe without looking at ``clear_done``, and the slices, which take the reset four stages later and then clear
for 256 cycles, clear ``close_q`` and ``query_q`` while ``clear_busy`` is high.

Change
------

``eco/clear_strobe.patch`` registers ``slot_strobe && clear_done``. The other paths that start slice work were
read for the same fault: the weights port's ready is formed with ``clear_done`` (``ready_idle`` and
``ready_beat`` in the ingest), and the register master takes an access only with ``core_ready``, which is
``!rst && clear_done`` registered, while the AXI4-Lite slave's ready signals follow ``core_ready``. Neither can
start slice work before edge 273, so the strobe was the only path. The slices are not changed.

The patch follows the rule for changes after the RTL freeze: it goes last on each design's copy of the frozen RTL
(``eco/repair.mk``: the frozen design, the ECO design, revision B, the derivative and the grade), and the locked
bench runs unchanged from a tree of the repaired design (``make bench``, ``bench-eco``, ``bench-revb``).

Bench
-----

``reset_strobe`` (``model/gen_cases.py``) gives each strobe a core reset of its own, with rst_n low for 4 to 9
cycles, on edges 0, 1, 2, 100, 172, 173, 200, 272, 273 and 274. Before each reset it sends vectors and a strobe,
either draining the caps and leaving a partial slot pending or resetting 200 cycles into a running close with
its caps unsent. After it the case reads ``STATUS``, ``SLOT_COUNT`` and ``BIN`` of all eight slices, then runs a
slot whose budget takes a hot direction to a cap factor of 0x4000 and checks its 273 caps, ``CAP``, ``WINDOW``,
``BIN`` and ``SLOT_COUNT``. The first access after the resets on edges 2, 172 and 272 is handed to a read. The
case has 2,403 ops and about 85,000 bench cycles; every top's sign-off bench runs it beside ``reset_core``.

==================================================  ==============  ==============
Run (``tb/run.sh``, 1 ns clock)                     Verilator       Simulator
==================================================  ==============  ==============
RTL as it stood, ``reset_strobe``                   FAIL, 1.0 s     FAIL, 3.4 s
repaired frozen design, ``reset_strobe``            PASS, 0.9 s     PASS, 3.1 s
repaired ECO design (``--eco``), ``reset_strobe``   PASS, 0.5 s     PASS, 2.3 s
repaired revision B (``--revb``), ``reset_strobe``  PASS, 0.6 s     PASS, 1.5 s
``make bench``, every case of the repaired design   PASS            PASS
==================================================  ==============  ==============

On the RTL as it stood the run stops at the edge-1 strobe::

    [57591] core reset for 5 cycles, a strobe on edge 1 after its release
    ERROR cycle 107591, op 2102 (CLEAR_STROBE, word 2262): watchdog: the op has not completed after 50000 cycles
    BENCH FAIL 1 errors

The same case with other edge lists, in a scratch folder: edge 172 alone also hangs, and edges 173 to 274 fail
with 838 errors, the first "cap ... presented with no close pending" at the edge-173 reset.

Netlist change and layouts
--------------------------

Each top's repaired RTL is synthesized, and ``scripts/eco_patch.py`` compares it with the released top's routed
netlist for ``u_ingest.strobe_q`` alone. At every top the rectification at the register found the new input
to be the old one AND the inverse of an existing net, after one counterexample: an INVxp33 and an AO22x1 with
its inputs paired. At ``exc_top`` the two cells are added and legalized around the locked frozen cells. The
other tops' old input ran through three hold buffers (two BUFx4, one BUFx2), which the new input takes ahead of,
so they stay in place without a load. There ``revb/map_spares.py`` maps the two cells onto group 4 beside the
register and pads the new path's hold with a spare buffer, and the metal-only stage routes the changed nets with
every other wire held.

=======================  ========================  =======================  ===============  ==================
Top                      Start                     Cells                    Nets rerouted    Flow, slow / fast
=======================  ========================  =======================  ===============  ==================
``exc_top``              release 1.2's top         2 new, legalized         4                +66.2 / +5.6 ps
``exc_top_strip``        release 1.4's base        3 spares of group 4      7 (wiring PASS)  +110.5 / +5.9 ps
``exc_top_strip_meco``   release 1.4's revision B  3 spares of group 4      7 (wiring PASS)  +59.8 / +6.0 ps
``exc_top_1g25``         release 1.5's top         3 spares of group 4      6 (wiring PASS)  +45.4 / +5.1 ps
=======================  ========================  =======================  ===============  ==================

The grade's row is its second layout. Its first took the new gate's input ahead of the three hold buffers, as
at the derivative's tops (7 nets, flow +47.3 / +5.1 ps), and the own flat timing of release run 1.6 then read
-7.8 ps of hold at the fast corner in both modes, from ``slot_strobe`` through the AND2 and the spare AO22 to
``u_ingest.strobe_q`` (343.6 ps against 351.4 ps), where the released grade had held at +3.9 ps. The grade's routed
repair had put those buffers on its west inputs with 20 ps of extra margin, because flat timing counts their port
delays from the mean of all registers, and the spare mapping's hold model, which reads the flow's own timing,
padded the other input instead. The grade's repair now keeps the chain (``--keep-chains``) and the mapping keeps
the net that the change names (``--exact-nets``): flat timing then read +3.9 ps of hold at the fast corner and
+10.2 ps at the slow one, the released grade's figures (``make VARIANT=1g25 flat-timing`` on the working build of
daffa39). The derivative's tops keep the first form: their flat hold fell from +5.4 to +1.0 ps (base) and from
+6.0 to +2.5 ps (revision B) at the fast corner, and stays positive.

The ECO tops ``exc_top_eco`` and ``exc_top_strip_eco`` take their repaired top's layout, since nothing failed on
the ECO slice's views (``flow/exc_top/eco.tcl``). The "wiring PASS" entries are ``scripts/compare_wiring.py``: every
untouched net's wiring and every component equal the start's.

Two faults of the tools were found on the way and mended before any sign-off:

- Revision B's layout holds spares that revision B took, and one of them a flip-flop that stands for
  ``CAPS_LATE``. ``eco_patch.py`` kept every ``spare_*`` out of the comparison and refused a kept cell that others
  read. It now takes ``--keep-idle`` (only the spares that nothing reads, with their ties) and ``--alias`` (the
  spare flip-flop under its register's name, from ``revb/exc_top_spares.txt``).
- The first metal-only run on revision B's layout connected the new hold buffer to a net named
  ``hold_buffer_1_y``, which revision B's own pad already had: the two merged, and the final stage's timing read
  -657.8 ps setup and -49.8 ps hold. ``map_spares.py`` now numbers a pad past the start layout's nets
  (``hold_buffer_5``), and the run gave +59.8 / +6.0 ps.

Sign-off configurations
-----------------------

Each top's configuration now names its repaired layout and the released one as its ``[frozen]`` start: placement
and clock tree kept at ``exc_top`` and ``exc_top_eco`` (two cells added), base layers kept at the other four. The
ECO tops' start is no longer their final layout, so the command's frozen check runs on them, and the two 'tool:'
rows that stood for it since release 1.0 and 1.3 are gone. ``make eco-top-unchanged``, their stand-in, stays in
the tree; it last stood in at release 1.5's run (commit 6634934) and is no longer part of the own checks.

On the working build of 9f765c3, ``signoff run ... --only frozen,slack`` passed at all six tops:

======================  =================  =================
Level                   Setup (slow)       Hold (fast)
======================  =================  =================
``exc_top``             +53.8 ps           +9.2 ps
``exc_top_eco``         +53.8 ps           +9.2 ps
``exc_top_strip``       +94.7 ps           +8.2 ps
``exc_top_strip_eco``   +88.1 ps           +8.2 ps
``exc_top_strip_meco``  +86.8 ps           +8.2 ps
``exc_top_1g25``        +26.6 ps           +4.1 ps
======================  =================  =================

Release run
-----------

``make -j 3 signoff release-strip release-grade released-layouts SIGNOFF_RECORD=--record SIGNOFF_CORES=5`` from an
empty build folder in a fresh clone of d974296, started 19:38. It signed off every slice and three tops, and two
faults stopped the rest:

- The grade's own flat timing failed hold by 7.8 ps at the fast corner (section Netlist change and layouts),
  although its sign-off had passed. Fixed in daffa39.
- ``exc_top_strip_eco``'s run stopped its bench, rtl, power, ir, gatesim and model checks at "there is no file
  build/strip/repair/eco_rtl/exc_clock_gate.sv": nothing made the repaired ECO design's copy that its design file
  names in an empty folder (the working build had it from the bench). Fixed in 4624730, and the make was stopped
  at 22:08, before ``exc_top_eco`` ran.

The same clone was then moved to 4624730 (``git pull``), the repaired copies made (``make repair-rtl`` for each
design) and the repairs run again (``make repair``, with ``VARIANT=strip`` and ``VARIANT=1g25``). Only the grade's
top changed: the repaired ``exc_top``, ``exc_top_strip`` and ``exc_top_strip_meco`` DEFs kept the hashes that their
runs had recorded in ``build/checks``. ``signoff run`` then judged ``exc_top_eco``, ``exc_top_strip_eco`` and
``exc_top_1g25`` (``-j 5``, without ``--record``, so that their record check compared them with the rows), and
``make own-checks``, ``own-checks-eco``, ``own-checks-meco`` and ``handoff`` ran for each design.

===========================  ===========  ==========================================================
Level                        Verdict      Run
===========================  ===========  ==========================================================
six slices                   PASS         first part, 27 or 28 passed each, figures as at 1.2, 1.4, 1.5
``exc_top``                  PASS         first part, 29 passed
``exc_top_strip``            PASS         first part, 29 passed
``exc_top_strip_meco``       PASS         first part, 29 passed
``exc_top_eco``              PASS         second part, 30 passed (record among them)
``exc_top_strip_eco``        PASS         second part, 30 passed
``exc_top_1g25``             PASS         second part, on its second layout, 30 passed
===========================  ===========  ==========================================================

The lock check is not applicable in a clone outside the project's own folder (no locked copies beside it);
``signoff lock`` passed in the working tree of the same commits. Figures of the tops, slow-corner setup and
fast-corner hold at sign-off, then the own checks' flat timing (setup at the slow corner, hold at the fast one,
worst of both modes):

======================  ===============  ==========  =====  =====================  ============  =========
Level                   Sign-off         Power       Drop   Flat timing            Hold buffers  SLVT
======================  ===============  ==========  =====  =====================  ============  =========
``exc_top``             +53.8 / +9.2     169.96 mW   1.28%  +60.0 / +2.2           1,527         1.1%
``exc_top_eco``         +53.8 / +9.2     174.40 mW   1.28%  +37.4 / +4.2           as exc_top    as exc_top
``exc_top_strip``       +94.7 / +8.2     169.48 mW   1.18%  +54.6 / +1.0           1,862         3.9%
``exc_top_strip_eco``   +88.1 / +8.2     173.80 mW   1.18%  +23.5 / +2.4           as base       as base
``exc_top_strip_meco``  +86.8 / +8.2     173.81 mW   1.18%  +22.8 / +2.5           as base       as base
``exc_top_1g25``        +26.6 / +4.1     216.44 mW   1.80%  +9.5 / +3.9 (800 ps)   1,573         7.5%
======================  ===============  ==========  =====  =====================  ============  =========

Against the released layouts (records 18, 20 and 21), setup and hold at sign-off are the same to 0.1 ps but
revision B's (+85.7 to +86.8 ps), and power and drop are unchanged. The spine's hold buffers still count the
three that the derivative's repair left without a load. Every other own check passed: four-state (the repair's RTL and
synthesis, the released placement, the repaired final netlist) at ``exc_top``, ``exc_top_strip`` and ``exc_top_1g25``, the scan flush of every chain, the clock report with the
transfer within 30 ps (23.7 / 10.7 ps released, 12.4 / 14.7 ps derivative, 19.2 / 23.3 ps grade), the drop sums
with each top's own slice (1.80% at ``exc_top`` and ``exc_top_eco``, 1.81% at the derivative's three tops, 2.47%
at the grade's, of 3%), the placed checks and the broadcast of 3 cycles. ``make handoff`` wrote
every level of the three designs. The unrepaired databases that the repairs start from equal the sums of releases
1.2 (``make released-layouts``), 1.4 and 1.5 (``sha256sum -c`` in the clone, after ``make VARIANT=strip
eco-top-gds`` for the one GDS that no signed-off level needs any more).

``runs/release-1.6.sha256`` holds the six repaired tops' final DEF and GDS sums of this run; the working build,
made apart from it, gives the same twelve files at 4624730.

Mutants at every top: 28 of 30 and 17 of 20 caught, as at the released tops. Which mutants survived was not
compared with record 07's list.

CI (``.ci/run`` in a fresh clone) passed in 597 s on 4624730, and in 907 s on 16a3f6c under the release run's
load.

What was not run or stays open
------------------------------

- The locked bench has no op that samples a strobe while ``rst_n`` is low, so that part of the rule is covered by
  the model's unit tests and the RTL's reset of ``strobe_q`` alone. The closes of the strobes on edges 273 and 274
  carry no vector, since the case can send none before the op ends, and no first access is handed to a read on
  those two edges.
- The derivative's repaired tops hold by +1.0 ps (base) and +2.5 ps (revision B) in flat timing at the fast
  corner, on the repaired strobe path, against +5.4 and +6.0 before; they were not laid out again with the
  grade's form of the change.
- Three hold buffers stay without a load at each of the derivative's tops, since a metal-only change removes no
  cell; their share of power was not separated.
- The close bound of the interface (640 cycles) rests on a derivation from the RTL and a simulation of the worst
  cases on the frozen and the ECO design; revision B and the grade were not simulated for it, and neither changes
  the close.
