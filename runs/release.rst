=================================
Release bars on R7C's database
=================================

``signoff run signoff/aer_top.toml --release -j 8 --out build/signoff/release`` ran in the R7C clone on R7C's database, from 10:51 to 11:52 on 2026-12-25.
The clone held commit 38d7125 and ``runs/signoff.csv`` as committed in 19a37f4 (written by the recorded run just before, on the same database)::

    PASS  routing      6 of 6 items passed, 3136 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS aer_top: 31 passed; not applicable: frozen, rebuilt, levels

Every check that the recorded run passed passes under the release bars, and the record check compares the run's figures with ``runs/signoff.csv``.
The figures against the targets are those of the README's table (R7C sign-off): setup +0.018 ns (func, slow, aged), hold +0.105 ns, no slew, capacitance or fanout pin over, clock slew 114.7 ps, 0 DRC markers with the main rules, routing and LVS clean, 190.3 mW, 0.11% static drop.

Not run or not met
==================

- The database was not built by one ``make signoff`` from a clean checkout: it is R7's base (``make signoff`` at 3efbf3b) with three ECO passes run by hand in clones (8095e9f, 5c2df2c, 4544c18's scripts; ``closure.rst``). The release's own command, ``make signoff`` then ``--release`` from a clean checkout, has not been run, so release 1.0 is not declared.
- The kit's extra DRC rules are not run (``[decks] extra_rules = false``), as ``--release`` leaves them out for a design over 10,000 cells.
- The hand-off views were built from the same database in a clone (``handoff.rst``), not by ``make handoff`` after ``make signoff``.
