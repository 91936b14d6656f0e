Speed grade at 1.25 GHz
=======================

Release 1.5 closes the derivative for the 4.5:1 strip with revision B's function at 800 ps at the slow corner,
as a new mask set (plan, section Speed grade at 1.25 GHz). This record covers release 1.4's open items, 1.4's
layouts timed at the new periods, the grade's first synthesis, each layout with the change that made it, the
groups that keep their cycle, the two traces that the grade leans on, and the sign-off of both levels. Every
figure names the run that gave it; "working build" means ``build/1g25`` (or ``build/strip``) of the commit named,
and "release 1.4's build" the release run of 6c554ba.

Release 1.4's open items
------------------------

Survivor 92 of the ECO slice (``slot_lane`` loaded at every step of a close) shows at no port: the gain pass
ends each quad's writes at least 9 cycles before the quad's step 0, so both loads give the same lanes. The
mutants record (section Survivor 92 in the ECO slice) keeps the reason and the probe that showed it on the 22
cases of the ECO design, on the ECO RTL and on a copy with the mutant: no lane differed. No case was added.

Four-state simulation of revision B (``make VARIANT=strip fourstate-revb`` on release 1.4's build, commit
e02cf39's scripts): RTL, both synthesized netlists and both final netlists passed, each with "150 beats and 1092
caps taken, 98699 checks over 9880 cycles" and no unknown response bit with its valid low. Revision B's layout
changes metal alone, so it has no placed netlist; its final netlists stand in for the ``place`` level.

SLVT share of the six final DEFs of release 1.4's build (``scripts/vt_share.py``), against at most 35%:

==============================  ============  =====  =====  =====
Level                           Logic cells   RVT    LVT    SLVT
==============================  ============  =====  =====  =====
``exc_slice_strip``             19,049        73.1%  26.4%  0.5%
``exc_slice_strip_eco``         21,038        74.3%  24.7%  1.0%
``exc_slice_strip_meco``        21,038        74.3%  24.7%  1.0%
``exc_top_strip``               16,524        81.6%  14.5%  3.9%
``exc_top_strip_eco``           16,524        81.6%  14.5%  3.9%
``exc_top_strip_meco``          16,524        81.6%  14.5%  3.9%
==============================  ============  =====  =====  =====

``signoff/pending`` lists 1.4's two misses, ``spine_hold_buffers_strip`` and ``flat_setup_strip_eco``, each with
the reason that the traces below gave. The README's releases table lists 1.3 before 1.4.

Release 1.4's layouts at 800 ps
-------------------------------

``make VARIANT=strip period-timing`` with the grade's constraints and with the derivative's, on revision B's final
slice and top of release 1.4's build (``scripts/period_timing.tcl``, the flow's timer on the flow's extraction).
Each group is timed by its own query with the worst path of each endpoint, so groups can overlap. Slack in ps.

Slice (8,957 endpoints):

========================================  =========  =================  ========  ========
Group                                     Endpoints  Failing 1.0 / 0.8  1.0 ns    0.8 ns
========================================  =========  =================  ========  ========
close path (``close_step`` to window)     152        0 / 93             +22.7     -177.3
``u_history``                             2,546      0 / 319            +22.7     -177.3
``u_energy``                              3,156      0 / 1,069          +54.6     -145.4
``u_mac_lanes``                           1,764      0 / 223            +55.2     -144.8
``u_gain``                                264        0 / 30             +49.3     -150.7
``u_regs`` (read path alone)              572 (32)   0 / 61 (32)        +39.5     -160.5
clock gate enables                        88         0 / 2              +157.2    -42.8
port registers, inputs, outputs           614        0 / 0              +235.3    +80.5
all                                       8,957      0 / 1,704          +22.7     -177.3
========================================  =========  =================  ========  ========

Top (9,797 endpoints, revision B's slice views):

========================================  =========  =================  ========  ========
Group                                     Endpoints  Failing 1.0 / 0.8  1.0 ns    0.8 ns
========================================  =========  =================  ========  ========
reset_ready                               1          0 / 0              +295.8    +95.8
reset_master                              25         0 / 18             +110.1    -89.9
clear_done                                2          0 / 0              +330.8    +130.8
close_status                              25         0 / 18             +115.6    -84.4
counters                                  64         0 / 2              +184.0    -16.0
gap_grant, gap_request                    4, 1       0 / 1, 0 / 0       +178.0    -22.0
clear_hdr_errors, clear_strobe_lost       16, 16     0 / 0              +220.3    +20.3
broadcast_trunk                           124        0 / 1              +193.9    -6.1
register_trunk                            17         0 / 0              +331.3    +131.3
response_return                           17         0 / 0              +327.4    +127.4
return_tail                               40         0 / 3              +187.1    -12.9
AXI slave to register master (G2)         61         0 / 42             +59.8     -140.2
register master to AXI slave              90         0 / 0              +257.6    +57.6
``scan_in`` in ``func`` (G5)              4          0 / 1              +103.6    -6.4
weight, cap and AXI ports                 285        0 / 0              +114.4    +4.4
all                                       9,797      0 / 225            +59.8     -140.2
========================================  =========  =================  ========  ========

The scan inputs were timed from a copy of the grade's constraints without their setup exception. The other top
misses at 800 ps were ``u_ingest``'s multiplier and cap paths (-85.9 to -74.2 ps) and the argmax columns and
trees (71 endpoints, -54.6 to -33.8 ps). Hold met at both periods (+13.3 ps slice, +6.0 ps top). At 1.0 ns the
slice's worst path reads +22.7 ps here against the sign-off's +35.9, the gap traced below.

First synthesis at 800 ps
-------------------------

``make VARIANT=1g25 synth`` (commit 50e7e7a; the top with 50 ps more setup, see below), against revision B's
synthesis at 1.0 ns in release 1.4's build. Cells and area by unit come from ``scripts/unit_area.py``, which puts
each logic cell in the unit of the first register, memory or port that its output reaches.

=================  ==============  ==============  =================  =================
Slice unit         Cells 1.4       Cells grade     Area 1.4 (um2)     Area grade (um2)
=================  ==============  ==============  =================  =================
``u_history``      4,728           5,139           2,127.3            2,159.6
``u_energy``       4,769           5,146           834.0              876.9
``u_mac_lanes``    5,489           6,263           788.3              867.5
``u_steer_ram``    14              6               344.9              344.4
``u_regs``         1,194           940             179.5              157.6
``u_gain``         928             1,132           129.8              148.7
own registers      626             596             117.4              116.2
port logic         254             258             18.2               19.4
total              18,002          19,480          4,539.3            4,690.3
=================  ==============  ==============  =================  =================

The areas include the memories (the history halves in ``u_history``). The slice's synthesis closed 800 ps by its
layout estimate (+1.2 ps) with 0.5% SLVT. The spine grew from 10,051 to 10,219 cells and from 3,157.1 to
3,180.3 um2 (synthesis's summary); by ``scripts/unit_area.py`` its largest units are ``u_cap_control`` (1,669.3
to 1,672.1 um2 with the cap banks), ``u_ingest`` (651.3 to 665.1) and ``u_sequencer`` (164.0 to 166.3), and no
other unit changed by more than 1.5 um2. Without the margin the top synthesized to 3,171.8 um2 and 0.9% SLVT,
with it to 3,180.3 um2 and 1.6%.

Layouts
-------

The slice (working build of 50e7e7a). The floorplan put 5,185 um2 of cells, taps and memories into 159.84 by
61.83 um: placed utilization 52.46%, placed setup +27.7 ps, and the routed slice +51.2 ps setup, +6.0 ps hold in
the flow's final report. No change followed.

The top, run by run (flow's reports; placed with ideal clocks, routed on the flow's extraction):

===  ===========================================================  ========  ========  =======  ============
Run  Change                                                       Placed    Routed    Hold     Hold buffers
===  ===========================================================  ========  ========  =======  ============
T1   first layout at 800 ps                                       -306.6    -72.7     +8.5     2,052
T2   scan outputs timed in shift; the top's synthesis at +50 ps   -208.6    +17.8     +5.4     \-
T3   placement repairs setup, SLVT barred, after legalization     +2.9      +26.8     +5.3     2,070
T4   hold margins at the traced cause (below); 42 bumps a rail    +2.9      +47.3     +5.1     1,573
===  ===========================================================  ========  ========  =======  ============

T1's worst paths were ``scan_out[3]`` (-72.7 ps routed), fed from the head, where the spine's part of every chain
ends, across 700 um to the east edge, then the argmax trees: ``u_argmax_column_3`` into ``u_argmax_tree_1``
through a 32-bit compare of 440 ps of SLVT logic, with the column's flip-flop clocked 66 ps after the tree's
under the clock variation (-9.2 ps routed). The scan outputs carry no function in ``func`` and feed the next
block's scan inputs, so their setup joined the scan inputs' in shift (design review G5). The synthesis margin
shortened the logic at the ends of the long paths. At placement the argmax paths still missed by 208.6 ps before
any repair: a first placed repair before legalization read -967.9 ps, because the fences took the repair's
buffers on the long wires to the fences' ends, so the repair runs after legalization and its buffers join no
fence. T4's margins come from the trace of the hold buffers below.

The flow's final reports, placed checks and long paths of T4 (working build of 23eac0f):

- Placed checks (``make VARIANT=1g25 check-placed``): all passed; slice utilization 52.46%, 26 whole spare
  groups, farthest cell 18.5 um from one (bound 30); top 4.647:1, widest channel 2.59 um, 30 whole groups,
  farthest cell 34.2 um (bound 40; T1 to T3 placed 31); scan chains of 1,073 and 1,074 flip-flops in the slice.
- Hold buffers (``make VARIANT=1g25 cell-classes``): 1,573, of which clk to clk 261, clk to axi_aclk 35,
  axi_aclk to clk 391, port paths 881, at most 1,600.
- SLVT (``make VARIANT=1g25 vt-share``): slice 0.7% of 21,682 logic cells, top 7.5% of 16,469 (T3 read 9.0%).
  Both check-placed and vt-share figures here are those of the release run, whose layouts equal T4's.

Groups that keep their cycle
----------------------------

``make VARIANT=1g25 long-paths`` on T4's routed top against release 1.4's revision B top at 800 ps (above), in ps:

===================  ============  ========  ========
Group                Length (um)   1.4       Grade
===================  ============  ========  ========
reset_ready          672.2         +95.8     +294.9
reset_master         680.7         -89.9     +44.6
clear_done           681.2         +130.8    +164.2
close_status         677.2         -84.4     +35.5
counters             662.7         -16.0     +81.0
gap_grant            671.2         -22.0     +30.8
gap_request          679.6         +89.1     +257.2
clear_hdr_errors     671.7         +105.5    +215.3
clear_strobe_lost    679.7         +20.3     +189.9
broadcast_trunk      400.8         -6.1      +135.7
register_trunk       324.3         +131.3    +216.1
response_return      305.2         +127.4    +181.4
return_tail          208.4         -12.9     +101.2
ready_axi            14.7          +57.6     +152.8
===================  ============  ========  ========

No group took a stage and no register moved toward the trunk. The transfer's skew (``make VARIANT=1g25
clock-report``) reads 19.1 ps slow and 23.3 ps fast, at most 30. The flow's worst path of the transfer from the
AXI slave into the register master, ``u_axi_slave.req_word[10]`` to ``u_reg_master.ack_rdata[3]``, reads
+58.8 ps, so the decode stayed where it was and the grade has no timing patch.

Trace: the spine's hold buffers
-------------------------------

``make VARIANT=strip cell-classes`` on the release tops of 1.3 (a0dbb62) and 1.4 (6c554ba). The rise that the
plan gives for clk to clk is not in the release tops: 1.3 holds 1,452 hold buffers and 1.4 1,862, the figure of
about 200 coming from a working build of record 20.

=====================  =======  =========  =========  ======  =======  =====
Top                    clk to   clk to     axi_aclk   port    untimed  all
                       clk      axi_aclk   to clk
=====================  =======  =========  =========  ======  =======  =====
1.3 release            450      66         222        713     1        1,452
1.4 release            500      75         282        1,001   4        1,862
grade T1               651      84         235        1,074   8        2,052
grade T4               261      35         391        881     5        1,573
=====================  =======  =========  =========  ======  =======  =====

From 1.3 to 1.4 the clock stage's repair put in 1,257 buffers (996) and the routed repair 810 (518). The port
paths rose most: in 1.4, 122 of the 143 input registers are clocked after the mean of the tree (24 in 1.3), and
the clk tree is about 32 ps longer at the fast corner, so the weight inputs' chains grew from 3 to 6 buffers and
ended with a median slack of 37 ps. The clock stage's repair runs on placement estimates and overshoots: every
class gains slack between it and the end (1.4's ports from 24.7 to 34.3 ps at the median). The routed repair
then padded the argmax columns' inputs from the slices (98 to 204 buffers), which already met their margin. The
axi_aclk to clk buffers follow the tail's spare flip-flops on four transfer leaves, which spread the transfer's
clk registers by 12.4 ps (2.6 at 1.3); the routed repair times that direction with the 20 ps extraction
allowance of record 17, which ``cell-classes`` doesn't count, so all of them read as surplus. Why the input
registers sit later against the mean at 1.4 was not traced.

Trials on T1's placed top (clock, route and final stages alone) set the grade's margins: the clock stage mends
only misses beyond 10 ps (``hold_margin -10``), the routed repair keeps 5 ps (``routed_hold_margin 5``, as the
last repair and the slice) and 20 ps on the west inputs (``port_hold_extra 15``), since flat timing counts their
port delays from the mean of every register. Without the last, flat timing read a weight input at +0.5 ps. The
trial gave 1,573 buffers with flat hold +3.9 ps; T4 equals it. The margins were not run on the 1.4 base, which
stays as released; its count stays in ``signoff/pending``.

Trace: the flow's timer against the sign-off on the slice
---------------------------------------------------------

``scripts/timer_gap.tcl`` (the flow's timer) and the sign-off's own timing session, each on the flow's and on the
sign-off's extraction, on revision B's final slice of release 1.4's build, worst path ``u_history.close_step[0]``
to ``window_lane[36]``, setup slack in ps:

=======================  =================  =====================
Timer                    Flow's extraction  Sign-off's extraction
=======================  =================  =====================
flow                     +22.7              +35.3
sign-off                 +23.4              +35.9
=======================  =================  =====================

Of the 13.2 ps, 12.6 come from the extraction and 0.6 from the timer. The flow's extraction gives about 10% more
net capacitance (27.31 against 24.90 pF in all; ground 21.0 against 12.7, coupling 6.3 against 12.2), so every
cell on the path drives more load: cell delays 13.6 ps longer, net delays 0.5 ps shorter, clocks within 0.3 ps.
The constraints, libraries, derates and pessimism removal add nothing. On other paths the gap runs from 7 to
32 ps; on ``window_lane[131]`` 16.4 ps of it is the timer's, on one OA331 arc that reads 79.6 ps in the flow
and 64.0 in the sign-off at the same load and slew (not traced further). None of the extraction's settings
matched the sign-off's. On the grade's slice the gap on its worst path (``product_qi[0]`` to
``port_im[1][19]``) is 5.1 ps, all extraction (+51.2 flow, +56.3 sign-off), and 3.6 to 7.4 ps on its eight
worst. The grade takes no credit for the gap: the flow's own slack met with margin, and the gap is the flow's
pessimism on these paths, of a size that depends on the path. At the top the sign-off's extraction read the
worst path about 18 ps worse than the flow's (below), the other way.

Sign-off on the working build
-----------------------------

``signoff run signoff/exc_slice_1g25.toml -j 5`` and ``signoff run signoff/exc_top_1g25.toml -j 6``, each into
``build/signoff/LEVEL``, on the working build of 23eac0f (the top with the crossing entry of 6634934):

- ``exc_slice_1g25``: every check passed but record, which the working build can't pass (no row of the level in
  ``runs/signoff.csv`` yet). Setup +56.3 ps and hold +6.9 ps (fast corner), port skew 11.0 ps (at most 40),
  clock slew 25.6 ps, 23.99 mW on the workload (at most 25.3), drop 0.68% (at most 1.0%), 54.3% of the core after
  the tree and repairs, 128 cycles a vector at ``+period_ns=0.8``, mutants and coverage passed.
- ``exc_top_1g25``: every check passed but record and levels, which reads the slice's run and its verdict. Setup
  +26.6 ps (``u_reset_in.q`` to ``u_reg_master.rb_data[14]``, reset_master, which the flow read at +44.6), hold
  +4.1 ps at the fast corner, port skew 14.6 ps, clock slew 59.0 ps (at most 60), 216.44 mW with the slices (at
  most 228), drop 1.80% (at most 2.0%), crossings with the scan inputs listed static in ``func``, 128 cycles a
  vector, drc on 231 of 1,152 windows.

Against revision B of 1.4 (release run of 6c554ba): the slice from +35.9 to +56.3 ps setup at 800 ps against
1,000, 19.28 to 23.99 mW, drop 0.63% to 0.68%; the top from +85.7 to +26.6 ps, 173.81 to 216.44 mW,
drop 1.18% to 1.80%, the drop sum 2.47% of 3%.

Own checks on the same build: flat timing (``make VARIANT=1g25 flat-timing``) passed in both modes at both
corners, +9.5 ps setup at the slow corner (a port path; +47.3 in the spine, +51.2 in the slices) and +3.9 ps
hold at the fast one. It now accepts an endpoint whose setup the constraints time in shift alone only where its
hold path starts at a scan input or the endpoint is a scan output; it counted the 8 such endpoints, and with a
planted setup exception on ``u_reg_master.core_ready`` it failed in ``func`` at both corners. The clock report
passed (transfer 19.1 / 23.3 ps).

Release run
-----------

``make -j 3 release-grade released-layouts derivative-layouts SIGNOFF_RECORD=--record SIGNOFF_CORES=5`` from an
empty build folder in a fresh clone of 6634934, started 08:43, grade part 4,586 s. Two of the three makes unpacked
the same Liberty file into one part file at once; one moved it into place and the other's move failed, which
stopped the top make's other targets at their start while the grade's own make went on (fixed in fe6d70d: each
unpack writes a part of its own). The rebuild then ran alone on the same commit, ``make released-layouts`` and
``make derivative-layouts`` in a second fresh clone (658 s): the released design's four databases equal release
1.2's sums, and the derivative's six equal release 1.4's.

- ``exc_slice_1g25``: SIGNOFF PASS (28 passed; record written). Figures as on the working build above.
- ``exc_top_1g25``: SIGNOFF PASS (29 passed, levels among them). Figures as on the working build above.
- Own checks, all passed: four-state (RTL, synthesis, placement); the placed checks; flat timing in both modes at
  both corners, +9.5 ps setup (slow) and +3.9 ps hold (fast); the clock report, transfer 19.1 / 23.3 ps; scan
  flush of every chain at both levels; broadcast 3 cycles to all eight slices; drop sum 0.676% + 1.797% =
  2.473% of 3%; SLVT 0.7% and 7.5%; hold buffers 1,573. ``make handoff`` wrote both levels.
- The grade's final DEF and GDS equal those of the working build of 23eac0f byte for byte; their sums are in
  ``runs/release-1.5.sha256``.
- Mutants: the slice's survivors are 92 (the mutants record) and 105 (``sum_im`` without ``group_valid``), the
  top's 15, 18, 101, 103 and 106, the same faults as the released design's listed survivors under other numbers.

CI (``.ci/run`` in a fresh clone of 6634934, with the grade's bench at 800 ps and its slice through placement,
placed checks and proof) passed in 488 s.

What was not run
----------------

- The hold margins were not tried on the 1.4 base; the 1.4 layouts are unchanged.
- Why the input registers sit later against the tree's mean at 1.4 was not traced, nor why the flow's timer
  reads one OA331 arc 16 ps slower than the sign-off.
- Revision B was not simulated with mutant 92; the reason holds there since revision B changes neither the
  gain pass nor the close.
- No timing patch was written, so design review G3's latency comparison is between two equal RTLs.
