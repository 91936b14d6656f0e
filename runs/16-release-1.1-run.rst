Release run of 1.1
==================

Release 1.1 recovers power at both levels with the function, outlines, pins, pin order, memories, testbench and
workload of release 1.0. Its release run, ``make -j 2 signoff SIGNOFF_RECORD=--record`` from an empty build
folder in a fresh clone of commit fec8992, signed off both slices and failed the top on two checks, so 1.1 is
not released and has no tag. The ECO top failed the same two checks, and the run stopped in the own checks. The 1.0 figures come from record 14's release run (commit 072a7f8).

Verdicts of the run::

  SIGNOFF PASS exc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS exc_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL exc_top (not signed off): 27 passed; failed: drc, clocks; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable because the run wrote its figures into ``runs/signoff.csv``. The two failures
of the top::

  fail port_skew/func/SS/clk: 0.052533 ns (at most 0.05), u_ingest.wgt_data_q[31]$_DFF_P_/CLK at 0.4014,
       mean 0.4539; 11 of 207 port registers over
  fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (38.84, 119.05) in exc_top,
       (38.84, 119.02) in exc_top; stock blocks have none

The first comes from clocking the late input registers one tree buffer nearer the root: the skipped buffer takes
up to about 70 ps off, and 11 registers now come more than 50 ps before the mean. The move has to stop short of
the port skew bound. The second lies at the south-west corner of slice 0, where a top M5 wire ends 27 nm below a
shape of the slice, a rule that the router's view of the slice's abstract does not show. Neither was fixed in
this session.

What changed
------------

Synthesis gates the clock of the registers that load through a shared enable of at least 8 bits, with at most 32
registers behind one gate (record 15 gives the group sizes that set the minimum). The RTL is unchanged, and
``eco/gain.patch`` applies as before. The slice gets 88 gates beside the history's own, over 2,513 of its 4,033
flip-flops, and the spine 40 beside the RTL's 12, over 2,283 of its 4,184. The layout joins each gate's test
enable to ``scan_en`` with the scan flip-flops and puts each gate at the centre of its registers, and the tree
builder builds the tree through the gates.

Once the tree is built, every run of one clock in a chain is ordered again by clock leaf, from the leaves that the
tree reaches last to the first ones. Chains keep their flip-flops, ends, lengths and lock-up latches.

Hold between ``clk`` and ``axi_aclk`` is repaired only after the last balance of the ``axi_aclk`` root, and all
other hold after the tree waits for the extracted wires, since the global routes read the band's paths from the
slices up to 50 ps worse than after the tree. The routed top keeps 10 ps of hold, and 5 ps more on the west
edge's input paths, which flat timing reads from the mean of every register. After the routed repair the flow
takes out the transfer's hold buffers whose paths keep 20 ps without them, and repairs once more.

The top's pins are put back where release 1.0 has them, from a table that ``scripts/pin_table.py`` wrote from
1.0's final DEF; the pin placer had moved all 293 with the gated netlist. The slice's pins follow from its pin
order and stayed equal. The layout's thread count is fixed at 7 in ``flow/flow.mk``.

The ECO's synthesis leaves the ECO's own registers ungated, and ``scripts/eco_patch.py`` pairs each ECO gate with
the frozen gate that clocks the same registers. Paired by name, seven 32-bit gates that synthesis had numbered in
another order took other registers' enables, and ``make eco-patch-equiv`` found the patched netlist
NOT-EQUIVALENT to the patched RTL. Paired by registers, it is EQUIVALENT.

Targets
-------

==========================================  ==============  ==============  ==============================
Figure                                      1.0             1.1 run         Target
==========================================  ==============  ==============  ==============================
Slice power on the workload                 20.99 mW        19.00 mW        at most 19.8 mW, met
Top power, slices included                  187.91 mW       171.08 mW       at most 178 mW, met
Hold buffers in the spine                   4,602           1,292 (1)       at most 1,600, met
Hold buffers on scan inputs, spine          2,136           167 (1)         at most 213, met
Hold buffers on scan inputs, slice          59 (2)          8 (2)           at most 5, missed (listed)
Slice setup / hold                          +50.7 / +3.7    +46.6 / +6.0    setup at least +35.7 ps, met
Top setup / hold                            +60.7 / +7.3    +100.5 / +0.4   setup at least +45.7 ps, met
Flat setup / hold, fast corner              +43.6 / +8.4    +200.8 / +2.6   (1)
Static drop, slice and top                  0.49%, 1.27%    0.49%, 1.27%    no rise, met
SLVT cells in the final layout              2.9%, 2.2%      5.0%, 5.3%      at most one point more, missed
Slice utilization at placement              52.9%           49.3%           as at 1.0, missed (listed)
Throughput, cycles a vector                 128.00          128.00          128, met
Top port skew                               within 50 ps    52.5 ps         at most 50 ps, failed
==========================================  ==============  ==============  ==============================

(1) ``make cell-classes`` and ``make flat-timing`` on the working build of the same commit, whose DEF and GDS of
all four databases are byte for byte those of the release run (below); flat setup is the worst over both corners.
(2) ``scripts/power_baseline.py`` on the sign-off folders, by the structure of the final netlist.

The top's coverage (99.8% lines, 98.8% branches) and mutants (93.3% of all, 85% of control) are those of 1.0.

