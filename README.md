# Chamaeleon-EXC

Chamaeleon-EXC is the time-averaged EIRP exposure controller of a 32T32R massive-MIMO radio unit. For every
PRB-layer weight vector it measures the energy radiated into 128 fixed directions, keeps a six-minute history of
each direction's energy, compares it with a budget, and returns a power cap for every PRB of the next slot. It is
built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as a top, `exc_top`, and eight copies of the
hardened direction slice `exc_slice`: about 200,000 cells and 18 memories.

![exc_top after routing](runs/pictures/exc_top_routed.png)

The picture shows the routed top: slices 0, 2, 4, 6 to the north in R0 and 1, 3, 5, 7 to the south in MX, the
band of broadcast and argmax stages between them, the head with both cap banks to the west and the register
interface to the east.

## Targets and results

Figures come from the closing run, `make -j 2 signoff` from an empty build folder on commit aaf77ed, unless
the last column names another run (records in `runs/`). Memory timing rests on typical-only views, so slack and
drop are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, all modes and corners, extracted | no negative slack | slice +50.7 / +3.7 ps, top +60.7 / +7.3 ps (setup / hold) | closing run |
| Flat timing across both levels | no negative slack | +43.6 ps setup, +8.4 ps hold | closing run |
| Throughput | at most 128.2 cycles a vector | 128.00 | closing run, bench `workload` |
| Slice cells | about 26,000 | 20,699 synthesized, 22,566 placed | closing run |
| Spine cells | about 14,000 | 11,094 synthesized, 19,405 placed | closing run, record 12 |
| Slice utilization | 52% | 52.9% placed | closing run |
| SLVT share | at most 35% | 2.5% | closing run |
| Broadcast depth | at most 6 cycles, equal | 3 cycles to all eight slices | closing run |
| Transfer skew, clk to axi_aclk | within 30 ps | 15.4 ps slow, 21.8 ps fast | closing run |
| Outline | about 4.5:1 | 484.272 x 210.060 um, 2.31:1 (listed miss) | closing run |
| Die area | at most 9,700 and 102,500 um2 | 9,680 and 101,726 um2 | closing run |
| Channels between slices | at most 10 um | 2.16 um | closing run |
| Static IR drop | 0.75% slice, 2.25% top, 3% in all | 0.49%, 1.27% (VDD), 1.77% in all | closing run |
| Line and branch coverage | 90% each | top 99.8% and 98.8%, slice 100% and 97.1% | closing run |
| Mutants caught | 85% of all, 70% of control | top 28 of 30 and 17 of 20, slice 30 of 30 and 18 of 20 | closing run |
| ECO slice, setup / hold | no negative slack | +37.2 / +12.9 ps, drop 0.49%, 21.53 mW | ECO slice's whole run with `--record` on the build of commit bd94457 (record 13) |
| ECO top, setup / hold | no negative slack | +60.7 / +7.3 ps, drop 1.28% (VDD), 192.21 mW | ECO top's whole run on commit c0cefca, with the first ECO slice (record 13) |

## Status

RTL freeze: the RTL of commit 4067502 is frozen. The element-pattern gain ECO is a patch on it (`eco/`), which
make applies to a copy, so the frozen and the ECO design build from one checkout.

Signed off: both levels of the frozen design, `exc_slice` and `exc_top`, SIGNOFF PASS in one `make -j 2 signoff`
from an empty build folder in a fresh clone of commit aaf77ed (record 12). The project's own checks of that run
are listed in record 12: flat timing in both modes at both corners, the clock report with the transfer bound,
the drop sum, the scan flush of every chain at both levels and the four-state run.

The element-pattern gain ECO (record 13): the patch, its reference model and cases, the bench in both simulators,
the netlist change with its proof, the ECO stage of the slice, the ECO top and `make handoff` are in place. The
ECO's plan was reviewed after it was built (design review, rows E1 to E10), and every finding is now settled in
the specification with a case that covers it. The high one changed the function: a saturated slot energy now
stays saturated under every gain but 0. The ECO slice was laid out again with that change and passes its whole
sign-off (SIGNOFF PASS with `--record`, on the build of commit bd94457, whose frozen levels are those of the
closing run). The ECO top passed every check but frozen with the first ECO slice: the command refuses a start
that equals the final layout, and the ECO top keeps the frozen top's layout byte for byte. That item stands in
`signoff/pending` with a reason that starts with 'tool:' (tried again with signoff 1.6d, same refusal), `make
eco-top-unchanged` stands in for it, and the ECO top so reads SIGNOFF OPEN.

Release 1.0 is the commit tagged `1.0`. Its release run is `make -j 2 signoff` from an empty build folder in a
fresh clone of that commit; until its figures are entered here, the figures above come from the runs named in
the table.

Open: the outline ratio, 2.31:1 against about 4.5:1 (design review R9), stands in `signoff/pending`. Weaknesses
found and left open are listed in record 12 (hold buffers on scan inputs and on the clock transfer, the long moves
of the detailed placer) and record 13.

## Building and testing

The project needs the sign-off command `signoff`, the four tools listed in [tools/README.rst](tools/README.rst)
with their versions and steps, OpenROAD and KLayout, the ASAP7 platform in `$FLOW_HOME`, Python 3, `patch` for
the ECO design's copy of the RTL, and the SMT solver `z3` for the ECO's netlist change.

```
make test        # what CI runs: model, bench, coverage and mutants, the ECO design's bench, slice flow through placement, equivalence, early sign-off
make bench       # the testbench in both simulators (tb/run.sh --eco for the ECO design)
make layout      # both levels to GDS and the slice's views
make eco-slice eco-top   # the element-pattern gain ECO on the routed frozen levels
make signoff     # every level of both databases from scratch, the sign-off command at each, the own checks and the hand-off
make handoff     # GDS, LEF, Liberty, netlist, SPEF and SDC of the frozen and the ECO databases, with hashes
```

`build/` holds every result and is never committed. Make it a link to a folder outside the checkout if you like.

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
