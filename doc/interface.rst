Chamaeleon-EXC interface
========================

Chamaeleon-EXC takes one weight vector per PRB-layer on the weights port, measures the energy that each vector
radiates into 128 fixed directions, and returns one cap word per PRB on the caps port after every slot strobe.
You configure it over AXI4-Lite. This page gives what you see at the ports and registers of ``exc_top``, and the
ports of the direction slice ``exc_slice`` that the top instantiates eight times. The arithmetic behind the
values is in the plan (section Arithmetic).

Clocks and resets
-----------------

======================  =========  ===========================================================================
Port                    Direction  Description
======================  =========  ===========================================================================
``clk``                 in         Core clock, 1.0 GHz. Every port but AXI4-Lite is timed against it.
``rst_n``               in         Core reset, active low, synchronous to ``clk``.
``axi_aclk``            in         AXI clock, 500 MHz, ``clk`` divided by two and rising with a rising ``clk`` edge.
``axi_aresetn``         in         AXI reset, active low, synchronous to ``axi_aclk``.
======================  =========  ===========================================================================

Hold ``rst_n`` low for at least 4 ``clk`` cycles and ``axi_aresetn`` low for at least 2 ``axi_aclk`` cycles.
Both may be asserted in any cycle, alone or together. Because the ready and valid outputs are registered, a
transfer can still take place on the first edge that samples a reset low. ``wgt_ready`` and ``cap_valid`` are
low from the next edge, the AXI4-Lite ready signals from the fifth ``clk`` edge of a core reset (the time the
AXI side needs to see it) and from the second edge of an AXI reset.

After ``rst_n`` rises the core clears both cap banks and every slice's history memory. Count the first ``clk``
edge that samples ``rst_n`` high as edge 0: the clear ends with edge 272. A slot strobe sampled while ``rst_n``
is low or on edges 0 to 272 is ignored, and one sampled on edge 273 or later starts a close as usual.
``wgt_ready`` can first be high on edge 274, and the AXI4-Lite slave accepts no address or write data before it.
``cap_valid`` stays low until the clear has ended, and ``STATUS.ready`` reads 1 once it has.

A core reset alone:

* drops any vector that is partly transferred, every buffered vector and every unsent cap,
* returns ``BUDGET``, ``SLOTS_PER_BIN``, the counters, the bins, window sums and cap factors to their reset values,
  and in the ECO design every ``GAIN`` entry to 0x80,
* abandons a close in whatever step it is, in the ECO design the gain pass included: no cap of that close is
  sent, the clear sets every slot energy to 0, and the PRB energies restart with the next vector, and drops a
  strobe held for the next close,
* keeps the steering tables, which are memories without reset,
* ends an AXI4-Lite transaction that the core has taken and not answered with ``SLVERR`` (read data 0),
* keeps an address or write data that the slave has accepted but not yet passed to the core, and serves it after
  the clear, and
* holds the AXI4-Lite slave closed until the clear ends.

An AXI reset alone ends every AXI4-Lite transaction without a response, as AXI requires. The core finishes a
register access that it has already taken (a write then takes effect) and discards its response. A transaction
that the core has not taken has no effect. Weights, strobes and caps are not affected.

Weights port
------------

=====================  =========  ========================================================================
Port                   Direction  Description
=====================  =========  ========================================================================
``wgt_valid``          in         Beat valid.
``wgt_ready``          out        Beat accepted on a rising ``clk`` edge where both are high.
``wgt_data[127:0]``    in         Header beat, then six data beats.
=====================  =========  ========================================================================

A vector is seven beats: one header beat and six data beats, with no gap required between them. The header
beat carries:

===========  =========================================================================
Bits         Field
===========  =========================================================================
[8:0]        PRB number, 0 to 272
[18:16]      layer number (not used by the block)
[47:32]      requested power, unsigned
other bits   reserved, ignored
===========  =========================================================================

The six data beats form a 768-bit word in which beat 1 holds bits [127:0] and beat 6 bits [767:640]. Port
``p`` (0 to 31) occupies bits [24p+23:24p] of that word, with the in-phase weight in the low 12 bits and the
quadrature weight in the high 12 bits, both in two's complement.

