equivalence-1: placed netlist against the RTL
=============================================

The placed netlist was compared with the RTL by the equivalence checker, with the synthesis stages as hints, scan_en and
scan_mode held low and the scan outputs taken off both sides. No configuration has passed yet.

With registers paired by name, the checker found registers of the reference with no partner and a difference behind
them::

    Verdict: INCONCLUSIVE (exit 2): unmatched-registers _17202_[0]:data differs, with registers that no name pairs

The unpaired registers are 53 RTL bits that nothing reads, which synthesis drops, and 19 registers that reset to
one. The kit has no plain flip-flop with a set pin, so synthesis stores those as the complement of a flop with a
clear (``u_power_iter.phase[0]`` and others). The checker pairs a complemented register only under ``polarity:
either``, which it accepts only where every clear comes plainly from a port or a synchronizer. The clears come
from the reset wrapper's scan bypass, a multiplexer cell between the synchronizer and the registers::

    Verdict: REJECTED (exit 3): candidate-controls-not-plain u_combiner.u_fifo.read_ptr[0]:clear does not come
    from one input that is no clock ... or from the end of one synchronizer

A trial copy of ``reset_sync`` that builds the bypass of kit AND, OR and inverter cells failed the same rule, with
scan_mode held low by a constant and also by a tie cell: the clear still has two sources, the port and the
synchronizer. The rule can hold only where the functional clear comes from the synchronizer alone.

With free registers the checker found no difference once the reference's unknown values (out-of-range reads that
the findings list) were left free, but it did not finish: under mode ``replace`` with both resets named, 233
compare points in the power iteration's products were still open after 20 minutes on four threads.

=========================================  ===========  ==================================
configuration                              netlist      verdict
=========================================  ===========  ==================================
paired                                     placed       exit 2, unpaired registers
paired                                     synthesized  exit 2, unpaired registers
settled                                    placed       exit 2, no relation found
reset, free                                synthesized  exit 2, 1213 s
paired, polarity either, plain controls    synthesized  exit 3, clears not plain
same, kit-cell bypass (trial RTL)          both         exit 3, clears not plain
replace, x as don't care                   synthesized  exit 2, 327 points open at 400 s
replace, x as don't care, resets named     synthesized  exit 2, 233 points open at 1200 s
=========================================  ===========  ==================================

The hook keeps the paired claim with ``polarity: either``, which fails in seconds and names the cause.

Open: the comparison fails in CI until one of these holds: the registers that reset to one are written to reset
to zero where the specification allows (CTRL's reset value needs two of them), the reset bypass is moved so that
the functional clears come from the synchronizer alone, or a longer sequential check is run outside CI.
