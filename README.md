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

Release 1.4 gives the derivative three databases: a base with spare cells at both levels (`exc_slice_strip`,
`exc_top_strip`), the element-gain ECO laid on it (`exc_slice_strip_eco`, `exc_top_strip_eco`), and revision B
(`exc_slice_strip_meco`, `exc_top_strip_meco`), a small functional change made in the metal and via masks alone
by connecting spares on the ECO's routed layout (plan, section Spare cells and the metal-only revision B;
record 20). The released design (1.2) keeps its files and has no spares.

Release 1.5 adds the speed grade at 1.25 GHz (`make VARIANT=1g25`, built into `build/1g25`): the derivative with
revision B's function, closed at 800 ps at the slow corner as a new mask set, with `axi_aclk` at 1.6 ns (plan,
section Speed grade at 1.25 GHz; record 21). Its RTL is the frozen RTL with the history, gain and revision B
patches, synthesized whole, so it has two levels, `exc_slice_1g25` and `exc_top_1g25`: a slice of 229 rows by
159.84 um and a top of 710.208 x 152.820 um (4.647:1). No report called for a timing patch.

Release 1.6 repairs the spine of every top, so that a slot strobe during the clear after a core reset is ignored
(plan, section Clear-strobe repair; record 22). The repair is a patch on the frozen RTL
(`eco/clear_strobe.patch`), applied last to each design's copy, and each released top takes it as an ECO on its
routed layout: two new cells at the released design's top, and three spares with six or seven rerouted nets, in
the metal and via masks alone, at the derivative's base and revision B and at the speed grade. The slices are not
changed. The six top levels keep their names and are signed off on the repaired layouts.

