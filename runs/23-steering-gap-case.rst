Steering gap case
=================

This record covers the bench case ``table_gap``, which shows whether a steering write takes its broadcast gap
(interface, section Where requests meet). No RTL changed. Every figure names the run that gave it; "working
build" means ``build/`` of this session, from an empty folder, with the RTL copies of commit 1743903 (the
case in c520bc4, its runs in 1743903).

The fault that no case showed
-----------------------------

The register master decides whether a slice access needs a broadcast gap from the word address:

.. code-block:: systemverilog

    assign steer_gap = !word[8] && !(req_write && !word[0]);

``word[0]`` is the half of a ``STEER`` word. With ``word[1]``, the low bit of the entry, in its place, a
high-half write to an even entry takes no gap and a low-half write to an odd entry takes one. The entry is
still written with the right value, because the slice waits for a free table cycle itself; only the time at
which it is written moves:

* A high-half write to an even entry without a gap waits in the slice until the broadcast pauses, so vectors
  that start after the next vector boundary still use the old entry.
* A low-half write to an odd entry with a gap waits for that gap before its response, so the high-half write
  after it reaches the block one vector later and takes its own gap after the waiting vector.

On a copy of the repaired frozen design with that one change, the locked bench's sixteen cases all passed in
Verilator (``tb/run.sh --verilator-only`` in a scratch tree). ``table_access`` changes only group 7 entries,
which are odd, and keeps the vectors around its writes silent in that group, so that no order of write and
vector can change a value. ``write_tables`` writes every half of every entry, but with no vector running,
so every gap comes at once.

The case
--------

``table_gap`` (``model/gen_cases.py``) writes the tables, then runs two slots, in which eight entries are
negated and then restored. The entries are {7, 2}, {21, 6}, {37, 3}, {66, 4}, {84, 7}, {100, 1}, {118, 0} and
{127, 5}: four even and four odd groups, in seven of the eight slices (none in slice 3). For each entry the case sends two layers of
one PRB aimed at the entry's direction, back to back, then writes the low and the high half of the entry, reads
both halves back, and sends one more layer aimed at the same direction. After each slot's strobe it reads
``CAP`` and ``WINDOW`` of the eight directions, and the 273 caps of each close are checked.

The second layer is taken while the first is broadcast, so it waits in its buffer. The low half takes no gap,
and the high half takes one at the end of the layer in flight, so the waiting layer uses the new entry. The model
takes the entry before that layer (``Program.vector_behind`` in ``model/program.py``), and the program marks the
vector for replay. ``vector_behind`` refuses a vector that does not follow a broadcast vector at once, a
discarded vector, a close that may still run, and an entry whose change leaves the caps and windows of the next
close as they are. The model's unit tests (``VectorBehindWrite``) see it refuse each of these, and see replay
fail on a program whose mark is cleared and on one whose high-half write is changed into a ``BUDGET`` write.

The case holds 2,200 ops, 48 vectors and 2 strobes, about 50,500 bench cycles. It was added to the run of
``cap_zero`` and ``table_access`` in the sign-off bench of all six tops (``design.json`` and
``designs/exc_top*.json``). ``tb/run.sh`` keeps its own list, so ``make bench``, ``bench-eco`` and
``bench-revb`` run ``table_gap`` after the list, in a folder of their own.

Runs
----

=========================================================  ================  ================
Run (``tb/run.sh table_gap``, 1 ns clock)                  Verilator         Simulator
=========================================================  ================  ================
repaired frozen design                                     PASS, 0.7 s       PASS, 2.2 s
repaired ECO design (``--eco``)                            PASS, 0.6 s       PASS, 2.9 s
repaired revision B (``--revb``)                           PASS, 0.6 s       PASS, 1.9 s
repaired frozen design, ``word[1]`` for ``word[0]``         FAIL, 26 errors   FAIL, 26 errors
=========================================================  ================  ================

The 26 errors of the changed design are the ``WINDOW`` reads of all eight directions in both slots, and ten
caps whose direction moved. Both halves of the fault show: the even entries through their high half, the odd
ones through their low half. The first lines of the Verilator run::

    ERROR cycle 56288, op 2107 (READ, word 2274): cap 16 (close 0): got 0x08158000 (PRB 16, direction 21, factor 0x8000), expected 0x08148000 (PRB 16, direction 20, factor 0x8000)
    ERROR cycle 56307, op 2107 (READ, word 2274): READ 0x4c94 (word 2274): RRESP 0 data 0x00016471, expected 0 data 0x00012a45 under mask 0xffffffff

Timing margin. The case depends on both writes reaching the block before the layer in flight ends. Copies of the
case with a ``WAIT`` of ``n`` cycles after each marked vector, in a scratch folder, passed on the frozen design
up to ``n`` = 83 and failed from 84 on (8 errors at 84 and 85, 26 from 86). Verilator ran ``n`` from 20 to 110,
and the simulator ran 83, 84 and 86 with the same outcomes.

The slices apply the same rule in their own decode (``table_needed`` in ``exc_slice_regs.sv``). The same change
there does change values, since the table is then written with the wrong halves or not at all: on a scratch copy
``workload``, ``table_access`` and ``table_gap`` failed in Verilator with 12, 15 and 36 error lines.

Sign-off function checks on the working build of 1743903, ``signoff run signoff/<top>.toml --only
lock,design,bench,coverage,mutants -j 5``, each in its own folder. Every top's bench ran ``table_gap`` and read
BENCH PASS, the grade's at 0.8 ns:

========================  ======  ======  ========  ========  ==================  ======================
Top                       Lock    Design  Bench     Coverage  Mutants, all        Mutants, control
========================  ======  ======  ========  ========  ==================  ======================
``exc_top``               PASS    PASS    PASS      PASS      28 of 30            17 of 20
``exc_top_eco``           PASS    PASS    PASS      PASS      28 of 30            17 of 20
``exc_top_strip``         PASS    PASS    PASS      PASS      28 of 30            17 of 20
``exc_top_strip_eco``     PASS    PASS    PASS      PASS      28 of 30            17 of 20
``exc_top_strip_meco``    PASS    PASS    PASS      PASS      28 of 30            17 of 20
``exc_top_1g25``          PASS    PASS    PASS      PASS      28 of 30            17 of 20
========================  ======  ======  ========  ========  ==================  ======================

The mutant counts are those of release 1.6. The command draws its own mutants, and at no top did one sit in
the gap decode (line 79 of ``exc_reg_master.sv``).

CI (``.ci/run``) passed in 790 s on 1743903 in a fresh clone from an empty build folder; its log shows
``table_gap`` PASS in both simulators in the derivative's and revision B's benches.

What stays open
---------------

* The case shows the fault by values alone. The one-cycle gap itself, and the later write response of a low-half
  write that takes one, show only in the timing of ``wgt_ready``, ``cap_valid`` and ``s_axi_bvalid``. The
  locked bench measures that timing only as the mean spacing of vectors sent back to back with no other op
  between them and as a limit of 400 cycles on an AXI4-Lite access, so no case checks the gap cycle by cycle.
* The slices' sign-off benches (``designs/exc_slice*.json``) do not run ``table_gap``; their sign-off was not run
  again.
* The tops' sign-off was run for its function checks alone. Layout checks were not run again, since no RTL,
  constraint or layout file changed.
