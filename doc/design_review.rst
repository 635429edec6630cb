=============
Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. They worked concrete cases through it and recomputed
its budgets from the kit's Liberty, LEF and datasheet files. The first review
found nine faults, and the plan was corrected for each. A second review of the
corrected plan, working through the arithmetic and the finger control, found
five more cases, whose fixes are part of the specification. Revision 1.3 and
releases 2.0 and 3.0 had reviews of their own, given in the later sections.
Runs named ``test=NAME`` are testbench runs on the case of that name.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 31 24

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - 1
     - New fingers converged one at a time on two shared multipliers. A
       four-finger user enabled in a segment where every finger completes a
       pilot had fingers valid after 576, 1,152, 1,728 and 2,304 cycles
       against 600, and at five lanes the multipliers had no free cycle, so
       three fingers missed the user's first symbols.
     - high
     - The power iteration issues a step every four cycles with its own
       multipliers for R w, norm, root, scaling and h. Tracking uses half the
       issue slots, and four convergence copies run 16 steps each within 576
       cycles. A tracking step is bounded at 32 cycles.
     - ``test=newfinger`` (all four new fingers in the first combined symbol),
       ``test=allfingers`` (late-finger count from the copy rule), and the
       step-latency assertion in the power iteration during every run
   * - 2
     - Five lanes need a fifth chip buffer. A fifth lane sharing a buffer needs
       1,600 accesses in 960 cycles, and the extra macro moves utilization
       from 53% to 57% on the four-lane outline.
     - high
     - Chip buffers follow ``LANES`` (5 + ``LANES`` macros), and the outline is
       drawn once ``LANES`` is set.
     - the cell counts of the first synthesis at each ``LANES``, recorded in
       the baobab-rake specification under Sizes and margins, and the
       floorplan check on macro count and utilization
   * - 3
     - A reset during a transfer across the clock crossing corrupted it. With
       ``hresetn`` asserting while the core still saw the request, the core
       wrote a half-cleared address and data into another finger. With
       ``rst_core_n`` clearing acknowledge and read data after hclk had seen
       the acknowledge, the slave returned OKAY with zero data.
     - high
     - Transfer registers are never reset, and each side loads its own only
       while request and acknowledge are both low.
     - ``test=reset_core``, ``test=reset_bus``, ``test=reset_both``, each with
       a transfer in flight as the reset asserts, at the minimum reset length,
       from a random start state, and ``test=reset_sweep`` over every cycle of
       a transfer between the clocks
   * - 4
     - The slave could not answer ERROR during a core reset, because nothing
       told the hclk side about it. A read during a 1 us core reset held
       ``hreadyout`` low for 50 cycles and was performed after the release.
     - medium
     - Each domain's reset state crosses to the other through a two-flop
       synchronizer, ERROR is answered while the core is in reset and the
       handshake is idle, and the specification gives the window after each
       release in which either answer is allowed.
     - ``test=reset_core`` and ``test=reset_both`` (transfers during the core
       reset and in the first cycle after each release)
   * - 5
     - A bus write to a finger in service was lost or mixed. A write landing
       between the lane's read of a finger and its state write-back was
       overwritten, and a finger reassigned in mid-symbol added the new user's
       segments to the old user's partial sums and converged on the mixture.
     - medium
     - Configuration only while a finger is disabled and not busy, the state
       word read-only, enable effective at the user's frame start where state
       and accumulators start afresh, and ERROR for a write to an enabled
       finger.
     - ``test=reconfig``
   * - 6
     - A user's fingers must finish each segment together, so their common
       base lies on the 64-sample grid. A user with paths 170 chips apart had
       no legal look-backs, so the usable spread of one user is 160 chips, not
       192.
     - medium
     - The 160-chip spread of one user and the look-back rule are stated. The
       192-chip window still serves different users.
     - ``test=limits`` (one user over the whole window, look-backs 0 and 383,
       and a user spread over 160 chips at the worst alignment)
   * - 7
     - The 16-bit accumulator words overflowed. A full-scale DPCCH symbol over
       256 chips reached 65,024 against 32,767.
     - low
     - Segment sums are scaled before accumulation, by two bits at SF 256.
     - ``test=limits`` (clipped full-scale input at SF 256) and the
       accumulator range check of the reference model
   * - 8
     - The SRAM read path failed with split clocks. A 512x64 read is 7.25 ns
       derated, leaving 0.87 ns, and the derate on a 2 ns unshared clock path
       costs 0.33 ns, so 0.6 ns of skew between a macro and its capture
       register gave -0.06 ns. Hold into the macros (1.05 ns on A_DIN at the
       slow corner) needed several hundred delay cells that the estimate
       lacked.
     - medium
     - Each SRAM and its capture register share one clock branch within
       0.15 ns, hold delay cells are in the estimate, and unneeded A_BM pins
       are tied.
     - placement timing at the slow corner, routed setup of every SRAM read
       path and hold at the slow and fast corners in the sign-off run, and the
       skew script's report of each macro against its capture register
   * - 9
     - Clock limits were looser than sign-off. A tree built to 0.25 ns at the
       slow corner reaches about 0.16 ns at the typical one against 150 ps,
       and ``ant_`` registers at the west edge against ``sym_`` registers
       0.6 ns later at the east edge were 0.37 ns from their mean against
       300 ps.
     - medium
     - Tree transition target 0.2 ns at the slow corner, and the ``ant_`` and
       ``sym_`` registers balanced as one group within 0.2 ns of their mean.
     - the clock-tree stage's transition and skew reports, the sign-off run's
       clock checks, and the skew script

