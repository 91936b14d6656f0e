Release 1.0
===========

Release 1.0 is commit 072a7f8 (tag ``1.0``). Its release run was ``make -j 2 signoff SIGNOFF_CORES=7 THREADS=7``
from an empty build folder in a fresh clone of that commit, and took 7,117 s. It built both levels of the frozen
and the ECO database, ran the sign-off command at each level, the own checks on both databases and the hand-off.
The DEF and GDS of both slices and the top's GDS equal, byte for byte, those of the working build that gave
record 13's figures.

Verdicts::

  SIGNOFF PASS exc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS exc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS exc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF OPEN exc_top_eco (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, faults

The ECO top's open item is the pending row ``exc_top_eco:frozen:run``: the command refuses a ``[frozen]`` start
that equals the final layout, which the ECO top's is, since its timing held on the ECO slice's views. ``make
eco-top-unchanged`` stands in and passed in the same run.

=================================  ==============  ==============  ==============  ==============
Figure                             exc_slice       exc_slice_eco   exc_top         exc_top_eco
=================================  ==============  ==============  ==============  ==============
Setup slack, worst mode/corner     +50.7 ps        +37.2 ps        +60.7 ps        +60.7 ps
Hold slack, worst mode/corner      +3.7 ps         +12.9 ps        +7.3 ps         +7.3 ps
Power on the workload              20.99 mW        21.53 mW        187.91 mW       192.22 mW
Static drop                        0.49%           0.49%           1.27%           1.28%
Line and branch coverage           100%, 97.1%     100%, 98.8%     99.8%, 98.8%    99.8%, 99.3%
Mutants caught, all and control    100%, 90%       100%, 90%       93.3%, 85%      93.3%, 85%
=================================  ==============  ==============  ==============  ==============

The ECO slice's frozen check: 2,322 cells added, 482 removed, none resized or moved, 4,367 nets rerouted.

Own checks of the same run::

  PASS flat timing exc_top func slow      setup WNS 43.6 ps, hold WNS 30.4 ps (frozen); 28.9 ps, 31.5 ps (ECO)
  PASS flat timing exc_top func fast      setup WNS 266.2 ps, hold WNS 8.4 ps (frozen); 267.4 ps, 8.4 ps (ECO)
  clock: transfer at slow ... skew 15.4 ps (at most 30); at fast ... skew 21.8 ps
  SCAN SHIFT PASS: slice top              chains 1,008 to 1,009 and 9,110 to 9,118 (frozen); 1,073 to 1,074 and
                                          9,630 to 9,638 (ECO)
  drop: slice and top together 1.766% (frozen), 1.770% (ECO), at most 3%
  PASS ECO top unchanged

Shift mode passes flat timing as well at both corners. The hand-off wrote the four folders with their manifests
(build/handoff). The CI command passed on the same commit in a fresh clone in 789 s.

Open after the release: the outline ratio (2.31:1 against about 4.5:1, design review R9) and the ECO top's
frozen row, both in signoff/pending, and the weaknesses listed in records 12 and 13.
