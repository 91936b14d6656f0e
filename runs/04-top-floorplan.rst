Top, first floorplan and placement
==================================

This run took the synthesized ``exc_top`` (10,855 cells, the slices as black boxes) through floorplan,
power grid, scan swap, placement and chain stitching, on the abstract and the slow timing view of the placed
slice, with ``make top-place``. It decided how the spine's units are held in place and how large the head and
the band are.

Outline
-------

The slices stand in four columns, slice 2c to the north in R0 and slice 2c+1 to the south in MX, on a pitch of
108.864 um (a multiple of 1.728 um, which is a whole number of sites, M5 and M7 tracks), so the channels are
2.16 um wide and hold no rows. One row is kept clear above and below each slice. Both cap banks stand in R0 at
the east side of the head, level with the slices, with their pins toward the ingest and cap control.

West of the trunk the band carries the broadcast and register bus twice, out to the trunk and back to columns 0
and 1, with the argmax and register returns and the head's commands, about 400 nets. With half of the M4 and M6
tracks kept for the slices' pin escapes and the grid, these need 22 um, so the band has 80 rows (21.6 um). The
head is sized for its cells at 35% density plus both banks, and the tail for its cells at half density (at least
10.8 um).

=========================  =====================
Head                       34.560 um
Slice pitch, channel       108.864 um, 2.160 um
Band                       21.60 um (80 rows)
Die                        480.816 x 203.580 um
Aspect ratio               2.36 : 1
=========================  =====================

The ratio misses the 4.5:1 asked for, for the cause that the Chamaeleon-EXC plan gives (section
Floorplan): the upright 84 um history memory sets the slice's height.

Holding the units in place
--------------------------

Without guidance the placer drew the trunk stage toward column 0 and spread the ingest and the sequencer along
the whole band. Fences now hold the head's units (ingest, sequencer, cap control, last argmax stage), the tail's
units (AXI4-Lite slave, register master), the trunk stages in a 21.6 um box in the middle of the band, and each
column's stages under their column. The netlist names only registers by unit, so each fence also takes the
logic that feeds its registers alone. Repair buffers stay free, because the placer keeps every cell that is
not a fence's own out of it.

The placed slack and trial global routes (a congestion report, not part of the flow) decided the head's density
and the band's height. These trials ran on an earlier synthesis of 10,686 cells:

==========  ============  ====  ================  ========  ========  =========  =======================================
Fences      Head density  Band  Die (um)          WNS (ps)  TNS (ps)  Overflows  Placement
==========  ============  ====  ================  ========  ========  =========  =======================================
none        50%           60    453.2 x 198.2     +75.6     0         0          trunk at x 119, not 234; ingest over the
                                                                                 whole band
stages      50%           60    453.2 x 198.2     +77.1     0         0          ingest and sequencer along the band
all         50%           60    453.2 x 198.2     +36.9     0         151        band overflows west of the trunk
all         50%           80    451.4 x 203.6     -284.8    -286.1    0          register read, head to tail
all         35%           80    458.4 x 203.6     +116.2    0         0          chosen
all         25%           80    467.0 x 203.6     -62.8     -62.8     0          register read, head to tail
==========  ============  ====  ================  ========  ========  =========  =======================================

The two misses are the same path: the spine registers (``SLOT_COUNT`` and the others in ``u_cap_control``) feed
``u_reg_master.ack_rdata`` in the tail within one ``clk`` cycle, about 420 um away. In the chosen floorplan it
met with 130 ps through seven buffers, and it meets with 123 ps in this run. In the other two the repair strung
long chains of slew buffers on it. It is the path to watch at the clock tree and after routing. A register on
the read data in the head would take it off the critical list.

Results
-------

::

  worst slack max 52.614
  tns max 0.000
  worst slack min -5.862

================================  ===============================  ==========================
Figure                            Result                           Target
================================  ===============================  ==========================
Setup WNS, TNS                    +52.6 ps, 0 ps                   no worse than -50 ps
Hold WNS, ideal clock             -5.9 ps                          repaired after the tree
SLVT share, top and 8 slices      2.3%                             at most 35%
Broadcast depth                   3 cycles to each of 8 slices     equal, at most 6
Trunk stage                       x = 246.9 um                     179.0 to 323.4 um
Column stages 0 to 3              x = 103.9, 184.1, 308.9, 390.4   under their column
Scan chains                       4 of about 1,029 spine           complete, balanced
                                  flip-flops, then slices 0 to 7
================================  ===============================  ==========================

The 151 flip-flops on ``axi_aclk`` join each chain at its east turn, so every chain changes clock twice. The
worst ``clk`` endpoints are the last argmax stage in the head (``u_argmax_tree_2.out_dir``), fed from the tree
stages in the band, with 53 to 55 ps to spare. The placed design passes the placement checks, and the early
sign-off run on the placed DEF passed lock, taps, exceptions, constraints and SDC (SIGNOFF PARTIAL).

Not checked
-----------

The slices are timed by a model of the placed slice with ideal clocks, and the banks by a typical view with the
constraints' 10% derate, so every slack here is an estimate. Detailed placement moved a cell by up to 87 um,
which was not traced. The clock tree, routing, the power grid's drop and the rule deck are not run yet.
