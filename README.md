# Chamaeleon-EXC

Chamaeleon-EXC is the time-averaged EIRP exposure controller of a 32T32R massive-MIMO radio unit. For every
PRB-layer weight vector it measures the energy radiated into 128 fixed directions, keeps a six-minute history of
each direction's energy, compares it with a budget, and returns a power cap for every PRB of the next slot. It is
built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as a top, `exc_top`, and eight copies of the
hardened direction slice `exc_slice`: 162,680 placed cells (eight slices of 18,528 and a spine of 14,456; 199,933
at release 1.0 and 160,673 at 1.1) and 18 memories.

![exc_top after routing](runs/pictures/exc_top_routed.png)

The picture shows the routed top: slices 0, 2, 4, 6 to the north in R0 and 1, 3, 5, 7 to the south in MX, the
band of broadcast and argmax stages between them, the head with both cap banks to the west and the register
interface to the east.

## Targets and results

Figures come from the release run of release 1.2: `make -j 2 signoff SIGNOFF_RECORD=--record` from an empty build
folder in a fresh clone of commit 8e0435d (record 18), unless the last column names another run (records in
`runs/`). Memory timing rests on typical-only views, so slack and drop are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, all modes and corners, extracted | no negative slack | slice +72.4 / +8.7 ps, top +53.7 / +9.2 ps (setup / hold) | release run |
| Flat timing across both levels | no negative slack | +60.0 ps setup (slow corner), +2.2 ps hold (fast corner) | release run |
| Throughput | at most 128.2 cycles a vector | 128.00 | release run, bench `workload` |
| Slice cells | about 26,000 | 16,531 synthesized, 18,528 placed | release run |
| Spine cells | about 14,000 | 10,038 synthesized, 14,456 placed | release run |
| Slice utilization | 52% | 52.12% placed (49.3% at 1.1) | release run |
| SLVT share | at most 35% | slice 0.6%, spine 1.1% | release run, final DEFs |
| Broadcast depth | at most 6 cycles, equal | 3 cycles to all eight slices | release run |
| Transfer skew, clk to axi_aclk | within 30 ps | 23.7 ps slow, 10.7 ps fast | release run |
| Port skew | within 50 ps of the mean | 10.9 ps | release run |
| Outline | about 4.5:1 | 483.840 x 201.420 um, 2.402:1 (listed miss; 2.305:1 at 1.1) | release run |
| Die area | at most 9,180 and 97,500 um2 | 9,153 and 97,455 um2 (9,680 and 101,726 at 1.1) | release run |
| Channels between slices | at most 10 um | 2.59 um | release run |
| Static IR drop | 0.75% slice, 2.25% top, 3% in all | 0.52%, 1.28% (VDD), 1.80% in all (at most 1.9% for 1.2) | release run |
| Power on the workload | slice at most 19.3 mW, top at most 173.6 mW (release 1.2) | 18.87 mW, 169.96 mW with the slices | release run |
| Line and branch coverage | 90% each | top 99.8% and 98.8%, slice 100% and 97.1% | release run |
| Mutants caught | 85% of all, 70% of control | top 28 of 30 and 17 of 20, slice 30 of 30 and 18 of 20 | release run |
| ECO slice, setup / hold | no negative slack | +47.2 / +12.8 ps, drop 0.52%, 19.43 mW | release run |
| ECO top, setup / hold | no negative slack | +53.7 / +9.2 ps, drop 1.28% (VDD), 174.40 mW | release run |
| ECO flat timing, drop sum, scan flush | as for the frozen levels | +37.4 / +4.2 ps, 1.804%, every chain (1,074 and 9,638 flip-flops at most) | release run |

## Status

