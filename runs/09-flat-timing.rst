Flat timing, clock trees and the shared drop
============================================

The sign-off judges each level alone. The top is timed on the slice's Liberty view, its clock figures count only
its own registers, and each level's static drop is held to its own share. Three checks of the project's own cover
what falls between the levels: setup and hold of the whole design with every slice copy in place, the insertion
delay and skew of each clock tree with the ``clk`` to ``axi_aclk`` transfer of design review R10, and the sum of
both levels' drop (R11). This run took them to the first two routed tops.

Running the checks
------------------

The targets are in ``scripts/checks.mk``, and write their logs and reports under ``build/checks/``:

==================  ===============================================================================
Target              What it runs
==================  ===============================================================================
``flat-timing``     ``scripts/flat_timing.tcl`` in the router's timer, once for each of ``func`` and
                    ``shift`` at the slow and the fast corner
``clock-report``    ``scripts/clock_report.tcl`` on each level at both corners
``drop-sum``        ``scripts/drop_sum.py`` on both levels' sign-off reports
==================  ===============================================================================

The checks read the layouts as they stand and build none of them, so run the layout targets of both levels
first. Each run prints its progress and ends with a ``PASS`` or ``FAIL`` line. A run that can't read an input
fails. You can point them at other layouts with ``CHECK_SLICE_FINAL`` and ``CHECK_TOP_FINAL``, and at another
output folder with ``CHECKS``.

Flat timing reads the flow's final netlists and parasitics (``build/exc_slice/final`` and
``build/exc_top/final``), not the copies that the sign-off writes. Each session loads one corner: the cells of
all three threshold voltages and the typical views of the three memories. The top's netlist is linked with its
hierarchy, so that ``u_slice_0`` to ``u_slice_7`` are copies of the slice netlist. The top's SPEF is read at the
top and the slice's SPEF onto each copy by its instance path. The constraints are the top's own SDC of the mode
with the trees built, plus the memory derates of the slice's SDC, since the top's file names only the cap banks.
The run fails on a setup or hold miss anywhere, on a slice copy that is a leaf cell or a stub, on a timed unit
without registers, and on a driver without parasitics other than tie cells and dangling outputs.

The clock report measures each flip-flop's latency midway between its early and late arrival, as the sign-off
does for its port skew. Macros and clock gates are left out. Skew is the spread of these latencies over a clock.
For R10 the report takes the ``u_reg_master`` flip-flops on ``clk`` and the ``u_axi_slave`` flip-flops on
``axi_aclk`` together, and fails when they spread over more than 30 ps at either corner.

The drop sum takes the figure ``ir_drop_pct`` from ``build/signoff/exc_slice/report.json`` and
``build/signoff/exc_top/report.json``. Each level must stay within the share that its limits file sets (0.75% and
2.25%), and the two together within 3%. A report that lacks the figure, or that measured a DEF that has changed
since, fails.

Inputs
------

The checks ran on two routed tops. The first failed hold and the transfer bound. The routing step then balanced
the transfer a second time, and the second passed both. Both tops were built on the views of the same slice
layout (DEF hash ``9a702fca``), which the checks read too. ``build/checks/inputs.sha256`` holds the hashes of the
second run's inputs.

Flat timing
-----------

::

  flat: totals: setup WNS 280.0 ps, TNS 0.0 ps; hold WNS 8.2 ps, TNS 0.0 ps
  flat: boundary: worst hold path out of the slices 47.4 ps, u_slice_3/rb_rdata[1]$_SDFF_PP0_/QN to u_argmax_column_1.out_rdata[1]$_DFF_P_/D
  PASS flat timing exc_top func fast

=====  ======  ==========  =========  ==============================  ======
Mode   Corner  Setup WNS   Hold WNS   Worst across the boundary       Result
               (ps)        (ps)       (setup / hold, ps)
=====  ======  ==========  =========  ==============================  ======
func   slow    +52.9       +27.0      +110.7 / +104.3                 PASS
func   fast    +280.0      +8.2       +336.9 / +47.4                  PASS
shift  slow    +6500.3     +27.0      +6718.0 / +104.3                PASS
shift  fast    +6735.8     +8.2       +6837.0 / +47.4                 PASS
=====  ======  ==========  =========  ==============================  ======

TNS is 0 in every run. The boundary column gives the worse of the paths into and out of the slices. The worst
setup path at slow lies inside the slices. All eight copies show the same slack, +52.9 ps setup at slow and
+10.4 ps hold at fast in ``func``, exactly as the slice alone does on the same files. The top's tree shifts the
slice's arrivals as a whole, and the common part of each path is removed, so the slice's internal paths are
unchanged.

The top's own registers read +81.1 ps setup at slow and +8.2 ps hold at fast, the same as the flow's final
report, which times the slices by their views. The worst hold paths run between the ingest's vector buffers.

Clock trees
-----------

=========  ============  ======  ======  ======  ======  ======
Level      Clock         Corner  Min     Mean    Max     Skew
                                 (ps)    (ps)    (ps)    (ps)
=========  ============  ======  ======  ======  ======  ======
exc_slice  ``clk``       slow    175.7   180.3   197.7   22.0
exc_slice  ``clk``       fast    102.2   107.4   119.3   17.0
exc_top    ``clk``       slow    374.8   389.6   412.6   37.8
exc_top    ``clk``       fast    223.3   234.6   247.2   23.9
exc_top    ``axi_aclk``  slow    384.1   384.9   385.5   1.4
exc_top    ``axi_aclk``  fast    223.4   224.1   224.8   1.4
=========  ============  ======  ======  ======  ======  ======

