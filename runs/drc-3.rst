drc-3: the kit's DRC deck beyond the sampled windows, release 2.0
=================================================================

The two-lane layout of run flow-6 (``eco.def`` sha256 3277ae02), which run signoff-7 signed off, was checked by the kit's deck on more draws of windows.
Each run drew its own windows with ``--seed``, ran the deck alone with ``--only drc`` and an output folder of its own, and passed with no violation.
Seeds 2 and 3 ran with three jobs beside run signoff-7 and took 64 and 65 minutes, and seed 4 with two jobs took 91 minutes.
The die now has 646 windows, against 510 at one lane.

Seeds 5 and 6 then ran on the layout of run release-2.0, the same DEF, with three jobs each side by side, and took 28 minutes each.
Their output folders lie beside the release run's, whose own draw is the one that signoff-7 made, and the folders of seeds 2 to 4 no longer existed.
So seeds 2, 3 and 4 ran once more on that layout, to count all draws together from their folders: 28, 28 and 40 minutes, with three, three and two jobs, beside one another and, for the first 17 minutes, a routing check.
Each drew the same number of new windows as its first run, with the same count of stock markers, and again found no violation.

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
   * - ``--seed 5``
     - 5
     - 130
     - 27
     - 0
     - 159,552 in 14 rules
   * - ``--seed 6``
     - 6
     - 130
     - 21
     - 0
     - 162,559 in 15 rules
   * - ``--seed 7``
     - 7
     - 130
     - 12
     - 0
     - 162,992 in 15 rules
   * - ``--seed 8``
     - 8
     - 130
     - 12
     - 0
     - 164,449 in 14 rules
   * - ``--seed 9``
     - 9
     - 130
     - 12
     - 0
     - 160,935 in 14 rules
   * - ``--seed 10``
     - 10
     - 130
     - 10
     - 0
     - 158,657 in 15 rules
   * - ``--seed 11``
     - 11
     - 130
     - 5
     - 0
     - 166,421 in 14 rules

Seeds 7 to 11 ran on the same layout after the others, five side by side with three jobs each, and took 31 to 32 minutes each.

Together the eleven draws covered 406 of the 646 windows (62.8%), as ``scripts/drc_windows.py --die 330.534 184.680 --map`` counts them from the runs' folders of release-2.0 and seeds 2 to 11.
The map shows the die's windows of about 9.7 um, north row first: ``#`` for a window that some draw checked, ``.`` for one that none did.

::

  build/iolite_svd/signoff: 130 windows, 130 not in the runs before it
  build/iolite_svd/signoff_drc_seed2: 130 windows, 78 not in the runs before it
  build/iolite_svd/signoff_drc_seed3: 130 windows, 57 not in the runs before it
  build/iolite_svd/signoff_drc_seed4: 130 windows, 42 not in the runs before it
  build/iolite_svd/signoff_drc_seed5: 130 windows, 27 not in the runs before it
  build/iolite_svd/signoff_drc_seed6: 130 windows, 21 not in the runs before it
  build/iolite_svd/signoff_drc_seed7: 130 windows, 12 not in the runs before it
  build/iolite_svd/signoff_drc_seed8: 130 windows, 12 not in the runs before it
  build/iolite_svd/signoff_drc_seed9: 130 windows, 12 not in the runs before it
  build/iolite_svd/signoff_drc_seed10: 130 windows, 10 not in the runs before it
  build/iolite_svd/signoff_drc_seed11: 130 windows, 5 not in the runs before it
  together: 406 of 646 windows (62.8%)
  map: 34 columns of 9.722 um from the west, 19 rows of 9.720 um, north row first
  .#.##..#.#...##...###...###..###..
  ....#..#.#...##....##...###..###..
  ..##..##.#...###..##..#.###...##..
  #.#....#.#...###...##.#..##...#...
  ..##...#.#...##....##...###...#...
  #.##.........##.....#..###........
  ...##..##..#.###....#...###...##..
  .###...##.....#...#.###.####.####.
  #.###.###.#..#.....##.###########.
  ####.#########..###.##.##########.
  #######.#####...#####.###########.
  ##############..#############.##..
  ################################..
  ################################..
  ################################..
  .###############################..
  ...#.########.#....#.###########.#
  .#....#######........###########.#
  #....######..........###########..

The first four draws alone covered 307 windows (47.5%), and the first six 355 (55.0%).
Each further draw adds fewer new windows, and far fewer than draws that were uniform over the die would give (about 63 for the sixth, where it drew 21), so the draws favour some windows over others: the logic band's.
Of the 240 windows that no draw checked, 173 lie over the SRAM row (the nine north rows, from y = 97.2 um), where the deck sees the macros only as their LEF pins, and 67 in the logic band.
Of those 67, 14 lie over the keep-out, which holds no cells and no M1 to M3, and 16 in the band's two east columns (x > 311 um).
The stock markers lie in rules that stock blocks break too, which the sign-off does not judge.
The other 240 windows were not checked.
