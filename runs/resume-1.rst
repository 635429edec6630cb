resume-1: the touch-up's second pass on a resumed build
=======================================================

At closure-1's step c4 the development build and a clean clone of commit c323731 were found to share the DEFs
of the ECO round and of the touch-up's first pass, while the second pass found two drivers over the 0.4 ns
target in one and three in the other. This run traced the difference to the development build folder,
reproduced it on commit 46dc1d9, the last three-lane commit, and changed the flow so that a changed or stopped
run leaves no such layout. The layout inputs of 46dc1d9 are those of 2216ef8, whose development build has the
final DEF 35325ffd. The two commits differ only in the sign-off limits and the testbench.


Cause
-----

The development layout of c4 was built in one make run from 11_cts on, and its two touch-up passes ran two
versions of ``flow/touchup.tcl``. The first pass printed the messages of the script before 6e9fb33, which only
sizes, for three rounds, and wrote 14_touchup.def 9d1c0a7f::

    touch-up: 64 drivers of nets over 0.4 ns
    touch-up: round 3 leaves 5 drivers of nets over 0.4 ns

The second pass of the same run printed those of 6e9fb33 and 27ad43f, with repeaters and trunk tapers, and wrote
the final DEF 0018386f that run so-4 read::

    touch-up: retouch pass, 2 drivers of nets over 0.4 ns

The makefile of that run already had the stage 15_retouch, which came with 6e9fb33, so the script was changed
in the checkout while make ran. The stamp of 14_touchup held the old script, so the next make, of the own
checks, took the first pass again with the new script. It wrote DEF 2c20d844 with five repeaters, as an earlier
run of that script had, and was stopped in the extraction of its result::

    make: *** [mk/backend.mk:37: build/flow/14_touchup.slow.spef] Terminated

The folder then held the clean build's first pass beside a final layout built on the other one, so the two
builds had in fact differed from the first pass on. The closing layout of the clean clone has seven touch-up
repeaters (views-5). That matches five from the first pass of the new script and two from a second pass on
three drivers, as in the earlier run. Only the stamps showed the mix: ``sha256sum --check
build/flow/stamps/15_retouch.sum`` fails on 14_touchup.odb in such a folder, and no step reads them back.

The extraction gives a second way to the same symptom. The SPEF files that the ECO and touch-up rounds time were
made by a rule on file times. In the same folder the SPEF files of 12_route carry ``*DATE "21:50:36 ..."`` but
the file time 21:56, beside an empty 12_route_extract.log of 21:55, so they were touched and not written. A SPEF
touched after a stopped run passes for the extraction of the newer checkpoint. The next stage then times the
new checkpoint on the old wires, and make has nothing left to do afterwards.

Both ways were reproduced on 46dc1d9 (``BACKEND_CPUS=0-3``, ``make eco`` each time):

=====  ==================================================================  ==============  ===========  =========
build  how                                                                 14_touchup.def  second pass  final DEF
=====  ==================================================================  ==============  ===========  =========
clean  empty build folder                                                  8dd3b01e        3 drivers    35325ffd
r1     the touch-up script of b56045e in place when 14_touchup starts,     2bd15dcd        4 drivers    6d8a28c7
       put back during its extraction, make exit 0
r2     r1's folder, stopped during the extraction of 14_touchup            8dd3b01e        not run      6d8a28c7
r3     r2's folder, its three 14_touchup SPEF files touched, make exit 0   8dd3b01e        2 drivers    e746421e
=====  ==================================================================  ==============  ===========  =========

r2 matches the state that closure-1 compared. After r3 a further ``make eco`` runs nothing and every line of
15_retouch.sum holds, but 14_touchup.slow.spef is r1's extraction (``*DATE "04:51:45 ..."``) and names none of
the four touch-up repeaters of the DEF beside it.

