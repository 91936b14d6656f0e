Chamaeleon-EXC plan
===================

Chamaeleon-EXC measures the energy that a 32T32R radio radiates into each of 128 fixed directions, keeps a
six-minute history of it, and returns a power cap for every PRB of the next slot. It is built in ASAP7 and runs at
1.0 GHz at the slow corner (SS, 0.63 V, 100 C). The top ``exc_top`` holds the spine: ingest, broadcast, argmax,
cap control and registers. Eight copies of the hardened partition ``exc_slice`` (``u_slice_0`` to
``u_slice_7``) each own 16 directions. The ports and registers are given in the interface page; this page is the
specification of what lies behind them, with the floorplan and clocking.

The RTL is frozen at commit 4067502. A later RTL change needs a reason from a report, a review or a failing test,
given in its commit message.

Data flow
---------

A slot is 0.5 ms and carries up to 273 PRBs of up to 8 layers, so up to 2,184 vectors. The ingest assembles each
vector (header and 32 complex port weights) into one of two 768-bit buffers. When a buffer is full the ingest looks
up the PRB's cap factor from the previous slot in the lookup bank and forms the capped power. The broadcast
sequencer then sends the vector to all eight slices in lockstep as 128 MAC cycles: for each of the 16 local
directions, the 8 groups of 4 ports.

Each slice forms the array factor of every local direction against its steering table, squares it, and scales
it by the requested power into the direction's PRB energy and by the capped power into its slot energy. The PRB
energies add over the layers of a PRB. After every vector the slice keeps the largest cumulative PRB energy and
its direction, and it reports them when the next PRB starts or at the close. The spine compares the eight reports,
and cap control writes the PRB's dominant direction into the cap bank of the current slot.

At the slot strobe the ingest stops taking headers, the sequencer finishes the vectors of the ending slot and the
slices drain. The spine then issues the close. Each slice adds its slot energies into the current history bin,
updates its 64-bin window sums and sets each direction's cap factor from the budget compare. Cap control then walks
PRBs 0 to 272. A PRB that had vectors takes this slot's dominant direction, and a PRB without vectors keeps the
direction that the lookup bank holds. Each takes that direction's new cap factor, which cap control fetches from
its slice by a query over the broadcast. The walk writes the 273 cap words into the current bank, and the banks
then swap, so caps from slot N apply in slot N+1. The caps port sends the 273 words from the new lookup bank in
PRB order, in cycles that no lookup uses.

Arithmetic
----------

Every value is an integer. ``>>`` is a floor shift and ``sat32`` limits a sum to 2^32 - 1.

============================  ==========================================================================
Quantity                      Definition
============================  ==========================================================================
weight ``w[p]``               12-bit I and Q, two's complement, port ``p`` = 0 to 31
steering ``s[d][p]``          8-bit I and Q, two's complement, direction ``d``
array factor                  ``re = sum(wI sI + wQ sQ)``, ``im = sum(wQ sI - wI sQ)`` over 32 ports, exact
gain ``G``                    ``((re >> 10)^2 + (im >> 10)^2) >> 14``, 16 bits unsigned
requested power ``P``         16 bits from the header
cap factor ``C``              16 bits, 15 fraction bits, at most 0x8000
capped power ``Pc``           ``(P * C) >> 15``, with ``C`` of the vector's PRB from the lookup bank
layer PRB energy              ``G * P``, 32 bits
layer slot energy             ``G * Pc``, 32 bits
PRB energy ``E[d]``           ``sat32`` of the layer PRB energies of the PRB's vectors in the slot
slot energy ``S[d]``          ``sat32`` of the layer slot energies of every vector in the slot
============================  ==========================================================================

The dominant direction of a PRB is the direction with the largest ``E[d]`` over all 128, the lower direction on a
tie. PRB energies use the requested power, so a direction whose cap factor is 0 stays dominant while the beam
points at it, and keeps its cap. A PRB that appears again later in the same slot starts new PRB energies, and the
later dominant direction replaces the earlier one.

History and budget compare
--------------------------

Each slice keeps 64 bins for each of its 16 directions in the history memory, with a bin index ``b`` (0 to 63),
a count ``n`` of slots closed in the current bin, and a 38-bit window sum ``W[d]`` that always equals the sum of
the direction's 64 stored bins. At 11,250 slots a bin, the 64 bins span 6 minutes. A close does, for every local
direction:

#. ``new = sat32(bin[b][d] + S[d])``, ``W[d] = W[d] + new - bin[b][d]``, ``bin[b][d] = new``, ``S[d] = 0``.
#. ``n = n + 1``. If ``n >= SLOTS_PER_BIN`` (0 acts as 1), then ``n = 0``, ``b = (b + 1) mod 64``,
   ``W[d] = W[d] - bin[b][d]`` and ``bin[b][d] = 0``.
#. With ``M = W[d] >> 6`` (the mean bin energy) and ``B = BUDGET``, set ``C[d]``:

   ================================  ============
   Condition, first that holds       ``C[d]``
   ================================  ============
   ``M >= B``                        0x0000
   ``M >= B - (B >> 3)``             0x2000
   ``M >= B - (B >> 2)``             0x4000
   ``M >= B - (B >> 2) - (B >> 3)``  0x6000
   otherwise                         0x8000
   ================================  ============

The cap factor is a step function of the window's use of its budget, so it needs no divider. Reset and the
clear set every bin, ``W``, ``b`` and ``n`` to 0, and every ``C`` to 0x8000.

Cap words
---------

Both cap banks hold one 32-bit half-word per PRB (PRB ``p`` in word ``p/2``, half ``p mod 2``). A half-word holds
a direction, a cap factor and a flag that marks a dominant direction written during the current slot. The walk of
a close forms, for ``p`` = 0 to 272, the cap word {``p``, ``dir``, ``C[dir]``}, where ``dir`` is the slot's
dominant direction if PRB ``p`` had vectors, else the direction in the lookup bank. The clear writes direction 0
and 0x8000 into every word of both banks. Every half of the current bank is rewritten by every walk, so a flag left
from an earlier slot cannot survive.