Send the vectors of a slot in ascending PRB order with the layers of a PRB back to back. A PRB ends when a
header names another PRB or when the slot strobe arrives, so no last-layer flag is needed. A header that names
a PRB above 272 is accepted with its six data beats, and the vector is discarded and counted in ``HDR_ERRORS``.
A discarded vector neither ends nor starts a PRB.
The block never stalls a vector inside its seven beats once the header is accepted. At full load it accepts a
vector every 128 cycles.

Slot strobe
-----------

=================  =========  =====================================================================
Port               Direction  Description
=================  =========  =====================================================================
``slot_strobe``    in         High for one ``clk`` cycle at the end of each 0.5 ms slot.
=================  =========  =====================================================================

The strobe alone sets the slot boundary. A strobe during a core reset or the clear after it is ignored (see
Clocks and resets). A vector whose header beat is accepted before the edge that samples the strobe high belongs
to the ending slot. A vector whose header is accepted on that edge or later belongs to
the new slot, whatever its PRB, and is scaled by the caps that this strobe's close produces. ``wgt_ready`` falls
within two cycles of the strobe, so at most two vectors of the new slot are taken before the close ends.
``wgt_ready`` rises again when the close has ended. Once the caps of the close before have been accepted, a close
ends with its bank swap within 640 cycles of the edge that samples its strobe, as long as the data beats of each
vector whose header was taken before the strobe follow without a pause. ``wgt_ready`` is high again from the
second edge after the swap.

A strobe that arrives during a close is held and starts the next close as soon as the current one ends. That
slot holds only the vectors taken after the first strobe (at most two, see above). A strobe that arrives while another is already held is lost and counted in
``STROBE_LOST``.

Caps port
---------

==================  =========  ===============================================================================
Port                Direction  Description
==================  =========  ===============================================================================
``cap_valid``       out        Cap word valid.
``cap_ready``       in         Cap word accepted on a rising ``clk`` edge where both are high.
``cap_data[31:0]``  out        Cap word: PRB in [31:23], direction in [22:16], cap factor in [15:0].
==================  =========  ===============================================================================

After each close exactly 273 cap words leave, for PRBs 0 to 272 in ascending order. The cap factor is unsigned
with 15 fraction bits (0x8000 is 1.0). The block never removes a cap word that it has presented, and
``cap_data`` holds while ``cap_valid`` is high and ``cap_ready`` is low.

The close writes the caps into the cap bank whether or not ``cap_ready`` is high, so a caps user that is slow
or sends weights first cannot stall the close. If the 273 caps of one close are not all accepted when the next
close has produced its caps, that close waits before it swaps the banks, and ``wgt_ready`` stays low, until the
last of the older caps is accepted. No cap word is ever lost. Read the caps of a slot within the next slot to
keep the weights flowing.

AXI4-Lite slave
---------------

The slave has 16-bit byte addresses and 32-bit data, clocked by ``axi_aclk``. It serves one transaction at a
time, but it can accept the next write address, write data and read address while it does. The address channels
have no protection signals.

====================================  =========  ==============================================
Ports                                 Direction  Description
====================================  =========  ==============================================
``s_axi_awvalid``, ``s_axi_awready``  in, out    write address
``s_axi_awaddr[15:0]``                in
``s_axi_wvalid``, ``s_axi_wready``    in, out    write data
``s_axi_wdata[31:0]``                 in
``s_axi_wstrb[3:0]``                  in         must be 4'b1111, else ``SLVERR`` and no effect
``s_axi_bvalid``, ``s_axi_bready``    out, in    write response
``s_axi_bresp[1:0]``                  out
``s_axi_arvalid``, ``s_axi_arready``  in, out    read address
``s_axi_araddr[15:0]``                in
``s_axi_rvalid``, ``s_axi_rready``    out, in    read data
``s_axi_rdata[31:0]``                 out
``s_axi_rresp[1:0]``                  out
====================================  =========  ==============================================

