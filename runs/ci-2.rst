ci-2: CI with the constraint audits left to the early run
==========================================================

Commit 1d9496a took the constraint audits (sdc, constrained, exceptions) out of the sign-off's checks of the routed layout in CI.
The early run on the placed DEF, with the scan chains stitched, already audits the same constraints in every mode and corner, and it judges the three items that the requirements name for CI: unconstrained endpoints, constraints that match nothing, and exceptions that match no path.
Buffers, inverters and repair cells are the only cells that the later stages add, so no endpoint or matched object appears after placement.
Only a whole run judges the reference pins of the port budgets, what a port delay counts from and the clock latencies (Continuous integration in ``doc/checks.rst``), and ``make signoff`` still runs those checks on the routed layout.

A trial of the routed checks alone on the release layout took 20.4 minutes, against 27 with the audits (run ci-1).
``.ci/run`` then ran on a clean clone of commit b67b1c4 with an empty HOME and passed all 15 steps in 1,744 s (29 min 4 s), and ``make ci`` took 1,737 s.
For its first 16 minutes a single-threaded power check of another layout ran beside it.

::

  step                 result   start    end length
  sources              passed       0    450    450
  place                passed       0     92     92
  early                passed      92    565    473
  eco                  passed      92    488    396
  layout-checks        passed    488   1737   1249
  check-routed         passed    488    527     39
  equiv-last           passed    488    533     45
  whole run: 1737 s
  15 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Steps passed
     - Whole ``.ci/run``
     - Layout checks
   * - ci-1, best
     - 3adf8f2
     - 15 of 15
     - 34 min 49 s
     - 27 min
   * - ci-2
     - b67b1c4
     - 15 of 15
     - 29 min 4 s
     - 20 min 49 s

The routed layout checks still set the length of the run, and the longest of them was the routing check (the trial's last to finish, at 1,218 s).
The clone lay outside the project's parent folder, so the lock check had no locked files to compare, as in run ci-1.

Release 1.1
-----------

``.ci/run`` ran again on a clean clone of commit 8573569, with the gated RTL of release 1.1 and an empty HOME, with nothing else running, and passed all 15 steps in 1,465 s (24 min 25 s).

::

  sources              passed       0    426    426
  place                passed       0     72     72
  early                passed      72    477    405
  eco                  passed      72    419    347
  layout-checks        passed    419   1459   1040
  whole run: 1459 s
  15 passed, 0 failed
