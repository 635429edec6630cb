balance-1: five layouts that tried to win back the clock balance of the frozen RTL's layout
=========================================================================================

fifth-3.0 met setup and transition but read worse than the frozen RTL's layout (second-3.0) on three figures
that meet their bars: the sign-off's port skew (0.307 ns against 0.092 ns), the clock skew (0.446 ns against
0.291 ns) and the hold margin (+0.102 ns against +0.142 ns). Five layouts of the same netlist tried to win them
back: two that moved SRAM clock delay cells and repaired hold after the clock balance (A and B), and three that
kept clock wires through the full reroutes. None was kept. Of what they showed, the flow took up only the hold
repair after the last pass's clock balance, alone (commit e04a407, run sixth-3.0).

Causes read on fifth-3.0
------------------------

- Port skew. The sign-off's latest port register is ``gen_lane[0].u_lane.capture[58]``, one of lane 0's SRAM
  capture registers, at 2.075 ns against a mean of 1.768 ns (slow). The tree stage had put one delay cell on that
  SRAM's clock pin, and after routing the ECO round's clock balance read the SRAM 0.12 ns after its latest
  capture register (2.157 ns against 2.037 ns) and put delay buffers on the 64 capture registers' clock nets.
- Hold. The worst two endpoints are ``u_sample_writer.sample_q[30]`` and ``sample_q[27]`` from their antenna
  ports (+0.102 ns and +0.105 ns at fast). The last touch-up pass's clock balance delayed exactly these two port
  registers, after the ECO round's hold repair.

Layouts A and B (balance-1a, balance-1b)
----------------------------------------

- The clock balance first takes out the tree stage's delay cells on a late SRAM's clock pin, one at a time, and
  delays the capture registers only if the SRAM is still more than 0.1 ns late.
- Layout A: every touch-up pass repairs hold to 0.12 ns after its clock balance. Layout B: only the last pass,
  whose routes stay, does.

Both ran from the routed checkpoint of fifth-3.0 (12_route), in build folders of their own, four threads each.
Their ECO rounds are identical (DEF 1192e851 in both): lane 0's SRAM came to 2.024 ns with its delay cell out
and needed no capture buffers; lane 2's came to 2.306 ns and its captures were still delayed.

Results
-------

Own timing report and ``signoff run --only slack,electrical,clocks``, each with its own output folder::

    ================================  ==============  ====================  ====================
    figure                            fifth-3.0       layout A (0a1e9a1e)   layout B (85f8df15)
    ================================  ==============  ====================  ====================
    setup, func, slow                 +0.434 ns       +0.380 ns             +0.459 ns
    hold, worst (sign-off)            +0.102 ns       +0.149 ns             +0.148 ns
    clock pin transition, slow (own)  0.2315 ns       0.2698 ns (over)      0.2307 ns
    port skew, clk_core, slow         0.307 ns        0.719 ns (over 0.5)   0.425 ns
    clock skew (sign-off)             0.446 ns        0.946 ns              0.820 ns
    hold buffers in the passes        none            1775, 434, 285        1552 (last pass)
    ================================  ==============  ====================  ====================

Layout A's clock-pin transition is at ``finish_repeater_347644/A``, a repeater that the last pass put on a
trunk net, and its port skew at ``u_sample_writer.sample_q[28]`` (2.576 ns against a mean of 1.857 ns). Layout
B's port skew is at ``u_sample_writer.sample_q[16]`` (2.253 ns against 1.827 ns).

Reading
-------

Hold came back above second-3.0's figure in both, and setup held in B, but the port and clock skews fell
further behind. The ECO round's result differs from fifth-3.0's only by the SRAM clocks and their captures' buffers,
yet the first touch-up pass then read the 167 port registers of the own group 0.598 ns about a mean of
2.103 ns, against 0.446 ns about 1.926 ns at the ECO round's input, where fifth-3.0's first pass moved nothing.
Every pass routes the clock nets again with all the others, so the registers' clock arrivals move from pass to
pass and each balance follows the last routing.

The clock wires through a reroute
---------------------------------

