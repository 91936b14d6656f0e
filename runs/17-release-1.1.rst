Release run of 1.1, second
==========================

Record 16's release run of 1.1 signed off both slices and failed the top on port skew and two M5 spacing
markers, and its own checks stopped at the placed chain check. This record gives the causes, the changes that
followed, two sign-off runs of the top alone on the working build, and the second release run,
``make -j 2 signoff SIGNOFF_RECORD=--record`` from an empty build folder in a fresh clone of commit d66e0aa.
The 1.0 figures come from record 14's release run (commit 072a7f8), record 16's from its run of fec8992.

Verdicts of the run::

  SIGNOFF PASS exc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS exc_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS exc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN exc_top_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults,
       record

The record check is not applicable because the run wrote its figures into ``runs/signoff.csv``. The ECO top's
one open item is its 'tool:' row, tried again here: the command still refuses a ``[frozen]`` start that equals
the final layout ("frozen.start is the final layout itself"), and ``make eco-top-unchanged`` passed. Every own
check of both databases passed, and ``make handoff`` wrote both (below). The run took 4,721 s.

Port skew at its cause
----------------------

``port_skew/func/SS/clk`` read 52.5 ps against at most 50 in record 16: ``advance_input_registers`` hung every
input register that the tree reached after the mean on a buffer one level nearer the root, which takes about
70 ps off, more than the lateness it corrects. Each late input register is now hung on the tree node predicted
to land it nearest the registers' mean, the net above its leaf or a buffer of its own one level further up, only
where that is nearer than its own leaf and within 35 ps at both corners. Each moved register is measured again
and sent back beyond 35 ps. On the final layout 4 of 72 late registers move, on buffers of their own, and 68
keep their leaves.

The clock and routed stages print the spread of the port registers (211, inputs and outputs) about the mean
of all ``clk`` registers (working build of d66e0aa, the release layout)::

  clock: port registers of clk at slow: 211 from -24.3 to +17.7 ps about the mean 455.1
  clock: port registers of clk at fast: 211 from -21.6 to +8.0 ps about the mean 278.3
  route: port registers of clk at slow: 211 from -18.5 to +19.1 ps about the mean 420.2
  route: port registers of clk at fast: 211 from -16.2 to +7.6 ps about the mean 253.8

The routed spread is within 40 ps at both corners. Sign-off reads port skew at 22.1 ps in the release run,
against 52.5 ps in record 16. Port-path hold buffers in the spine (``make cell-classes``): 590 in record 16,
616 now, since fewer input registers move.

The slice abstract at slice 0's corner
--------------------------------------

The marker of ``rule/M5.S.2`` at (38.84, 119.02) lay 27 nm below a slice M5 strap: the slice's straps end
23 nm beyond its outline, where the supply vias of the bottom row's rail widen them. The abstract covered
them, but ``open_pins_in_abstract`` wrote every obstruction of M4, M5 and M6 with the rule width of a plain
wire, so the top's router kept the end-of-line spacing of 24 nm from them, and the deck asks 40 nm between
facing horizontal edges of M5. The abstract's lines at slice 0's south-west corner, before and after::

  before   LAYER M5 DESIGNRULEWIDTH 0.024 ;  RECT  0 -0.023 18.852 90.743 ;
  after    LAYER M5 ;                        RECT  0 -0.023 18.64 90.743 ;

Only the pieces inside the strip that the slice's floorplan keeps free (its M4, M5 and M6 obstructions along
the pins, 18.64 to 88.06 um, 0.6 um deep) keep the plain-wire rule; the rest of each layer keeps its real width,
so the router holds the wide-metal spacing of 72 nm from it. Every slice shape within that spacing of an
opening or inside the strip is written as an obstruction of its own at its real size: 130 on M5 (the straps
and their vias that cross the strip) and 78 on M4; none on M6. A shape of another net inside an opening stops
the views stage.

Sign-off's ``drc`` passed on the working build of d177bec (run top1 below) and in the release run. The deck ran
on 216 of the die's 1,078 windows in each, drawn by the command, so the corner's window may not have been among
them. A probe outside the repository listed every pair of a top M5 shape and a slice M5 shape with facing
horizontal edges closer than 40 nm in the merged GDS: one pair, at (38.832..38.856, 119.020) and 119.047, in the
build of ef887b9, and none in the builds of d177bec and d66e0aa.

The placed chain check and clock cells
--------------------------------------