The first review also confirmed the 36-cycle step against a 16x12 complex
multiply at the derated period, the memory word counts at four lanes, the
512-sample window with two samples of margin, the port budgets of the antenna,
soft-symbol and AHB-Lite interfaces, the outline width, and an idle ratio of 5
to 10%.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - case
     - failing case
     - severity
     - fix in the specification
     - covering test or run
   * - R2.1
     - Mid-frame enable and code phase. A finger enabled in the middle of its
       user's frame started at the next DPCCH symbol boundary and seeded its
       generator from the code number, so it despread with the code phase of
       chip 0 against chips of the middle of the frame, and converged on
       noise.
     - high
     - A finger starts only at its user's frame start (user segment 0) and
       is skipped until then. Every frame start seeds the generator again.
     - ``test=newfinger`` (a finger enabled at user segment 1172 starts at
       its user's next frame start)
   * - R2.2
     - Zero weights. A finger whose first pilot symbol is all zero (muted
       antennas) gave a start vector and R w of zero, whose normalization had
       no leading one and no defined root. A failed antenna gave exact zeros
       in one component.
     - medium
     - The start vector is y block-scaled to 12 bits. A y whose components
       are all 0 or -1 and that takes a copy, or a zero R w at any step, is a
       zero norm: nothing is written, the counter counts it once, and the
       finger stays invalid and tries again at its next pilot symbol. A
       tracking step with a zero norm keeps the old weights.
     - ``test=zeroweak`` (two zero norms during the mute, then convergence,
       and a user whose weights on a failed antenna 0 are exactly zero)
   * - R2.3
     - Sixteen-bit covariance with one scale. A fixed scale for R either
       overflowed for a strong finger or rounded the forgetting update of a
       weak finger (pilot near 1 LSB at the input) to zero.
     - medium
     - A 5-bit block exponent per finger, with the sixteen mantissas
       renormalized to 14 magnitude bits at every update and the update done
       in 34 bits.
     - ``test=zeroweak`` (a weak finger among strong users, tracked over many
       pilot symbols) and ``test=limits`` (a full-scale finger)
   * - R2.4
     - Reassigned finger using old data and weights. A finger disabled and
       configured for another user kept its covariance, weights, valid flag and
       running convergence, and its first symbols were combined with the old
       user's weights.
     - medium
     - A stopped finger drains until the second segment start after the stop.
       Its back-end state is then cleared, and BUSY falls within ``NF`` + 3
       cycles after that segment start. Configuration writes
       are refused while busy, and a start clears the state again.
     - ``test=reconfig`` (disable, a refused write while draining, rewrite to
       another user and look-back, enable again)
   * - R2.5
     - The sign of the finger delay. A "delay" could be read as the path
       arriving later or earlier than the base, and the two readings address
       different samples.
     - low
     - The configuration field is a look-back d: chip j is despread from
       sample 64 offset + 2 j - d, so a later path has a smaller d.
     - ``test=limits`` (look-backs 0 and 383) and every case, whose expected
       symbols come from the reference model's addressing


Review of revision 1.3
======================

The plan of revision 1.3 (the baobab-rake specification, section Revision 1.3)
was reviewed once before design work by one reader, who had the requirements,
the plan, and the RTL, interface and sign-off configuration of the released
design. The reader looked for faults in normal operation, at the limits and
mode changes, and against the budgets, and found five. The plan was corrected
for each. The findings are numbered V1 to V5 so that they cannot be taken for
the rows of the two reviews above. The cases named in the last column are
cases of the ``test=frame_slip`` run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - case
     - failing case
     - severity
     - fix in the specification
     - covering test or run
   * - V1
     - The revision's sign-off judged the patched netlist against the
       release 1.2 RTL and testbench. Its configuration used the base's design
       file, which names the 1.2 sources, so the RTL check failed on the new
       STATUS write decode and read bit, the gate-level run of the 1.2
       testbench failed where it expects ERROR for a STATUS write, and no
       frame-slip case ever ran.
     - high
     - The revision's configuration names a design file that ``make`` writes
       for the patched copy's RTL and testbench.
     - the revision's whole sign-off, whose bench and gate-level items name
       the cases of ``test=frame_slip``, and the base's configuration run on
       the rebuilt base, which must still pass
   * - V2
     - Nothing judged the wires outside the change. The frozen list covered
       cells, places, clock tree, pins and outline only, so a layout patch
       that ripped up lane-result nets, or touched a TopMetal1 strap on its
       way across the die, would still have met every goal.
     - medium
     - The frozen layers name TopMetal1, TopVia1, TopMetal2 and TopVia2, and
       a goal holds the rerouted nets to those that the layout patch lists.
     - the revision's frozen check and goals, with their figures in the
       release 1.3 record
   * - V3
     - Software could not tell a 1.3 die from a 1.2 die. STATUS bit 2 reads 0
       on release 1.2, so a 1.3 driver on a 1.2 die missed every slip, and its
       only probe, a STATUS write, drew ERROR there.
     - low
     - ID bits [11:8] hold a metal revision, 1 on revision 1.3 and 0 on
       release 1.2.
     - case ``id_revision`` on the patched RTL and on the patched netlist
   * - V4
     - A slip between the host's read and its clearing write was lost. The
       host read bit 2 as 1 and restarted its fingers, a second mark off the
       boundary set the bit again, and the host's late clearing write erased
       it.
     - low
     - The interface gives the host's order: clear the bit as soon as it
       reads 1, then disable and enable the fingers.
     - case ``slip_during_recovery`` (bit 2 reads 1 after the host's
       sequence)
   * - V5
     - A "zero detect of the sample index" could be built on ``write_index``,
       which is 0 in every cycle that carries a mark, so a mark at sample
       5,000 never set the bit.
     - low
     - The set term is written out on ``next_index``, the index that the
       sample would have had without its mark.
     - cases ``slip_at_5000``, ``mark_on_boundary``, ``marks_back_to_back``
       and ``mark_without_valid``

The review also checked, and found to hold, the set term against the sample
writer's index logic for a mark on the boundary, the first mark after a core
reset, marks on two consecutive samples, a mark without ``ant_valid`` and each
reset, the read path through the register read data and the maximum delay of
the bus crossing, and the change of a STATUS write from ERROR to OKAY with
unaligned writes still refused. It found the spare flip-flops clocked from the
ungated core net, no term in need of a constant 1, and the base database
rebuilt exactly with the flow's four threads. By its estimate from the
slow-corner Liberty, made without a routed database, a set path across the die
through two of the clusters' buffers fits the derated period.


Review of release 2.0
=====================

The plan of release 2.0 (the baobab-rake specification, section Release 2.0)
was reviewed twice. The first reading, before design work, had the
requirements, the plan, and the released design's specification, RTL, run
records and sign-off configuration. It worked the budgets at three, four and
five lanes, the rules of the locked files and the clock trunk's history, and
found five faults, A1 to A5. The second reading had only the requirements and
the specification with the new sections on the power iteration and the
combiner's event line, and worked cases through them without the RTL. Its
findings are B1 to B8. The plan was corrected for each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - case
     - failing case
     - severity
     - fix in the specification
     - covering test or run
   * - A1
     - A convergence copy that stepped once every 36 cycles missed the
       20-chip deadline: first covariance read at F, hand-over at F + 7, first
       step by F + 43, sixteenth issued at F + 583 and written at F + 607,
       against F + 600. At four lanes an issue every five cycles (0.200 steps
       a cycle) is below the demand (0.214), and nothing caught a late
       convergence before it passed the combiner's 640-cycle lag.
     - medium
     - A copy's steps are at most 35 cycles apart, counted from the hand-over
       with the wait for the first slot and the last step's latency included
       (591 cycles from the first read), one step every four cycles at four
       and five lanes, hand-overs on the covariance unit's eight-cycle grid.
     - the power iteration's assertion that the sixteenth weight write of
       every convergence comes within 593 cycles of its hand-over, in every
       bench run; the rate table of section Power iteration (release 2.0)
   * - A2
     - Two of the first four area levers gave nothing. The covariance unit
       already updates one word of four values a cycle, and two a cycle
       delays the block exponent so that the tracking step grows to 37
       cycles or more. Every SG13G2 flip-flop has a reset pin, so removing
       resets saves nothing. R and w of the copies cannot move to ``u_cov``,
       which is full at five lanes. The rest covered about half of a 20%
       target.
     - medium
     - Levers: the event line rebuilt from the schedule and the finger
       table, Q-only scan flip-flops, y of the copies read again, staging
       registers; the target is 12% (about 180,000 um2), with an inventory
       before any RTL change.
     - run area-1, with each unit's area and each lever's estimate, and the
       synthesis figures before and after each change
   * - A3
     - The mutant bar could not be held with the testbench locked. Release
       1.3 catches 26 of 30 mutants with no margin, rewritten units draw new
       mutants, one more survivor gives 83.3% against 85%, and a better test
       would change a locked file.
     - high
     - Killing cases are written by someone other than the RTL's author, as
       additions to the testbench kept in a patch beside it and listed in
       ``tb/pending`` while a bar fails; the locked testbench is renewed with
       them before closure.
     - the mutant check on the recovered RTL (run area-2)
   * - A4
     - The lock did not hold what the testbench judges. Every expected symbol
       and counter comes from ``tests/cases``, which the model writes, so a
       unit that rounded differently would pass once the model and the cases
       were changed with it. The list of runs in the design file was not
       locked either.
     - high
     - The cases of revision 1.3 are locked with the testbench, and the
       design file's runs stay revision 1.3's twelve.
     - the lock check in every CI run; the release record lists the design
       file's runs
   * - A5
     - A fourth clock trunk attempt by driving trunk nets with
       ``sg13g2_buf_4`` repeated an earlier step that moved the tapers to
       other outputs and raised the port registers' spread to 0.246 ns, and
       sizing cannot reach 100%, because 1.05 um lie at the clock gates' CLK
       pins and the kit has no larger scan clock gate.
     - medium
     - The share stays open after three attempts. A further attempt must
       attack the taper at the pin itself and is kept only if the port and
       SRAM spreads still hold.
     - the trunk figure of the first full pass on the new layout (run
       first-2.0)
   * - B1
     - The power iteration's section derived the storage of vn from lifetimes
       of 9 to 12 cycles an antenna and got 11 words of 32 bits. With steps
       issued four cycles apart, three steps hold 12 words at the peak, so
       the derivation as written left one word short.
     - medium
     - The derivation is removed: ``vn`` and ``vn_delay`` are revision 1.3's
       registers, unchanged, and carry each antenna from its normalisation
       to its scaling.
     - every bench run, which compares every soft symbol bit-exactly, with
       allfingers issuing tracking and convergence steps back to back
   * - B2
     - The deadline of the sixteenth step's read of y was given as "by the
       end of stage 2", while the cycle table lets grants come at i + 11 and
       i + 12. Read with stage 1 starting at the issue, the deadline would
       fire in legal operation at five lanes.
     - low
     - The deadline is stated in cycles: both words granted by i + 12, the
       data by i + 14, before the first read of the buffer at i + 15.
     - the RTL check on every sixteenth step's grants, in every bench run
   * - B3
     - The step-rate table said that one step every five cycles would serve
       three lanes with 5% margin. With tracking and convergence slots
       alternating, each copy would then step every 40 cycles, and a
       convergence would take 671 cycles against 600.
     - low
     - The table says that a five-cycle issue meets the demand only with
       freely shared slots, and that the unit issues every four cycles at
       every lane count.
     - none needed: the built unit issues every four cycles
   * - B4
     - Text made false by the change was left: the memory table still gave
       ``u_acc_cch`` 432, 576 and 720 accesses, and the interface's list of
       requests that meet did not name the power iteration as a reader of
       ``u_acc_cch``.
     - low
     - The table gives 448, 592 and 736, and the interface gives the order
       accumulator, covariance unit, power iteration.
     - the RTL check on the sixteenth step's grants
   * - B5
     - The 593-cycle assertion does not cover the deadline that matters. A
       new finger's first data symbol completes with its first pilot symbol
       at C and reaches the combiner's weight check about C + 642; with the
       read F up to C + 80 and the weights up to F + 600, they could come at
       C + 680 and the symbol would be counted invalid.
     - low
     - The section states that F - C must stay under 42 cycles for that
       symbol; as built the weights come 24 cycles before the combiner reads
       them. No further assertion.
     - newfinger, which checks that every finger of a new user contributes
       to its first combined symbol
   * - B6
     - The ``u_ftab`` schedule said that the lanes and the combiner use at
       most 4 ``LANES`` cycles in any 40. At three lanes four combiner reads
       can fall in one window of 40 cycles, 13 accesses against 12.
     - low
     - The section gives 13, 16 and 20 accesses in any 40 cycles.
     - none needed: 27 cycles stay free and a bus access waits at most 4
   * - B7
     - Both new sections rely on the lanes' fixed slot offsets, but a lane
       whose clock has just opened starts its slots from the next sample
       write, up to 15 cycles off, and the lane schedule did not say so.
     - low
     - The lane schedule states the exception and why it is harmless: only
       a starting finger's segment 0 is affected, which completes no symbol
       and sends no event.
     - the event line's check that no two events fall in one tick, in every
       bench run
   * - B8
     - No run of the testbench as locked for release 2.0 had an event whose
       segment lay before its finger's offset, so the user segment's wrap at
       1,200 in the event line was never reached there, and a mutant in that
       branch would survive the mutant check.
     - low
     - None in the design. The line has its own testbench across the frame
       wrap at three, four and five lanes, and the renewed testbench plays
       the ``framewrap`` case in its ``zeroweak`` run.
     - ``make test-line``, in CI, where a survivor is listed. In the whole
       block, the ``framewrap`` case in the ``zeroweak`` run, which both
       wrap-branch mutants of run wrap-1 fail at three lanes (run wrap-2).
       The line's check finds finger 1 of segment 1 leaving with data symbol
       6 (wrap constant 1,201) or 429 (wrap select held at 0) where it
       arrived with 5

The second reading also recomputed, and found to hold, the step-rate demand at
three, four and five lanes against one step every four cycles, the
convergence time of 538 cycles built against 591 budgeted, that the pilot
symbol read again is still stored (290 cycles to spare), the ``u_acc_cch``
schedule cycle by cycle at each lane count, the tracking step within its 32
cycles, the event line's stage counts and times in the line (651 to 663, 641
to 650 and 641 to 648 cycles at three, four and five lanes), the segment
table's safety across the frame wrap, a core reset and samples that stop,
that a finger's configuration cannot change while an event of it is in the
line, the rebuilt user, symbol index and user boundary, the ``u_ftab``
schedule, and the register counts of both units.


