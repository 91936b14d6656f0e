Own simulations: control outputs after reset and scan shift
===========================================================

Two scripts in ``scripts/sim/`` cover what the sign-off command does not simulate. Both run in the simulator in
four states, with the kit's cell models and no timing, print their progress, and end with a PASS or FAIL line
and a matching exit code. Their output goes to ``build/sim/`` (set ``SIM_OUT`` to move it, and ``SIM_THREADS``
for the thread count, 4 by default).

=====================================  ==========================================================================
Command                                What it runs
=====================================  ==========================================================================
``scripts/sim/fourstate.sh [LEVEL]``   ``control_x_tb`` on the RTL (``rtl``), on both synthesized netlists
                                       (``synth``) and on both placed netlists (``place``); all three by default
``scripts/sim/scan_shift.sh [LEVEL]``  the chain trace and a shift through all four chains of the placed slice
                                       (``slice``) and the placed top with its slices (``top``)
=====================================  ==========================================================================

A missing netlist fails its level. The netlists are copied before the run, so a layout run may go on meanwhile.
The kit ships RVT cell models only, so the LVT and SLVT cells are run-time copies of them under their own names.

Control outputs after reset
---------------------------

The bench starts with every input and every register unknown. It then holds ``rst_n`` low for 4 ``clk`` cycles
and ``axi_aresetn`` for 2 ``axi_aclk`` cycles, the minimums of the interface, and runs about 9,900 cycles of
traffic: STATUS polls through the clear, spine and slice register accesses (a partial strobe and an address
without target among them), three closes with 14 vectors and two header errors, a held strobe, ``cap_ready``
high in three cycles of four, a core reset in mid-vector, an AXI reset during a write, both resets during a read,
and one more slot.
Idle data inputs are unknown, so only the valid signals decide.

Each ``clk`` cycle the bench checks these outputs for X or Z:

=============================================  ==================================================================
Outputs                                        Checked from
=============================================  ==================================================================
``wgt_ready``, ``cap_valid``                   the first ``clk`` edge with ``rst_n`` low
AXI4-Lite valid and ready outputs              the first ``axi_aclk`` edge with ``axi_aresetn`` low
``s_axi_bresp``, ``s_axi_rresp``               the same, while their valid is high
``rb_rvalid``, ``am_valid``, ``am_cap_valid``  the second edge at which the slice's own ``rst_n`` is low
of every slice
=============================================  ==================================================================

The steering tables have no reset, and the bench does not write them, so a run-time copy of the steering model
starts them at a fixed pattern. An unknown table would make the energies unknown, and through the dominant
direction also the slice that a cap query addresses, which a written table never does.

=====  =====================================================  ==========  =========  ============  ======
Level  Design                                                 Cycles      Checks     Result        Time
=====  =====================================================  ==========  =========  ============  ======
rtl    RTL of every module                                    9,880       98,699     PASS          1 s
synth  ``synth.v`` of the top and of the slice                9,880       98,699     PASS          5 s
place  ``3_place.v`` of the top and of the slice              9,880       98,699     PASS          8 s
=====  =====================================================  ==========  =========  ============  ======

In every level the outputs read ``x`` before the reset, and 150 beats and 1,092 caps (four closes) are taken.
Note that ``s_axi_bresp`` and ``s_axi_rresp`` stay unknown after the first reset until the first response of
each kind (284 cycles in this run), because the error flags behind them have no reset. AXI4-Lite defines them
only while ``bvalid`` or ``rvalid`` is high, so the script counts these cycles and does not fail on them.

To see the check fail, a copy of the RTL in which ``wgt_ready`` keeps its value in reset was run::

    rtl: ERROR cycle 6 (reset): wgt_ready is x
    rtl: CONTROL X FAIL: 5 errors
    FOURSTATE FAIL: 1 of the levels rtl

Scan shift
----------

``scan_chains.py`` follows each chain in the placed netlist from ``scan_in[c]`` through buffers and inverters to
a flip-flop's SI pin, on from its QN, and out at ``scan_out[c]``. At the top it enters each slice at its
``scan_in`` and continues with the slice's own trace. It fails if a net reaches no scan input or more than one,
if a chain ends at another output, or if a flip-flop of the level is on no chain. Every scan flip-flop of this
kit (SDFH) has a QN output alone, so each one inverts, and the trace predicts each chain's length and polarity.

The bench then holds ``test_mode`` and ``scan_en`` high and shifts all four chains together at 100 MHz (both
clocks at the top), with a walking one, a walking zero and 512 seeded random bits behind them. The chains start
unknown, so the first known bit at ``scan_out[c]`` gives the chain's length. It must come after exactly the
predicted number of shifts, and every bit from then on must equal the input bit of that many shifts earlier,
inverted where the trace says so.

=====  ================  =============  ===================  =============
Chain  Slice length      Slice output   Top length           Top output
=====  ================  =============  ===================  =============
0      1,008             true           9,094 (1,030 spine)  true
1      1,008             true           9,093 (1,029 spine)  inverted
2      1,008             true           9,093 (1,029 spine)  inverted
3      1,009             inverted       9,101 (1,029 spine)  inverted
=====  ================  =============  ===================  =============

Both levels pass (1 s for the slice, 5 s for the top). The top's chains run through the spine and then through
slices 0 to 7. Each polarity equals the parity of the chain's length, so no inverter lies between the cells.

To see the check fail, a copy of the slice netlist with the scan enable of one flip-flop on chain 2
(``u_energy.gain_dir[0]``) tied low was shifted::

    slice: chain 2: length 943, predicted 1008
    slice: chain 2: shift 1009 gives 1, expected 0
    SCAN SHIFT FAIL: 1 of the levels slice

Not checked
-----------

Neither script models delays, so hold on the chains and glitches at the clock gates are left to static timing.
The scan capture cycle (``scan_en`` low in ``test_mode``) is not simulated. The netlists are those of the
placement, before the clock tree and routing, and the scripts should be run again on the routed netlists.
