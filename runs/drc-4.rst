drc-4: the kit's DRC deck on two more draws of windows, release 2.1
===================================================================

The layout of run signoff-8 (``eco.def`` sha256 c5904935, the layout of run release-2.1) was checked by the kit's deck on two more draws of windows beyond the sign-off's own.
Each run drew its own windows with ``--seed``, ran the deck alone with ``--only drc -j 3`` and an output folder of its own (``build/iolite_svd/drc_seed2`` and ``drc_seed3``), and passed with no violation.
Seed 2 ran beside run release-2.1 and the slack sessions of run slack-4 and took 28 min 31 s with 5.8 GB at most; seed 3 ran beside the release run and took 27 min 15 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Windows
     - New windows
     - Violations
     - Stock markers
   * - signoff-8 and release-2.1
     - the whole run's draw
     - 130
     - 130
     - 0
     - 162,267 in 15 rules
   * - ``--seed 2``
     - 2
     - 130
     - 85
     - 0
     - 161,544 in 15 rules
   * - ``--seed 3``
     - 3
     - 130
     - 56
     - 0
     - 158,318 in 15 rules

``scripts/drc_windows.py --die 330.534 184.68`` on the three folders gives the union: 271 of the die's 646 windows (42.0%) found no violation, against 406 after eleven draws on release 2.0 (run drc-3).
As there, the draws favour the logic band: 241 of the 375 windows that no draw reached lie in the nine rows of windows over the SRAM row, whose macros the deck sees as their LEF pins only.
The other 375 windows of release 2.1 were not checked by the deck.
