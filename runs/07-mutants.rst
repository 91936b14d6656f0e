Mutants at the top and at the slice
===================================

The sign-off mutant check at the top (``signoff run signoff/exc_top.toml --only mutants -j 4``) caught 25 of the
30 mutants drawn over all modules, one short of the 26 asked for, and 16 of 20 in control logic. The survivors
showed three gaps in the bench cases and one in the testbench. The RTL was not changed. The check was then also
run on the slice, whose mutants sit in ``u_slice_0`` and are judged by the same bench.

=================================  ==========  ==========  ============  ===========
Draw                               Top before  Top after   Slice before  Slice after
=================================  ==========  ==========  ============  ===========
All modules (at least 26 of 30)    25          28          26            29
Control logic (at least 14 of 20)  16          17          17            18
Run time with ``-j 4``             689 s       637 s       436 s         487 s
=================================  ==========  ==========  ============  ===========

The top's first run is in ``build/so_mut_top``, the runs after the changes in ``build/verif/mut_top`` and
``build/verif/mut_slice``. The slice's first run, whose folder the second reused, already had the new testbench
and the first part of the new ``budget`` case.

Changes to the bench
--------------------

The testbench's AXI4-Lite master now inverts ``awaddr``, ``wdata``, ``wstrb`` and ``araddr`` once their
handshake is done, as AXI allows. A slave that takes the address bus again after the handshake (survivor 91 at
the top) then writes elsewhere, and every run fails at once.

``CAP_READY`` takes a random mode: with bit [1] set, ``cap_ready`` is drawn every cycle and is high in [15:8] of
256 cycles, from the seed in [63:32]. ``cap_backpressure`` now runs two slots each at 48 and at 208 of 256, and
thirteen closes in which ``cap_ready`` drops for 40 cycles at a different point of the caps.

The ``budget`` case goes on after its DDDSU slots:

* It reads every slice's ``BUDGET``, ``SLOTS_PER_BIN`` and ``BIN``, and the unmapped words 0x103 to 0x10F,
  0x130, 0x13F, 0x150 and 0x1FF, while no ``BIN`` is 0. A decode that answers ``BIN`` at another word shows
  there (survivor 27).
* Empty slots at one slot a bin move the bin index to 63, a slot at two slots a bin stays in bin 63, and the next
  close moves onto bin 0, the first bin with energy. Its energy must then leave every window sum. A clear that
  runs in a close without an advance (survivor 26) leaves it in the window.
* A second round of 64 empty slots comes back onto bin 0, which shows a bin that the first round left uncleared
  in the memory (slice survivor 98).
* ``WINDOW``, ``CAP`` and ``BIN`` of every direction and slice are read every 16 slots and after each round,
  which shows a wrong bit of a slot energy even where no vector pointed (survivor 7).

The ``partial`` case adds two slots. In the first, six PRBs have two beams of equal amplitude, one in slice 0
and one in another slice, drawn until their energies lie less than four times the power apart, and ten PRBs of
two layers at power 1 pit local direction 3 of slice 0 against another slice, less than 32 apart. The argmax must
resolve these near ties (slice survivors 10 and 22). In the second, vectors request the powers 0x8000 and 0xFFFF
(slice survivor 21).

The twelve runs take 13.8 s in Verilator (the sign-off bench check, ``build/verif/bench_top``), against about
9 s before, and all pass. ``budget`` is the longest, at about 3 s for 131 closes.

Each new test was seen to fail on its mutant with the mutant bench of the check (``+signoff_mutant=N``)::

    mutant 91, every case, e.g. errors: BENCH FAIL 286 errors
    mutant 27, budget: READ 0x640c: RRESP 0 data 0x00000007, expected 0 data 0x00000000
    mutant 26, budget: READ 0x6480: RRESP 0 data 0x00007bea, expected 0 data 0x00004c26
    mutant 7, budget: READ 0x64a4: RRESP 0 data 0x00000ac8, expected 0 data 0x00000ab9
    slice mutants 10, 21 and 22, partial: BENCH FAIL 6, 2 and 6 errors
    slice mutant 98, budget: BENCH FAIL 529 errors

Survivors left
--------------

None of these shows at the ports in a simulation without delays, so no test can be written for them.