Release 1.2 (commit 8e0435d) gives back the area that release 1.1's clock gating freed: the slice is 106.272 x
86.130 um (319 rows) at 52.12% placed, and the top, 483.840 x 201.420 um, is built around the smaller slices
with release 1.1's pins, bumps and column order. The function, memories, testbench, workload and ECO patch are
those of 1.1. Its release run signed off three of the four levels: `exc_slice`, `exc_top` and `exc_slice_eco` read
SIGNOFF PASS, and `exc_top_eco` reads SIGNOFF OPEN with frozen open on its 'tool:' row alone (record 18). The slice
draws 18.87 mW and the top with its slices 169.96 mW on the workload (19.10 and 171.86 mW at 1.1), and the spine
keeps 1,527 hold buffers (`make cell-classes` on the working build, whose final DEF equals the release run's). Every own check of both databases passed in the same run: four-state, placed checks,
flat timing in both modes at both corners, the clock report with the transfer bound and the gates, the scan
flush of every chain at both levels and the drop sum. `make handoff` wrote both databases. CI (`.ci/run`)
passed in 510 s on 9bc3052, which adds only the record and this file's figures. The floorplan's
review cases (design review, rows A1 to A5) each have their run in record 18.

The top's tree stage now estimates signal wires at the values of its long nets on the upper layers, and
`make estimate-correlation` times the routed top's 200 worst `clk` endpoints on the placement estimate, the
global-route estimate and the extraction. On the release layout the placement estimate is 0.8 ps off on average
and 42.9 ps at most, against 44.7 and 194.2 ps with the platform's wire model (record 18).

Releases 1.1 (commit d66e0aa) and 1.0 (commit 072a7f8) signed off the same three levels, with `exc_top_eco` OPEN
on the same tool row (records 17 and 14).

RTL freeze: the RTL of commit 4067502 is frozen. The element-pattern gain ECO is a patch on it (`eco/`), which
make applies to a copy, so the frozen and the ECO design build from one checkout. The ECO's plan was reviewed
after it was built (design review, rows E1 to E10), and every finding is settled in the specification with a case
that covers it; the high one changed the function, so that a saturated slot energy stays saturated under every
gain but 0 (record 13).

Open, in `signoff/pending`:

- `exc_top_eco:frozen:run`, a 'tool:' row, tried again in the release run of 1.2. The command refuses a `[frozen]`
  start that equals the final layout ("frozen.start is the final layout itself", with signoff 1.6d), and the ECO
  top keeps the frozen top's layout byte for byte because its timing held on the ECO slice's views. `make
  eco-top-unchanged` stands in and passed in the release run.
- The outline ratio, 2.402:1 against about 4.5:1 (design review R9), set by the upright 84 um history memory.
- Hold buffers on the slice's scan inputs: 23 against at most 5 (6 at 1.1). Most sit on chain hops between
  flip-flops of different clock-gate branches a few microns apart (record 18); why the smaller outline gives more
  of them was not traced. The spine's count, 144, now meets its bound of 213 (278 at 1.1).
- The transfer's 215 hold buffers, not all shown needed: the sign-off's extraction reads the `clk` trunk later
  than the flow's, so the flow keeps a margin derived from the measured gap (record 17).

Also open, in record 18: the placement estimate misses the extracted slack by more than 25 ps on 20 of the 200
worst endpoints, mostly register-bus returns that cross the band on wires wholly on M6, which one value a length
can't fit together with the mixed nets. Weaknesses found and left open are listed in record 12 (the long moves of
the detailed placer), record 13 (chains lengthened at their ends, the rtl check's partial proof of the gain table,
the close check's start at `bc_close`), record 17 (a single sign-off DRC run samples 216 of the top's 1,078
windows) and record 18 (the top's setup and hold buffer count swing with small flow changes).

## Building and testing

The project needs the sign-off command `signoff`, the four tools listed in [tools/README.rst](tools/README.rst)
with their versions and steps, OpenROAD and KLayout, the ASAP7 platform in `$FLOW_HOME`, Python 3, `patch` for
the ECO design's copy of the RTL, and the SMT solver `z3` for the ECO's netlist change.

```
make test        # what CI runs: model, bench, coverage and mutants, the ECO design's bench, slice flow through placement, equivalence, early sign-off
make bench       # the testbench in both simulators (tb/run.sh --eco for the ECO design)
make layout      # both levels to GDS and the slice's views
make eco-slice eco-top   # the element-pattern gain ECO on the routed frozen levels
make -j 2 signoff   # every level of both databases from scratch, the sign-off command at each, the own checks and the hand-off
make handoff     # GDS, LEF, Liberty, netlist, SPEF and SDC of the frozen and the ECO databases, with hashes
```

`build/` holds every result and is never committed. Make it a link to a folder outside the checkout if you like.

The release run is `make -j 2 signoff SIGNOFF_RECORD=--record` from an empty `build/`, which took about
74 minutes on 15 cores in the release run of 1.2 and writes each level's main figures into `runs/signoff.csv`. Without `SIGNOFF_RECORD` each
level's record check compares the run with that file instead. The
layout runs at 7 threads, fixed in `flow/flow.mk`, because the placer's and router's results depend on the thread
count. A setting on the command line can't change it. Synthesis gives the same netlist at any thread count, and
the sign-off command's `-j` (`SIGNOFF_CORES`, 7 by default) changes only its run time.

## Releases

Each release is named by its commit in the table; the repository holds no tags. A release run builds that commit
from an empty `build/`, and its record in `runs/` gives the figures.

| Release | Commit | What changed | Verdicts of the release run |
| --- | --- | --- | --- |
| 1.0 | 072a7f8 | first sign-off, with the element-pattern gain ECO | `exc_slice` PASS, `exc_top` PASS, `exc_slice_eco` PASS, `exc_top_eco` OPEN (tool row) |
| 1.1, first run (not released) | fec8992 | power recovery: clock gates of synthesis on shared enables, scan chains ordered by clock leaf, late input registers clocked nearer the root, hold repaired on extracted wires | `exc_slice` PASS, `exc_slice_eco` PASS, `exc_top` FAIL (clocks, drc), `exc_top_eco` FAIL (clocks, drc; frozen open); own checks stopped at check-placed (record 16) |
| 1.1 | d66e0aa | as above, with input registers moved only within 35 ps of the mean, the slice abstract's straps at their real width, clock inverters kept out of the repairs, SLVT kept out of placement, and the transfer's hold timed with the extraction gap | `exc_slice` PASS, `exc_top` PASS, `exc_slice_eco` PASS, `exc_top_eco` OPEN (tool row); every own check passed (record 17) |
| 1.2 | 8e0435d | the slice at 319 rows by 106.272 um (52.12% placed) and the top at 483.840 x 201.420 um, the top's signal wire model from its long nets, setup repaired to 60 ps after the top's tree | `exc_slice` PASS, `exc_top` PASS, `exc_slice_eco` PASS, `exc_top_eco` OPEN (tool row); every own check passed (record 18) |

Release 1.1 has the function, outlines, pins, pin order and memories of release 1.0, and the same testbench and
workload, so both measure power alike. It differs in synthesis (clock gating), in the clock and scan stages of
the layout, and in the ECO's netlist change, which now starts from the gated slice.

To rebuild release 1.0, check out its commit, 072a7f8, in a clone of its own and run its own command, which set the layout's
threads on the command line (the Makefile of 1.0 did not fix them):

```
git clone <this repository> exc-1.0 && cd exc-1.0 && git checkout 072a7f8
make -j 2 signoff SIGNOFF_CORES=7 THREADS=7
```

Releases 1.1 and 1.2 rebuild with the release command in a clone of their commits, d66e0aa and 8e0435d:

```
git clone <this repository> exc-1.2 && cd exc-1.2 && git checkout 8e0435d
make -j 2 signoff SIGNOFF_RECORD=--record
```

Release 1.2 has the function, memories, testbench and workload of 1.1, so both measure power alike; it differs in
the outlines of both levels and in the top's tree stage.

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | plan (the specification with floorplan and clocking), interface, integration notes, design review |
| `rtl/` | SystemVerilog of the frozen design, one module per file |
| `eco/` | the element-pattern gain ECO as a patch on `rtl/`, and its make rules |
| `tb/` | testbench and the model of the fakeram7_128x64 |
| `model/` | reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of each level and mode |
| `flow/` | layout flow library, per level: setup, floorplan, place, clock, route, final, ECO |
| `scripts/` | placed-design checks, floorplan figures, flat timing, clock report, drop sum, simulations, the ECO's netlist change, hand-off |
| `signoff/` | sign-off configuration with the locked limits, and the open items |
| `tools/` | everything that names a tool |
| `runs/` | run table and records |
