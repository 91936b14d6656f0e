First synthesis of both levels
==============================

Both levels were synthesized at 1.0 GHz at the slow corner from the first complete RTL (commit a9024e9), with
RVT, LVT and SLVT cells offered and flip-flops held to types that have a scan twin. The slice was synthesized
alone and the top with the slice as a black box.

====================  ==================  ==================
Figure                Slice               Spine
====================  ==================  ==================
Cells                 19,340              10,686
Planned cells         26,000 (74%)        14,000 (76%)
Flip-flops            3,488               about 4,030
Cell area             4,470 um2           3,174 um2
SLVT share            0.3%                0.0%
Worst slack, ideal    -33 ps              -98 ps
====================  ==================  ==================

Equivalence with the RTL was proved at both levels.

LANES decision
--------------

``LANES`` stays at 4. The slice comes out at 74% of the planned 26,000 cells, well inside the accepted range,
so there is no reason to fall back to 3 lanes, which would miss the 280 us that the requirements state. The
planned size is not corrected: the scan flip-flops, the clock tree and timing repair add to the count, and the
lane pipelining that followed (record 02) added 1,400 cells.

Long stages
-----------

A run at a forced 700 ps clock shows which stages cannot be made shorter by sizing::

    u_steer_ram.u_macro/rd_out -> u_mac_lanes.g_port[*].product_*        729 ps
    cap_ready -> u_cap_control.fifo_count, cap_data                       901 ps (450 ps of it the input delay)
    u_mac_lanes.sum_im -> u_energy.square_im                              above 700 ps
    u_history.close_step -> u_history.bin_word, cap_level                 above 700 ps
    u_cap_control.lookup_cap -> u_ingest.product_low                      above 700 ps

These were fixed in the RTL before placement (record 02).