Units
-----

==============  ==========  ========================================================================
Unit            Level       Function
==============  ==========  ========================================================================
ingest          spine       weights handshake, beat assembly, two vector buffers, header check,
                            slot tag of each vector, cap lookup, capped power
broadcast       spine       vector sequencer (16 directions x 8 groups), table-access gaps, close
                            and query commands, equal-depth pipeline to all slices
argmax          spine       north/south compare in each column, then a compare tree toward the west
cap control     spine       PRB tracking, dominant-direction writes, close sequencing, walk, bank
                            swap, caps port
register        spine       AXI4-Lite slave, request/acknowledge transfer to ``clk``, spine registers,
interface                   register bus master
MAC lanes       slice       4 complex multipliers (12-bit by 8-bit), adder tree, one-cycle accumulator
                            over the 8 groups of a direction
energy          slice       gain, scaling by both powers, 16 PRB and 16 slot energies, running maximum
history         slice       history memory, bin and slot counters, window sums, budget compare,
                            cap factors, clear
slice           slice       register bus decode, steering table access and write holding register,
registers                   gain-table addresses (reserved in the frozen design, the table in the ECO design)
gain pass       slice       ECO design only: scaling of the slot energies by the gain table at the close
==============  ==========  ========================================================================

MAC lanes
~~~~~~~~~

``LANES`` is 4. A vector takes 16 x ceil(32 / ``LANES``) = 128 cycles, so a slot's 2,184 vectors take 279.6 us.
The steering word holds exactly 4 coefficients and one word is read a cycle, so a slice cannot feed 5 or 6 lanes.
Three lanes would take 384 us, which fits the 0.5 ms slot but misses the 280 us that the requirements state and
needs a realignment buffer, so 3 lanes stay the fallback.

The requirements estimate about 222,000 cells as placed, 26,000 a slice and 14,000 in the spine. The placed design
of each release has fewer, counted over the final layouts' logic cells with taps and fill left out:

=========  ===========  ===========  ============================  ==================================
Release    Slice        Spine        Eight slices and the spine    Run
=========  ===========  ===========  ============================  ==================================
1.0        22,566       19,405       199,933                       closing run (record 12)
1.1        18,228       14,849       160,673                       release run (record 17)
1.2        18,528       14,456       162,680                       release run (record 18)
=========  ===========  ===========  ============================  ==================================

Release 1.1's clock gating took out about 4,100 multiplexer cells a slice. At release 1.0 the slice was about 13%
under its estimate. ``LANES`` is its only sizing parameter, and 4 lanes are the most that
the 64-bit steering word feeds (5 or 6 lanes need 80 or 96 bits a read), so the slice cannot be brought nearer
without padding the design or cutting its function, and neither is done. The spine synthesizes to about 11,100
cells, and the clock trees, hold and repair buffers, port buffers and lock-up latches of the layout make up the
rest; record 12 breaks them down. The planned size is so about 200,000 cells, and about 163,000 with the clock
gates of release 1.1.

The lanes form four complex products a cycle. The slice registers every broadcast input, reads the steering
entry {``bc_dir``, ``bc_group``} from that register, and registers the memory's output before the products,
because the memory's clock-to-output alone takes about 240 ps at the slow corner. The weights wait two cycles to
stay aligned. The products, the adder tree and the accumulator each have their own stage, and no stage holds
more than one multiplier or one adder level, so that every stage fits about 600 ps at the slow corner with scan
flip-flops. A MAC cycle at the port reaches the energy update 12 cycles later.

Energy
~~~~~~

One direction's array factor completes every 8 cycles, so the gain, the two power products and the energy
updates are pipelined without sharing. The powers of a vector arrive in its first two MAC cycles and are moved to
the energy stage when its direction 0 reaches it, because the last directions of the previous vector are still in
the pipeline then. ``bc_prb_first`` travels with direction 0 to restart the PRB energies and trigger the report of
the previous PRB. A slice reports only if a vector has reached it since its last report, and the spine expects a
report for every PRB that has ended, so the two always pair.

Broadcast
~~~~~~~~~

The broadcast is an equal-depth tree. The sequencer's output register in the spine (the spine ingest register of
the broadcast) feeds one trunk register near the middle of the band, one register for each column, and each
slice's input register, so every slice takes a broadcast word 3 cycles after the spine sends it (at most 6
allowed, equal for all eight). The register bus runs through the same three stages from the east tail, and the
argmax returns through one column stage and a compare tree of two stages toward the west head.

The sequencer starts a vector every 128 cycles while buffers are full. It leaves a one-cycle gap at the next
vector boundary when the register bus master has sent a steering table command, and a slice performs such a
command in the first cycle in which its broadcast input register holds no MAC cycle.

Close sequence
~~~~~~~~~~~~~~

#. The registered strobe stops headers. Vectors of the ending slot finish their broadcast.
#. The spine waits 16 cycles for the slices' pipelines to drain and sends ``bc_close``.
#. The slices report the last PRB and run their close, which ends within 48 cycles.
#. The spine waits 64 cycles after ``bc_close``, so 16 cycles are left for the gain pass of the
   element-pattern ECO (ECO provisions), and the last PRB's dominant direction is written.
#. The walk reads both banks for two PRBs every two cycles, queries both directions' new cap factors, and writes
   the two cap words into the current bank. It takes about 300 cycles.
#. When the caps of the previous close have all been accepted, the banks swap, the caps port starts the new 273
   words, vectors of the new slot may start, and ``wgt_ready`` rises.

Register accesses to slices are held from the strobe to the swap.

Memories
--------

=============  ===============  =====  =====  ==================================================================
Instance       Macro            Level  Count  Use
=============  ===============  =====  =====  ==================================================================
steering       fakeram7_128x64  slice  8      {direction, group}: 4 ports of 8-bit I/Q; read every MAC cycle
history        fakeram_256x128  slice  8      {bin, direction quad}: 4 directions of 32-bit bin energy
cap bank A, B  fakeram_256x64   spine  2      two 32-bit half-words a word, PRB ``p`` in word ``p/2``
=============  ===============  =====  =====  ==================================================================

