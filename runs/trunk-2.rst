trunk-2: the trunk rule after the ECO round's clock balance
===========================================================

trunk-1 found 111.1 um of the closing candidate's 181.3 um of off-rule trunk wire on six leaf nets. The ECO
round's clock balance had put a ``sg13g2_buf_4`` on all the loads of each, so the net drove only the buffer
and joined the trunk, but the trunk rule had been given at the tree stage and never reached it. The rule's
procedure now lives in its own file, and the ECO round applies it again after the balance (commit 5daa0b7)::

    11_cts  trunk rule: clock_trunk on 391 nets above the leaf level
    13_eco  trunk rule: clock_trunk on 397 nets above the leaf level

Built from an empty build folder on a clean clone (rel5), to GDS and through the project's timing, skew and
trunk checks:

==========================================  ==============  ==============
figure                                      rel4            rel5
==========================================  ==============  ==============
trunk wire off the rule                     181.3 um        71.7 um
  Metal1 to Metal3                          38.8 um         2.3 um
share of the wire                           99.86 %         99.94 %
router markers after route, ECO, touch-up   0, 0, 0         0, 0, 0
antenna violations (net, pin)               0, 0            0, 0
func slow setup, hold                       0.179, 0.367    0.179, 0.367
func fast setup, hold                       3.867, 0.107    3.867, 0.107
scan_shift slow setup                       0.680 ns        0.680 ns
==========================================  ==============  ==============

What is left is trunk-1's other groups: 56.8 um where the two clock ports leave their via stacks along the
die edge on default-width Metal5, and about 15 um of stubs at ``sg13g2_buf_2`` outputs and clock-gate pins,
one clock-gate pin without a stack, one strap between abutting pins and wire ends beside the grid's fill. The
next step would start each port's trunk away from the edge, with the root buffer placed straight over the
pin, so that the first segment runs inward. It was not tried.

Not run on rel5: the whole sign-off, which the release run makes on this commit.