The cell after flip-flop 761 of chain 3 on the placed top was ``rebuffer1488``, a ``CKINVDCx20_ASAP7_75t_R``
that a placement repair had put on the net from ``u_cap_control.strobe_lost[11]``'s QN to the next SI and its
logic. Clock cells serve the trees, whose builder takes its own buffer list, so ``CKINVDC*`` joins the cells kept
out of the repairs at both levels, and the chain check still passes buffers and inverters alone; a clock inverter
on a chain is now a fault of the flow. The check names the net and loads where a chain stops. On a copy of the
placed top with one SI pin cut it failed::

  FAIL scan_chains  chain 1 forks or stops after 751 flip-flops (0 successors) on net _00731_ to
       {_11252_ (INVx1_ASAP7_75t_R A)}; 4 chains of {1046 751 1046 1046} flip-flops, 295 scan and 0 plain
       flip-flops off the chains

and the placed top passes with 4 chains of 1,046.

SLVT kept out of placement
--------------------------

Global placement runs with SLVT barred at both levels. In the slice, setup repair after the tree and on the
global routes first aims 30 ps past zero without SLVT, then to zero with it; with SLVT allowed at that margin
the slice took 5.4% SLVT, and with no margin it ended at +36.8 ps. In the top the tree stage's estimate read the
band's paths up to 130 ps worse than the routes, and its repair swapped about 400 cells to SLVT that the routed
top did not need; the top now repairs there without SLVT, and on the global routes first without it, then with
it. Each scan run also ends with the leaf nearest its exit, since the hop from a run's last flip-flop to a
lock-up latch or a scan output, which has half a period, was among the tree stage's worst paths at the top and
drew SLVT repair; with the leaf order alone, the top's final setup read +21.9 ps and 340 hold buffers on scan
inputs in one layout tried.

==================  ==========  ===========  ============  ==========================
SLVT share          1.0         record 16    release run   target
==================  ==========  ===========  ============  ==========================
Slice               2.9%        5.0%         0.6%     at most 3.9%
Spine               2.2%        5.3%         0.8%       at most 3.2%
==================  ==========  ===========  ============  ==========================

Counted over the logic cells of the final DEFs (taps, fill and decaps left out).

Records that disagreed
----------------------

Flat timing now times the slice alone first in each mode and corner, and sets each copy's worst beside it.
On the working build of ef887b9 (record 16's layout, ``make flat-timing``), every copy's inner worst equals the
slice alone's without port paths, and record 16's "+200.8" was the fast corner's setup, not the worst of both
corners, which is +39.5 ps at the slow corner on the flow's parasitics (the sign-off's slice figure, +46.6 ps,
comes from its own extraction)::

  mode, corner  flat setup / hold   each copy, inner     slice alone, no port path
  func slow     +39.5 / +20.2       +39.5 / +27.8        +39.5 / +27.8
  func fast     +200.8 / +2.6       +476.5 / +10.5 (1)   +476.5 / +10.5
  shift slow    +4349.3 / +20.2     +9039.5 / +27.8 (1)  +9039.5 / +27.8
  shift fast    +4639.8 / +2.6      +9476.5 / +10.5 (1)  +9476.5 / +10.5

(1) u_slice_0 reads less setup (+329.5, +6581.8, +6779.5 ps) on the path from ``scan_in[0]`` into it.

Nothing is left unclocked: every register clock pin (36,474, the memories included) and every clock gate
(8 x 89 + 52) carries a clock in every mode and corner, and each gate has a live enable. The script now fails on
an unclocked register or gate, on an endpoint that is neither timed nor held constant by the mode's case analysis
or a tie cell, and where a copy reads better than the slice alone. On a copy of the slice netlist with one
clock gate's clock pin tied low it failed in all eight sessions ("264 register clock pins or clock gate outputs
carry no clock", "560 endpoints are unconstrained"). The release run's figures are in the table below.

The README now rebuilds release 1.0 from commit 072a7f8, which a clone without tags also holds, and
``signoff/pending`` reads at most 5 for the slice's scan-input hold buffers, as record 16 does.

The extraction gap on the transfer
----------------------------------

Traced on record 16's layout (ef887b9, trim at 20 ps) at the fast corner: OpenROAD's timer on the sign-off's
SPEF matched the sign-off's own slack on all 111 transfer endpoints within 0.01 ps, so the two SPEFs were
compared in one timer. On the worst path from ``axi_aclk`` to ``clk`` (``u_axi_slave.req`` to
``u_reg_master.ack``), 21.02 ps on the flow's SPEF against 10.91 ps on the sign-off's:

==============================================  ========  =========  ==========
Segment (ps)                                    Flow      Sign-off   Difference
==============================================  ========  =========  ==========
Launch clock, axi_aclk tree                     234.18    233.51     +0.67
Data path, 7 cells                              132.56    131.22     +1.34
Capture clock, clk port to clkbuf_5_4_0_clk/A   142.78    150.96     -8.18
Capture clock, rest of the tree                 137.37    137.32     +0.05
==============================================  ========  =========  ==========

