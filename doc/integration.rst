Chamaeleon-EXC integration notes
================================

Chamaeleon-EXC sits in the strip between the downlink beamformer to the north and the uplink combiner to the
south, which take no pins from it. The weights, the slot strobe, the caps and ``clk`` enter on the west edge,
and AXI4-Lite with ``axi_aclk`` on the east edge. This page lists what the chip must provide at those pins.

Clocks
------

==================  ==============================================================================
Item                Requirement
==================  ==============================================================================
``clk``             1.0 GHz
``axi_aclk``        ``clk`` divided by two, rising with a rising ``clk`` edge
Pin-to-pin skew     The two clock pins must be reached within 50 ps of each other at every corner.
Scan shift          both clocks at 100 MHz or slower, ``test_mode`` and ``scan_en`` high
==================  ==============================================================================

The block's constraints add the 50 ps to the setup and hold uncertainty of every path between the two clocks, so
a chip that keeps the skew within it needs no further margin for the transfer between them. Inside the block the
``clk`` registers are reached about 432 ps after the pin at the slow corner and 266 ps at the fast one, and the
``axi_aclk`` registers about 402 ps and 234 ps (runs/, record 12); port delays count from those mean arrivals.

Resets
------

``rst_n`` must stay low for at least 4 ``clk`` cycles and ``axi_aresetn`` for at least 2 ``axi_aclk`` cycles.
Both are synchronous to their clocks and may be asserted in any order. After ``rst_n`` rises the block clears its
memories for 272 cycles, and its ports stay closed until then.

=================  ==========================================================================================
Reset              Effect alone
=================  ==========================================================================================
``rst_n``          drops vectors and unsent caps, returns the registers, bins, window sums, cap factors and,
                   in the ECO design, the gain table to their reset values, keeps the steering tables, and
                   ends a register access that the core has taken with ``SLVERR``
``axi_aresetn``    ends every AXI4-Lite transaction without a response; weights, strobes and caps go on
=================  ==========================================================================================

The interface page, section Clocks and resets, gives every case.

Port timing
-----------

============================================  ===============  ===============  ===============
Ports                                         Clock            Input delay      Output delay
============================================  ===============  ===============  ===============
``wgt_*``, ``slot_strobe``, ``cap_*``,        ``clk``          450 ps           500 ps
``rst_n``, ``scan_*``, ``test_mode``
``s_axi_*``, ``axi_aresetn``                  ``axi_aclk``     800 ps           800 ps
every port in scan shift                      both             3.0 ns           3.0 ns
============================================  ===============  ===============  ===============

Delays count from the mean arrival of the clock at the block's registers. Inputs are driven by a BUFx2 and
outputs load 5 fF.

Power
-----

The block takes VDD and VSS from the chip's bump array, through M9 straps that are its supply pins. The array must
lie over the block as follows, with coordinates from the lower-left corner of the die.

=======================  ==========================================================================
Item                     Requirement
=======================  ==========================================================================
Pitch                    50 um in x and in y for each rail
Arrangement              checkerboard: the two rails are 25 um apart in x and in y
Pad                      16 um
First VSS bump           centre at (12.5, 17.5) um
First VDD bump           centre at (37.5, 42.5) um
Bumps on the block       every bump whose pad lies wholly on the die: 40 VSS and 36 VDD on the
                         released design's 483.840 x 201.420 um die, 39 VSS and 39 VDD on the
                         derivative's 662.256 x 152.820 um die
=======================  ==========================================================================

Under each bump column the top draws three M9 straps of that bump's rail, 1.8 um wide at a 5.6 um step, so each
pad lands on all three. A chip that moves the array must move the straps with it (the bump settings of the top's
flow) and repeat the top's sign-off.

The static drop limit of 3% of the supply is shared between the levels, because their drops add: 0.75% in each
slice, measured with the slice fed at its M6 pins, and 2.25% in the top, measured from the bumps above with every
slice drawing the power of its own sign-off run and each cap bank its Liberty power plus 4 mW.

The slice's 0.49% and the top's 1.27% (VDD) and 0.94% (VSS) add up to 1.77% in the closing sign-off runs
(runs/, record 12).

Direction slice
---------------

The top is delivered with its eight slices in place, so a chip takes the top's views. The slice's own views
(abstract, Liberty at each corner) come with it for the top's timing and for a chip that places the top as a
hierarchy.

=======================  ==========================================================================
Item                     Value
=======================  ==========================================================================
Outline                  106.704 x 90.720 um, the history memory along the west edge
Pins                     every signal pin on M5 at the south edge, on a 0.048 um step, between the
                         two memories' channels
Pin order, west to east  reset and broadcast (``rst_n``, ``bc_*``), ``clk``, register bus (``rb_*``),
                         reports (``am_*``, ``slice_id``), test (``scan_en``, ``test_mode``,
                         ``scan_in``, ``scan_out``)
Keep-out                 a strip along the south edge kept free of the slice's own M4 to M6 wires
                         beside each pin, so the top's vias can reach the pins; the top keeps a row
                         clear above and below each slice and 2.16 um channels between slices
Orientations             R0 north of the band and MX south of it, so both rows face the band with
                         the same pin order
Supplies                 VDD and VSS on the slice's M6 straps, joined by the top's M7 straps
=======================  ==========================================================================

Port budgets are the slice's share of each path between a column register of the top and the slice's own port
register, and they hold in both orientations, because the slice's port registers sit at its south edge in either.

======================  ===========  ============  ============  ======================================
Mode                    Input delay  Output delay  Driver, load  Ports
======================  ===========  ============  ============  ======================================
``func``                0 to 0.5 ns  0 to 0.5 ns   BUFx2, 5 fF   every port but ``clk``
``shift``               0 to 3.0 ns  0 to 3.0 ns   BUFx2, 5 fF   every port but ``clk``
======================  ===========  ============  ============  ======================================

Registers
---------

The AXI4-Lite address map and every register are given on the interface page, sections AXI4-Lite slave, Spine
registers and Slice registers. The ECO design adds the element-pattern gain table at the slice word addresses
0x140 to 0x14F (section Element-pattern gain), which the frozen design reads as 0.

Databases
---------

``make handoff`` writes one folder for each database under build/handoff, each with a manifest of sizes and
hashes and the commit it was built from.

===================  ============================================  ==============================================
Folder               Database                                      Take it for
===================  ============================================  ==============================================
exc_top              the frozen top with eight frozen slices       a chip without the element-pattern correction
exc_top_eco          the top with the ECO slice in all eight       a chip with the element-pattern correction
                     positions, wiring of the frozen top
exc_slice            the frozen slice                              timing and abstract of the frozen top's slices
exc_slice_eco        the ECO slice                                 timing and abstract of the ECO top's slices
exc_top_strip        the derivative's top, and in                  a chip whose floorplan gives the block the
                     exc_top_strip_eco with the derivative's ECO   4.5:1 strip
                     slice
exc_slice_strip      the derivative's slice, and in                timing and abstract of the derivative's slices
                     exc_slice_strip_eco its ECO slice
===================  ============================================  ==============================================

Each folder holds the GDS, the netlist, SPEF at the slow, typical and fast corners (one set of RC rules serves all
three, so the files are equal) and the SDC of each mode; the slice folders also hold the LEF abstract and the
Liberty at each corner. The frozen and the ECO top have the same outline, pins and pin order. The derivative's top
has the released design's pins in the same order on the same edges, each 24.384 um lower with the band (the four
unused address bits at the east edge's foot keep their place); its outline and bumps are given above.