![The clear-strobe repair on the speed grade's top](runs/pictures/exc_top_1g25_repair.png)

The repair on the speed grade's top, 20 x 14 um at the west edge below the cap banks, with the routing above M3
hidden: `u_ingest.strobe_q` and the three spares of group 4 that the change takes are outlined.

![exc_top after routing](runs/pictures/exc_top_routed.png)

The picture shows the routed top: slices 0, 2, 4, 6 to the north in R0 and 1, 3, 5, 7 to the south in MX, the
band of broadcast and argmax stages between them, the head with both cap banks to the west and the register
interface to the east.

![exc_top of the derivative after routing](runs/pictures/exc_top_strip_routed.png)

The derivative's routed top: the same four columns and band, with slices of 148.176 x 61.830 um.

## Targets and results

Figures of the released design come from the release run of 1.2: `make -j 2 signoff SIGNOFF_RECORD=--record`
from an empty build folder in a fresh clone of commit 8e0435d (record 18). Figures of the derivative's 1.3 come
from the release run of 1.3 (commit a0dbb62, record 19), and those of its three 1.4 databases from the release
run of 1.4: `make -j 3 release-strip released-layouts SIGNOFF_RECORD=--record SIGNOFF_CORES=5` from an empty build
folder in a fresh clone of commit 6c554ba (record 20), unless the cell says otherwise. Those of the speed grade
come from the release run of 1.5 (commit 6634934, record 21): `make -j 3 release-grade released-layouts
derivative-layouts SIGNOFF_RECORD=--record SIGNOFF_CORES=5` from an empty build folder in a fresh clone. Memory
timing rests on typical-only views, so slack and drop are estimates. The top's figures in this table are those of
the layouts as released, before the clear-strobe repair; the repaired tops, which are the signed-off tops since
release 1.6, are in the table after it.

| Target | Specification | Released design (1.2) | Derivative (1.3) | Base with spares (1.4) | Element-gain ECO on the base (1.4) | Revision B, metal only (1.4) | Speed grade at 1.25 GHz (1.5) |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Memories | one 256x128 history memory a slice, 18 in all | 18 | 26: two 256x64 halves a slice (a departure, for the strip's outline) | 26 | 26 | 26 | 26 |
| Core clock, all modes and corners, extracted | no negative slack; 1.4: slice +35.7, top +45.7 ps or more | slice +72.4 / +8.7 ps, top +53.7 / +9.2 ps (setup / hold) | slice +56.9 / +4.0 ps, top +82.6 / +9.2 ps | slice +61.7 / +12.6 ps, top +94.7 / +8.2 ps | slice +36.6 / +13.2 ps, top +88.1 / +8.2 ps (the base top's layout, `eco-top-unchanged`) | slice +35.9 / +13.2 ps, top +85.7 / +8.2 ps | at 800 ps: slice +56.3 / +6.9 ps, top +26.6 / +4.1 ps (bound: no negative slack) |
| Flat timing across both levels | no negative slack; 1.4: +28.6 ps setup or more | +60.0 ps setup (slow corner), +2.2 ps hold (fast corner) | +50.4 ps setup, +3.5 ps hold | +54.6 ps setup, +5.4 ps hold | +23.5 ps setup, +5.9 ps hold (under 1.3's +28.6: listed miss) | +22.8 ps setup, +6.0 ps hold (listed miss, as the ECO) | +9.5 ps setup (slow corner), +3.9 ps hold (fast corner), both modes |
| Throughput | at most 128.2 cycles a vector | 128.00 | 128.00 | 128.00 | 128.00 | 128.00 | 128.00 at `+period_ns=0.8` |
| Slice cells | about 26,000 | 16,531 synthesized, 18,528 placed | 16,606 synthesized, 18,341 placed | 25 spare groups (375 cells) added | the ECO's 2,593 cells added | no cell added: 11 spares connected | 19,477 synthesized, 21,682 placed and routed |
| Spine cells | about 14,000 | 10,038 synthesized, 14,456 placed | 10,038 synthesized, 15,408 placed | 29 spare groups (435 cells) added | as the base | no cell added: 29 spares connected, 4 of them buffers for hold | 10,219 synthesized, 16,469 placed and routed |
| Slice utilization | 52% | 52.12% placed | 52.20% placed | 52.66% placed | as the base | as the base | 52.46% placed (bound 52% to 54%) |
| SLVT share | at most 35% | slice 0.6%, spine 1.1% | slice 0.6%, spine 3.3% (final DEFs) | slice 0.5%, spine 3.9% (final DEFs, record 21) | slice 1.0%, spine 3.9% | slice 1.0%, spine 3.9% | slice 0.7%, spine 7.5% (final DEFs) |
| Spine hold buffers | at most 1,600 | 1,527 | 1,452 (`make cell-classes`, working build) | 1,862 (listed miss) | as the base | as the base | 1,573 |
| Broadcast depth | at most 6 cycles, equal | 3 cycles to all eight slices | 3 cycles to all eight slices | not measured (the RTL of 1.3) | not measured | not measured | 3 cycles to all eight slices |
| Transfer skew, clk to axi_aclk | within 30 ps | 23.7 ps slow, 10.7 ps fast | 5.0 ps slow, 14.8 ps fast | 12.4 ps slow, 14.7 ps fast | as the base (the same top) | 12.3 ps slow, 14.6 ps fast (CAPS_LATE's flip-flop among them) | 19.1 ps slow, 23.3 ps fast |
| Port skew | within 50 ps of the mean | 10.9 ps | 9.9 ps | slice 9.7 ps, top 14.8 ps | slice 24.3 ps | slice 24.7 ps, top 14.8 ps | slice 11.0 ps, top 14.6 ps (bound 40 ps) |
| Outline | about 4.5:1 | 483.840 x 201.420 um, 2.402:1 (listed miss) | 662.256 x 152.820 um, 4.334:1 (bound 4.3 to 4.7) | as 1.3 | as 1.3 | as 1.3 (frozen) | 710.208 x 152.820 um, 4.647:1; slice 159.84 x 61.83 um |
| Die area | 1.2: at most 9,180 and 97,500 um2; 1.3: 9,180 and 103,000 um2 | 9,153 and 97,455 um2 | 9,162 and 101,206 um2 | as 1.3 | as 1.3 | as 1.3 | 9,883 and 108,534 um2 (bounds 10,100 and 111,000) |
| Channels between slices | at most 10 um | 2.59 um | 2.16 um | as 1.3 | as 1.3 | as 1.3 | 2.59 um |
| Static IR drop | 0.75% slice, 2.25% top, 3% in all | 0.52%, 1.28% (VDD), 1.80% in all | 0.63%, 1.18%, 1.80% in all | 0.63%, 1.18%, 1.81% in all | 0.63%, 1.18%, 1.81% in all | 0.63%, 1.18%, 1.81% in all | 0.68%, 1.80%, 2.47% in all (bounds 1.0%, 2.0%, 3%) |
| Power on the workload | 1.2: slice 19.3 mW, top 173.6 mW; 1.3 and 1.4: 19.8 and 178 mW | 18.87 mW, 169.96 mW with the slices | 18.47 mW, 167.39 mW with the slices | 18.74 mW, 169.48 mW with the slices | 19.28 mW, 173.80 mW with the slices | 19.28 mW, 173.81 mW with the slices | 23.99 mW, 216.44 mW with the slices at 800 ps (bounds 25.3 and 228 mW) |
| Line and branch coverage | 90% each | top 99.8% and 98.8%, slice 100% and 97.1% | the same | the same | the same | the same | top 99.8% and 99.3%, slice 100% and 98.8% |
| Mutants caught | 85% of all, 70% of control | top 28 of 30 and 17 of 20, slice 30 of 30 and 18 of 20 | the same | the same | slice 30 of 30 and 18 of 20 (survivor 92 listed) | the same as the ECO | top 28 of 30 and 17 of 20, slice 30 of 30 and 18 of 20 (the survivors of record 07 and 92) |
| Scan flush | every chain | every chain | every chain | every chain, four-state passed | every chain | every chain at its new length | every chain, four-state passed |
| Spare groups | about 26 in the slice and 22 in the spine, every cell within 30 and 40 um | none | none | 25 and 29, farthest cells 17.7 and 35.1 um | none moved or removed | 11 and 29 taken, 339 and 377 left (`revb/*_spares.txt`) | 26 and 30, farthest cells 18.5 and 34.2 um |
| Metal-only change | no cell added, removed, moved or resized; untouched wiring kept | none | none | none | none | frozen check: 0 cells changed, 26 and 50 nets rerouted; wiring comparison PASS at both levels | none (a new mask set) |

The signed-off tops since release 1.6, each its released layout with the clear-strobe repair, from the release run
of 1.6 (record 22). The slices are those of the table above, unchanged.

| Top level | Change on the released layout | Setup / hold at sign-off | Power with the slices | Static drop | Frozen check against the released top |
| --- | --- | --- | --- | --- | --- |
| `exc_top` | 2 cells added beside the register, 4 nets | +53.8 / +9.2 ps | 169.96 mW | 1.28% | 2 added, 0 moved, removed or resized; placement, clock tree, pins kept |
| `exc_top_eco` | as `exc_top`, with the ECO slice | +53.8 / +9.2 ps | 174.40 mW | 1.28% | as `exc_top` |
| `exc_top_strip` | 3 spares of group 4, 7 nets, metal and vias only | +94.7 / +8.2 ps | 169.48 mW | 1.18% | no cell changed; base layers, pins kept |
| `exc_top_strip_eco` | as `exc_top_strip`, with the ECO slice | +88.1 / +8.2 ps | 173.80 mW | 1.18% | as `exc_top_strip` |
| `exc_top_strip_meco` | 3 spares of group 4 on revision B's layout, 7 nets, metal and vias only | +86.8 / +8.2 ps | 173.81 mW | 1.18% | no cell changed against the element-gain ECO's top |
| `exc_top_1g25` | 3 spares of group 4, 6 nets, metal and vias only, its input's hold buffers kept | +26.6 / +4.1 ps at 800 ps | 216.44 mW | 1.80% | no cell changed; base layers, pins kept |

## Status

After 1.6, the bench case `table_gap` (commits c520bc4 and 1743903, record 23) checks that a steering write takes
its broadcast gap at the end of the vector in flight: a high-half write takes one and a low-half write none, so a
vector waiting behind the one in flight uses the new entry. It runs in the sign-off bench of all six tops and
after the bench runner's own list in `make bench`, `bench-eco` and `bench-revb`. The register master's gap decode
with the entry's low bit in place of the half bit passed the sixteen earlier cases and fails `table_gap` with 26
errors in both simulators. On the working build of 1743903 the function checks of all six tops passed with it
(lock, design, bench, coverage; mutants 28 of 30 and 17 of 20, as at 1.6). No RTL, constraint or layout file
changed, so the layouts and every other figure here are release 1.6's; the tops' layout checks were not run
again. Open: the one-cycle gap and the write response's timing are not checked cycle by cycle (the locked bench
measures vector spacing only over bursts of vectors and limits an access to 400 cycles), and the slices'
sign-off benches do not run `table_gap`. CI (`.ci/run`) passed in 790 s on 1743903 in a fresh clone.

Release 1.6 (commit 4624730) repairs every top for the slot strobe during the clear after a core reset (record
22). Its release run, `make -j 3 signoff release-strip release-grade released-layouts SIGNOFF_RECORD=--record
SIGNOFF_CORES=5` from an empty build folder in a fresh clone of d974296, signed off the six slices, `exc_top`,
`exc_top_strip` and `exc_top_strip_meco`. It stopped at two faults: the grade's own flat timing read -7.8 ps of
hold at the fast corner on the repaired strobe path (fixed in daffa39: the grade's repair keeps its input's hold
buffers), and the ECO tops' design files named an RTL copy that nothing made in an empty folder (fixed in
4624730). In the same clone at 4624730 the three tops already signed off kept their DEFs byte for byte, the grade's
top was laid out again, and `exc_top_eco`, `exc_top_strip_eco` and `exc_top_1g25` read SIGNOFF PASS. All six tops
read SIGNOFF PASS with their figures as released (table above), and the command's frozen check passed at each
against the released top: the ECO tops' frozen check runs now that their start is not their final layout, so
their two 'tool:' rows are gone. Every own check passed in the same clone: four-state, the placed checks, flat
timing in both modes at both corners (hold at the fast corner +2.2 ps released, +4.2 ECO, +1.0, +2.4 and +2.5 ps
at the derivative's three tops, +3.9 ps at the grade), the clock reports with the transfer within 30 ps, the scan
flush of every chain, the drop sums (at most 2.47% of 3%) and SLVT; `make handoff` wrote every level. The two
bounds of 1.4 that the own checks report stay missed and listed: the derivative's spine holds 1,862 hold buffers,
and its ECO's and revision B's flat setup is +23.5 and +22.8 ps. `runs/release-1.6.sha256` holds the repaired tops' DEF and GDS sums, and the unrepaired databases equal the sums of releases 1.2, 1.4 and 1.5. The lock check is not applicable in
a clone outside the project's folder; `signoff lock` passed in the working tree. CI passed in 597 s on 4624730 (and in 907 s on 16a3f6c, under the
release run's load).

`make eco-top-unchanged`, the stand-in for the ECO tops' frozen rows from release 1.0 to 1.5, is no longer part
of the own checks; it last stood in in release 1.5's run (commit 6634934) and still runs on this checkout.

Release 1.5 (commit 6634934) adds the speed grade at 1.25 GHz (record 21). Its release run, `make -j 3
release-grade released-layouts derivative-layouts SIGNOFF_RECORD=--record SIGNOFF_CORES=5` from an empty build
folder in a fresh clone, signed off both levels: `exc_slice_1g25` and `exc_top_1g25` read SIGNOFF PASS, at 800 ps
with +56.3 / +6.9 ps and +26.6 / +4.1 ps (setup / hold), 23.99 mW and 216.44 mW with the slices, and a drop of
0.68% and 1.80% (2.47% of 3%). Every own check passed in the same run: four-state (RTL, synthesis, placement),
the placed checks, flat timing in both modes at both corners (+9.5 ps setup, +3.9 ps hold), the clock report with
the transfer's 19.1 and 23.3 ps, the scan flush of every chain, the drop sum, the SLVT share (0.7% and 7.5%) and
1,573 hold buffers in the spine; `make handoff` wrote both levels. In that run two makes unpacked one Liberty file
at once and the rebuild of the other designs stopped at its start (fixed in fe6d70d); the rebuild then ran alone
on the same commit (`make released-layouts` and `make derivative-layouts` in a fresh clone, 658 s), and the
released design's four databases equal release 1.2's sums and the derivative's six release 1.4's.
`runs/release-1.5.sha256` holds the grade's final DEF and GDS sums. CI (`.ci/run`, now with the grade's bench at
800 ps and its slice flow through placement) passed in 488 s on 6634934, and in 533 s on d090e04, which adds the
unpacking fix and the release's documents, figures and sums.

Release 1.4 (commit 6c554ba) gives the derivative a base with spare cells, lays the element-gain ECO on it again,
and adds revision B in the metal and via masks alone (record 20). Its release run, from an empty build folder in
a fresh clone, signed off the derivative's six levels: `exc_slice_strip`, `exc_top_strip`, `exc_slice_strip_eco`, `exc_slice_strip_meco` and `exc_top_strip_meco` read SIGNOFF PASS, and `exc_top_strip_eco` reads SIGNOFF OPEN with frozen open on its 'tool:' row alone, where `make VARIANT=strip eco-top-unchanged` stands in and passed, as at 1.3. Revision B's layouts change no cell:
the sign-off's frozen check reads 0 cells added, removed, resized or moved and 26 and 50 nets rerouted, with
ports, pins, pin order, outline and base layers unchanged, and the wiring comparison finds every other net, the
clock nets among them, equal to the ECO's. Revision B's change takes 11 spares in the slice and 29 in the spine,
4 of them spare buffers for hold; 339 and 377 stay free. Every own check of the three databases passed in the same run (four-state on the base, placed checks, flat timing in both modes at both corners, the clock report with the transfer bound, the scan flush of every chain and the drop sum), and `make handoff` wrote all six levels; two bounds that the own checks report are missed and listed below: the spine's hold buffers and the ECO's and revision B's flat setup. The same run rebuilt the released design's four
databases, and their DEF and GDS equal release 1.2's sums. `runs/release-1.4.sha256` holds the sums of the
derivative's six final DEFs and GDS. CI (`.ci/run`, with revision B's bench) passed in 473 s on c054efb, which
adds only documents, the run figures and the sums to 6c554ba.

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
and its ECO design applies both patches. The clear-strobe repair (`eco/clear_strobe.patch`) goes last on every
design's copy.

Open, in `signoff/pending`:

- The released design's outline ratio, 2.402:1 against about 4.5:1 (design review R9), set by the upright 84 um
  history memory. The derivative meets it at 4.334:1.
- Hold buffers on the released slice's scan inputs: 23 against at most 5 (6 at 1.1), on chain hops between
  flip-flops of different clock-gate branches (record 18); not traced further. The derivative's slice has 4.
- The released design's transfer keeps 215 hold buffers and the derivative's 288, not all shown needed: the
  sign-off's extraction reads the `clk` trunk later than the flow's, so the flow keeps a margin derived from the
  measured gap (record 17).

Also open at 1.4, now in `signoff/pending` with their traced reasons (record 21): the spine's hold buffers on the
base, 1,862 against at most 1,600 (port paths rose most, behind input registers clocked after the tree's mean;
the margins that fixed the grade were not run on the 1.4 base), and flat timing of revision B and of the ECO on
the new base, +22.8 and +23.5 ps against the +28.6 ps that 1.3 held, on the ECO slice's own `window_lane` path,
which the flow's extraction reads 12.6 ps short of the sign-off's. Settled at 1.5: the ECO slice's surviving
mutant 92 shows at no port (mutants record, with the probe that showed it); four-state simulation of revision B
passed on its RTL and both levels' synthesized and final netlists; the SLVT share of the six 1.4 levels is 0.5%
to 1.0% in the slice and 3.9% in the spine. Still open: the spares' own share of power, not separated, and the
top's setup swing of record 19, not traced.

Open at 1.6 (record 22): the derivative's repaired tops hold by +1.0 ps (base) and +2.5 ps (revision B) in flat
timing at the fast corner, on the repaired strobe path, against +5.4 and +6.0 ps before the repair; they keep the
repair's first form, which takes the new gate's input ahead of the register's hold buffers, and three hold
buffers stay in place without a load at each. The locked bench samples no strobe while `rst_n` is low, which the
model's unit tests alone cover. The interface's bound of 640 cycles on a close was derived from the RTL and
simulated on the frozen and the ECO design alone.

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
make test        # what CI runs: model, bench, coverage and mutants, the ECO design's bench, slice flow through placement, equivalence, early sign-off, the derivative's bench and slice flow, and the grade's bench at 800 ps and slice flow
make bench       # the testbench in both simulators, on the repaired design, then table_gap, which the runner's own list leaves out (make bench-eco for the ECO design)
make layout      # both levels to GDS and the slice's views
make eco-slice eco-top   # the element-pattern gain ECO on the routed frozen levels
make repair      # the clear-strobe repair on the released top and its ECO top (VARIANT=strip: base, ECO and revision B tops; VARIANT=1g25: the grade's top)
make -j 2 signoff   # every level of both databases from scratch, the sign-off command at each, the own checks and the hand-off
make handoff     # GDS, LEF, Liberty, netlist, SPEF and SDC of the frozen and the ECO databases, with hashes
make VARIANT=strip bench layout signoff ...   # the same targets for the derivative for the 4.5:1 strip, in build/strip
make -j 3 release-strip released-layouts SIGNOFF_CORES=5   # the derivative's six levels signed off with their own checks, and the released design rebuilt against 1.2's sums
make bench-revb  # revision B's bench: its own cases and the ECO design's
make VARIANT=strip revb-diff revb-slice revb-top   # revision B: netlist change, start timing, spare mapping and metal-only layout
make VARIANT=1g25 layout signoff   # the speed grade at 1.25 GHz: both levels to GDS, signed off, own checks and hand-off
make VARIANT=1g25 function-bench   # the locked bench at 800 ps on the grade's RTL, in the sign-off command's bench
make VARIANT=strip period-timing PERIOD_SLICE_SDC=constraints/exc_slice_1g25.func.sdc PERIOD_TOP_SDC=constraints/exc_top_1g25.func.sdc ...   # final layouts timed by register group at other periods
make -j 3 release-grade released-layouts derivative-layouts SIGNOFF_CORES=5   # the grade signed off, the released design and the derivative's six 1.4 levels rebuilt against their sums
```

The derivative builds from the same files: `strip/history.patch` on a copy of `rtl/`, the settings in
`flow/exc_slice_strip` and `flow/exc_top_strip`, which read the released ones first, constraints generated from the
released ones (`make strip-constraints`), and its own `signoff/*_strip*.toml`. The locked bench runs on it
unchanged, from a tree of its own in `build/strip/repair/bench` (the released design's in `build/repair/bench`),
whose RTL carries the clear-strobe repair.

`build/` holds every result and is never committed. Make it a link to a folder outside the checkout if you like.

The release run of 1.5 is `make -j 3 release-grade released-layouts derivative-layouts SIGNOFF_RECORD=--record
SIGNOFF_CORES=5` from an empty `build/`; its grade took 4,586 s (76 minutes), and the two rebuilds, run alone on
the same commit after an unpacking race stopped them, 658 s. The release run of 1.4 is `make -j 3 release-strip released-layouts SIGNOFF_RECORD=--record SIGNOFF_CORES=5`
from an empty `build/`, which took 6,079 s (101 minutes) on 15 cores and writes each derivative level's main figures into
`runs/signoff.csv`; that of 1.3 was the same with `-j 2` and 7 cores a run (92 minutes), that of 1.2 was `make -j 2 signoff SIGNOFF_RECORD=--record` (about 74 minutes). Without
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
| 1.4 | 6c554ba | the derivative's base with spare cells (25 groups in the slice, 29 in the spine), the element-gain ECO laid on it again, and revision B (`ID` 0x45584302, CAPS_LATE, FULL) in the metal and via masks alone on spares; the released design unchanged (DEF and GDS equal 1.2's) | `exc_slice_strip` PASS, `exc_top_strip` PASS, `exc_slice_strip_eco` PASS, `exc_top_strip_eco` OPEN (tool row), `exc_slice_strip_meco` PASS, `exc_top_strip_meco` PASS; every own check passed, with the spine's hold buffers (1,862) and the ECO's and revision B's flat setup (+23.5 and +22.8 ps against 1.3's +28.6) listed as misses (record 20) |
| 1.5 | 6634934 | the speed grade at 1.25 GHz: the derivative with revision B's function synthesized whole and closed at 800 ps, a slice of 159.84 x 61.83 um and a top of 710.208 x 152.820 um (4.647:1), the top's synthesis at 50 ps more setup, setup repaired at placement, the scan ports' setup timed in shift, hold margins at the traced cause of 1.4's hold buffers; the released design and the derivative's six levels unchanged (DEF and GDS equal 1.2's and 1.4's) | `exc_slice_1g25` PASS, `exc_top_1g25` PASS; every own check passed (record 21) |
| 1.6 | 4624730 | the clear-strobe repair on every top: a strobe before the clear has ended is ignored; 2 new cells at the released design's top, 3 spares and 6 or 7 nets in the metal and via masks alone at the derivative's base, its revision B and the grade; the slices and the unrepaired databases unchanged (DEF and GDS equal 1.2's, 1.4's and 1.5's) | all six slices PASS; `exc_top`, `exc_top_eco`, `exc_top_strip`, `exc_top_strip_eco`, `exc_top_strip_meco`, `exc_top_1g25` PASS, the last three after two fixes in the same clone; every own check passed (record 22) |

Release 1.1 has the function, outlines, pins, pin order and memories of release 1.0, and the same testbench and
workload, so both measure power alike. It differs in synthesis (clock gating), in the clock and scan stages of
the layout, and in the ECO's netlist change, which now starts from the gated slice.

To rebuild release 1.0, check out its commit, 072a7f8, in a clone of its own and run its own command, which set the layout's
threads on the command line (the Makefile of 1.0 did not fix them):

```
git clone <this repository> exc-1.0 && cd exc-1.0 && git checkout 072a7f8
make -j 2 signoff SIGNOFF_CORES=7 THREADS=7
```

Release 1.4 rebuilds with the release command above in a clone of 6c554ba, and its result compares with
`sha256sum -c runs/release-1.4.sha256` (the derivative's six final DEFs and GDS of record 20's release run; copy
the file into the clone). Releases 1.1 and 1.2 rebuild with the release command in a clone of their commits,
d66e0aa and 8e0435d, and release 1.3 with its own in a clone of a0dbb62 (`make -j 2 release-strip
released-layouts SIGNOFF_RECORD=--record`).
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
| `eco/` | the element-pattern gain ECO and the clear-strobe repair as patches on `rtl/`, the repair's spare tables, and their make rules |
| `tb/` | testbench and the model of the fakeram7_128x64 |
| `model/` | reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of each level and mode; the derivative's slice constraints are generated (`make strip-constraints`) |
| `flow/` | layout flow library, per level: setup, floorplan, place, clock, route, final, ECO; the derivative's settings in `exc_slice_strip` and `exc_top_strip`; the metal-only stage in `metal` |
| `scripts/` | placed-design checks, floorplan figures, flat timing, clock report, drop sum, simulations, the ECO's netlist change, hand-off |
| `signoff/` | sign-off configuration with the locked limits, and the open items |
| `tools/` | everything that names a tool |
| `runs/` | run table and records |
