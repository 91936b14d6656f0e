Pipelining after the first synthesis
====================================

The stages of record 01 were split in the RTL (commit dd3c910). The steering memory's output is registered
before the products, the squares and the power products take two stages, the history close works on lane
registers for each group of four directions, the capped-power multiply is split, and ``cap_ready`` drives seven
flip-flops through a two-register caps output instead of about 70 loads.

===========================  =============  =============  =============  =============
Figure                       Slice before   Slice after    Top before     Top after
===========================  =============  =============  =============  =============
Cells at 1.0 GHz             19,340         20,699         10,711         10,855
Flip-flops                   3,488          4,033          4,027          4,117
Cell area (um2)              4,470          4,679          3,174          3,219
Least period reached         about 630 ps   about 490 ps   about 516 ps   about 451 ps
``cap_ready`` slack, ideal   \-             \-             -27 ps         +339 ps
===========================  =============  =============  =============  =============

The least period is the clock of a run at 400 or 450 ps plus the amount by which it is missed. Every stage still
above 700 ps at a forced 700 ps clock is a single 12 by 8 multiplier or a single four-input adder. The testbench
passes all eleven runs on the new RTL, and the MAC-to-energy latency rose from 11 to 12 cycles (limit 14).

Not run here: equivalence and placement, which follow in the floorplan record.