Review of release 3.0
=====================

The plan of release 3.0, the four-lane derivative of release 2.0, was reviewed
once before design work by one reader who had only the requirements and the
plan. The reader worked the four-lane schedule, the lock plan and the budgets
by hand and reported four faults, F1 to F4, and could show no fifth. Two of
them, F2 and F4, are answered by the specification of release 2.0, which the
reader did not have. The plan's wording was corrected where it misled, and
every finding has a test or run at four lanes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - F1
     - The model and the case generator were to stay outside the lock while
       the cases were written again for four lanes. A four-lane run that
       disagreed with the model could then be called a model defect, the
       model's arbitration edited to match the RTL and the case written
       again, and at the freeze a late convergence would be locked in as
       expected output. A shortened frame-wrap case would pass the open lock
       as well. A mutant that rounds a lane's start offset,
       floor(40 l / ``LANES``), up instead of down is equivalent at four
       lanes and cannot be killed there.
     - high
     - The model and the case generator are locked, unchanged from release
       2.0, before ``LANES`` changes. Only the cases are left out of the
       lock, and they must equal what that model writes at four lanes. A
       model defect that a four-lane run shows is listed with its failing
       case and not fixed until the next review unlocks the model. The
       design file keeps its twelve runs. A mutant that is equivalent at
       four lanes alone is shown equivalent and listed, and the draw is not
       changed.
     - the lock check in CI (``signoff run --only lock``); the cases written
       again by the locked model at four lanes (``make cases``); the mutant
       check at four lanes (run bench-2)
   * - F2
     - A disabled finger's configuration could change under the combiner.
       Fingers 40 to 43 are disabled after their last data symbol, a new
       user is written into them at once, and the event line rebuilds the
       old symbol's event from the new word about 640 cycles later.
     - high as stated, answered by the specification
     - None in the design. A finger is busy from its start past the second
       segment start after its stop, and a configuration write while it is
       busy gets ERROR (specification, sections Finger life cycle and Why
       the rebuilt fields are the event's own). The plan now says so, and
       the specification restates the argument in four-lane cycles (section
       Release 3.0, Configuration under the event line), by which the line
       has read the old word at least 1,227 cycles before a write can land.
     - ``test=reconfig`` at four lanes: fingers 11, 19 and 47 are disabled
       in mid-traffic, written during their drain with ERROR while busy,
       and finger 47 takes a new user once it is idle, every symbol and
       counter checked against the model
   * - F3
     - The asserted bounds did not prove the convergence deadline. For a
       new user on fingers 92 to 95, the first covariance read within 80
       cycles of the pilot symbol's completion, the hand-over 7 cycles later
       and the sixteenth weight write within 593 cycles of it add up to 680
       cycles, while the combiner reads the finger 640 cycles after its lane
       result. Every assertion could pass while the finger's first data
       symbol was combined without weights. The built figures (22 + 7 + 531)
       meet the deadline, but nothing asserted it.
     - medium
     - A fourth simulation-only assertion checks that a new finger's
       weight-valid flag is set before the combiner reads the weights for the
       data symbol that completes with its first pilot symbol, and records the
       smallest margin. The specification derives that margin as 82 cycles at
       four lanes (section Release 3.0, Bounds and the convergence deadline).
     - the fourth assertion in every bench run (run bound-2); the copies
       case in the allfingers run, whose first four-finger user sits on
       fingers 92 to 95 at four lanes
   * - F4
     - A new finger that waited for a free convergence copy would form h from
       a pilot symbol already overwritten in ``u_acc_cch``. With twelve new
       fingers at one boundary, fingers 8 to 11 would take copies about 800
       cycles later and read y after the finger's next first-segment write.
     - medium as stated, answered by the specification
     - None in the design. A finger that finds no free copy at its hand-over
       stays invalid and tries again at its next pilot symbol
       (specification, section Tracking and convergence). The plan's
       sentence that further new fingers wait for a free copy was
       corrected.
     - ``test=allfingers`` at four lanes, every finger enabled at once,
       checked symbol by symbol against the model

The review also checked, and found to hold, lane results every 10 cycles and
continuous across the segment boundary, the port loads of the chip buffers,
the accumulators and the covariance, weight and finger table memories at four
lanes, six of every ten issue slots free after tracking with four copies
stepping within 35 cycles, 1,440 ksps with the output FIFO receiving one
symbol every 40 cycles, the macro area of 1,123,234 um2, an outline of about
5.0 to 5.1 mm2 at 3:2, the west column with four buffers, two channels of
about 500 um and lane regions at about 37%, a middle column of about 1,130 um,
and lane results that reach the accumulator at the south-east corner from the
north-west channel within the derated period with repeaters. Its estimate of
the standard-cell area from release 2.0's routed outline, about 1,576,000 um2
at four lanes, lay 3% above the plan's. The outline is drawn from the
synthesis, which gave 1,567,177 um2 at the scan twins' area (specification,
section Release 3.0, Outline and floorplan).
