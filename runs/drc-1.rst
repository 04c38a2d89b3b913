drc-1: the kit's DRC deck beyond the sampled windows
====================================================

The sign-off's DRC check cuts the die into 510 windows of about 10 um (30 columns of 9.904 um and 17 rows of 9.768 um) and runs the deck on a draw of 102 of them.
Each run below drew its own windows with ``--seed`` and ran the deck alone, with ``--only drc`` and an output folder of its own.
``scripts/drc_windows.py`` names the windows of each run from the window layouts that it leaves, and counts the windows that the runs cover together.

Release layout
--------------

The layout of flow-4 (``eco.def`` sha256 106903a2), which run signoff-5 signed off:

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Windows
     - New windows
     - Violations
     - Stock markers
   * - signoff-5
     - the whole run's draw
     - 102
     - 102
     - 0
     - 132,363 in 15 rules
   * - ``--seed 2``
     - 2
     - 102
     - 58
     - 0
     - 130,137 in 15 rules
   * - ``--seed 3``
     - 3
     - 102
     - 39
     - 0
     - 127,041 in 14 rules
   * - ``--seed 4``
     - 4
     - 102
     - 20
     - 0
     - 128,346 in 14 rules
   * - ``--seed 5``
     - 5
     - 102
     - 22
     - 0
     - 123,907 in 15 rules

::

  build/iolite_svd/signoff: 102 windows, 102 not in the runs before it
  build/signoff_release_drc_seed2: 102 windows, 58 not in the runs before it
  build/signoff_release_drc_seed3: 102 windows, 39 not in the runs before it
  build/signoff_release_drc_seed4: 102 windows, 20 not in the runs before it
  build/signoff_release_drc_seed5: 102 windows, 22 not in the runs before it
  together: 241 of 510 windows (47.3%)
  PASS  drc          3 of 3 items passed, 3331 s

The five draws together checked 241 of the 510 windows, and the deck found no violation in any of them.
The stock markers lie in the rules that stock blocks of the kit break too, which the sign-off counts and does not judge.
The draws overlap, so each further seed adds fewer windows (58, 39, 20 and 22 new ones), and 269 windows have not been checked.

Layout of flow-3
----------------

The same seeds ran earlier on the layout of flow-3 (``eco.def`` sha256 96905ab8), before the output buffers of flow-4 changed it.
Together with the draw of run signoff-3 they covered 200 of the 510 windows, with no violation in any of them (seed 2: 59 new windows, seed 3: 39).

Each run of the deck took about 38 minutes on four cores (flow-3), 55 minutes on three cores beside a whole sign-off run, and 24 minutes on seven cores (flow-4, seeds 4 and 5 side by side).
The SRAMs have no layout in the kit and are checked as their LEF pins, and the kit has no antenna rules.
