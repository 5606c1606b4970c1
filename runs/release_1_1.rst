Release 1.1
===========

Release 1.1 is revision 2. ``signoff run signoff/rnc_chip_rev2.toml
--release -j 12 --out build/signoff/release_1_1`` ran on a clean clone of
commit f7925a4, beside the project's parent folder so that the lock check
could compare the locked files, with its build folder linked to the one in
which the fifth whole sign-off had built and judged both revisions
(f7925a4 adds that run's record to 58b1b70 and changes nothing that the
build reads). The patched copy of the sources in the build folder was
checked against the clone's own patch first: its RTL, bench, model and
design file are equal. Verdict::

    SIGNOFF PASS rnc_chip_rev2: 31 passed; not applicable: rebuilt, levels, faults

The release bars held and nothing was open. ``lock`` passed, ``frozen``
passed its 7 items against the release 1.0 database, ``goals`` passed 9 of
9 (cells added 52, moved, resized and removed 0, nets routed again 127),
and ``record`` compared 20 items with runs/signoff.csv and passed them all.
The run took 2,052 s, DRC the longest check. Its figures equal the
recording run's (setup +0.624 ns, hold +0.057 ns, power 74.11 mW).

The views of revision 2 are those that ``make views`` wrote and read back
from this database in the fifth whole sign-off (17 of 17): the sealed,
filled GDS, the LEF abstract, Liberty models of ``func`` and ``bist`` at
the slow, typical and fast corners, the netlist with and without supply
pins, SPEF at each corner and the SDC of each mode. They are build outputs
and are not committed.