To test that reading, fifth-3.0's first touch-up pass was run again by hand on its ECO round's checkpoint, with
the full reroute destroying the signal wires only: the 2,059 clock nets kept their wires, which the detailed
router loads as they are (that pass's clock balance changed no clock net). The four checkpoints were timed alike
in OpenROAD at the slow corner, on the flow's extraction of each, without derates: the 167 port registers of the
own group (the ports' fan-in and fan-out registers), every ``clk_core`` register, and the SRAM clock pins::

    ========================================  ===============  ===============  ===============  ===============
    reading                                   routed (12)      ECO round (13)   first pass (14)  first pass,
                                                                                                 clock wires kept
    ========================================  ===============  ===============  ===============  ===============
    port registers about their mean           0.446 ns         0.118 ns         0.377 ns         0.116 ns
    mean                                      1.926 ns         1.983 ns         1.958 ns         1.981 ns
    every clk_core register, earliest-latest  1.782-2.444 ns   1.793-2.254 ns   1.769-2.451 ns   1.784-2.255 ns
    lane 2's SRAM clock pin                   2.444 ns         2.160 ns         2.451 ns         2.161 ns
    lane 0's SRAM clock pin                   2.157 ns         2.105 ns         2.257 ns         2.081 ns
    ========================================  ===============  ===============  ===============  ===============

With the clock wires kept, the pass leaves the clock as the ECO round's balance set it; drawn again, the same
pass moved the port registers' spread from 0.118 ns to 0.377 ns and lane 2's SRAM clock by 0.29 ns. The
detailed route took 313 s instead of 99 s and ended with no violation.

A first form of the change (balance-1c) kept the clock wires in the ECO round's reroute as well, from the routed checkpoint
on. It was stopped in the second touch-up pass: the ECO round's own clock edits (two leaf buffers grown, 16
port-register and 29 capture-register delay buffers) changed the trunk nets above them, which were drawn again,
and lane 2's SRAM clock net, left on the routed checkpoint's wire, read 2.516 ns and then 2.845 ns at the two
passes' inputs, with the port registers 0.356 ns and 0.629 ns about their mean.

A second form (balance-1d) kept the ECO round's full reroute, which left the clock balanced on fifth-3.0, and had the first
two touch-up passes keep the wire of every clock net whose pins, cells, places and rule they left as they read
them (2,059 and 2,057 nets). Neither pass's clock balance then moved anything, and the final layout (DEF
904c7948) has the port registers of the own group within 0.091 ns of their mean and every ``clk_core`` register
between 1.783 ns and 2.204 ns (the same reading as above). But the signals, rerouted round the kept leaf wires,
left the last pass 127 drivers over 0.4 ns to mend (fifth-3.0: 24), and its incremental route left
``gen_lane[2].u_lane.rebuffer27383/A`` at 0.832 ns against the 0.5 ns limit and a clock pin at 0.3045 ns
against 0.25 ns (``finish_repeater_645262/A``), both at slow (own timing report; the sign-off's electrical check
failed too). Setup read +0.412 ns and hold +0.132 ns at fast. It was not kept.

A third form (balance-1e) kept only the trunk nets (434 and 432 nets with the trunk rule) and routed the leaf clock nets again
with the signals. The first pass's balance moved nothing and the second grew two leaf buffers; the final
layout (DEF fb0053cf) has the own group within 0.090 ns of its mean and every ``clk_core`` register between
1.780 ns and 2.193 ns, and the sign-off's clock skew 0.436 ns and port skew 0.249 ns (fifth-3.0: 0.446 ns and
0.307 ns). But the last pass met 67 slow drivers (retouch pass 149 against fifth-3.0's 49), and its incremental
route left ``rebuffer5761/A`` at 0.727 ns at slow, over the 0.5 ns limit, in the own report and the sign-off's
electrical check; setup read +0.376 ns and hold +0.098 ns. It was not kept.

In all three forms the signals, rerouted round wires that stay, come out of the second pass with two to three
times fifth-3.0's slow drivers, and the last pass's incremental route over the band beside the west column then
leaves one net or more over the limit, as it did on fourth-3.0. None of these changes was taken up.
