# Chamaeleon-EXC

Chamaeleon-EXC is the time-averaged EIRP exposure controller of a 32T32R massive-MIMO radio unit. For every
PRB-layer weight vector it measures the energy radiated into 128 fixed directions, keeps a six-minute history of
each direction's energy, compares it with a budget, and returns a power cap for every PRB of the next slot. It is
built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as a top, `exc_top`, and eight copies of the
hardened direction slice `exc_slice`: about 200,000 cells and 18 memories.

![exc_top after routing](runs/pictures/exc_top_routed.png)

The picture shows the routed top (record 06): slices 0, 2, 4, 6 to the north in R0 and 1, 3, 5, 7 to the south in
MX, the band of broadcast and argmax stages between them, the head with both cap banks to the west and the
register interface to the east.

## Targets and results

Figures come from the runs named beside them (records in `runs/`). The second whole sign-off of the top and the third of the slice
in runs/11 are on the layouts of commit 014b0d4's flow. Memory timing rests on typical-only views, so slack and drop are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, all modes and corners, extracted | no negative slack | slice +50.7 / +3.7 ps, top +101.5 / +10.3 ps (setup / hold) | runs/11 |
| Flat timing across both levels | no negative slack | +43.6 ps setup, +9.2 ps hold | runs/09, runs/11 |
| Throughput | at most 128.2 cycles a vector | 128.00 | bench `workload` |
| Slice cells | about 26,000 | 20,699 synthesized, 22,566 placed | runs/02, runs/11 |
| Spine cells | about 14,000 | 11,094 synthesized, 19,083 placed | runs/11 |
| Slice utilization | 52% | 52.8% placed, 54.0% with tree and repairs | runs/03, runs/11 |
| SLVT share | at most 35% | 2.9% slice, 2.4% top | runs/11 |
| Broadcast depth | at most 6 cycles, equal | 3 cycles to all eight slices | runs/04 |
| Transfer skew, clk to axi_aclk | within 30 ps | 18.4 ps slow, 24.7 ps fast | runs/11 |
| Outline | about 4.5:1 | 484.3 x 210.1 um, 2.31:1 (listed miss) | runs/06 |
| Channels between slices | at most 10 um | 2.16 um | runs/04 |
| Static IR drop | 0.75% slice, 2.25% top, 3% in all | 0.49% slice, 3.22% top on VSS (miss) | runs/11 |
| Line and branch coverage | 90% each | 99.5% and 98.6% (top), 100% and 97.1% (slice) | runs/11 |

## Status

RTL freeze: the RTL of commit 4067502 is frozen. Later RTL changes need a reason from a report, a review or a
failing test, given in the commit message.

Signed off: `exc_slice` passes the sign-off command whole (SIGNOFF PASS, runs/11, figures in runs/signoff.csv).

Not signed off: `exc_top`. Its first whole run failed equiv, rtl, drc, lvs and ir. After the flow fixes (the
chains now enter slice 0 straight from the ports, and the GDS places mirrored slices correctly) a second whole
run passed 27 checks and failed two: ir (VSS 3.22% against the top's 2.25%, in the head, which has no VSS bump)
and levels, because the slice's own run was still writing its report when the top's run read it; a separate
levels run passed afterwards, but the top's whole run was not repeated. Every miss stands in `signoff/pending`
with its figure and cause.

Closed as well: the specification (`doc/`), the reference model and its generated cases, the testbench (12 runs in
Verilator and in the simulator, mutants caught 28 of 30 and 17 of 20 at the top), constraints of both modes,
synthesis with equivalence proofs, the flow through GDS and views with its gates and ECO stage, and the own checks
(scan flush of every chain, four-state run, flat timing, clock report). Not run: `make signoff` from a clean
checkout in one piece; each stage was run from its predecessor.

## Building and testing

The project needs the sign-off command `signoff`, the four tools listed in [tools/README.rst](tools/README.rst)
with their versions and steps, OpenROAD and KLayout, the ASAP7 platform in `$FLOW_HOME`, and Python 3.

```
make test        # what CI runs: model, bench, coverage and mutants, slice flow through placement, equivalence, early sign-off
make bench       # the testbench in both simulators
make layout      # both levels to GDS and the slice's views
make signoff     # both levels from scratch, the sign-off command at each level, and the own checks
```

`build/` holds every result and is never committed. Make it a link to a folder outside the checkout if you like.

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | plan (the specification with floorplan and clocking), interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and the model of the fakeram7_128x64 |
| `model/` | reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of each level and mode |
| `flow/` | layout flow library, per level: setup, floorplan, place, clock, route, final, ECO |
| `scripts/` | placed-design checks, floorplan figures, flat timing, clock report, drop sum, simulations |
| `signoff/` | sign-off configuration with the locked limits, and the open items |
| `tools/` | everything that names a tool |
| `runs/` | run table and records |
