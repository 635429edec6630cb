signoff-7: whole sign-off run against the record
=================================================

``signoff run signoff/baobab_rake.toml`` (no ``--record``), started by the ``signoff`` make target at commit
5593b1e on the layout of signoff-5 and signoff-6; its report is in build/signoff/baobab_rake. It compared its
figures with runs/signoff.csv::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN baobab_rake (not signed off): 29 passed; open: goals

Every other check passed as in signoff-6; the one open item is the locked four-lane throughput goal. A clean
checkout ran the CI test (.ci/run with an empty HOME and an empty build folder) beside this run in 10 min 4 s,
every step passing.
