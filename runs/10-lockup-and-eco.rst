Lock-up latches and the timing ECO
==================================

The top's four scan chains each pass from ``clk`` to ``axi_aclk`` and back in the east tail. This run put a
lock-up latch at every such change of clock, took the top through the layout again, and added a scripted timing
ECO that either level can run on its final database.

Lock-up latches
---------------

``flow/exc_top/place.tcl`` orders the spine's ``clk`` flip-flops out to the east, the 151 ``axi_aclk``
flip-flops of ``u_axi_slave`` at the turn, and the ``clk`` flip-flops back. It deals them to the chains in turn
and then runs each chain through slices 0 to 7. While it joins a chain, it follows each flip-flop's clock pin back
to its port. Where the port changes, a ``DLLx1_ASAP7_75t_R`` goes between the last flip-flop of the old clock and
the first of the new one. The latch takes its clock pin from the launching flip-flop's own clock net, before the
trees are built, so the tree builder puts it on the same leaf. The latch is transparent while its clock is low, so
the capturing flip-flop sees the new bit half a period after the launching edge.

Every chain changes clock exactly twice. The last spine flip-flop of every chain runs on ``clk``, so no chain
enters the slices from ``axi_aclk``, and the slices need no latch. That gives 8 latches, all in the tail at
x = 477 um:

===================  =====  =============================  ============  ===============
Latch                Chain  After                          Clock         Location (um)
===================  =====  =============================  ============  ===============
``scan_lockup_0_0``  0      ``u_reg_master.rb_data[1]``    ``clk``       (476.87, 75.87)
``scan_lockup_0_1``  0      ``u_axi_slave.req_wdata[4]``   ``axi_aclk``  (477.36, 94.77)
``scan_lockup_1_0``  1      ``u_reg_master.rb_data[0]``    ``clk``       (477.95, 76.41)
``scan_lockup_1_1``  1      ``u_axi_slave.req_wdata[21]``  ``axi_aclk``  (477.58, 92.07)
``scan_lockup_2_0``  2      ``u_reg_master.state[2]``      ``clk``       (476.87, 95.04)
``scan_lockup_2_1``  2      ``u_axi_slave.req_wdata[23]``  ``axi_aclk``  (477.52, 95.31)
``scan_lockup_3_0``  3      ``u_reg_master.state[1]``      ``clk``       (476.98, 89.64)
``scan_lockup_3_1``  3      ``u_axi_slave.req_wdata[7]``   ``axi_aclk``  (477.31, 95.85)
===================  =====  =============================  ============  ===============

After the trees, the ``clk`` latches sit on ``clknet_leaf_147_clk`` and the ``axi_aclk`` latches on
``clknet_leaf_0_axi_aclk``. The latches are listed under ``[[allow]]`` in ``signoff/exc_top.toml`` as
``scan_lockup_*``.

Shift
~~~~~

The chain tracer (``scripts/sim/scan_chains.py``) passes a latch from ``D`` to ``Q`` without counting a shift
cycle, and reports the latches of each chain. ``scripts/sim/scan_shift.sh top`` measures each chain's length in
simulation, independently of the trace, and compares the two:

=====  ============  =======  =============  ======
Chain  Traced        Latches  Shifted         Result
=====  ============  =======  =============  ======
0      9110          2        9110           PASS
1      9110          2        9110           PASS
2      9110          2        9110           PASS
3      9118          2        9118           PASS
=====  ============  =======  =============  ======

To see that the simulation tells the difference, the same bench was run once with each latch counted as a cycle.
It failed on every chain (``chain 0: length 9110, predicted 9112``). The simulation runs the placed netlist
without delays, so it shows the order of the latch's phases, not their timing.

Timing and sign-off
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/exc_top.toml --only slack,clocks,electrical,structure`` on the new top gives:

==========  ======  ====================================================================
Check       Result  Notes
==========  ======  ====================================================================
slack       PASS    36 of 36, setup 93.3 ps and hold 8.9 ps over both modes and corners
clocks      PASS    16 of 16
electrical  PASS    13 of 13
structure   FAIL    3 of 7, the latch item passes with 8 listed
==========  ======  ====================================================================

The structure check had not been run on the top before. Its four failing items are not caused by the latches: 47
combinational loops, 47 nets with several drivers (``cap_data[*]`` and others), the constant outputs
``s_axi_bresp[0]`` and ``s_axi_rresp[0]``, and the unread inputs ``s_axi_araddr[1:0]`` and
``s_axi_awaddr[1:0]``. Each still needs an entry with a reason, or a change in the design.

The latches move the shift mode's hold at the change of clock by half a period (the shift clocks run at 10 ns).
On the previous routed top, the worst scan input behind the other clock had 54.6 ps at the fast corner. Now each
capturing flip-flop holds for about 4.95 ns, and the hold that remains is between a flip-flop and the latch of its
own clock:

======  ============================  ===========================  ======================
Corner  Before, worst ``SI`` across   After, latch to ``SI`` (ps)  After, into latch (ps)
        the clocks (ps)
======  ============================  ===========================  ======================
slow    170.3                         4,955.6                      78.7
fast    54.6                          4,951.5                      33.1
======  ============================  ===========================  ======================

The same paths exist in the ``func`` mode, where the latch's setup from the ``clk`` side has 340 ps at the slow
corner and hold into the latch is the same as in shift.

Timing ECO
----------

``flow/exc_slice/eco.tcl`` and ``flow/exc_top/eco.tcl`` repair the last setup and hold misses on a routed
database. Both are outside the default chain, since both levels route clean. You run them with:

==============  =======================================  ======================================
Target          Reads                                    Writes
==============  =======================================  ======================================
``slice-eco``   ``build/exc_slice/final``                ``build/exc_slice/eco``
``top-eco``     ``build/exc_top/final``                  ``build/exc_top/eco``
==============  =======================================  ======================================

``SLICE_ECO_FROM``, ``SLICE_ECO``, ``SLICE_ECO_SDC`` and their ``TOP_`` twins point a run at another database,
output folder or SDC. The database comes with the SPEF of each corner that the final stage wrote beside it.

The script times both corners on the SPEF. If nothing fails, it says so and stops, and the output folder gets
its log and nothing else. Otherwise it removes the fill, starts an incremental global route and runs
``repair_timing`` for setup and hold at both corners. It then locks every cell that kept its master, legalizes the
rest, and unlocks them. The wires of every net whose pins changed or moved are destroyed, and the router takes
them again: the incremental global route is closed and the whole block is routed in detail. The run stops on any
router marker, antenna fault or open, and fills, connects the supplies and checks the macros and supplies as the
flow does. It writes the database, DEF and netlist, extracts, writes one SPEF a corner and times both corners
again. If anything still fails, the run ends with an error, and the layout stays in the output folder for you to
read.

On the routed top and slice, both targets report that nothing fails, and write no layout:

=====  ======  ================  ===============
Level  Corner  Worst setup (ps)  Worst hold (ps)
=====  ======  ================  ===============
slice  slow    43.6              19.2
slice  fast    367.5             4.4
top    slow    70.2              7.7
top    fast    299.0             6.8
=====  ======  ================  ===============

Planted violation
~~~~~~~~~~~~~~~~~

To see the ECO work, the top's final database and SPEF were copied to a scratch folder, and the layout SDC was
tightened to a ``clk`` period of 900 ps and an ``axi_aclk`` period of 1,800 ps. With that SDC the routed top
misses setup by 29.8 ps on 33 endpoints (TNS -479.6 ps), the worst at ``u_argmax_column_0.out_energy[3]``. One
round of the ECO took 23 s:

======  ==================  ===================  ==================  ===================
Corner  Setup before (ps)   Setup after (ps)     Hold before (ps)    Hold after (ps)
======  ==================  ===================  ==================  ===================
slow    -29.8               +1.3                 7.7                 20.6
fast    199.0               199.0                6.8                 6.9
======  ==================  ===================  ==================  ===================

Setup repair resized 6 cells, and hold repair to the 5 ps margin resized 78 and added 21 buffers. 40 nets were
routed again, the router's markers went 6, 1, 0, 0, and the gates passed.

A first try tightened ``clk`` alone to 930 ps and left ``axi_aclk`` at 2,000 ps. The two clocks then have
edges as little as 10 ps apart, and no repair can close such a path. The run shows how the script fails:

======  ==================  ===================  ==================  ===================
Corner  Setup before (ps)   Setup after (ps)     Hold before (ps)    Hold after (ps)
======  ==================  ===================  ==================  ===================
slow    -840.7              -832.2               -55.1               20.6
fast    -452.8              -452.6               -57.6               -1.2
======  ==================  ===================  ==================  ===================

It ends with ``eco: timing still fails after one round``, and ``make top-eco`` exits with an error. Note that hold
at the fast corner missed by 1.2 ps on ``u_axi_slave.r_error`` after the new extraction, although the repair aimed
for 5 ps.

What was not checked
~~~~~~~~~~~~~~~~~~~~

The ECO repairs the ``func`` mode only, as the layout stages do. A patched slice needs its views written again
before the top can use it, and no target does that yet. The patched top was not run through the sign-off, and the
slice's ECO has only been run on a database that meets timing.

The placement check's chain walk (``scripts/check_placed.tcl``) follows buffers and inverters but not a latch, so
``make check-placed`` now fails the top's ``scan_chains`` item at the first latch (``chain 0 forks or stops after
504 flip-flops``). With the walk taken from a latch's ``D`` to its ``Q``, the item passes with 4 chains of 1046
flip-flops and none left off.
