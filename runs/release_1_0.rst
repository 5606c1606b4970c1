Release 1.0
===========

``signoff run signoff/rnc_chip.toml --release -j 14 --out
build/signoff/release`` on the worktree of the fourth whole sign-off,
checked out clean at commit 128bd61, which adds that run's record in
runs/signoff.csv to a916983 and changes nothing the build reads. It judged
the database, GDS and netlists that ``make signoff`` built at a916983.
Verdict::

    SIGNOFF PASS rnc_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars held, nothing was open, and the record check compared 20
items with runs/signoff.csv and passed them all (for example
``bench_bist_cycles``: 5129, recorded as 5129). The run took about 33
minutes, DRC the longest check at 2,000 s. Its figures equal the recording
run's (setup +0.624 ns, hold +0.057 ns, power 74.08 mW).

The views that ship with the release are those that ``make views`` wrote
and read back from this database (17 of 17): the sealed, filled GDS, the
LEF abstract, Liberty models of ``func`` and ``bist`` at the slow, typical
and fast corners, the Verilog netlist with and without supply pins, SPEF at
each corner and the SDC of each mode. They are build outputs and are not
committed (doc/integration.rst, Hand-off views).
