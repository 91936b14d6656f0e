# Chamaeleon-EXC

Chamaeleon-EXC is the time-averaged EIRP exposure controller of a 32T32R massive-MIMO radio unit. For every
PRB-layer weight vector it measures the energy radiated into 128 fixed directions, keeps a six-minute history of
each direction's energy, compares it with a budget, and returns a power cap for every PRB of the next slot. It is
built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as a top, `exc_top`, and eight copies of the
hardened direction slice `exc_slice`.

![exc_top after placement](runs/pictures/exc_top_placed.png)

The picture shows the placed top (record 04): slices 0, 2, 4, 6 to the north in R0 and 1, 3, 5, 7 to the south in
MX, the band of broadcast and argmax stages between them, the head with both cap banks to the west and the
register interface to the east.

## Targets and results

Figures are from commit 5282c9d and the runs named beside them (records in `runs/`). Timing at placement uses
ideal clocks and typical-only memory views, so it is an estimate.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 1.0 GHz | placed WNS +43.5 ps (slice), +52.6 ps (top) | runs/03, runs/04 |
| Throughput | at most 128.2 cycles a vector | 128.00 | bench `workload` |
| Slice cells | about 26,000 | 20,699 synthesized, 21,489 placed with taps | runs/02, runs/03 |
| Spine cells | about 14,000 | 10,855 synthesized | runs/02 |
| Slice utilization | 52% | 52.8% | runs/03 |
| SLVT share | at most 35% | 2.3% (top and slices) | runs/04 |
| Broadcast depth | at most 6 cycles, equal | 3 cycles to all eight slices | runs/04 |
| Outline | about 4.5:1 | 480.8 x 203.6 um, 2.36:1 (listed miss) | runs/04 |
| Channels between slices | at most 10 um | 2.16 um | runs/04 |
| Static IR drop | 0.75% slice, 2.25% top | not run yet | |
| Setup and hold, both modes and corners, extracted | no negative slack | not run yet (routing pending) | |

## Status

Closed: the specification (`doc/`), the reference model and its generated cases, the RTL of both levels, the
self-checking testbench (12 runs, passing in Verilator and in the simulator), constraints of both levels in the
`func` and `shift` modes, synthesis with an equivalence proof at both levels, and placement of both levels at
1.0 GHz within the target.

Open: the mutant check at the top (25 of 30 caught, the bar is 26), clock trees, routing, GDS, the hand-off views
and the full sign-off of both levels. Nothing is signed off yet. The outline ratio of 2.36:1 against 4.5:1 is a
listed miss whose cause is given in the plan (section Floorplan).

## Building and testing

The project needs the sign-off command `signoff`, the four tools listed in [tools/README.rst](tools/README.rst)
with their versions and steps, OpenROAD and KLayout, the ASAP7 platform in `$FLOW_HOME`, and Python 3.

```
make test        # what CI runs: model, bench and mutants, slice flow through placement, equivalence, early sign-off
make bench       # the testbench in both simulators
make synth       # synthesis of both levels
make top-place   # the layout through placement of both levels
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
| `flow/` | layout flow library, per level |
| `scripts/` | placed-design checks, floorplan figures, pictures |
| `signoff/` | sign-off configuration with the locked limits |
| `tools/` | everything that names a tool |
| `runs/` | run table and records |