Every macro sits behind a wrapper that also disables it in ``test_mode``. The macros are single-port without a
write mask, so the steering table is written as two halves collected in the slice, and a dominant direction is
written into the cap bank by a read followed by a write of the whole word. The fakeram7_128x64 ships an empty
model, so the project simulates its own (tb/models). The kit gives these macros a typical view only, so their
timing carries a 10% derate and every figure that rests on it is an estimate.

Clock gates sit behind a wrapper around the kit's ICG cell, whose test enable is ``test_mode``. The spine gates
the clock of each vector buffer, and the slice gates the window sums and cap factors, which change only at a close.

Clocks, resets and modes
------------------------

=============  ============  =========  ==============================================
Clock          Port          Period     Domain
=============  ============  =========  ==============================================
``clk``        west edge     1.000 ns   everything but the AXI4-Lite slave
``axi_aclk``   east edge     2.000 ns   AXI4-Lite slave and its half of the transfer
=============  ============  =========  ==============================================

``axi_aclk`` is ``clk`` divided by two in the chip's clock generator, so the two are timed together and nothing
is asynchronous. The transfer is a four-phase request and acknowledge on registers. The AXI side raises a request
with its address and data held, the core side answers with an acknowledge and the response, and each side drops
its signal when it sees the other's. The core side also shows that it is busy, and the AXI side raises no new
request while it is, so a request can never meet the response of an older one after either reset. Each side sees
the other's reset through a register: the AXI side ends a pending transaction with ``SLVERR`` when the core
enters reset, and the core side drops a response whose request has gone.

The top's ``clk`` tree is balanced to the slices' own registers. The tree builder reads each slice's insertion
from its timing view (about 187 ps at the slow corner), reaches the slices' clock pins at about 232 ps and pads
every other branch to meet them, so the spine's registers have about 430 ps of insertion at the slow corner and
265 ps at the fast one. That depth is intended, because the broadcast and the argmax cross the slice edge every
cycle. Within the spine the registers spread over about 35 ps at the slow corner: the tail's registers of the
transfer are about 17 ps early, where the ``axi_aclk`` tree is balanced against them. The port delays count
from the registers' mean arrival, and sign-off holds every register on a port path within 50 ps of that mean at
each corner. An input register that the tree reaches after the mean needs hold buffers on its port path for the
lateness. Such a register is hung on the tree node whose arrival lies nearest the mean: the net that feeds its
leaf, or a buffer of its own on the net above that, whichever is predicted to land nearer, and only where that is
nearer than its own leaf and within 35 ps of the mean at both corners. After the move each register is measured
again, and one that lands beyond 35 ps goes back to its leaf and keeps its hold buffers. The flow prints the
spread of the port registers about the mean at both corners after the tree and after routing, and marks it beyond
40 ps, leaving 10 ps for the gap between the flow's extraction and the sign-off's. The earlier rule, one whole
buffer nearer the root for every late register, moved some of them about 70 ps and left them 52.5 ps before the
mean at sign-off (record 16). With the clock gates in, the spine's registers spread over
about 42 ps at the slow corner (clock report). The eight lock-up latches
are about 33 ps early, which only the shift paths see, and the cap banks are clocked with the registers (record
12 gives the figures by region). The ``axi_aclk`` tree is short and delayed at its root to meet the transfer.

The chip must deliver the two clock pins within 50 ps of each other (integration notes). The constraints add that
skew to the setup and hold uncertainty of every path between the two clocks, at both corners. Hold between the
two clocks is repaired only after the last balance of the ``axi_aclk`` root, on extracted wires, and the hold
buffers that a path would not need are then taken out again with 5 ps to spare. The sign-off's extraction reads
the ``clk`` trunk's long M6 wires with more capacitance than the flow's, its coupling at their far ends, so the
tail's ``clk`` registers come up to 19.1 ps later there (record 17). Only hold from ``axi_aclk`` to ``clk`` loses
by it, and the flow's repair and trim time that direction with 20 ps more uncertainty than the constraints give. All other hold is repaired after the tree with a
10 ps margin and again after routing with 5 ps, and not on the global routes, whose estimate reads the band's
paths from the slices up to 50 ps worse than after the tree.

``rst_n`` must stay low for 4 ``clk`` cycles, which gives the AXI side two of its edges to see it, and
``axi_aresetn`` for 2 ``axi_aclk`` cycles. The slices take ``rst_n`` through the broadcast's three stages. The
clear after a core reset runs 272 cycles: 256 for the memories, 4 for the reset to leave the slices and 12 to
spare. The slices drop ``bc_close`` and ``bc_query`` while they clear, so the ingest registers the slot strobe only
once the clear has ended (section Clear-strobe repair).

