ci-3: CI at two lanes from a clean clone
========================================

``.ci/run`` ran on a clean clone of commit 7f98783, the two-lane block with the record of run signoff-7, with an empty HOME and nothing else heavy running.
The clone lay beside the locked files, so the lock check compared them (3 of 3).
It passed all 15 steps in 3,336 s (55 min 36 s), and the whole ``.ci/run`` with its package installs took 55 min 45 s, against the aim of 45 minutes and the bound of 180.
The machine's used memory peaked at 25.9 GB.

::

  step                 result   start    end length
  sources              passed       0    611    611
  place                passed       0    127    127
  early                passed     127   1021    894
  eco                  passed     127    558    431
  layout-checks        passed    558   3336   2778
  check-routed         passed    558    634     76
  equiv-last           passed    558    622     64
  whole run: 3336 s
  15 passed, 0 failed

The flow from synthesis to the ECO stage took 9.3 minutes at eight threads, against about 7 at one lane.
The sign-off's checks of the routed layout set the length of the run at 46 minutes, against 17 minutes at one lane (run ci-2), as their timing sessions and the routing check grew with the two-lane layout.
The run misses the 45-minute aim by 11 minutes.
Those checks run with twelve jobs, and no trial with another count or split was made at two lanes.