Address and write data may arrive in either order or together. When a complete write and a read address are
both waiting, the write is served first. Address bits [1:0] are ignored. A write to a read-only register has no
effect and is answered ``OKAY`` (revision B's ``STATUS`` aside, see Revision B). Bits outside a register's
fields read 0 and ignore writes. The address map is:

===============  ===================================================================================
Bytes            Target
===============  ===================================================================================
0x0000-0x3FFF    spine registers (table below); other addresses read 0 and ignore writes, ``OKAY``
0x4000-0x7FFF    slice ``k`` at 0x4000 + 0x800 k, word address ``a`` = byte offset / 4 (0 to 511)
0x8000-0xFFFF    no target: ``SLVERR``, read data 0, no effect
===============  ===================================================================================

Spine registers
~~~~~~~~~~~~~~~

=======  ================  ======  ==========  ==============================================================
Offset   Name              Access  Reset       Description
=======  ================  ======  ==========  ==============================================================
0x00     ``ID``            RO      0x45584301  block identifier and version; revision B: 0x45584302
0x04     ``STATUS``        RO      0           [0] ready: the clear has ended; [1] a close is in progress;
                                               [2] caps of a close are still unsent; revision B: [3]
                                               CAPS_LATE, cleared by any write (see Revision B)
0x08     ``HDR_ERRORS``    RW      0           vectors discarded for a PRB above 272, counted when its header
                                               is accepted, saturating at 0xFFFF; any write clears it
0x0C     ``STROBE_LOST``   RW      0           strobes lost while another was held, saturating at 0xFFFF;
                                               any write clears it
0x10     ``SLOT_COUNT``    RO      0           closes since reset, counted at each close's bank swap,
                                               wrapping at 2^32
=======  ================  ======  ==========  ==============================================================

For ``HDR_ERRORS`` and ``STROBE_LOST``, an event in the cycle of a clearing write is counted after the clear.

Slice registers
~~~~~~~~~~~~~~~

Word addresses ``a`` within a slice window:

==============  ==================  ======  ==========  ===================================================
``a``           Name                Access  Reset       Description
==============  ==================  ======  ==========  ===================================================
0x000-0x0FF     ``STEER``           RW      none        steering table, entry ``a[7:1]``, half ``a[0]``
0x100           ``BUDGET``          RW      0xFFFFFFFF  window budget as a mean bin energy
0x101           ``SLOTS_PER_BIN``   RW      11250       slots in a history bin, [15:0]; 0 acts as 1
0x102           ``BIN``             RO      0           [5:0] current bin, [31:16] slots closed in it;
                                                        revision B: [8] FULL (see Revision B)
0x110-0x11F     ``CAP[d]``          RO      0x8000      cap factor of local direction ``d``
0x120-0x12F     ``WINDOW[d]``       RO      0           window sum of local direction ``d``, bits [37:6]
0x140-0x14F     ``GAIN[d]``         RO      0           frozen design: reserved, reads 0, writes ignored,
                                                        ``OKAY``
0x140-0x14F     ``GAIN[d]``         RW      0x80        ECO design: element-pattern gain of local direction
                                                        ``d``, [7:0] (see Element-pattern gain), ``OKAY``
other                               \-      \-          read 0, writes ignored, ``OKAY``
==============  ==================  ======  ==========  ===================================================

Local direction ``d`` of slice ``k`` is direction ``16k + d``. A steering entry ``i`` = {``d``, group ``g``}
(``d`` in bits [6:3]) holds the coefficients of ports ``4g`` to ``4g+3``. The low half (``a[0]`` = 0) holds
ports ``4g`` and ``4g+1``, the high half ports ``4g+2`` and ``4g+3``. In each half, bits [15:0] belong to the
lower port, with the in-phase coefficient in [7:0] and the quadrature one in [15:8], both in two's complement.

A write to the low half is held in the slice's holding register. A write to the high half writes the entry that
it names with its own data and the held low half, so write the low half first. A read returns the half from the
table. The holding register has no reset.

Element-pattern gain
~~~~~~~~~~~~~~~~~~~~

The ECO design scales each direction's slot energy by an 8-bit gain before the close adds it to the history
bin. The slice holds one gain for each of its 16 local directions, so the table has 16 entries and one ECO
slice serves all eight positions. The frozen design has no table, and ``GAIN[d]`` reads 0 there.

==============  ===========================================================================================
Item            Definition
==============  ===========================================================================================
format          ``g`` in [7:0], unsigned, 7 fraction bits: 0x80 is 1.0, 0xFF is 1.9921875, 0x00 is 0
scaled energy   ``S'[d] = min((S[d] * g[d]) >> 7, 2^32 - 1)``, with ``>>`` a floor shift; but a saturated
                ``S[d] = 2^32 - 1`` stays ``2^32 - 1`` for every ``g[d]`` other than 0
write           bits [7:0] of the data are taken; bits [31:8] are ignored
read            ``g[d]`` in [7:0], 0 in [31:8]
reset           0x80 after a core reset; an AXI reset leaves the table unchanged
==============  ===========================================================================================

A saturated slot energy only bounds the direction's true energy from below, so scaling it down would
under-report the direction and could lift its cap factor. It therefore stays saturated under every gain but 0,
which removes the direction from the budget.

Every close uses ``S'[d]`` in place of ``S[d]`` in step 1 of the history update (plan, History and budget
compare), so the bins, the window sums that ``WINDOW[d]`` reads and the budget compare that sets ``CAP[d]`` all
see the scaled energy. ``BIN`` is not affected. The PRB energies, the running maximum and so the dominant
direction of each PRB are not scaled. With every gain at its reset value the ECO design gives the frozen
design's caps and the same ``CAP``, ``WINDOW`` and ``BIN`` reads, because ``(S * 0x80) >> 7 = S``. It differs in
``GAIN``, which reads 0x80 after a core reset where the frozen design reads 0 (``ID`` is the same in both), and in
the length of the slice's close.