The slices' clock pins are reached at 188.1 to 215.2 ps at slow and 111.0 to 138.4 ps at fast, to which each
slice adds its own tree. The top's figures equal those that the flow's final step prints.

::

  clock: transfer at slow: clk 61 flops 381.6 to 385.7 ps, axi_aclk 151 flops 384.1 to 385.5 ps, skew 4.1 ps (at most 30)
  clock: transfer at fast: clk 61 flops 233.5 to 236.7 ps, axi_aclk 151 flops 223.4 to 224.8 ps, skew 13.3 ps (at most 30)

Transfer and hold, before and after
-----------------------------------

On the first top the routing step had balanced the ``axi_aclk`` root on global-route estimates only, and its
log read ``0 changes at the axi_aclk root leave -3.7 ps between the sides``. Extracted, the ``axi_aclk`` side of
the tail arrived about 48 ps after the ``clk`` side at slow, behind 15 root buffers:

::

  clock: transfer at slow: clk 61 flops 381.6 to 385.7 ps, axi_aclk 151 flops 432.4 to 433.8 ps, skew 52.2 ps (at most 30)
  flat: totals: setup WNS 280.0 ps, TNS 0.0 ps; hold WNS -11.8 ps, TNS -23.3 ps
  FAIL flat timing exc_top func fast: hold misses by 11.824 ps

The three hold misses crossed the transfer from ``u_reg_master`` on ``clk`` to ``u_axi_slave`` on ``axi_aclk``:
``core_ready`` to ``req`` (-11.8 ps), and ``busy`` to ``aw_full`` and ``w_full`` (-5.9 and -5.6 ps). They failed
in ``shift`` too, which keeps the 58 ps of inter-clock hold uncertainty. The routing step now balances the
transfer once more on extracted wires. It made two changes at the root, which leave 13 root buffers, and the log
reads ``2 changes at the axi_aclk root leave -1.2 ps between the sides``.

==================================  ==============  ==============
Figure                              First top       Second top
==================================  ==============  ==============
Transfer skew, slow                 52.2 ps         4.1 ps
Transfer skew, fast                 19.5 ps         13.3 ps
``axi_aclk`` mean latency, slow     433.2 ps        384.9 ps
``axi_aclk`` mean latency, fast     252.2 ps        224.1 ps
Flat hold WNS, fast                 -11.8 ps        +8.2 ps
Flat hold TNS, fast                 -23.3 ps        0
Top's own setup WNS, slow           +59.8 ps        +81.1 ps
==================================  ==============  ==============

Drop sum
--------

The slice's full sign-off run measured 0.49% (3.45 mV on ``VSS`` at the steering memory), within its share of
0.75%. That run copied the slice's previous layout, however, and the slice has been routed again since, so the
check refuses the figure. No full sign-off run of the top exists yet. The check fails as it should:

::

  drop: reading build/signoff/exc_slice/report.json
  FAIL drop sum: build/signoff/exc_slice/report.json measured an older build/exc_slice/final/exc_slice.def; run the sign-off again

The report's list of inputs gives the hash of the new DEF, because the hashes are taken when the run ends. The
check therefore compares the DEF that the run copied into its ``layout`` folder with the flow's DEF.

Checked against the sign-off
----------------------------

On the slice alone (its previous layout, which the slice's sign-off run measured), the flat script was run with
the flow's SPEF and with the SPEF that the sign-off extracted. With the sign-off's parasitics it lands within
0.5 ps of the sign-off's own slack. The flow's single extraction reads setup 5.5 ps worse at slow.

=======================  ==============  ==================  ==================
Figure (``func``)        Sign-off        Script, sign-off's  Script, flow's
                                         SPEF                SPEF
=======================  ==============  ==================  ==================
Setup WNS, slow          +25.5 ps        +25.0 ps            +19.5 ps
Hold WNS, slow           +26.7 ps        +26.7 ps            +27.3 ps
Setup WNS, fast          +366.4 ps       +366.5 ps           +365.1 ps
Hold WNS, fast           +8.9 ps         +9.0 ps             +9.4 ps
=======================  ==============  ==================  ==================

Each check was made to fail once on a bad input:

=====================  ==============================================================  ======
Script                 Input                                                           Result
=====================  ==============================================================  ======
flat_timing.tcl        the top's port stub in place of the slice netlist               FAIL
flat_timing.tcl        a slice SPEF that does not exist                                FAIL
flat_timing.tcl        the first top at the fast corner (hold above)                   FAIL
clock_report.tcl       a top database that does not exist                              FAIL
clock_report.tcl       the first top at the slow corner (transfer above)               FAIL
drop_sum.py            made-up reports with the top at 2.4%, and the slice at 0.8%     FAIL
drop_sum.py            made-up reports at 0.41% and 1.9% with a total of 2%            FAIL
drop_sum.py            a report without the figure, and one of an older slice DEF      FAIL
drop_sum.py            the slice's sign-off report of its previous layout              FAIL
drop_sum.py            made-up reports at 0.41% and 1.9% with a total of 3%            PASS
=====================  ==============================================================  ======

Open items
----------

* The drop sum has passed only on made-up reports. It must be run again once both levels have a full sign-off
  run on their current layouts.
* The slice was being routed again when these runs ended, so every figure here belongs to the layouts named
  above. Run the checks again on the layouts that go to sign-off.
* In flat timing the top's port delays count from the mean arrival of every register, slices' included, since
  the top's SDC finds the registers of the flat design. Only the paths from and to the top's ports are affected.
* 138 drivers have no parasitics. All of them are tie cells or outputs that drive nothing.
