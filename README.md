# Chamaeleon-EXC

Chamaeleon-EXC is the time-averaged EIRP exposure controller of a 32T32R massive-MIMO radio unit. For every
PRB-layer weight vector it measures the energy radiated into 128 fixed directions, keeps a six-minute history of
each direction's energy, compares it with a budget, and returns a power cap for every PRB of the next slot. It is
built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as a top, `exc_top`, and eight copies of the
hardened direction slice `exc_slice`: 162,680 placed cells (eight slices of 18,528 and a spine of 14,456; 199,933
at release 1.0 and 160,673 at 1.1) and 18 memories.

The same checkout builds two designs. The released design (release 1.2) has one 256x128 history memory a slice
and an outline of 2.402:1. The derivative for the integration's 4.5:1 strip (release 1.3, `make VARIANT=strip`,
built into `build/strip`) builds the same logical history from two 256x64 halves, so that the slice is 61.83 um
high and the top 662.256 x 152.820 um, 4.334:1. It departs from requirement 2's single 256x128 memory and from the
18 memories (it has 26), for the strip's outline alone; everything else, function, ports, pins, clocks, modes,
ECO, testbench and workload, is the released design's (plan, section Derivative for the 4.5:1 strip). It has
162,136 placed cells (eight slices of 18,341 and a spine of 15,408).

Work toward release 1.4 gives the derivative's base spare cells at both levels and adds revision B, a small
functional change to be made in the metal and via masks alone (plan, section Spare cells and the metal-only
revision B). It is not released: the base and its element-gain ECO are signed off level by level on the working
build, and revision B's metal-only layout misses timing (record 20).

![exc_top after routing](runs/pictures/exc_top_routed.png)

The picture shows the routed top: slices 0, 2, 4, 6 to the north in R0 and 1, 3, 5, 7 to the south in MX, the
band of broadcast and argmax stages between them, the head with both cap banks to the west and the register
interface to the east.

![exc_top of the derivative after routing](runs/pictures/exc_top_strip_routed.png)

The derivative's routed top: the same four columns and band, with slices of 148.176 x 61.830 um.

## Targets and results

Figures of the released design come from the release run of 1.2: `make -j 2 signoff SIGNOFF_RECORD=--record`
from an empty build folder in a fresh clone of commit 8e0435d (record 18). Figures of the derivative come from the
release run of 1.3: `make -j 2 release-strip released-layouts SIGNOFF_RECORD=--record` from an empty build folder
in a fresh clone of commit a0dbb62 (record 19), unless the cell says otherwise. Figures of the base with spares
come from runs of one level at a time on the working build of commit 7b80339 (record 20), not from a release run.
Memory timing rests on typical-only views, so slack and drop are estimates.

