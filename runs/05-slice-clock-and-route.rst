Flow gates, and the slice's clock tree and routing
==================================================

This run added the gates that stop the layout flow on a broken input, and took ``exc_slice`` from its placement
through the clock tree, routing, fill, the final database and GDS to the views that the top reads. It decided how
the memories are clocked, which constraints the layout steps time, how the ports are buffered and how the pins are
kept open for the top's router.

Flow gates
----------

Four procedures in ``flow/lib/gates.tcl`` stop a layout script with a message that names the gate. The floorplan and
placement scripts of both levels call them, and the later stages call the constraint and supply gates again.

=====================  ==============================================================================  ======================================
Gate                   Stops the flow on                                                               Called in
=====================  ==============================================================================  ======================================
``read_constraints``   an object of the SDC that the design lacks ("not found" or unmatched names      every stage that reads an SDC
                       while the SDC is read)
``check_constraints``  any gap that check_setup finds: unconstrained endpoints, ports without          floorplan after the SDC, placement
                       delays, unclocked registers, loops                                              after the scan stitch, clock tree
``check_macros``       a macro outside the die, off the manufacturing grid, with signal pins off the   floorplan after the grid (the top after
                       tracks of their layer, overlapping another macro or a fence of another group,   its fences), end of placement
                       or turned from the floorplan's orientation
``check_supplies``     a supply pin off VDD or VSS after global_connect, and either net failing        floorplan, end of placement, clock
                       check_power_grid                                                                tree, after fill
=====================  ==============================================================================  ======================================

The manufacturing grid of ASAP7 is 1 nm, the unit of the database, so no move of a macro can leave it. The track
test is the one that a move by 1 nm fails: the memories' M4 pins and the slices' M5 pins lie on their tracks only
where the floorplan put them.

``make check-gates`` plants one fault at a time in the placed slice and passes only if the gate refuses it (3 s):

=======================  =====================================================  =====================================================================
Case                     Planted fault                                          Refusal
=======================  =====================================================  =====================================================================
``misspelled_port``      ``create_clock`` on port ``clock``                     ``names 2 objects that the design lacks, first: [WARNING STA-0366]
                                                                                port 'clock' not found``
``missing_input_delay``  the ``set_input_delay -max`` line removed              ``check_setup finds gaps, first: Warning: There are 148 input ports
                                                                                missing set_input_delay.``
``layout``               history memory moved up by 1 nm                        ``has 267 pins off their tracks, first rd_out[0]``
``layout``               history memory at x = -1 um                            ``lies outside the die``
``layout``               history memory in R0                                   ``is R0, the floorplan has MY``
``layout``               steering memory stacked on the history memory          ``overlaps u_steer_ram.u_macro``
``layout``               a flip-flop's VDD left open, then tied to VSS          ``1 supply pins off VDD and VSS, first am_cap\[0\]$_DFF_P_/VDD``
``layout``               a lone M7 shape on VSS                                 ``VSS fails check_power_grid``
=======================  =====================================================  =====================================================================

The gates also caught two faults of the flow itself. Called at the start of placement, the constraint gate stopped
on 4,033 unconstrained endpoints, the scan inputs that the stitch connects later, so it now runs after the stitch.
The macro gate stopped the top's floorplan on 139 pins of each cap bank off the M4 tracks, because the banks were
centred on the slices' height. They now stand on the 48 nm step of the M4 tracks. The timer's note on tied pins
(STA-3793), which comes with check_setup at the top, is printed and passes.

Placement writes ``3_place.v`` beside its database, without taps. ``make equiv-slice-placed`` proves it equal to the
RTL with the scan chains in, ``scan_en`` held at 0 and ``scan_out`` taken off both sides (21 s)::

  equiv: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with
  registers free (not paired one to one), assuming inputs held at constants: scan_en=0

Clock tree
----------

``flow/exc_slice/clock.tcl`` builds the tree from the placed slice with both the slow and the fast corner loaded:

* Clock wires are estimated as M5, where the tree runs, rather than by the platform's mean of all layers.
* The memories' clock pins are taken off the clock before the tree is built and get a leaf buffer each afterwards,
  fed from the net of the nearest ungated leaf buffer. Left on the clock, the builder gives them a tree of their own
  ahead of the registers. Hung on a leaf net directly, the history memory's pin loaded that leaf and spread the
  registers' arrivals from 7.6 to 20.7 ps.
* Buffers are LVT (BUFx16f at the root, BUFx4 to BUFx12f below), with a skew limit of 20 ps and a sink slew of 50 ps.
* The SDC is read again with ``::clock_tree_built`` set, so the port delays count from the registers' mean arrival,
  and setup and hold are repaired at both corners with a 10 ps hold margin.

The layout steps time a copy of the functional SDC in ``build/exc_slice/cts/exc_slice.layout.sdc`` that leaves
``scan_en`` and ``test_mode`` free and drops only their setup. Hold repair then reaches the shift paths, and the
scan enable gets its buffer tree, while sign-off times ``shift`` at its own 10 ns. Timed at 1 GHz with their
setup, the scan enable's paths were 324 ps short before repair. The committed SDCs are unchanged.

Ports
-----

