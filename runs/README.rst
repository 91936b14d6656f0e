Runs
====

Each row is one run that decided something. Slack is at the slow corner in the ``func`` mode, hold at the same
corner with ideal clocks until the clock tree is built. Area is the standard-cell area without fill.

====  ===========  ===============  ==========  ========  ========  ========  ========  =====  ===========
Run   Commit       Stage reached    Level       WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area (um2)
====  ===========  ===============  ==========  ========  ========  ========  ========  =====  ===========
01    a9024e9      synthesis        slice       -33 (1)   \-        \-        \-        \-     4,470
01    a9024e9      synthesis        top         -98 (1)   \-        \-        \-        \-     3,174
02    dd3c910      synthesis        slice       -17 (1)   \-        \-        \-        \-     4,679
02    dd3c910      synthesis        top         \-        \-        \-        \-        \-     3,219
03    dd3c910      placement        slice       +43.5     0         -10.3     \-        \-     5,111
04    dd3c910      placement        top         +52.6     0         -5.9      \-        \-     \-
====  ===========  ===============  ==========  ========  ========  ========  ========  =====  ===========

(1) with ideal clocks and fan-out wires only; synthesis's own layout estimate met the period at both levels.

Records
-------

* 01-first-synthesis.rst: cell counts against the plan and the ``LANES`` decision
* 02-pipelining.rst: the long stages split in the RTL
* 03-slice-floorplan.rst: the slice's outline, grid, pins and placement
* 04-top-floorplan.rst: the top's outline, fences and placement