| Target | Specification | Released design (1.2) | Derivative (1.3) | Base with spares (1.4 work, working build) |
| --- | --- | --- | --- | --- |
| Memories | one 256x128 history memory a slice, 18 in all | 18 | 26: two 256x64 halves a slice (a departure, for the strip's outline) | 26 |
| Core clock, all modes and corners, extracted | no negative slack | slice +72.4 / +8.7 ps, top +53.7 / +9.2 ps (setup / hold) | slice +56.9 / +4.0 ps, top +82.6 / +9.2 ps | slice +61.7 / +12.6 ps, top +72.1 / +8.9 ps |
| Flat timing across both levels | no negative slack | +60.0 ps setup (slow corner), +2.2 ps hold (fast corner) | +50.4 ps setup, +3.5 ps hold | +54.6 ps setup, +3.7 ps hold |
| Throughput | at most 128.2 cycles a vector | 128.00 | 128.00 | 128.00 |
| Slice cells | about 26,000 | 16,531 synthesized, 18,528 placed | 16,606 synthesized, 18,341 placed | 16,606 synthesized, 25 spare groups (375 cells) placed with them |
| Spine cells | about 14,000 | 10,038 synthesized, 14,456 placed | 10,038 synthesized, 15,408 placed | 10,038 synthesized, 26 spare groups (390 cells) |
| Slice utilization | 52% | 52.12% placed | 52.20% placed | 52.66% placed |
| SLVT share | at most 35% | slice 0.6%, spine 1.1% | slice 0.6%, spine 3.3% (final DEFs) | not measured |
| Spine hold buffers | at most 1,600 | 1,527 | 1,452 (`make cell-classes`, working build) | 1,778 (listed miss) |
| Broadcast depth | at most 6 cycles, equal | 3 cycles to all eight slices | 3 cycles to all eight slices | not measured |
| Transfer skew, clk to axi_aclk | within 30 ps | 23.7 ps slow, 10.7 ps fast | 5.0 ps slow, 14.8 ps fast | 8.3 ps slow, 18.2 ps fast |
| Port skew | within 50 ps of the mean | 10.9 ps | 9.9 ps | slice 9.7 ps, top 24.1 ps |
| Outline | about 4.5:1 | 483.840 x 201.420 um, 2.402:1 (listed miss) | 662.256 x 152.820 um, 4.334:1 (bound 4.3 to 4.7) | as 1.3 |
| Die area | 1.2: at most 9,180 and 97,500 um2; 1.3: 9,180 and 103,000 um2 | 9,153 and 97,455 um2 | 9,162 and 101,206 um2 | as 1.3 |
| Channels between slices | at most 10 um | 2.59 um | 2.16 um | as 1.3 |
| Static IR drop | 0.75% slice, 2.25% top, 3% in all | 0.52%, 1.28% (VDD), 1.80% in all | 0.63%, 1.18%, 1.80% in all | 0.63%, 1.07%, 1.69% in all |
| Power on the workload | 1.2: slice 19.3 mW, top 173.6 mW; 1.3: 19.8 and 178 mW | 18.87 mW, 169.96 mW with the slices | 18.47 mW, 167.39 mW with the slices | slice 18.74 mW; top 19.30 mW without the slices, with them not measured (its slice run stood in another folder) |
| Line and branch coverage | 90% each | top 99.8% and 98.8%, slice 100% and 97.1% | the same | the same |
| Mutants caught | 85% of all, 70% of control | top 28 of 30 and 17 of 20, slice 30 of 30 and 18 of 20 | the same | top 28 of 30 and 17 of 20 |
| ECO slice, setup / hold | no negative slack | +47.2 / +12.8 ps, drop 0.52%, 19.43 mW | +44.3 / +12.7 ps, drop 0.63%, 19.01 mW | +36.6 / +13.2 ps, drop 0.63%, 19.28 mW |
| ECO top, setup / hold | no negative slack | +53.7 / +9.2 ps, drop 1.28% (VDD), 174.40 mW | +82.6 / +9.2 ps, drop 1.18%, 171.71 mW | equals the base top (`eco-top-unchanged`) |
| ECO flat timing, drop sum, scan flush | as for the frozen levels | +37.4 / +4.2 ps, 1.804%, every chain | +31.3 / +6.8 ps, 1.808%, every chain (1,074 and 9,638 flip-flops at most) | not run |
| Spare groups | about 26 in the slice and 22 in the spine, every cell within 30 and 40 um | none | none | 25 and 26, farthest cells 17.7 and 34.9 um |
| Revision B, setup / hold | no negative slack, metal and vias only | none | none | slice -729 ps setup at the final stage, not signed off; top not routed |

## Status

Release 1.3 (commit a0dbb62) adds the derivative for the 4.5:1 strip. Its release run, from an empty build folder,
signed off three of its four levels: `exc_slice_strip`, `exc_top_strip` and `exc_slice_strip_eco` read SIGNOFF
PASS, and `exc_top_strip_eco` reads SIGNOFF OPEN with frozen open on its 'tool:' row alone, where
`make VARIANT=strip eco-top-unchanged` stands in and passed (record 19). Every own check of both derivative databases passed in
the same run: four-state, placed checks (the outline ratio among them), flat timing in both modes at both corners,
the clock report with the transfer bound, the scan flush of every chain at both levels and the drop sum; `make
handoff` wrote both beside the released design's. The same run rebuilt the released design's four databases, and
their DEF and GDS equal release 1.2's sums (`runs/release-1.2.sha256`). The derivative's slice draws 18.47 mW and
its top with the slices 167.39 mW on the workload, less than 1.2 (18.87 and 169.96 mW): the halves are clocked
only when they are accessed, which outweighs the third memory and the specification's 4 mW a half. The one-cycle
paths from head to tail, 40% longer, all meet timing (design review D2, record 19). CI (`.ci/run`), with the
derivative's bench and slice flow, passed in 527 s on 84f3a85, the commit of record 19, which adds only documents, the
record and the run figures to a0dbb62.

Release 1.2 (commit 8e0435d) is the released design: the slice is 106.272 x 86.130 um (319 rows) at 52.12%
placed, and the top 483.840 x 201.420 um. Its release run signed off `exc_slice`, `exc_top` and `exc_slice_eco`,
with `exc_top_eco` OPEN on its 'tool:' row alone (record 18).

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
gain but 0 (record 13). The derivative's RTL change is a patch on the same frozen RTL (`strip/history.patch`),
and its ECO design applies both patches.

Work toward release 1.4 (record 20, working build of the commits after 76e5d0b): the derivative's base has 25
spare groups in the slice and 26 in the spine, each cell within 17.7 and 34.9 um of a whole group (bounds 30 and
40 um). Run level by level on the working build, the sign-off passed every check of the base slice, the ECO slice
and the base top but record, which a working build fails, and at the top levels, which finds the slice's run in
another folder (slice +61.7 / +12.6 ps, ECO slice +36.6 / +13.2 ps, top +72.1 / +8.9 ps). The base top took
three fixes: slew repaired to 300 ps in its layout stages, the spare flip-flops hung on leaves after its tree,
and 10 ps of extra hold margin on its west inputs. Flat timing, the clock report, the scan flush and the drop sum of
the base passed. Revision B's RTL (`revb/revision_b.patch`) passed its own and every inherited case in both simulators
(`make bench-revb`), and its metal-only stage connects spares, routes only the changed nets and keeps every other
wire (the wiring comparison passed on the slice), but the revision B slice misses setup by 729 ps and its
abstract does not read back, so neither revision B level was signed off. No release run was made; release 1.3
stands and rebuilds from a0dbb62 to `runs/release-1.3.sha256`.

Open, in `signoff/pending`:

- `exc_top_eco:frozen:run` and `exc_top_strip_eco:frozen:run`, 'tool:' rows. The command refuses a `[frozen]`
  start that equals the final layout ("frozen.start is the final layout itself", with signoff 1.6d), and each ECO
  top keeps its frozen top's layout byte for byte because its timing held on the ECO slice's views. `make
  eco-top-unchanged` (with `VARIANT=strip` for the derivative) stands in; the derivative's passed in the release
  run of 1.3, the released design's in that of 1.2.
- The released design's outline ratio, 2.402:1 against about 4.5:1 (design review R9), set by the upright 84 um
  history memory. The derivative meets it at 4.334:1.
- Hold buffers on the released slice's scan inputs: 23 against at most 5 (6 at 1.1), on chain hops between
  flip-flops of different clock-gate branches (record 18); not traced further. The derivative's slice has 4.
- The released design's transfer keeps 215 hold buffers and the derivative's 288, not all shown needed: the
  sign-off's extraction reads the `clk` trunk later than the flow's, so the flow keeps a margin derived from the
  measured gap (record 17).

Also open for release 1.4: revision B's timing (the change rebuilds the read multiplexer of `BIN[8]` in seven
spare gates rather than adding FULL to it), its abstract, its top, its sign-off and own checks; the spine's hold
buffers on the base, 1,778 against at most 1,600 (`make cell-classes`, 199 more from `clk` to `clk` than 1.3, not
traced); a surviving mutant of the ECO slice (the close's read step stuck at 1 where it loads `slot_lane`) without
a better test yet; the hand-off of the new base; and the top's setup swing of record 19, not traced.

Also open: the derivative's slice holds by +4.0 ps at sign-off and +3.5 ps in flat timing, less than 1.2's +8.7,
and its top's setup swung by 57 ps between two layouts that differ only in the slice's views (record 19); the
placement estimate misses the extracted slack by more than 25 ps on 20 of the 200 worst endpoints of 1.2's top
(record 18). Weaknesses found and left open are listed in record 12 (the long moves of the detailed placer),
record 13 (chains lengthened at their ends, the rtl check's partial proof of the gain table, the close check's
start at `bc_close`), record 17 (a single sign-off DRC run samples windows of the top) and record 18 (the top's
setup and hold buffer count swing with small flow changes).

## Building and testing

The project needs the sign-off command `signoff`, the four tools listed in [tools/README.rst](tools/README.rst)
with their versions and steps, OpenROAD and KLayout, the ASAP7 platform in `$FLOW_HOME`, Python 3, `patch` for
the ECO design's copy of the RTL, and the SMT solver `z3` for the ECO's netlist change.

```
make test        # what CI runs: model, bench, coverage and mutants, the ECO design's bench, slice flow through placement, equivalence, early sign-off, and the derivative's bench and slice flow
make bench       # the testbench in both simulators (make bench-eco for the ECO design)
make layout      # both levels to GDS and the slice's views
make eco-slice eco-top   # the element-pattern gain ECO on the routed frozen levels
make -j 2 signoff   # every level of both databases from scratch, the sign-off command at each, the own checks and the hand-off
make handoff     # GDS, LEF, Liberty, netlist, SPEF and SDC of the frozen and the ECO databases, with hashes
make VARIANT=strip bench layout signoff ...   # the same targets for the derivative for the 4.5:1 strip, in build/strip
make -j 2 release-strip released-layouts   # the derivative signed off, and the released design rebuilt against 1.2's sums
make bench-revb  # revision B's bench: its own cases and the ECO design's
make VARIANT=strip revb-diff revb-slice revb-top   # revision B: netlist change, spare mapping and metal-only layout
```

The derivative builds from the same files: `strip/history.patch` on a copy of `rtl/`, the settings in
`flow/exc_slice_strip` and `flow/exc_top_strip`, which read the released ones first, constraints generated from the
released ones (`make strip-constraints`), and its own `signoff/*_strip*.toml`. The locked bench runs on it
unchanged, from a tree of its own in `build/strip/bench`.

`build/` holds every result and is never committed. Make it a link to a folder outside the checkout if you like.

The release run of 1.3 is `make -j 2 release-strip released-layouts SIGNOFF_RECORD=--record` from an empty
`build/`, which took 5,513 s (92 minutes) on 15 cores in the release run of 1.3 and writes each derivative level's main figures into
`runs/signoff.csv`; that of 1.2 was `make -j 2 signoff SIGNOFF_RECORD=--record` (about 74 minutes). Without
`SIGNOFF_RECORD` each level's record check compares the run with that file instead. The
layout runs at 7 threads, fixed in `flow/flow.mk`, because the placer's and router's results depend on the thread
count. A setting on the command line can't change it. Synthesis gives the same netlist at any thread count, and
the sign-off command's `-j` (`SIGNOFF_CORES`, 7 by default) changes only its run time.

## Releases

Each release is named by its commit in the table; the repository holds no tags. A release run builds that commit
from an empty `build/`, and its record in `runs/` gives the figures.

| Release | Commit | What changed | Verdicts of the release run |
| --- | --- | --- | --- | --- |
| 1.0 | 072a7f8 | first sign-off, with the element-pattern gain ECO | `exc_slice` PASS, `exc_top` PASS, `exc_slice_eco` PASS, `exc_top_eco` OPEN (tool row) |
| 1.1, first run (not released) | fec8992 | power recovery: clock gates of synthesis on shared enables, scan chains ordered by clock leaf, late input registers clocked nearer the root, hold repaired on extracted wires | `exc_slice` PASS, `exc_slice_eco` PASS, `exc_top` FAIL (clocks, drc), `exc_top_eco` FAIL (clocks, drc; frozen open); own checks stopped at check-placed (record 16) |
| 1.1 | d66e0aa | as above, with input registers moved only within 35 ps of the mean, the slice abstract's straps at their real width, clock inverters kept out of the repairs, SLVT kept out of placement, and the transfer's hold timed with the extraction gap | `exc_slice` PASS, `exc_top` PASS, `exc_slice_eco` PASS, `exc_top_eco` OPEN (tool row); every own check passed (record 17) |
| 1.2 | 8e0435d | the slice at 319 rows by 106.272 um (52.12% placed) and the top at 483.840 x 201.420 um, the top's signal wire model from its long nets, setup repaired to 60 ps after the top's tree | `exc_slice` PASS, `exc_top` PASS, `exc_slice_eco` PASS, `exc_top_eco` OPEN (tool row); every own check passed (record 18) |
| 1.3 | a0dbb62 | the derivative for the 4.5:1 strip: the history memory as two 256x64 halves behind their own clock gate, a slice of 229 rows by 148.176 um and a top of 662.256 x 152.820 um (4.334:1), 26 memories; the released design unchanged (DEF and GDS equal 1.2's) | `exc_slice_strip` PASS, `exc_top_strip` PASS, `exc_slice_strip_eco` PASS, `exc_top_strip_eco` OPEN (tool row); every own check passed (record 19) |

Release 1.1 has the function, outlines, pins, pin order and memories of release 1.0, and the same testbench and
workload, so both measure power alike. It differs in synthesis (clock gating), in the clock and scan stages of
the layout, and in the ECO's netlist change, which now starts from the gated slice.

To rebuild release 1.0, check out its commit, 072a7f8, in a clone of its own and run its own command, which set the layout's
threads on the command line (the Makefile of 1.0 did not fix them):

```
git clone <this repository> exc-1.0 && cd exc-1.0 && git checkout 072a7f8
make -j 2 signoff SIGNOFF_CORES=7 THREADS=7
```

Releases 1.1 and 1.2 rebuild with the release command in a clone of their commits, d66e0aa and 8e0435d, and
release 1.3 with its own in a clone of a0dbb62 (`make -j 2 release-strip released-layouts SIGNOFF_RECORD=--record`).
Compare 1.3's result with its sums, `sha256sum -c runs/release-1.3.sha256` (committed later than 1.3, so copy it
into the clone), which hold the derivative's four final DEFs and GDS of record 19's release run:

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
| `strip/` | the derivative for the 4.5:1 strip: its patch on `rtl/`, its make variables and rules |
| `revb/` | revision B: its patch after the history and gain patches, the spare mapping and its tables, make rules |
| `designs/` | design descriptions of the slice, the ECO levels and the derivative's levels |
| `eco/` | the element-pattern gain ECO as a patch on `rtl/`, and its make rules |
| `tb/` | testbench and the model of the fakeram7_128x64 |
| `model/` | reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of each level and mode; the derivative's slice constraints are generated (`make strip-constraints`) |
| `flow/` | layout flow library, per level: setup, floorplan, place, clock, route, final, ECO; the derivative's settings in `exc_slice_strip` and `exc_top_strip`; the metal-only stage in `metal` |
| `scripts/` | placed-design checks, floorplan figures, flat timing, clock report, drop sum, simulations, the ECO's netlist change, hand-off |
| `signoff/` | sign-off configuration with the locked limits, and the open items |
| `tools/` | everything that names a tool |
| `runs/` | run table and records |