A ``GAIN`` write, like every slice register access, waits while a close runs (see Where requests meet). The
boundary is the edge that samples the strobe high: a write that the core side takes on that edge or before it
reaches the slice, and so the table, before the slice receives ``bc_close``, and this close uses it; a write
that the core side takes after that edge waits until the close has ended with its bank swap, and applies from
the next close that starts after it has been performed. A strobe held during the close (see Slot strobe)
starts its close at that swap without a free cycle, so a write that waited through the first close waits
through the held strobe's close too and applies from the close after that.

Where requests meet
-------------------

=============================================  ================================================================
Case                                           Outcome
=============================================  ================================================================
``STEER`` access while vectors run             A read or a high-half write waits for a one-cycle gap that the
                                               broadcast leaves at the next vector boundary. The vector in
                                               flight is unaffected; vectors that start after the gap use the
                                               new entry. The gap delays the next vector by one cycle. A
                                               low-half write only loads the holding register and takes no
                                               gap.
Slice register access during a close           It waits until the close has ended, so a close sees the
                                               registers as they were at the strobe, and a read never sees a
                                               close half done.
Strobe during a PRB                            The PRB ends. Its later layers belong to the new slot.
Strobe during a close                          Held; the next close follows at once (see Slot strobe).
Second held strobe                             Lost and counted in ``STROBE_LOST``.
``GAIN`` write during a close (ECO design)     It waits from the strobe until the close has ended with the bank
                                               swap. The close scales with the gains taken up to the edge that
                                               samples the strobe; the new gain applies from the next close.
Slice register access during a close and a     It waits through both closes, since the held strobe's close
held strobe                                    starts at the first one's swap; a ``GAIN`` write then applies
                                               from the third close.
Core reset during a close                      The close is abandoned in whatever step it is, the gain pass
                                               included: no cap of it is sent, and the clear after the reset
                                               sets the slot energies to 0 (see Clocks and resets).
``cap_ready`` held low                         Caps wait, the close goes on; the next close waits before its
                                               bank swap (see Caps port).
Read and write waiting together on AXI4-Lite   The write is served first.
Core reset during an AXI4-Lite transaction     ``SLVERR``, read data 0; a write may or may not have taken effect.
AXI reset during an AXI4-Lite transaction      No response; a write takes effect if the core had taken it.
Access in the first cycle after a reset        The port holds its ready low until the logic behind it is ready.
=============================================  ================================================================

Test
----

=======================  =========  ======================================================================
Port                     Direction  Description
=======================  =========  ======================================================================
``scan_en``              in         Scan shift enable. Hold low in functional operation.
``test_mode``            in         Test mode: opens every clock gate and disables the memories. Hold low.
``scan_in[3:0]``         in         Scan chain inputs.
``scan_out[3:0]``        out        Scan chain outputs, low in the RTL until the chains are stitched.
=======================  =========  ======================================================================

Chain ``c`` of the top runs through chain ``c`` of slices 0 to 7 and then through the spine's flip-flops.

Direction slice ports
---------------------

Every ``exc_slice`` port is registered inside the slice at its south edge. All inputs are sampled on ``clk``.

