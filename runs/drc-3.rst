drc-3: the kit's DRC deck beyond the sampled windows, release 2.0
=================================================================

The two-lane layout of run flow-6 (``eco.def`` sha256 3277ae02), which run signoff-7 signed off, was checked by the kit's deck on more draws of windows.
Each run drew its own windows with ``--seed``, ran the deck alone with ``--only drc`` and an output folder of its own, and passed with no violation.
Seeds 2 and 3 ran with three jobs beside run signoff-7 and took 64 and 65 minutes, and seed 4 with two jobs took 91 minutes.
The die now has 646 windows, against 510 at one lane.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Windows
     - New windows
     - Violations
     - Stock markers
   * - signoff-7
     - the whole run's draw
     - 130
     - 130
     - 0
     - (in the run's folder)
   * - ``--seed 2``
     - 2
     - 130
     - 78
     - 0
     - 163,082 in 15 rules
   * - ``--seed 3``
     - 3
     - 130
     - 57
     - 0
     - 157,683 in 14 rules
   * - ``--seed 4``
     - 4
     - 130
     - 42
     - 0
     - 162,072 in 14 rules

Together the four draws covered 307 of the 646 windows (47.5%), as ``scripts/drc_windows.py --die 330.534 184.680`` counts them from the runs' folders.
The stock markers lie in rules that stock blocks break too, which the sign-off does not judge.
A fourth extra draw, seed 5, was started with two jobs after the others and had not ended when this record was written, so it is not counted here.
The other 339 windows were not checked.
