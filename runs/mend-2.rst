mend-2: a lane clock stopped inside a frame-start slot, and the power iteration's checks after a frame mark
===========================================================================================================

Two faults of the RTL of commit 8680e07, mended in one change, each with a new run of the directed bench that
fails on the old RTL and passes on the new one at three, four and five lanes (simulator, zero delay; the three-
and five-lane runs on a copy of the top with ``LANES`` changed, outside the repository).

A lane clock stopped inside a frame-start slot
----------------------------------------------

A lane decides at ``slot_prepare`` from the enable bit that it reads for its coming slot, and a finger that it
starts counts as busy two cycles after the slot begins. The register block closed a lane's gate in any cycle in
which none of its fingers had ``en_req`` or ``busy``. An ENABLE write that cleared the bit of a waiting finger
just as its frame-start slot began left one such cycle inside the slot, so the lane lost a clock edge while it
served the finger, and the resync flag of mend-1 then moved its phase at the next sample write. The finger kept
running, with wrong first-segment sums, and so wrong pilot y, weights and soft symbols. The lane now hands the
register block the enable bit that it read (``slot_claim``), and the gate stays open while it is set. The read is
renewed at the next ``slot_prepare``, after the started finger counts as busy.

The run ``release`` clears and sets the ENABLE bit of a finger alone in its lane, the clear landing in one-cycle
steps from b-12 to b+12 (b the first cycle of the frame-start slot), and holds the finger's writes to the two
accumulator memories, its segment sums from the first segment on, to those of a reference finger with the same
configuration word in another lane. A watcher bound on the memories' macro hands it the writes, so the run
builds on the flattened models of the sign-off's mutant check too. On the old RTL it stops at trial 13::

    BENCH FAIL release: release trial 13 (finger 21, ENABLE clear at b+1 and set at b+27, b = cycle 79974,
    offset 82): write 0 of finger 21 to the DPCCH accumulator is word 0 ffba008700edffea, reference finger
    20's word 0 ffc3008e012effc4

at four lanes, and at the same trial at three and five. A first version of the run compared the lanes' result
ports through the RTL hierarchy and stopped at trial 12 (clear at b+0), where the finger's accumulator writes
equal the reference's; that version did not build on the flattened models. On the new RTL::

    release: 25 trials, the first write landing from b-12 to b+12
    release: outcome by trial (s started at this frame start with the reference's writes, . left for the next):
    ............sssssssssssss

The 12 trials that clear the bit before the lane's read leave the finger for its next frame start, which the
interface allows. Those trials check only that the finger writes nothing at this frame start.

The power iteration's checks after a frame mark off the boundary
----------------------------------------------------------------

A legal mark off the boundary moves the lanes' slot timing at once, and a lane can serve a finger again in the
same period under the old segment index. That accumulation replaces the y that a convergence's sixteenth step
reads again, so the check that this y equals the y handed over fired, on fingers whose results the interface
leaves undefined until their user's next frame start. The slots that the mark cuts short also report closer
together than the accumulator's stages, so a pilot completion could be booked to another finger, and the pilot
read bound fired. Both checks now read ``frame_slip_set``. The y check leaves out a convergence that is busy at
the mark or takes its copy within 131 cycles after it (44 for the last report of a cut slot, 80 to the pilot
read, 7 to the hand-over), and the pilot read bound leaves out symbols completed within 44 cycles after it. The
fetch grant check of the sixteenth step never fired after a mark and stays whole.

The run ``markconv`` puts one user on one slot (1 to 6) of every lane at frame offset 10, presents a mark 26, 28
or 30 samples after segment 17 of the user (18 trials), reads STATUS, disables the fingers and waits for BUSY to
fall, and ends with a trial without a mark in which every finger must converge. On the old RTL the y check fires
30, 30 and 31 times at three, four and five lanes (``rake_power_iter.v:977``, for example at t0 + 791 for slot 5
at four lanes, t0 the segment start of the hand-over) and the run exits 1. On the new RTL it passes with 76
convergences and 110 pilot reads checked at four lanes, the largest figures 531 and 22 cycles. Three probes of
the run spoil one step in the trial without a mark, and each is caught by its own check's message at every lane
count: the y handed over inverted (``sixteenth step y``), the sixteenth step's grants held off (``sixteenth step
fetch``) and the covariance unit's y fetch held off for 100 cycles (``pilot read bound``).

In scratch sweeps outside the repository (one user a slot, 7 slots by 43 mark positions at three lane counts) the
old checks fired 53 to 57 times a lane count and the new ones never. The pilot read bound fired on the old RTL at
2 of 128 mark positions with fingers 88 to 95 in use and at 23 of 128 with every finger in use, and never on the
new one.

Results
-------

==================================================  =========================  =========================
run                                                 RTL of 8680e07             this change
==================================================  =========================  =========================
``release`` at 3 / 4 / 5 lanes                      fails trial 13             BENCH PASS
``markconv`` at 3 / 4 / 5 lanes                     30 / 30 / 31 y checks      BENCH PASS
                                                    fire, exit 1
rewrite, toggle, offmark, reset_write, 3 / 4 / 5    BENCH PASS                 BENCH PASS
``make test-directed`` (four lanes, with probes)                               passes
==================================================  =========================  =========================

The synthesized netlist of the power iteration's change alone is byte-identical to the one before it; the lane
gate's change adds one input to each lane's gate enable. The locked bench and the sign-off's Verilator builds of
both benches ran in the whole sign-off of the new layout (run fifth-3.0).