Power by class
--------------

``scripts/power_baseline.py`` on the release runs' sign-off folders of the slice (mW on the workload, leakage
in each class)::

  class              1.0 cells  1.0 mW   1.1 cells  1.1 mW
  memories                   2  14.650           2  14.652
  registers              4,033   3.914       4,033   2.261
  clock tree               148   1.603         487   1.289
  combinational              -   0.785           -   0.767
  hold buffers             794   0.037         798   0.030
  total                          20.990              18.999

The registers save 1.65 mW and the clock tree 0.31 mW. The tree has 339 more cells, but 307 stand behind the
gates and draw 0.012 mW; the free tree draws 1.228 mW against 1.599 at 1.0. The top's 171.08 mW counts each
slice at 19.00 mW and the spine at 19.08 mW against 19.99 mW at 1.0.

Clock gates
-----------

``scripts/power_baseline.py --gates-only`` on the release run's slice (enable: the share of the workload's time
that the gate's enable is high, weighted by flip-flops)::

  unit                gates  flops   enable  gates mW   tree mW
  u_energy               38   1126   0.0040    0.0252    0.0062
  u_history              42   1176   0.0022    0.0088    0.0053
  u_mac_lanes             2     56   0.2990    0.0102    0.0000
  u_regs                  7    155   0.0085    0.0050    0.0003
  all                    89   2513   0.0100    0.0491    0.0118

The history's own gate clocks 36 gates of synthesis with 1,032 flip-flops behind it. The spine's gates, from the
working build's top of the same layout: u_ingest 17 gates over 1,634 flip-flops (the RTL's 12 of 128 each), enable
0.0012; u_cap_control 30 over 579, 0.0027; u_axi_slave 4 over 61, 0.0361; u_sequencer 1 over 9, 0.0023. The
clock report puts the gates 24.5 to 72.2 ps ahead of their registers at the slow corner in the slice, and the
enables' worst setup slack at +197.5 ps (working build, before the last changes of the top's routing).

Hold buffers
------------

``make cell-classes`` on the working build's final top, at the fast corner::

  cells: launch to capture      buffers   area um2    at SI  least slack   surplus   most without
  cells: clk to clk                 480      38.78      167         12.8       468           50.7
  cells: clk to axi_aclk             89       7.54        0         20.5        88           18.0
  cells: axi_aclk to clk            128      10.44        0         20.1       128           31.9
  cells: port paths                 590      51.12        0         13.1       533           36.1

"Surplus" counts the buffers whose worst early path would still meet hold without them, by their own delay; it
is an estimate that leaves out the load that a removed buffer takes with it. By it, most buffers are not needed at
the sign-off's zero, since the flow keeps a 10 ps margin. The slice keeps 798 hold buffers: 522 clk to clk, 268
on port paths and 8 on scan inputs.

Determinism
-----------

The release run's DEF and GDS of all four databases equal, byte for byte, those of the working build of the same
commit (sha256, first 16 digits)::

  exc_slice/final/exc_slice.def  0276f30ce281bcca    exc_slice/final/exc_slice.gds  be3ed1068ae74cf1
  exc_top/final/exc_top.def      b983007e24308968    exc_top/final/exc_top.gds      a0a58d64584326b9
  eco_slice/final/exc_slice.def  98623c33a243b9c5    eco_slice/final/exc_slice.gds  22610d1a070fbf6c
  eco_top/final/exc_top.def      b983007e24308968    eco_top/final/exc_top.gds      3e9b3ed71f307b51

Checks seen failing on bad input
--------------------------------

* The clock report's gate item, on the slice with the clock cut to 380 ps: "clock: MISS a clock gate's enable
  misses setup by 422.5 ps at slow", and FAIL.
* ``scripts/eco_patch.py`` on an ECO netlist with one register moved from one gate to another: "error: ECO clock
  gate clockgate$_2 clocks no set of registers that a frozen gate clocks", exit 1.
* ``make eco-patch-equiv`` on the patch that paired gates by name: NOT-EQUIVALENT, as above.

Not run or open
---------------

* The top's two failures above. The ECO top's run failed the same two checks, with frozen open on its tool row.
  The run then stopped in the own checks after 7,076 s: the four-state run, the clock reports (transfer within
  bound) and flat timing at both corners and modes passed, but ``check-placed`` failed on the placed top with
  "chain 3 forks or stops after 761 flip-flops", most likely at a clock inverter that placement repair put on the
  chain, which the check's tracer does not pass (the scan order got that fix in commit e027e43). The
  scan flush, the drop sum and the hand-off did not run. CI (``.ci/run``) passed on fec8992 in 910 s.
* The four-state run and the scan flush passed on an earlier 1.1 layout, before the top's pins were held and its
  routed hold changed; they were not run on fec8992's layout.
* The slice's 8 hold buffers on scan inputs against at most 5, the transfer's hold buffers not all shown needed,
  the SLVT share, and the slice's utilization in the held outline are listed in ``signoff/pending`` with their
  causes and attempts.
* Chains are about 2.5 times their placed length in the top and up to 3.9 times in the slice after the order by
  leaf; shift runs at 100 MHz and its setup passed, but the wire was not weighed otherwise.
* The flow's extraction and the sign-off's read the transfer's paths up to 15 ps apart after a trim at 5 ps; the
  cause was not traced.