The first sign-off run of the routed slice failed ``electrical`` on four inputs that fed reset gates directly::

  fail port_buffers: 4 ports meet logic with no buffer or pad between: bc_close, bc_query, bc_valid, rb_valid

Placement now puts a BUFx2 behind every input that meets anything but a buffer, inverter or macro (136 of them),
and one before every output that does (none in the slice), and ``set_opt_config -keep_port_buffers 1`` keeps them
through the repairs. The buffers also lifted the placed hold slack from -10.3 to +14.4 ps.

Pins for the top
----------------

The abstract blocks every layer in use over the whole slice, its pins included, and the top's first detailed route
left 3,836 markers, nearly all shorts of its wires with the slices' obstructions at their pins. The slice's
floorplan now keeps its own wires out of a 0.6 um strip along the pins, on M4 and M6 throughout and on M5 between the
pins, and ``views.tcl`` opens the abstract over each pin in that strip: 0.06 um beside it on M5 and 0.12 um on M4 and
M6, with the obstruction left beside it spaced as plain metal (``DESIGNRULEWIDTH``) rather than as a wide shape.

Routing
-------

``flow/exc_slice/route.tcl`` routes globally on M2 to M6, repairs on the global routes, routes in detail and fills:

* The global router reports overflow only in its table, so ``route_globally`` reads the table and stops on any.
  Both global routes ended at 0, with 14.6% of the resources used.
* The detailed router closed in six rounds (1,859, 396, 148, 43, 21 and 0 violations in the first run), and a
  fresh check of the router finds 0 markers, check_wiring 0 faults and check_antennas 0.
* Fillers of each threshold voltage fill every gap (116,137 cells), since the filler placement matches the implant
  of the neighbours, and the taps stay.

``final.tcl`` writes ``build/exc_slice/final/exc_slice.def``, ``.odb`` and ``.v`` (without taps and fillers), then
extracts once with the platform's rules and writes ``exc_slice_slow.spef``, ``_typ`` and ``_fast`` from that one
extraction, since the kit has one set of rules. ``flow/lib/stream_gds.py`` streams the DEF in KLayout with the
platform's layer map and all LEFs by their full path, replaces each cell by its layout from the three cell GDS
files and keeps the cells as instances. The fakeram macros have no GDS in the kit and stay empty cells.

``views.tcl`` writes the Liberty of each corner in a session of its own, from the final database and that corner's
SPEF, and from a copy of the functional SDC without ``set_driving_cell``. The slow session also writes the LEF.

Results
-------

Insertion delay is the clock's arrival at the flip-flops, midway between early and late, after extraction:

==========  =======================  ==========  ======
Corner      Flip-flops (ps)          Mean (ps)   Spread
==========  =======================  ==========  ======
slow        176.2 to 183.8           180.3       7.6
fast        102.3 to 110.8           107.3       8.5
==========  =======================  ==========  ======

=============================  ===============  ===============  ===============  ===============
Stage (wires)                  Setup slow (ps)  Hold slow (ps)   Setup fast (ps)  Hold fast (ps)
=============================  ===============  ===============  ===============  ===============
Placement (ideal clock)        +43.7            +14.4            \-               \-
Clock tree (estimate)          +5.6             +27.4            +348.3           +10.1
Global route                   +38.4            +30.2            +362.4           +11.1
Final (extracted)              +43.6            +19.2            +367.5           +4.4
=============================  ===============  ===============  ===============  ===============

TNS is 0 at every stage. The worst hold at the end is the input ``bc_prb_first`` into ``prb_first_q``, against a
minimum input delay of 0. The tree has 145 buffers, and repair added 641 hold buffers at the tree and 154 at the
global route. The cell area is 5,227 um2 (54% of the core with taps and memories), against 5,121 um2 placed.

The sign-off run on the routed slice (``--only slack,electrical,clocks,placement,routing,antenna``) passed every
check that it ran, and antenna is N/A, since ASAP7 has no antenna rules::

  PASS  clocks       10 of 10 items passed, 470 s
  figures: ... setup_slack_ns=0.050704 hold_slack_ns=0.003749
  SIGNOFF PARTIAL exc_slice (not signed off): 5 passed; not applicable: antenna

The 3.7 ps of hold are the input path above. Flat timing reads 4 to 6 ps less hold inside a block than the block
alone, but in the top that path starts at the column register instead of the port.

Make targets and run times on 8 threads:

===============  ========================================================  ====
Target           Result                                                    Time
===============  ========================================================  ====
``slice-place``  ``build/exc_slice/place/3_place.odb`` and ``.v``          15 s
``slice-cts``    ``build/exc_slice/cts/4_cts.odb``                         17 s
``slice-route``  ``build/exc_slice/route/6_final.odb``                     17 s
``slice-final``  DEF, netlist and SPEF in ``build/exc_slice/final``        5 s
``slice-gds``    ``build/exc_slice/final/exc_slice.gds``                   10 s
``slice-views``  LEF and three Liberty files in ``build/exc_slice/views``  12 s
===============  ========================================================  ====

Not checked
-----------

The rule deck, LVS, power, IR drop and flat timing across both levels were not run here. The memories' timing is
typical only and carries the constraints' 10% derate. All three SPEF files hold one extraction. The scan chains are
held off in the equivalence check and were not flushed. The slice's own wires were not checked against the strip
beyond what its router keeps to.
