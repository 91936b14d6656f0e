Power baseline of release 1.0
=============================

This record measures where the power of release 1.0 goes, as the baseline for two recovery steps: clock gating
of the registers that load through an enable, and removal of surplus hold buffers. Every figure comes from the
release run (record 14): ``make -j 2 signoff SIGNOFF_CORES=7 THREADS=7`` from an empty build folder in a fresh
clone of commit 072a7f8, read from that run's build (its sign-off folders signoff/exc_slice and signoff/exc_top,
the synthesized netlists and the final netlists). Nothing was rebuilt. The figures were made by
``scripts/power_baseline.py`` on that build::

  python3 scripts/power_baseline.py BUILD/signoff/exc_slice
  python3 scripts/power_baseline.py BUILD/signoff/exc_top --slice BUILD/signoff/exc_slice

The script sorts the sign-off power run's instances (power/instances.tsv, the workload at TT) into classes. The
clock tree is traced back from every clock pin through buffers, inverters and clock gates to the clock ports.
Registers are the cells that Liberty gives a flip-flop or latch. Hold buffers are the cells named ``hold*``.
Memories are the macros, to which the script adds the power that the level's limits file gives under
``power.macro_mw`` (9.0 mW in the slice, 8.0 mW at the top), as the sign-off does. The top's instances.tsv lists
its eight slices at 0 W, and the sign-off counts each at the power of the slice's own run, so the top's rows
alone are the spine.

Power by class
--------------

Each class includes its own leakage. Every figure matches report.json to within 0.00001 mW at both levels::

  power: exc_slice: against report.json
  power:   power_mw                 report   20.9897  here   20.9897  difference -0.00000
  power:   clock_power_mw           report    1.6028  here    1.6028  difference +0.00000
  power:   combinational_power_mw   report    0.8225  here    0.8225  difference -0.00000
  power: exc_top: 8 slices stand in instances.tsv at 0.000 mW, so each counts at its own run's 20.990 mW
  power:   power_mw                 report  187.9086  here  187.9086  difference +0.00000

========================  =============  ===========  ============  =================
Class (mW)                Slice          Spine        8 slices      Top with slices
========================  =============  ===========  ============  =================
Memories                  14.650         13.643       117.201       130.844
Registers                 3.914          3.352        31.314        34.666
Clock tree                1.603          2.188        12.823        15.011
Combinational             0.785          0.774        6.281         7.055
Hold buffers              0.037          0.033        0.299         0.332
Total                     20.990         19.991       167.918       187.909
Leakage (in the above)    0.270          0.271        2.162         2.433
========================  =============  ===========  ============  =================

The slice's clock tree is 148 cells (145 tree buffers, the two memories' clock buffers and the history's clock
gate); the spine's is 386 (374 named as in record 12, and 12 clock gates). The spine's registers include the 8
lock-up latches. The report's combinational figure is the sum of the combinational and hold buffer rows.

Outside the memories, registers and their clock are what can be recovered. The registers draw 3.91 mW a slice, of
which 3.76 mW is internal power, mostly the clock pin's, so it is spent whether or not the register loads.

Flip-flops and their enables
----------------------------