=====================  =========  ======================================================================
Port                   Direction  Description
=====================  =========  ======================================================================
``clk``, ``rst_n``     in         clock and reset (the top delays ``rst_n`` by its pipeline)
``slice_id[2:0]``      in         slice position ``k``, tied at the top
``bc_valid``           in         a MAC cycle of a vector
``bc_weight[95:0]``    in         ports ``4g`` to ``4g+3``; port ``4g+j`` in [24j+23:24j], I low, Q high
``bc_dir[3:0]``        in         local direction of the cycle, or of a query
``bc_group[2:0]``      in         port group ``g`` of the cycle, or the slice that a query addresses
``bc_prb_first``       in         with direction 0, group 0: the vector is the first of its PRB in the slot
``bc_power[15:0]``     in         requested power with direction 0, group 0; capped power with group 1
``bc_close``           in         one cycle, ``bc_valid`` low: close the slot
``bc_query``           in         one cycle, ``bc_valid`` low: the addressed slice returns ``C[bc_dir]``
``rb_valid``           in         register bus beat valid
``rb_data[15:0]``      in         register bus beat
``rb_rvalid``          out        register bus response beat valid (this slice only)
``rb_rdata[15:0]``     out        response beat, 0 when not valid
``am_valid``           out        PRB report valid
``am_energy[31:0]``    out        largest cumulative PRB energy of the slice
``am_dir[3:0]``        out        its local direction, the lower one on a tie
``am_cap_valid``       out        query answer valid, 2 cycles after ``bc_query`` at the port
``am_cap[15:0]``       out        the queried cap factor, 0 when not valid
``scan_en``            in         as at the top
``test_mode``          in         as at the top
``scan_in[3:0]``       in         chain inputs
``scan_out[3:0]``      out        chain outputs
=====================  =========  ======================================================================

A vector is broadcast as 128 consecutive MAC cycles, direction by direction and within a direction group 0 to
7. The register bus carries a command beat {write [15], slice [14:12], word address [8:0]}, followed for a
write by the low and then the high data half-word. The addressed slice answers with one beat (data 0) for a
write, and two beats, low half first, for a read. Outputs of slices that are not addressed stay 0, so the top
combines the answers of all eight by OR. The slice performs a ``STEER`` access, other than a low-half write, in
the first cycle in which its broadcast input register holds no MAC cycle.

The slice's pipeline from a MAC cycle at its port to the energy update of that direction is at most 14 cycles, so
``bc_close`` may follow the last MAC cycle of a slot by 16 cycles. The close, including the report of the last
PRB, ends within 48 cycles of ``bc_close`` in the frozen design and within 64 cycles in the ECO design,
whose gain pass takes the 16 cycles that the spine leaves spare. After a reset the slice clears its history memory in 256 cycles and
takes no broadcast or register bus input until then.

Revision B
----------

Revision B is the derivative's metal-only revision of the ECO design. It changes three fields, and every other
bit of every register and every cap is as in the ECO design.

==========  =========  =====  ===========================================================================
Register    Bits       Reset  Revision B
==========  =========  =====  ===========================================================================
``ID``      [31:0]     \-     reads 0x45584302
``STATUS``  [3]        0      CAPS_LATE: a close ran while caps of the earlier close were unsent
``BIN``     [8]        0      FULL: the bin index has wrapped from 63 to 0 since the last core reset
==========  =========  =====  ===========================================================================

CAPS_LATE is set in any cycle in which ``STATUS[1]`` and ``STATUS[2]`` both read 1. A close that a held strobe
starts at the bank swap sets it too, since the caps that the swap presents are then all unsent. Any write to
``STATUS`` clears it and is answered ``OKAY``, and bits [2:0] stay read-only. Where a write meets a cycle that
sets the flag, the set wins, so a write made while the condition lasts leaves it at 1. A core reset clears it,
and an AXI reset leaves it as it was. Note that ``STATUS`` is read through the spine's copy, one cycle behind
the core, so read CAPS_LATE no sooner than a few cycles after the close that sets it.

FULL is set by the close in which the bin index advances from 63 to 0, which is also the first close that takes
a stored bin off the window sum. With ``SLOTS_PER_BIN`` = 1 that is close 64, and ``BIN`` then reads FULL = 1
with bin index 0. A core reset clears FULL, as does the history clear that follows it. An AXI reset and writes
to ``SLOTS_PER_BIN`` leave it.

