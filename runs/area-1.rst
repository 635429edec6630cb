area-1: where the standard-cell area is, and what each lever gave
=================================================================

Release 1.2 synthesizes to 92,240 cells and 2,367,307 um2 with its eight macros, so 1,394,175 um2 of standard
cells, with the flow's synthesis script and settings (the release 1.2 build's ``results.txt``). Release 2.0
must take at least 12% of that away at synthesis, so reach 1,226,874 um2 or less.

Inventory
---------

The folded RTL (commit 89b6b9a, release 1.2 with revision 1.3's function) was synthesized with the release
1.2 script and settings, keeping every module (``make area``), and ``scripts/area_table.py`` summed each unit's
subtree from the cell report. The scan column counts every register at the area of its scan twin, which the scan
swap makes of it. The SRAM wrappers hold only the buffers at the macro pins.

========================  ======  =========  =========  ============  ========  =========
unit                      cells   area um2   registers  register um2  scan um2  buffers
========================  ======  =========  =========  ============  ========  =========
``rake_power_iter``       38,714  527,194    3,809      200,420       262,620   35,236
``rake_covariance``       18,409  282,052    2,617      137,700       180,435   18,594
``rake_combiner``         16,317  281,432    3,103      163,272       213,943   24,866
``rake_lane`` (three)     12,344  190,156    1,623      85,398        111,901   13,953
``rake_regs``             2,957   47,761     478        25,151        32,957    2,977
``rake_accumulator``      2,681   45,568     439        23,099        30,268    3,674
``rake_finger_table``     432     7,101      72         3,788         4,964     695
``rake_ahb_slave``        324     6,661      88         4,630         6,067     528
``rake_sample_writer``    231     6,237      96         5,051         6,619     247
others                    489     3,704      4          210           276       3,181
total                     92,893  1,397,866  12,329     648,722       850,050   103,951
========================  ======  =========  =========  ============  ========  =========

Inside the combiner, the event line ``rake_comb_delay`` is 102,651 um2 (4,823 cells, 1,405 registers), the
output FIFO 65,043 um2 and the two word readers 20,778 um2. Registers are 46% of the standard-cell area here,
and 53% with their scan twins.

The release 1.2 layout (its routed database, read by ``scripts/area_layout.py`` from the final DEF) splits its
1,906,165 um2 of standard cells, fill left out, as follows:

================  ======  =========  =====
role              cells   area um2   share
================  ======  =========  =====
registers         12,328  855,127    44.9%
logic             77,362  726,134    38.1%
repair buffers    21,060  171,100    9.0%
hold buffers      4,159   39,458     2.1%
tie cells         5,061   36,731     1.9%
spares            2,457   36,007     1.9%
clock tree        2,236   27,247     1.4%
scan              892     7,354      0.4%
reset tree        217     6,294      0.3%
repeaters         60      715        0.0%
================  ======  =========  =====

Levers
------

==================================================  ==================================  =======================
lever                                               estimate before the change          synthesis after it
==================================================  ==================================  =======================
event line rebuilt from the finger table             8 of 25 bits a stage kept: -60,000  -57,700 (line-1)
Q-only scan flip-flops (``sg13g2_dfrbpq_1``)         -47,000 as synthesized, -70,000     -27,146; -49,518 with
                                                     with scan twins                     scan twins
y of the convergence copies read again               512 registers: -30,000              -16,280
staging registers of the power iteration             -30,000                             none: they are
                                                                                         combinational, or at
                                                                                         the schedule's minimum
covariance unit narrowed, resets removed             not levers (design review, A2)      not tried
tie cells shared, repair and hold buffers            layout only, not counted here       not tried
==================================================  ==================================  =======================

The Q-only flip-flop costs 1,780 inverters where synthesis had used the inverted output. The three RTL levers
were each measured on their own branch against the same starting point (runs line-1 and the power iteration's
record in the specification, section Release 2.0); their sum with the Q-only flip-flop is what the merged RTL
gives.

Result
------

The merged RTL (commit e2a3bb8), synthesized with the flow's script (flat, lanes kept) and settings, with the
Q-only flip-flop allowed:

==========================================  ==========  ==========  ============
figure                                      release 1.2 release 2.0 change
==========================================  ==========  ==========  ============
cells                                       92,240      90,401      -2.0%
registers                                   12,328      11,225      -8.9%
standard-cell area, as synthesized (um2)    1,394,175   1,289,979   -7.5%
with registers at scan twins' area (um2)    1,595,487   1,452,912   -8.9%
==========================================  ==========  ==========  ============

``make lanes`` on the same commit elaborates and synthesizes the other accepted lane counts (cells, registers,
area with the macros): 96,921, 12,156 and 2,513,965 um2 at four lanes, 103,678, 13,103 and 2,764,640 um2 at
five lanes.

By unit, with every module kept (same commit and settings):

========================  ================  ================
unit                      area um2 before   area um2 after
========================  ================  ================
``rake_power_iter``       527,194           504,195
``rake_covariance``       282,052           276,353
``rake_combiner``         281,432           219,126
``rake_lane`` (three)     190,156           182,586
``rake_regs``             47,761            46,979
``rake_accumulator``      45,568            43,080
others                    23,703            22,656
total                     1,397,866         1,294,975
cells                     92,893            90,790
registers                 12,329            11,225
========================  ================  ================

The target of 12% is missed: the best figure is 7.5% at synthesis, 8.9% with the scan twins. The estimates of
the architecture were optimistic for every lever: the event line keeps the finger and the segment parity of each
stage, the Q-only flip-flop saves 3.6 um2 a register before the scan swap, not 5.4, the copies' y needs two
buffers for the sixteenth steps, and the staging registers were not registers. What remains lies in the power
iteration's and the covariance unit's arithmetic, which the step schedule sets, in the lanes' sixteen
accumulators each, and in the output FIFO, whose depth is fixed. The miss stands in ``tb/pending``.

With release 1.2's settings exactly, the Q-only flip-flop still barred, the merged RTL gives 88,522 cells,
11,225 registers and 1,311,439 um2 of standard cells (2,284,571 um2 with macros), 5.9% below release 1.2:
that is the share of the three RTL levers alone. The Q-only flip-flop then takes a further 21,460 um2 (1.6
points) and adds 1,879 cells, most of them inverters where logic had used an inverted output.