======  ======================================================  =================================================
Level   Mutant                                                  Why no port shows it
======  ======================================================  =================================================
top     14: the clock of the ICG of one vector-buffer beat      The gated register then loads at the falling edge
        inverted (``exc_clock_gate.sv:10``)                     after the enabling edge instead of the next rising
                                                                edge. ``wgt_data_q`` changes only at rising
                                                                edges, so both load the same word, and a buffer
                                                                is read only once it is full, at least two cycles
                                                                after that beat is written.
top     17: ``fifo_count == 3'd0`` stuck at 0 in ``fifo_room``  The sender then reads a bank word at most every
        (``exc_cap_control.sv:238``)                            other cycle. Each read brings two caps, so the
                                                                FIFO still never runs dry behind the two output
                                                                registers. With random ``cap_ready`` and the 13
                                                                stalls of ``cap_backpressure``, every cap was
                                                                accepted in the same cycle as without the mutant.
top     98: the history memory's write enable stuck at 1 in     The reads at steps 0 and 4 of a close also write
        slice 0 (``exc_history.sv:112``)                        zero. The memory returns the old word on a write,
                                                                and the same word is written at step 3 or cleared
                                                                at step 5 before anything reads it again.
top     100: the drain wait starts at 1 instead of 0            ``bc_close`` leaves 15 cycles after the last MAC
        (``exc_cap_control.sv:116``)                            cycle instead of 16. The slices update their
                                                                energies 12 cycles after a MAC cycle (14 at most),
                                                                so the close still finds every update done.
top     103: ``seen`` set in every cycle in slice 7             Slice 7 then also reports at the first PRB of
        (``exc_energy.sv:232``)                                 each slot. No PRB has ended then, so cap control,
                                                                which takes a result only while a PRB waits for
                                                                one, drops it.
slice   92: the slot lanes loaded at every step of a close      Slot energies do not change during a close, so
        (``exc_history.sv:157``)                                each reload gives the lanes the values that step
                                                                0 loaded.
slice   105: ``sum_im`` accumulating without ``group_valid``    An idle cycle only follows the last group of a
        (``exc_mac_lanes.sv:145``)                              direction, after its sum has been taken, and the
                                                                next direction restarts the sum.
slice   26: ``update_dir[3]`` stuck at 1 in the tie rule of     This needs two local directions of slice 0 with
        the running maximum (``exc_energy.sv:213``)             exactly equal PRB energies above 0, the lower one
                                                                reaching it in a later layer. The case generator
                                                                refuses such ties, so it is left for a case that
                                                                builds one on purpose.
======  ======================================================  =================================================

Survivor 92 in the ECO slice
----------------------------

The sign-off of the derivative's ECO slice at release 1.4 also left slice mutant 92 alive. With the load
condition of ``slot_lane`` stuck at 1, the lanes load the quad's slot energies at every enabled edge of the
history clock, so step 2 adds the values loaded at step 1 rather than those loaded at step 0. The reason given
above does not hold here as it stands, because the gain pass still writes quad 3 back during steps 0 to 3 of
quad 0. The pass writes quad q back by cycle 4q + 7 after ``close_q`` and the history update loads it at cycle
16 + 8q, so every quad is final at least 9 cycles before its step 0. Vectors that arrive in a close wait for the
swap, so no MAC update reaches the slot energies in a close either. Both loads of a quad give the same lanes,
and no port can show the mutant.

This was checked in Verilator on the 22 cases of the ECO design, on the ECO RTL and on a copy with the mutant
applied by hand (the ``slot_lane`` load made unconditional, the ``window_lane`` load left as it was). A probe
bound into the bench logged the lanes at step 2 of every quad, compared the slot energies with the lanes at
step 1, and counted the slot energy writes in the history update. The probe is ``scripts/sim/probe_slot_lanes.sv``,
run by ``scripts/sim/probe_slot_lanes.sh`` on a bench tree of the derivative (``make VARIANT=strip bench-tree``)
and on a copy of it with the mutant; the run folders were scratch folders of the working build and are not kept.

================================================  ================  ================
Result over the 22 cases                          ECO RTL           Mutant 92
================================================  ================  ================
Cases that pass                                   22                22
Quads logged at step 2                            9768              9768
Quads whose lanes differ from the ECO RTL         none              0
Slot energies changed across the step 0 edge      0                 0
MAC writes in a history update                    0                 0
Pass writes in a history update                   9904              9904
Fewest cycles from a quad's last write to step 0  9                 9
================================================  ================  ================

Revision B changes neither the gain pass nor the close sequence, so the same holds there. It was not simulated
with the mutant.
