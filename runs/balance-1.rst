balance-1: two layouts that moved SRAM clock delay cells and repaired hold after the clock balance
===================================================================================================

fifth-3.0 met setup and transition but read worse than the frozen RTL's layout (second-3.0) on three figures
that meet their bars: the sign-off's port skew (0.307 ns against 0.092 ns), the clock skew (0.446 ns against
0.291 ns) and the hold margin (+0.102 ns against +0.142 ns). Two layouts of the same netlist tried to win them
back. Neither was kept; the flow stays at commit 86808ae and the release's layout at fifth-3.0.

Causes read on fifth-3.0
------------------------

- Port skew. The sign-off's latest port register is ``gen_lane[0].u_lane.capture[58]``, one of lane 0's SRAM
  capture registers, at 2.075 ns against a mean of 1.768 ns (slow). The tree stage had put one delay cell on that
  SRAM's clock pin, and after routing the ECO round's clock balance read the SRAM 0.12 ns after its latest
  capture register (2.157 ns against 2.037 ns) and put delay buffers on the 64 capture registers' clock nets.
- Hold. The worst two endpoints are ``u_sample_writer.sample_q[30]`` and ``sample_q[27]`` from their antenna
  ports (+0.102 ns and +0.105 ns at fast). The last touch-up pass's clock balance delayed exactly these two port
  registers, after the ECO round's hold repair.

Change tried
------------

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
pass and each balance follows the last routing. Keeping the clock wires through the passes' reroutes is the
next change to try; it was not tried here.