The synthesized netlist is mapped to DFFHQN flip-flops, whose QN output is the inverse of the stored value, and
the recirculating multiplexer is merged into complex gates (the D input of ``u_history.window_lane[113]`` comes
from an AO332 whose inputs include an inverter on the flip-flop's own QN). There is no 2-to-1 cell to look for, so
the script decides it by function. For each flip-flop it takes the D cone to 10 levels, and a net is a select if
forcing it to one value makes D equal to the stored value on 1,024 random patterns of the cone's inputs. Of all
such nets it keeps the one that holds the register for the largest share of the workload's time, which is the
enable that a clock gate would use. Where synthesis put a synchronous clear ahead of the enable, no single net
holds the register, and the script takes the pair of nets (load and clear) that holds the most registers. The
enable's activity is the share of time it loads new data, from activity/activity.tcl at the net's driver pin. For
a pair it assumes that the two nets are independent.

Slice, by cell: DFFHQNx1 3,955 (59 L, 3,896 R), DFFHQNx2 73, DFFHQNx3 5, 4,033 in all. The structural check agrees
with synthesis's own names, which mark 2,539 enabled flip-flops::

  power: exc_slice: flip-flops by synthesis kind, and how many load through an enable here
  power:   _DFFE_PP_          1282   1271
  power:   _DFF_P_            1421      0
  power:   _SDFFE_PP0P_       1199   1198
  power:   _SDFFE_PP1P_         58     58
  power:   _SDFF_PP0_           73      0

==================  =======  ======  ========  ========  =======  ==================
Slice unit          Flops    Gated   Enabled   Ungated   Groups   Enable activity
==================  =======  ======  ========  ========  =======  ==================
u_energy            1,580    0       1,116     1,116     43       0.0092
u_history           1,198    1,032   1,197     165       19       0.0023
u_mac_lanes         882      0       56        56        1        0.2990
u_regs              158      0       158       158       10       0.0099
own registers       215      0       0         0         0        \-
All                 4,033    1,032   2,527     1,495     72       0.0124
==================  =======  ======  ========  ========  =======  ==================

Gated flip-flops are behind the history's clock gate already, and ungated enabled ones take the clock every
cycle. The activity is the mean over the unit's enabled flip-flops. The enabled flip-flops draw 1.796 mW of the
slice's 3.914 mW of registers, 1.789 mW of it in the 1,495 ungated ones.

Spine, by cell: DFFHQNx1 4,174, DFFHQNx2 9, DFFHQNx3 1, 4,184 in all, of which 977 load through an enable:

==================  =======  ======  ========  =======  ==================
Spine unit          Flops    Gated   Enabled   Groups   Enable activity
==================  =======  ======  ========  =======  ==================
u_ingest            1,878    1,536   129       14       0.0100
u_cap_control       683      0       636       48       0.0107
u_axi_slave         151      0       141       11       0.0814
u_sequencer         145      0       17        4        0.0718
u_reg_master        128      0       54        6        0.2275
Other 19 units      1,199    0       0         0        \-
All                 4,184    1,536   977       82       0.0338
==================  =======  ======  ========  =======  ==================

The spine's enabled flip-flops draw 1.109 mW of its 3.348 mW of registers, all of them ungated.

Group sizes, with the share of time the groups load::

  power: exc_slice: groups by size
  power:   size      groups   flops  activity
  power:   1              8       8    0.0023
  power:   2-3            4      10    0.0243
  power:   4-7            3      20    0.0029
  power:   8-15          11     132    0.0065
  power:   16-31         18     432    0.0064
  power:   32+           28    1925    0.0142
  power:   groups of at least  4 bits hold 2509 enabled flip-flops (99.3%)
  power:   groups of at least  8 bits hold 2489 enabled flip-flops (98.5%)
  power:   groups of at least 16 bits hold 2357 enabled flip-flops (93.3%)

  power: exc_top: groups by size
  power:   1             15      15    0.0921
  power:   2-3           16      39    0.0845
  power:   4-7           11      66    0.0640
  power:   8-15          21     252    0.0291
  power:   16-31         11     202    0.0616
  power:   32+            8     403    0.0109
  power:   groups of at least  4 bits hold 923 enabled flip-flops (94.5%)
  power:   groups of at least  8 bits hold 857 enabled flip-flops (87.7%)
  power:   groups of at least 16 bits hold 605 enabled flip-flops (61.9%)

Hold buffers by class
---------------------

The script traces each hold buffer forward and back through the logic to its registers and ports in the final
netlist. A buffer whose fanout reaches an SI pin is on a scan input, one that reaches a port is on a port path,
and the rest are sorted by the clocks of the registers at both ends. This is a structural count, so it differs a
little from record 12's count by the worst early path (``make cell-classes``, also shown).

========================  =====  ======  ============================
Hold buffers              Slice  Spine   Spine, record 12 (by path)
========================  =====  ======  ============================
On scan inputs            59     2,181   2,179
On port paths             266    1,166   1,124
Between clk and axi_aclk  \-     441     446
Other, clk to clk         469    814     842
Other kinds               \-     \-      11
Total                     794    4,602   4,602
Power (mW)                0.037  0.033   \-
========================  =====  ======  ============================

Record 12's column takes its table apart: 2,136 clk to clk and 43 ``axi_aclk`` to clk buffers at SI, 489 between
the clocks less those 43, and 2,978 clk to clk less its 2,136. The 11 left are the kinds that its excerpt does not
list.

cell_classes.tcl was left as it is, because it reads only the top's database.

What the figures suggest
------------------------

Clock gating should take groups of at least 8 bits. Those hold 98.5% of the slice's enabled flip-flops and 87.7%
of the spine's, and the groups below 8 bits are too few to pay for a gate and its skew each. The enables load
new data in about 1% of cycles in the slice (0.2% in the history, 0.9% in the energy unit) and 3.4% in the spine,
so the gated registers would lose nearly all of their clock pin power. The ungated enabled flip-flops draw 1.79
mW a slice and 1.11 mW in the spine, 15.4 mW across the top with its slices, which is about the most that gating
can recover before the cost of the gates and the tree's changes. The 56 flip-flops of ``u_mac_lanes`` load in
30% of cycles and gain the least. A minimum of 16 bits would leave out 6.7% of the slice's enabled flip-flops but
38.1% of the spine's.

The hold buffers draw only 0.037 mW a slice and 0.033 mW in the spine (0.33 mW at the top in all), so removing
them is a gain in area and in routing, not in power. Of the spine's 4,602, the 2,181 on scan inputs would go with
ordering the chains by clock leaf, and the 441 between the two clocks are where record 12 found slack to spare
after the last balance of the ``axi_aclk`` root.

Not checked
-----------

* 12 of the slice's and 18 of the spine's flip-flops that synthesis named as enabled hold through no select of one
  or two nets within 10 levels, such as ``u_energy.report_energy[10]`` and ``u_axi_slave.req``. They are counted as
  not enabled. 8 of the spine's ``_SDFF_PP0_`` flip-flops hold through a pair of nets and are counted as enabled.
* The select is found on random patterns and is not proved. The grouping by pairs (9 groups in the slice, 34 in the
  spine) depends on the patterns and on how a pair is chosen. A run on 512 patterns gave the slice 70 groups and
  99.5%, 98.9% and 93.0% in groups of at least 4, 8 and 16 bits. An earlier version that chose each pair by its
  idle share alone split the history's registers into 135 groups and gave 94.0%, 92.7% and 86.5%.
* A pair's activity assumes that its two nets are independent, and the activity comes from a run without cell
  delays (the sign-off's own note), so glitches are left out.
* The power that gating saves was not estimated with the gates in place, and no gated netlist was built.
