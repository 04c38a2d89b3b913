drc-2: the kit's DRC deck beyond the sampled windows, release 1.1
=================================================================

The gated layout of run signoff-6 (``eco.def`` sha256 5fe5cdfe), which run release-1.1 rebuilt, was checked by the kit's deck on four more draws of windows.
Each run drew its own windows with ``--seed``, ran the deck alone with ``--only drc -j 3`` and an output folder of its own, and passed with no violation.
Seeds 2 and 3 ran beside run signoff-6 and seeds 4 and 5 beside run release-1.1, and each took 43 to 49 minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Windows
     - New windows
     - Violations
     - Stock markers
   * - signoff-6
     - the whole run's draw
     - 102
     - 102
     - 0
     - 131,934 in 15 rules
   * - ``--seed 2``
     - 2
     - 102
     - 57
     - 0
     - 130,207 in 14 rules
   * - ``--seed 3``
     - 3
     - 102
     - 38
     - 0
     - 127,199 in 15 rules
   * - ``--seed 4``
     - 4
     - 102
     - 26
     - 0
     - 128,628 in 14 rules
   * - ``--seed 5``
     - 5
     - 102
     - 18
     - 0
     - 126,334 in 15 rules

::

  build/iolite_svd/signoff: 102 windows, 102 not in the runs before it
  build/iolite_svd/signoff_drc_seed2: 102 windows, 57 not in the runs before it
  build/iolite_svd/signoff_drc_seed3: 102 windows, 38 not in the runs before it
  build/iolite_svd/signoff_drc_seed4: 102 windows, 26 not in the runs before it
  build/iolite_svd/signoff_drc_seed5: 102 windows, 18 not in the runs before it
  together: 241 of 510 windows (47.3%)

The five draws together checked 241 of the 510 windows with no violation, and 269 windows have not been checked on this layout.
The draws fall on the same windows as in run drc-1, since the die is the same, and ``scripts/drc_windows.py`` names a few of them differently by their shapes' centres, so the new counts differ by one to six from drc-1.
The SRAMs have no layout in the kit and are checked as their LEF pins, and the kit has no antenna rules.