The difference lies on five long M6 nets of the ``clk`` trunk (52 to 163 um). Their resistance agrees within 1%;
the sign-off's extraction gives them 2 to 10% more capacitance (``clknet_2_0_0_clk``: 21.60 fF in the flow,
24.09 fF at sign-off) and puts each segment's coupling capacitance at its far end, where the flow's SPEF spreads
it along the wire in pieces of about 48 ohm. Putting the flow's values on those five nets into the sign-off's
SPEF moved the transfer's slack by 8.3 ps, half of it from the coupling's position. Both use the kit's one rules
file; the flow's extraction with the sign-off's via resistances, other coupling thresholds, context depths or
coupling models gave the same SPEF, and the estimates' wire settings do not enter it. The cause lies in the
sign-off's extraction of long upper-layer wires, so the flow keeps a margin derived from the measured gap.

Only hold from ``axi_aclk`` to ``clk`` loses by it; from ``clk`` to ``axi_aclk`` the sign-off reads 5.7 to 15 ps
more slack than the flow. Flow minus sign-off slack over the 64 ``axi_aclk`` to ``clk`` endpoints, in one
timer: +9.1 to +11.3 ps on ef887b9's layout, and +0.4 to +19.1 ps on the layout of d177bec, whose sign-off
(run top1) missed hold by 7.1 ps on ``u_reg_master.rb_data[12]`` (flow +11.1 ps), 6 endpoints in all. The flow
now times that direction with 20 ps more inter-clock hold uncertainty in its routed repair and its trim, and
takes a transfer hold buffer out with 5 ps to spare, for the load it takes with it. On the layout of d66e0aa, the
sign-off's SPEF read the same way gives the transfer +11.7 ps or more in that direction and +17.5 ps or more in
the other. The transfer keeps 228 hold buffers (74 from ``clk`` to ``axi_aclk``, 154 the other way), against 217
in record 16 and 489 at 1.0, and stays listed.

Sign-off runs of the top alone
------------------------------

* top1, working build of d177bec, ``--only clocks,slack,electrical,drc``: clocks, electrical and drc PASS,
  slack FAIL on hold at the fast corner (-7.1 ps, 6 of 9,718 endpoints, all from ``axi_aclk`` to ``clk``), setup
  +100.8 ps.
* top2, working build of 9f4eb26, ``--only clocks,slack,electrical``: all PASS; setup +96.7 ps, hold +8.8 ps,
  port skew 22.1 ps.

Targets
-------

==========================================  ==============  ==============  ==============  ========================
Figure                                      1.0             record 16       1.1             Target
==========================================  ==============  ==============  ==============  ========================
Slice power on the workload                 20.99 mW        19.00 mW        19.10 mW        at most 19.8 mW, met
Top power, slices included                  187.91 mW       171.08 mW       171.86 mW       at most 178 mW, met
Hold buffers in the spine                   4,602           1,292 (1)       1,439 (1)       at most 1,600, met
Hold buffers on scan inputs, spine          2,136           167 (1)         278 (1)         at most 213, missed
Hold buffers on scan inputs, slice          59 (2)          8 (2)           6 (2)           at most 5, missed
Hold buffers on port paths, spine           1,124 (3)       590 (1)         616 (1)         \-
Slice setup / hold                          +50.7 / +3.7    +46.6 / +6.0    +70.4 / +4.2    setup +35.7 or more, met
Top setup / hold                            +60.7 / +7.3    +100.5 / +0.4   +96.7 / +8.8    setup +45.7 or more, met
Flat setup (slow) / hold (fast)             +43.6 / +8.4    +39.5 / +2.6    +66.2 / +2.4    setup +28.6 or more, met
Static drop, slice and top                  0.49%, 1.27%    0.49%, 1.27%    0.49%, 1.26%    no rise, met
Drop sum                                    1.77%           \- (4)          1.76%           no rise, met
SLVT share, slice and spine                 2.9%, 2.2%      5.0%, 5.3%      0.6%, 0.8%      3.9%, 3.2%, met
Slice utilization at placement              52.9%           49.3%           49.3%           as at 1.0, missed
Top port skew                               within 50 ps    52.5 ps         22.1 ps         at most 50 ps, met
Throughput, cycles a vector                 128.00          128.00          128.00          128, met
==========================================  ==============  ==============  ==============  ========================

(1) ``make cell-classes`` at the fast corner, by each buffer's worst early path; the working build's final top,
byte for byte the release run's (below). (2) ``scripts/power_baseline.py`` on the sign-off folders, by the
structure of the final netlist. (3) record 12. (4) not run in record 16. Record 16's flat figures are those of
its layout (ef887b9's working build, the same DEF) read by mode and corner; the +200.8 ps it gave was the fast
corner's setup. Outlines, pins, pin order and memories are those of 1.0 at both levels (the pin table and the
slice's pin order are unchanged, and the placed checks pass on them). The coverage (top 99.8% lines and 98.8%
branches, slice 100% and 97.1%) and mutants (top 28 of 30 and 17 of 20 control, slice 30 of 30 and 18 of 20) equal
1.0's.

