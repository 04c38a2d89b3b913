drc-5: the kit's DRC deck on the windows of release 2.2's change
================================================================

Release 2.2's change reroutes 44 nets, and the routing of 43 of them crosses 73 of the die's 646 windows of 10 um (``_064774_`` lost its only load and has no wire left).
The sign-off draws its windows from a seed, and the windows of a seed do not depend on the layout, so the runs' windows were first read from the window layouts that a run cuts in its first minutes, for 46 seeds, and the seeds that added most of the change's windows were then run in full.
Each ran the deck alone, ``signoff run signoff/iolite_svd_eco.toml --only drc --seed N -j 3`` with an output folder of its own (``build/iolite_svd_eco/drc_seedN``), on the layout of run signoff-9 (``eco.def`` sha256 e1239e86), beside other runs, and passed with no violation.

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - New windows
     - Violations
     - Stock markers
     - Time to the end of drc
   * - signoff-9, the whole run's draw
     - 130
     - 130
     - 0
     - 162,260 in 15 rules
     - 
   * - ``--seed 47``
     - 130
     - 85
     - 0
     - 156,989 in 14 rules
     - 30 min 37 s
   * - ``--seed 19``
     - 130
     - 55
     - 0
     - 160,423 in 15 rules
     - 38 min 36 s
   * - ``--seed 28``
     - 130
     - 52
     - 0
     - 160,866 in 15 rules
     - 38 min 34 s
   * - ``--seed 22``
     - 130
     - 30
     - 0
     - 162,090 in 14 rules
     - 35 min 0 s
   * - ``--seed 20``
     - 130
     - 24
     - 0
     - 157,030 in 15 rules
     - 28 min 35 s

``make drc-windows-change`` on the six folders gives 376 of the die's 646 windows (58.2%), and 53 of the 73 windows that the change's nets cross.
It fails, as it must while a window is left, and it failed in the same way on a single run of an earlier layout (seed 101).

::

  nets of build/iolite_svd_eco/change_nets.txt: 73 windows, 53 checked
  FAIL windows: 20 windows that the nets cross were checked by no run, first [(1, 11), (4, 12), (4, 14), (5, 12), (5, 14), (6, 12), (8, 16), (9, 13)] (column, row)

The map below has the north row first, ``#`` for a window that some run checked, ``.`` for one that none did, and ``o`` and ``X`` for the change's windows, checked and not.
``runs/change-2.2.png`` (``make picture-change``) draws the same windows under the change's wires.

::

  .#.#.....#...#o#..Xo#...##...#.#..
  .............oo...oo..#.##....#...
  ..#....#XXXoXooXXXXo#...#......#..
  ..#....#oX...oo#....#...###...##..
  ..ooXXooooXXXo#.#...#....##.......
  ..o..#..oX...##..#..#..........#..
  .oooXXXooo.#####....#...##....##..
  .Xo....ooo...##.....#....##..###..
  .oo#..#o##....#...#####.###...####
  oooooooo##.##......###.#########..
  oo##oooooooo########..#.#######...
  ##..############################..
  #####################.##########..
  .#.##.##########################.#
  ###################.#######.###...
  .##############.###.#########.##..
  ..###.####.####.#..#############..
  ..#########..#......############..
  ..##...##..###...#..############..

The 20 windows that no run checked all lie in the rows over the SRAM row, which the draws seldom reach, as run drc-4 found on release 2.1; the change's nets to the register file and to the islands of the second SRAM channel run there on M5 to M7.
Among the 46 seeds read, eight more would have added one or two each; they were not run, for the time and memory that the release run needed, and the 20 windows of the change were not checked by the deck.