Three other causes were ruled out. The layout tool takes at most as many threads as the CPUs that it may run
on (three under ``taskset -c 12-14`` with ``-threads 4``), but 13_eco and 15_retouch at three threads gave the
DEFs of four (ee5de828 and 35325ffd). The checkpoints repeat byte for byte: 12_route to 14_touchup have the same
odb, DEF and SPEF body in the clean builds here, in the development build of 2216ef8 and in its release build.
The touch-up scripts read no file but the checkpoint, its slow and fast SPEF, the constraints and the kit.


Fix
---

The extraction of 12_route, 13_eco and 14_touchup now has a stamp of its own, of the DEF that it reads and of
its scripts. It removes the old SPEF files before it starts and, once done, writes the digests of the DEF and of
the SPEF files (``14_touchup.spef.sum``). Its three SPEF files are one make target, and the stages list both
corners that they time. A touch can no longer stand in for an extraction, because the stamp is rewritten
whenever its DEF or scripts change.

Every layout stage, once its tool ends, checks its own stamp and those of every step before it, extraction
digests included. If a file no longer matches, the stage removes its outputs and make stops, as in f1 below::

    flow/touchup.tcl: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match
    baobab_rake: an input changed while the layout was built
    make: *** [mk/backend.mk:64: build/flow/final/baobab_rake.odb] Error 1

The stage's own line now reads ``baobab_rake: files of its chain differ from their stamps, so its outputs are
removed``, because the same check also fails on a SPEF that differs from its extraction's digests.

The check takes 3.3 s at 15_retouch. The layout is unchanged.

The same steps on the fix, 46dc1d9 with commit 0d4725b:

=====  ===========================================================  ========================================
build  how                                                          result
=====  ===========================================================  ========================================
clean  empty build folder                                           second pass 3 drivers, final DEF 35325ffd
f1     as r1                                                        second pass 4 drivers, then the lines
                                                                    above, final removed, make exit 2
f2     as r2                                                        no 14_touchup SPEF and no final left
f3     f2's folder, make eco                                        extraction, second pass 3 drivers,
                                                                    final DEF 35325ffd
f4     f3's folder, 13_eco's SPEF files copied over 14_touchup's    second pass 0 drivers, then
                                                                    ``14_touchup.slow.spef: FAILED``, final
                                                                    removed, make exit 2
f5     f4's folder, the copies removed                              second pass 3 drivers, final DEF 35325ffd
f6     the clean build's folder, the ECO round's setup margin at    13_eco to 15_retouch ran again, with no
       0.32 ns, then put back                                       extraction of the unchanged DEFs, and
                                                                    each time gave final DEF 35325ffd
=====  ===========================================================  ========================================

The resumed builds f3, f5 and f6 and the clean build give the final DEF of 2216ef8's development build::

    35325ffd3fe2f000ba4274070f041ef5413a58c0cb3812d1529a45f5a36cfa61  build/flow/final/baobab_rake.def

f1 to f4 ran in an earlier clean folder, with the fix as committed except the wording of the stage's message,
which lies in the Makefile and in no stamp.

At four lanes
-------------

The fix is in the main line as commit 3ad126b, with the trunk clearance of trunk-5 before it. Two builds of its
flow were compared. The development build was resumed from the clock tree stage after the flow changed (commit
4b4ceb4, 06:32 to 07:01 UTC). A fresh clone of commit a22d088, whose later changes are records only, was built
from an empty build folder with ``make eco`` (07:15 to 07:46 UTC). Both give one final DEF, which the branch build
of trunk-5, resumed in a copied folder, gave too::

    436b973c5cccb250...  build/flow/final/baobab_rake.def   development build, resumed from stage 11
    436b973c5cccb250...  build/flow/final/baobab_rake.def   fresh clone, empty build folder

Not run on the three-lane builds: the sign-off, the own checks, the GDS and the hand-off views. The four-lane
development build's sign-off and own checks are in second-3.0 and trunk-5. The c4 folders no longer
exist, and the clean clone's logs of c323731 were not found, so its first pass is known only from its repeater
count. ``make -t`` and outputs copied in by hand with their stamps still pass unchecked.