The slice's power by class (``scripts/power_baseline.py``, mW on the workload): memories 14.654, registers 2.257,
clock tree 1.390 (314 cells), combinational 0.761, hold buffers 0.034 (819 cells), total 19.095, against 18.999
in record 16, where the clock tree had 487 cells and drew 1.289 mW. The spine draws 19.094 mW.

Own checks
----------

From the release run (``make own-checks`` and ``make own-checks-eco``)::

  FOURSTATE PASS: rtl synth place (the RTL, synthesized and placed netlists of both levels; the routed
       netlists run in the sign-off's gatesim check and in the scan flush)
  check_placed: both levels pass; scan_chains 4 chains of {1008 1008 1008 1009} (slice) and
       {1046 1046 1046 1046} (top)
  flat timing: every mode and corner PASS; every copy's inner worst equals the slice alone's
       func slow  flat +66.2 / +13.6, each copy +66.2 / +33.4, slice alone (no port path) +66.2 / +33.4
       func fast  flat +241.5 / +2.4, u_slice_0 +355.1 / +11.5, slice alone (no port path) +487.9 / +11.5
  clock: transfer at slow: skew 16.6 ps (at most 30); at fast 5.6 ps
  SCAN SHIFT PASS: slice top (top chains of 9,110, 9,110, 9,110 and 9,118 flip-flops)
  drop: slice and top together 1.757% (at most 3%), PASS drop sum
  ECO databases: eco-top-unchanged PASS; flat timing every mode and corner PASS, func slow +42.8 ps setup,
       func fast +2.3 ps hold, 4 cell outputs in each slice drive nothing; clock reports PASS;
       SCAN SHIFT PASS (slice chains of 1,073 and 1,074, top chains of 9,630 and 9,638); drop sum 1.761% PASS

Determinism
-----------

The release run's DEF and GDS of all four databases equal, byte for byte, those of the first release run of this
series and of the working build of the same layout (sha256, first 16 digits)::

  exc_slice/final/exc_slice.def  45fba926d9cf1e67    exc_slice/final/exc_slice.gds  d4569ec319003bdd
  exc_top/final/exc_top.def      1684efa778e79fea    exc_top/final/exc_top.gds      fa37e9cfb920c719
  eco_slice/final/exc_slice.def  d097545e91e94ae4    eco_slice/final/exc_slice.gds  475d781566232f41
  eco_top/final/exc_top.def      1684efa778e79fea    eco_top/final/exc_top.gds      5bad08bbb0f67305

The first release run of this series (commit b0c63ff, 4,541 s) gave the same four verdicts and passed every own
check of the frozen database, but stopped in the ECO database's flat timing: the ECO patch leaves the sum
output of 4 full adders in the slice without loads, and the new check took those pins for unconstrained
endpoints. Commit d1e8bb7 counts a cell output that drives nothing apart ("4 cell outputs drive nothing") and
passes it, and the check still fails on the slice netlist with a clock gate's clock pin tied low; this run is
the second, on d66e0aa. CI (``.ci/run``) passed on d66e0aa in 493 s.


Not run or open
---------------

* The spine's 278 hold buffers on scan inputs against at most 213, and the slice's 6 against at most 5. The
  spine's count moved between 186 and 340 over the layouts tried in this work: the tree stage's hold margin at
  5 ps gave 261, the chains ordered by the fast corner's arrivals 209 with 1,601 hold buffers in all and
  +55.4 ps setup, and placement with SLVT allowed 186 at +24.5 ps setup. The cause of the rise from record 16's
  167 was not found.
* The transfer's 228 hold buffers: 154 of them, from ``axi_aclk`` to ``clk``, stay for the extraction gap, and
  ``make cell-classes`` counts them all as surplus at the constraints' own uncertainty.
* The slice's utilization of 49.3% in the outline held from 1.0, and the outline ratio, as listed.
* The sign-off's DRC ran on 216 of the top's 1,078 windows in each run; the south-west corner of slice 0 was
  checked by the probe above, not by a chosen window.
* The sign-off's extraction of long M6 wires against the flow's: why the two engines differ on one rules file
  was not traced. On wires of 20 um or more, mostly on one layer, the flow reads 6 to 17% more capacitance per
  length than the sign-off on M2 to M5, and 2 to 5% less on M6 and M7.
* The top changes more than its inputs do: over the layouts tried in this work its final setup ranged from
  +21.5 to +120.3 ps and its SLVT share from 0.4% to 4.8% for small changes in the flow.
