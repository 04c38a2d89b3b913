ci-4 to ci-6: the routing check in a sign-off run of its own
============================================================

Run ci-3 passed in 55 min 36 s against the aim of 45 minutes, and its step of sign-off checks on the routed layout took 46 minutes.
In the release run (run release-2.0), the routing check wrote its nets at 3 minutes and its first window's script at 4, and then started that window 26 minutes later, after the timing sessions had held the job slots; its ten windows then ran one after another in 10 minutes.
A routing check alone (``signoff run --only routing -j 2``) on the same layout, beside five DRC runs, took 17 minutes.
Commit 0648e58 therefore runs the routing check in a sign-off run of its own (``make routing-checks``, two jobs) beside the other layout checks (``make layout-checks``, twelve jobs), as a sixteenth step of CI.

ci-4
----

``.ci/run`` ran on a clean clone of 0648e58 with an empty HOME and nothing else running, and ended in 1,292 s with exit 0.
Its count read 15 passed: the list of steps that ``scripts/ci.sh`` counts did not name the new step, so the routing check ran and passed (1,057 s) but a failure there would not have failed CI.
Commit 11237d5 adds the step to the list and fails CI on a step that ran but is missing from the list; a copy of the script without the step failed with 15 passed and 1 failed (``doc/checks.rst``).

ci-5
----

``.ci/run`` ran on a clean clone of 11237d5 with an empty HOME and nothing else running.
The clone lay beside the locked files, so the lock check compared them.
It passed all 16 steps in 1,285 s (21 min 25 s), and the whole ``.ci/run`` with its package installs took 1,292 s (21 min 32 s), against the aim of 45 minutes and the bound of 180.
The machine's used memory peaked at 25.1 GB.

::

  step                 result   start    end length
  sources              passed       0    442    442
  model                passed       0     10     10
  units-arithmetic     passed      10     26     16
  units-update         passed      26     42     16
  units-control        passed      42     47      5
  place                passed       0     56     56
  early                passed      56    476    420
  check-floorplan      passed      56     65      9
  check-power-sources  passed      56     58      2
  equiv                passed      56     99     43
  eco                  passed      56    233    177
  layout-checks        passed     233   1001    768
  routing-checks       passed     233   1285   1052
  check-routed         passed     233    270     37
  equiv-last           passed     233    272     39
  check-slvt-routed    passed     233    238      5
  whole run: 1285 s
  16 passed, 0 failed

The routing check now sets the length of the run, and the other layout checks end in 13 minutes.
Not all of the gain against ci-3 comes from the split: here the flow reached the ECO stage in 233 s, against 558 s in ci-3, and the source checks took 442 s against 611 s, with the same commands, so this machine ran the same steps faster.
The split's own share is the routing check's wait for job slots, which it no longer has; no run of the old split was made on this machine to measure it alone.

ci-6
----

``.ci/run`` ran once more on a clean clone of b1b7886, after the changes to ``make slack`` and the DRC window count, with an empty HOME and nothing else running.
It passed all 16 steps in 1,181 s (19 min 41 s), and the whole ``.ci/run`` took 1,185 s; the routing check ended last, at 1,181 s, and the machine's used memory peaked at 26.2 GB.