The modes are ``func`` and ``shift`` (scan shift at 100 MHz on both clocks). In ``shift`` the clock gates are open
and the memories disabled by ``test_mode``.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis takes all three thresholds and gives SLVT to very few cells (0.2% of the slice's). Global placement runs with the SLVT cells
barred, since its timing repair sizes cells before the tree exists, when the gates' enables read far too late. In
the slice, setup repair after the tree and on the global routes first aims 30 ps past zero without SLVT and then
to zero with it. The top repairs to zero after the tree and on the global routes.

Clock gating
~~~~~~~~~~~~

Registers that load through a shared enable take their clock through a clock gate (ICGx2) that synthesis puts on
the enable that the RTL already has, so the RTL is unchanged. Synthesis gates an enable only where it holds at
least 8 register bits, and puts at most 32 registers behind one gate. In the workload of release 1.0 the enables
load new data in about 1% of cycles in the slice and 3% in the spine, and groups of 8 bits or more hold 98.5% of
the slice's enabled flip-flops and 87.7% of the spine's (record 15). A smaller group would save less than its
gate's own clock pin draws.

=========  ======================  =================================  ==========================
Level      Gates of synthesis      Flip-flops behind a gate           Gates of the RTL
=========  ======================  =================================  ==========================
Slice      88                      2,513 of 4,033                     1 (history)
Spine      40                      2,283 of 4,184                     12 (vector buffers)
=========  ======================  =================================  ==========================

Each gate's test enable is tied by synthesis and joined to ``scan_en`` by the layout together with the scan
flip-flops, so that shift clocks every flip-flop. The RTL's own gates keep ``test_mode``. The placer puts each gate
at the centre of its registers, and the tree builder builds the tree through the gates, each gated branch with a
tree of its own, balanced with the free branches.

The enable is timed against the gate's clock pin, which the tree reaches ahead of the gate's registers by the
delay of the branch behind the gate. An enable path so has the period less that lead, the gate's setup and the
30 ps of setup uncertainty. The lead is up to about 130 ps at the slow corner, so the logic ahead of a gate must
fit in about 800 ps at the slow corner. The clock report gives the lead and the enable's worst slack at each
corner.

Floorplan
---------

The history macro stands as a full-height column at the west edge, with a region of lower placement density
beside it for the ECO. The steering macro sits at the south (spine-facing) edge next to the MAC lanes, which read
it every cycle. All signal pins are on the south edge. The slice grid has M1 rails and M5 and M6 straps, placed
symmetrically about the slice's horizontal centre line so that the R0 copies to the north and the MX copies to
the south meet the top's M7 straps alike.

The slice is 106.272 x 86.130 um (319 rows), sized so that its cells, taps and macros fill 52% of the core at
placement. Releases 1.0 and 1.1 had 106.704 x 90.720 um (336 rows), which release 1.1's clock gating left at 49.3%.
The height is set as follows:

========================================  ========  =====================================================
Need                                      Rows      Reason
========================================  ========  =====================================================
History macro                             311.1     84.0 um
Halo above and below it                   2         one row each, so that no rail runs along its edge
Macro on the 48 nm M4 track step          0 to 1    its pins must lie on tracks, so it can't sit on a row
Top's highest VDD bump row                319       the top (two slices, the band and two margin rows)
                                                    must reach 200.50 um for the pads at y = 192.5 um
========================================  ========  =====================================================

The bumps bind, so the slice takes 319 rows, the fewest that keep every bump row of release 1.1. At that height,
release 1.1's 4,772 um2 of placed cells, taps and macros need a width of 106.55 um for 52.0%, and the 0.432 um
width step (8 sites, 9 M5 tracks) gives 106.272 um and 52.1%. The history macro stands 1.056 um above the south
edge, the 48 nm step nearest the centre, which leaves two rows with taps below it and two above.

The M6 straps alternate between VDD and VSS every 2.7 um. One strap lies on the centre line, and the rest are
counted from it down to the lowest step whose strap clears the pin strip (0.6 um) by a strap's width, and up to
that step's mirror, each net with its own count. At 319 rows the 31 straps run from 2.565 to 83.565 um. The
offset of release 1.0, ``fmod(H/2, 5.4)``, is mirrored only where it is below 2.7 um; from 312 to 319 rows it
leaves one strap without a mirror, and at 320 rows it puts a strap on the south edge, in the pin strip.

The pins keep the places that release 1.1's outline gave them. The free M5 tracks end 0.432 um sooner, so the last
two pins move west, each at least two tracks from the next.

Column ``c`` (0 to 3, west to east) of the top holds slice ``2c`` to the north (R0) and ``2c+1`` to the south
(MX), so every slice faces the band between the rows with the same pin order. Channels between slices are at most
10 um. Columns stand on a 1.728 um step with a channel of at least 2 um, so the narrower slice keeps the pitch of
108.864 um and widens the channel from 2.160 to 2.592 um. The band takes 106 rows (28.62 um), two more than
release 1.1. The M6 pins, which stay where release 1.1 has them, fix the top's M6 straps on 2.7 um steps from
1.0 um, and at 104 rows one strap crossed the north slices' edge, where the router left 80 V6 spacing faults. At
106 rows that edge lies 0.62 um above the strap's centre. The top is 483.840 x 201.420 um (97,456 um2, 2.402:1),
against 484.272 x 210.060 um (101,726 um2, 2.305:1) at release 1.1. It keeps all 40 VSS and 36 VDD bumps. The west head holds the ingest, both cap banks, the last argmax stage and the caps port next to the
west-edge pins. The east tail holds the AXI4-Lite slave and the register bus master next to the east-edge pins.
Slices route to M6 and the top to M7. M8 and M9 carry power, with the top's pins on M9.

The requirements ask for an outline of about 4.5:1. With upright memories at 52% the slice is set by the 84 um
history macro, and the outline comes out near 2.4:1. Turning the macro by 90 degrees is not allowed in a FinFET
process, and filling the strip would halve the slices' utilization, so the ratio is measured at the first
floorplan and listed as a miss with this cause.

The slice's abstract (LEF) blocks every layer that the slice uses over its whole outline, its straps' ends 23 nm
beyond it included. The strip along the pins is opened for the top's vias: M5 around each pin, M4 and M6 beside
it, within the obstructions that the slice's floorplan keeps free of its own wires. Only the obstruction pieces
inside that strip are written with the rule width of a plain wire, so that the top's vias fit beside the pins.
Everywhere else the obstruction keeps its real width, and with it the wide-metal spacing, and every shape of the
slice within the widest spacing of an opening or inside the strip (straps, their vias and signal wires) is
written as an obstruction of its own at its real size; a shape of another net inside an opening stops the flow.
Before this, the whole of each opened layer carried the plain-wire rule, so the top's router ended an M5 wire
27 nm below a slice strap at slice 0's south-west corner, where the deck asks for 40 nm (record 17).

The static drop limit of 3% is shared as 0.75% in the slice and 2.25% in the top. The top is fed from the chip's
bump array (integration notes, Power): each rail's bumps lie on a 50 um grid, the two rails 25 um apart both ways,
with a VSS column over the head. The top's M9 straps are drawn under the bump columns, three of a rail across each
16 um pad, and M8 pairs every 10.8 um carry the current sideways to them, so every cell of the spine lies within
25 um of a bump column of each rail. The slice is fed over its M6 pins.

Scan
----

Every flip-flop is swapped for its scan twin after the floorplan, and the chains are stitched by location after a
first global placement. The slice has four chains of about 1,008 flip-flops. Chain ``c`` of the top runs from
its port through chain ``c`` of slices 0 to 7, then through the spine's ``clk`` flip-flops out to the east tail,
the ``axi_aclk`` flip-flops of the AXI4-Lite slave and back along the spine, about 9,110 flip-flops in all.
Slice 0 so takes its scan inputs straight from the ports, as in the RTL, and the equivalence checks compare the
slices' inputs unchanged. A lock-up
latch, open in the low phase of the launching clock, stands at each change between ``clk`` and ``axi_aclk``, so
the top has eight of them. The scan flip-flops have an inverting output, so a chain inverts once for each
flip-flop. The RTL's clock gates are opened by ``test_mode``, and those of synthesis by ``scan_en``.

Once the tree is built, the flip-flops of each run of one clock in a chain are ordered again by clock leaf, from
the leaves that the tree reaches last to those it reaches first, so that each shift step goes from a later clock to
an earlier one or stays on one leaf and needs no hold buffer. Among leaves within 5 ps of the latest left, the
nearest goes next, which keeps the chains at about 2 to 2.5 times their placed length. The leaf nearest a run's
exit (a lock-up latch, the next slice or the scan output) ends the run whatever its arrival, since that hop
carries half a period to a latch or the output delay of a scan output; one hop may then climb, which costs at most
a hold buffer. Each chain keeps its flip-flops, its ends and its lock-up latches.

Clock cells serve the trees alone. The repairs may not use the clock inverters (``CKINVDC*``), which the tree
builder does not need either, since it takes its own buffer list: one repair had put a 20x clock inverter on a
chain net of the placed top, where it only cost area and power. The placed check follows a chain through
buffers, inverters and lock-up latches, so a clock inverter on a chain now stops it as a fault of the flow.

ECO provisions
--------------

The element-pattern ECO multiplies each direction's slot energy by an 8-bit gain from a 16-entry table in each
slice before the bin update (interface, Element-pattern gain). The frozen slice keeps the register addresses of
that table (``GAIN``, reads return 0), 16 spare cycles in the close, and the low-density region beside the history
macro. One ECO slice then serves all eight positions with outline, pins and macro placement unchanged.

The ECO design scales the slot energies in place, in a gain pass that takes the 16 spare cycles at the start of
the close. The pass reuses the energy unit's read and write ports of the slot energy registers, which are idle
once the pipeline has drained. Its own registers stand in the ECO region beside the history macro, away from the
energy unit's frozen cells, so every wire between the two ends at a register:

#. On the slice's registered ``bc_close`` the pass starts, and the history update is held back by 16 cycles.
#. In pass cycle ``k`` (0 to 15) the read port fetches ``S[k]`` into the energy unit's ``slot_old`` register.
#. Cycle ``k + 1`` copies ``S[k]`` and the table entry ``g[k]`` into the pass's operand registers.
#. Cycle ``k + 2`` registers the 40-bit product ``S[k] * g[k]``, one multiplier of 32 by 8 bits in the stage.
#. Cycle ``k + 2`` also registers whether ``S[k]`` is saturated and ``g[k]`` is not 0.
#. Cycle ``k + 3`` registers ``2^32 - 1`` if so, else ``min(product >> 7, 2^32 - 1)``.
#. Cycle ``k + 4`` writes that value back into ``S[k]`` through the write port.

Pass cycle 0 is the cycle after the slice's input register takes ``bc_close``. The ports are used as follows:

=================  ==========================  ===================================================
Pass cycles        Read port (``slot_old``)    Write port
=================  ==========================  ===================================================
0 to 15            ``S[0]`` to ``S[15]``       none
4 to 19                                        ``S'[0]`` to ``S'[15]``
16 to 47           none                        none; the history update reads ``S`` directly
47                                             none; the clear sets every ``S`` to 0
=================  ==========================  ===================================================

The history update is started by the pass in cycle 15 and runs from cycle 16; it reads quad ``q`` (directions
``4q`` to ``4q+3``) at its step 0, in cycle ``16 + 8q``, after the pass has written the quad back by the end of
cycle ``4q + 7``, and writes the quad's window sums and cap factors at its step 7, in cycle ``23 + 8q``. The
slot energies are cleared by the clear of the energy unit's registers, which takes priority over the write port,
in the update's last cycle (47), and no write of the pass falls in it. The update itself runs unchanged.

In the spine's frame, with cycle 0 the one in which ``bc_close`` leaves the spine's register, the slice's input
register holds it in cycle 3, pass cycle 0 is cycle 4, and the last cap factors (quad 3) are written at the end
of cycle 51. The spine's 64-cycle wait ends in cycle 63, the walk's first query leaves the spine in cycle 66 and
reaches the slices' input registers in cycle 70, so the last cap factor is written 18 cycles before the first
query that can read it (34 in the frozen design). These cycles are counted from the RTL and were read from a
simulation of the ECO design; the testbench asserts in every close of every case that each slice's last cap
factor is written before the first query of the walk reaches it.

The table is 16 registers of 8 bits on the core reset, written and read over the slice's register bus at
``GAIN``.

Size and room. The pass needs 260 flip-flops (the table's 128 bits, the operands' 40, the product's 33, the
written-back energy's 32, the saturation flag, and 26 of control and stage tags) and a 32 by 8 bit multiplier.
Synthesis of the patched slice gave 22,096 cells and 4,875 um2 against the frozen slice's 20,701 cells and
4,679 um2, so about 1,400 cells and 196 um2 more before scan, tree and repair (``make synth-slice
eco-synth-slice``). The strip beside the history macro is 10.8 um wide and 84 um high (907 um2) and is kept at
35% density, so about 590 um2 of it stay free for the ECO, three times the estimate. The free sites of the rows
around it take what the strip does not. Each of the eight slices is the same ECO slice, so
the fit of one is the fit of all.

The ECO is kept as a patch on the frozen RTL, which make applies to a copy, so that the frozen and the ECO
design both build from one checkout. The ECO stage on the routed frozen slice synthesizes the patched RTL, finds
the netlist change against the frozen routed netlist (registers matched by name, and every frozen net that it
reuses proved equal to the ECO net), places the new cells in the low-density strip beside the history macro and
the free sites around it with every frozen cell fixed, clocks the new flip-flops from leaf buffers of their own,
appends them to the ends of the scan chains, and routes the changed nets incrementally. The ECO's own sign-off
proves the routed ECO netlist, with scan inactive, equal to the synthesized patched netlist and to the patched
RTL. The ECO top places the ECO slice in all eight positions and keeps the frozen top's layout wherever its
timing still holds.

Derivative for the 4.5:1 strip (release 1.3)
--------------------------------------------

The released design misses the strip's outline (Floorplan above, design review R9). The derivative builds the
same logical 256x128 history from two fakeram_256x64 halves on one address, so that a slice can be 62 um high
and the top about 4.35:1. It departs from requirement 2's one 256x128 history memory and from the 18 memories,
for the strip's outline alone (design review D3): no requirement is relaxed, and the released design, which meets
both, builds from the same checkout as before. Everything else is the released design's: function, units, ports,
clocks, modes, pins by name and order, the element-gain ECO, the testbench and the workload. ``make
VARIANT=strip`` builds it into ``build/strip``, from ``strip/history.patch`` applied to a copy of ``rtl/`` and
from ``flow/exc_slice_strip`` and ``flow/exc_top_strip``, which read the released settings first. Its levels
are ``exc_slice_strip``, ``exc_top_strip``, ``exc_slice_strip_eco`` and ``exc_top_strip_eco``.

=============  ===============  =====  =====  ==================================================================
Instance       Macro            Level  Count  Use
=============  ===============  =====  =====  ==================================================================
steering       fakeram7_128x64  slice  8      as in the released design
history low    fakeram_256x64   slice  8      bits [63:0] of the history word
history high   fakeram_256x64   slice  8      bits [127:64] of the history word
cap bank A, B  fakeram_256x64   spine  2      as in the released design
=============  ===============  =====  =====  ==================================================================

The 26 memories are 8 x 3 in the slices and 2 in the spine. Both halves take the wrapper's address, enable and
write enable, and both are disabled in ``test_mode``. They are idle but in the clear and the close, and their
Liberty charges the full clock energy at every edge, so the wrapper clocks them through its own clock gate,
enabled by the access enable. Each half draws 4 mW in the static drop (11 mW of memories a slice, against 9).

Slice. A slice of n rows keeps both edges at release 1.2's phase of the top's M6 straps (2.7 um steps) only when
n ends in 9, since 1.2's 319 rows did and 2.7 um is 10 rows. Below 225 rows the top loses its highest VDD bump
row (the pads at y = 142.5 um need a top of 150.5 um: 224 rows give 150.12 um), at 225 and 226 rows a strap runs
inside a slice's pin strip, and at 227 one crosses the north slices' edge by 0.064 um (design review D1). So
the slice takes 229 rows (61.83 um). Release 1.2's 4,772 um2 of cells, taps and memories need 148.4 um for 52.0%,
and the 0.432 um step gives 148.176 um, 9,162 um2.

========================================  ========  =====================================================
Need                                      Rows      Reason
========================================  ========  =====================================================
History halves                            155.6     42.0 um, side by side
Halo above them                           1         so that no rail runs along their edge
Logic and pins below them                 72.3      19.536 um, the 48 nm step below the halo
Straps' phase and the VDD bump row        229       n ending in 9, and at least 225
========================================  ========  =====================================================

The halves stand side by side at the north-west corner, on the side away from the pins, a row of halo below the
north edge at y = 19.536 um (the 48 nm M4 track step), both mirrored so that their pins face east, with a
2.16 um channel between them. The ECO's region of lower density keeps 1.2's 907 um2 beside the east half, 21.6 by
42.0 um. The steering memory stays in the south-east corner beside the MAC lanes. The 226 pins keep 1.2's order
on the south edge, spread over the free M5 tracks from the west edge's channel to the steering memory's, and the
23 M6 straps stand symmetric about the centre line from 1.215 to 60.615 um, clear of the pin strip.

Top. Four columns of two mirrored slices stand on a 150.336 um pitch (2.16 um channels). The band keeps 106 rows:
the crossing beside column 0 needs 104, and the other two put the slices' edges at the straps' safe phase. The
head keeps release 1.2's area over the lower top, 50.112 um (7,657 um2 over 152.82 um, on the 1.728 um step),
with both cap banks to the west, and the register interface stays in the tail to the east. The top is
662.256 x 152.820 um, 101,206 um2 and 4.334:1, which the placed check bounds to 4.3 to 4.7. Three rows of each
rail's bumps fit it, 39 VSS and 39 VDD bumps, against 40 and 36 at release 1.2.

The band sits 24.3 um lower than at release 1.2, nine steps of the M6 straps. Release 1.2's pins move 24.384 um
down their edges with it, the nearest whole number of M4 and M6 tracks, and the four east pins at y = 2 um keep
their place; every pin stays on its edge and in its order (``scripts/pin_table.py --shift-y``). The top's M6
straps move the other 0.084 um down with the pins (from 0.916 um), so that each M6 pin keeps release 1.2's
distance from its straps.

One-cycle paths from head to tail (design review D2). Head to tail grows from about 441 to 621 um. These paths
take no stage: the core reset fixes ``core_ready``'s latency, which the bench checks (AXI accesses stop within
four edges of a core reset), and the others are status and handshakes whose latency the interface or the cases
bind. The budget is the clk period less uncertainty, derate and the clocks' skew; ``scripts/long_paths.tcl``
times each group on a placed or routed top.

===================  =============================================  ============================================
Group                Launch to capture                              Latency held by
===================  =============================================  ============================================
reset_ready          ``u_reset_in`` to ``u_reg_master.core_ready``  the bench's four edges into a core reset
reset_master         ``u_reset_in`` to the register bus master      follows the core reset with ``core_ready``
clear_done           cap control's clear done to the master         the slave's closed window after a clear
close_status         ingest strobe and cap control to the master    the interface's hold of slice accesses
counters             header errors, lost strobes, slot count        the copies' one cycle, read after 16 cycles
gap_grant            sequencer's grant to the master                a handshake
gap_request          master's request to the sequencer              a handshake
clear_hdr_errors     master's clear to the ingest                   the read after a clear
clear_strobe_lost    master's clear to cap control                  the read after a clear
broadcast_trunk      sequencer to the broadcast trunk               the equal broadcast depth (3 cycles)
register_trunk       master to the register bus trunk               the register cases' access cycles
response_return      last argmax stage to the return stage          the register cases' access cycles
return_tail          return stage to the master                     the register cases' access cycles
ready_axi            ``core_ready`` to the AXI slave (axi_aclk)     the bench's four edges into a core reset
===================  =============================================  ============================================

The lengths and slacks of each run are in record 19. Where a group misses on a routed top, its fix keeps its
latency, for example a register moved toward the trunk, and the broadcast takes another level only in every
slice at once (at most 6 cycles).

Spare cells and the metal-only revision B (release 1.4)
-------------------------------------------------------

The derivative's base carries spare cells at both levels, so that a fix after tape-out needs only the metal and
via masks. The element-gain ECO is laid on that base as before, and revision B, a small functional change,
connects spares on the ECO's routed layout. The released design has no spares and keeps its files.

Each group holds 14 cells, RVT at the kit's smallest drive: two INVxp33, two BUFx2, two NAND2xp33, two
NOR2xp33, an AOI22xp33, an OAI22xp33, an XOR2xp5, an AO22x1 and two SDFHx1, with a TIELOx1 for their inputs.
The kit has no MUX2, so the AO22 with one of the inverters makes one (design review B5). A group is 6.21 um of
one row, 1.68 um2.

=============================  ========================  ===========================================
Figure                         Slice                     Spine
=============================  ========================  ===========================================
Regions and grid               core, 10 x 3              head 2 x 4, band 15 x 1, tail 1 x 6
Grid points on memories        5 dropped                 2 dropped (the cap banks)
Groups added for the reach     none                      2, at the head's corners beside the band
Groups                         25 (375 cells, 1.8%)      29 (435 cells)
Area                           41.9 um2, 0.46% of core   48.7 um2
Farthest cell, bound           17.7 um, 30 um            35.1 um, 40 um
=============================  ========================  ===========================================

The grid's pitch sets the reach: in the slice 14.8 by 20.6 um, so a cell is at most 7.4 + 10.3 = 17.7 um from a
group's centre. Along the band the pitch is 40.1 um and the band 28.1 um high, so at most 20.0 + 14.0 = 34.0
um. Placement adds a group wherever a cell stands more than 5 um inside the bound from every grid point, which
the head's corners beside the band needed. The tail takes a group every 25 um rather than the reach's 50: it
holds the register interface and the transfer, whose paths from the AXI side keep 110 to 200 ps of slack, and
revision B's change of the spine's read data and its CAPS_LATE register did not fit the three groups of a
first base without hops of 50 um between groups (record 20). The groups are placed after global placement and fixed after
legalization. Spare gates and ties are dont_touch from the start. The spare flip-flops are fixed but stay free
through the tree stage, since a dont_touch flip-flop stops the tree builder, and are held after it (design
review B4). They take the ungated ``clk``, and the tail's hang on the ``clk`` leaf of the transfer registers
(design review B2). Their D, SI and SE are tied, so they join no chain until used.

Revision B changes ``ID`` to 0x45584302 and adds ``STATUS[3]`` (CAPS_LATE) in the spine and ``BIN[8]`` (FULL)
in the slice, as the interface's section Revision B gives them. ``revb/revision_b.patch`` applies after the
history and gain patches. The netlist change of each level is derived against the ECO's routed netlist from a
synthesis of revision B on the spares' masters alone, and patches only the changed registers: FULL and the
slice's read value, or CAPS_LATE and the spine's read data. A changed register keeps its old input net X and
takes X | P or X & ~P at its D pin, where P is a product of a few frozen nets and new flip-flop outputs that a
prover shows exact; X is taken ahead of any hold buffers that fed only that pin, and in the spine each part of
the new logic that is such a product is built as a short tree. So the old read multiplexers stay whole and the
change adds one or two gates to their paths. ``revb/map_spares.py`` then chooses the spares against a delay
model with the start layout's arrival and slack of every net (a timing stage of its own), lets an AOI22 or OAI22
with paired inputs stand in for a NAND2 or NOR2, taps each frozen net at the nearest net of equal value on its
buffer tree, and commits the table beside it. The pins are connected on the ECO's
database, each new flip-flop joins the chain behind its nearest chain neighbour on the same clock net, and only
the changed nets are routed while every other net is held as special wiring (design review B3). No cell is
added, removed, moved or resized, so the ECO's cells that the change leaves unloaded stay in place. The levels
are ``exc_slice_strip_meco`` and ``exc_top_strip_meco``, whose frozen start is the ECO's final layout of the same
level, and the budgets are the derivative's.

Speed grade at 1.25 GHz (release 1.5)
-------------------------------------

The next radio platform runs the core clock at 1.25 GHz and the AXI fabric at half of that. The speed grade is
the derivative for the strip with revision B's function, closed at 800 ps at the slow corner as a new mask set.
Its RTL is ``rtl/`` with the history, gain and revision B patches, synthesized whole, so it has no ECO levels;
a timing patch (``grade/timing.patch``) would follow them where a report called for one, and none did (record
21). Memories, pins by name and order, the slice's 229 rows, the spare groups and their rules, clocks, modes,
ports and the testbench are the derivative's. ``make VARIANT=1g25`` builds it into ``build/1g25`` from
``flow/exc_slice_1g25`` and ``flow/exc_top_1g25``, which read the derivative's settings first. Its levels are
``exc_slice_1g25`` and ``exc_top_1g25``. The released design and the derivative's six levels of 1.4 keep their
files and rebuild to their recorded sums.

Budgets. The neighbours run on the same clock and are graded with the block, so every port budget keeps its
share of the period. The clock generator's jitter doesn't scale, so the uncertainty stays 30 ps for setup and
8 ps for hold, and OCV stays 5%.

==============================  ===========================  ===========================  ==========================
Figure                          Derivative (1.4)             Speed grade                  Derivation
==============================  ===========================  ===========================  ==========================
``clk``, ``axi_aclk``           1.000, 2.000 ns              0.800, 1.600 ns              the platform's clocks
Inputs, outputs                 450, 500 ps                  360, 400 ps                  45% and 50% of ``clk``
AXI4-Lite, both ways            800 ps                       640 ps                       40% of ``axi_aclk``
Slice ports, both ways          500 ps                       400 ps                       50% of ``clk``
Port-register spread            50 ps                        40 ps                        5% of ``clk``
Memory power in the drop        3 and 4 mW                   3.75 and 5.0 mW              access rate times 1.25
Drop, slice and top             0.75% and 2.25%              1.0% and 2.0%                0.63% and 1.18% times 1.25
Power on the workload           19.28 and 173.81 mW          at most 25.3 and 228 mW      revision B x 1.25 x 1.05
Die areas                       9,180 and 103,000 um2        10,100 and 111,000 um2       outline below
==============================  ===========================  ===========================  ==========================

The drop grows with the current: the slice's 0.63% of 1.4 becomes about 0.8% and the top's 1.18% about 1.5%,
so the 3% splits as 1.0% and 2.0%. The 5% on the power bounds pays for the sizing, repeaters and SLVT that
800 ps needs. SLVT stays at most 35% of each level's cells (``make vt-share``), placement still bars it, and
the spine keeps at most 1,600 hold buffers. The port-register rules of the top's flow come down with the spread:
an input register moves nearer the root only within 25 ps of the mean, and the routed spread is marked beyond
30 ps.

Outline (design review G1). The gain logic is in the slice's first synthesis, which at 800 ps gives 4,690 um2
with the memories (1.4's revision B: 4,539 um2 at 1.0 ns). Scan, taps and 26 spare groups bring the placed
slice to 5,185 um2 of cells, taps and memories, which needs 157.2 um at 52%; the slice keeps 229 rows and takes
159.84 um on the 0.432 um step, 9,883 um2, 52.46% placed. Its 226 pins keep their order, spread over the longer
edge, and the history halves and the steering memory keep their corners. No strip is kept at low density for an
ECO, since the gain is in the RTL and later fixes take the spare groups. The top keeps four columns on a
162.432 um pitch (2.592 um channels), the head's 50.112 um and a tail of 10.8 um beside the last slice: 710.208
x 152.82 um, 108,534 um2 and 4.647:1. Three rows of 14 bumps a rail fit it. A 239-row slice was not needed.

Paths at 800 ps. The top's synthesis times setup with 50 ps more uncertainty than its layout, for the band's
wires and the variation on the trees' 500 ps of insertion delay, which its estimate doesn't see; its placement
repairs setup on the placed wires, SLVT barred, after legalization, so that the repair's buffers join no fence.
The groups that keep their cycle (section Derivative for the 4.5:1 strip; design review G2 to G4) take no stage:
placement and repair keep their ends beside their registers and buffer the wires between. The broadcast stays at
3 cycles, the argmax returns and the register bus keep their latency, and no register moved toward the trunk. In
``func`` the scan ports' setup is timed in shift alone (design review G5): ``scan_en`` is held at 0 there, so no
flip-flop selects a scan input, the sign-off's equivalence holds with ``scan_en`` at 0 against an RTL that reads
no scan input and ties every scan output low, and a scan output feeds the next block's scan input, which that
block's own ``scan_en`` deselects alike. Their hold checks stay.

Hold margins. The clock stage repairs hold on placement estimates and mends only misses beyond 10 ps; the routed
repair keeps 5 ps, and 20 ps on the west inputs, whose port delays flat timing counts from the mean of all
registers. These follow from the trace of release 1.4's hold buffers (record 21).

Clear-strobe repair (release 1.6)
---------------------------------

The slot strobe is a free-running input that the user need not hold back around a core reset. The frozen RTL
registered it in the ingest whatever the clear was doing, and cap control leaves ``IDLE`` on the registered
strobe. A strobe in the clear therefore started a close whose ``bc_close`` and queries reached slices that were
still clearing and dropped them: the walk then waited for answers that never came, or the close ran without the
slices. The repair registers ``slot_strobe`` AND ``clear_done``, so that a strobe sampled on edges 0 to 272 after
the release of ``rst_n`` is ignored. Every other path that starts slice work already waits for the clear: the
weights port through ``wgt_ready``, and register accesses through the master's ``core_ready``. The slices are
not changed.

The repair is a patch on the frozen RTL (``eco/clear_strobe.patch``), applied last to each design's copy, and
each released top takes it as an ECO on its routed layout. Synthesis of the repaired RTL is compared with the
released top's routed netlist, and only ``u_ingest.strobe_q``'s input changes: it becomes its old input AND the
inverse of an existing net, two cells.

==========================  ============================================================================
Top                         Change on the released layout
==========================  ============================================================================
``exc_top``                 two new cells (INVxp33, AO22x1) legalized beside the register; the ECO top
                            ``exc_top_eco`` takes the same layout with the ECO slice's views
``exc_top_strip``           three spares of group 4 (the two cells and a hold buffer), seven nets, metal
                            and via masks alone; ``exc_top_strip_eco`` takes the same layout
``exc_top_strip_meco``      the same spares and nets on revision B's layout, metal and via masks alone
``exc_top_1g25``            three spares of group 4, seven nets, metal and via masks alone
==========================  ============================================================================

Each level's sign-off configuration names the released layout as its ``[frozen]`` start. The old input's hold
buffers stay in place without a load, since a metal-only change removes no cell, and a spare buffer pads the
new path's hold instead.

