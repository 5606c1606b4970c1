Release 2.1
===========

Release 2.1 is the derivative's tape-out base. ``signoff run
signoff/rnc_chip_4lane.toml --release -j 6 --out build/signoff/release_2_1``
ran on a clean clone of commit 482ae8c, beside the project's parent folder
so that the lock check could compare the locked files, with its build
folder linked to the one in which the eighth whole sign-off had built and
judged the derivative at that commit. It started once that run's own
sign-off of the derivative had passed, and ran beside the rest of it.
Verdict::

    SIGNOFF PASS rnc_chip_4lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars held and nothing was open. ``lock`` passed, ``goals``
passed 4 of 4 (update 7,272 of at most 20,000 cycles, output latency 927
of 1,500, BIST 5,129 of 5,999, and the die goal), and ``record`` compared
20 items with the rows that release 2.1's recording run had written to
runs/signoff.csv. The run took 3,571 s.

The views of release 2.1 are those that ``make 4lane-views`` wrote and read
back from this database in the same ``make signoff`` run (17 of 17): the
sealed, filled GDS, the LEF abstract, Liberty models of ``func`` and
``bist`` at the slow, typical and fast corners, the netlist with and
without supply pins, SPEF at each corner and the SDC of each mode. They are
build outputs and are not committed.
