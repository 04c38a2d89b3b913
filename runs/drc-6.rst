drc-6: further DRC draws on the windows of release 2.2's change
================================================================

Release 2.2's change reroutes 44 nets, and the routing of 43 of them crosses 73 of the die's 646 windows of 10 um (``_064774_`` lost its only load and has no wire left).
Run drc-5 checked 53 of them with the sign-off's draw and five seeds; this run draws more seeds, chosen for the change's windows that those left.

The layout is the one of runs signoff-9 and signoff-10: ``make -j 4 eco-change eco-source eco-synth`` at commit 8c871a2 rebuilt release 2.1's layout, the change and its GDS in 11 min 42 s, and ``eco.def`` has sha256 e1239e86.
The folders of run drc-5 were no longer on the machine, so its six draws ran again here; each gave the same stock-marker count as in drc-5, and the same windows.

Choice of seeds
---------------

The windows of a seed do not depend on the layout.
A run cuts its window layouts in its first minutes, so 34 seeds (4, 10, 14, 20, 22, 26, 32, 46, 50, 56, 63, 71, 75, 103, 108, 124, 139, and 225 to 243 but 235 and 236) were read that way: each run was started alone at one job, stopped once its 130 window layouts stood, and named by ``window_of`` of ``scripts/drc_windows.py``.
Those stopped runs count for nothing in the map below.
From them, the seeds that add the most of the change's windows to the runs already made were taken one at a time, until none of the 34 added one.
Seeds 185, 188 and 193, outside the 34, were taken as well: they draw windows (11, 14), (17, 16) and (16, 16) in that order, which none of the 34 draws.
Seed 32, which adds window (10, 14), was started and stopped after a few minutes, so that the other draws would end in the time left; it counts for nothing.
Two draws, seeds 14 and 20, were first started twice into one folder by a fault of the queue that fed the runs, and both copies ended within seconds; each was then run again alone, and only that run counts.

Draws
-----

Each draw ran the deck alone, ``signoff run signoff/iolite_svd_eco.toml --only drc [--seed N] -j 3`` (``-j 2`` where the table says so), into a folder of its own (``build/iolite_svd_eco/drc_default`` and ``drc_seedN``), with four to eight draws side by side on the machine's 15 cores, so their times hold the others' load.
Every one ended with ``SIGNOFF PARTIAL`` and the drc check passed: no violation, and the stock markers (rules that the kit's own blocks break too, which the sign-off does not judge) as the table gives them.

.. list-table::
   :header-rows: 1

   * - Run
     - Jobs
     - Windows
     - New windows
     - Violations
     - Stock markers
     - Time of the drc check
   * - no seed, the sign-off's own draw
     - 3
     - 130
     - 130
     - 0
     - 162,260 in 15 rules
     - 65 min 32 s
   * - ``--seed 47``
     - 3
     - 130
     - 85
     - 0
     - 156,989 in 14 rules
     - 65 min 58 s
   * - ``--seed 19``
     - 3
     - 130
     - 55
     - 0
     - 160,423 in 15 rules
     - 66 min 52 s
   * - ``--seed 28``
     - 3
     - 130
     - 52
     - 0
     - 160,866 in 15 rules
     - 65 min 25 s
   * - ``--seed 22``
     - 3
     - 130
     - 30
     - 0
     - 162,090 in 14 rules
     - 62 min 54 s
   * - ``--seed 20``
     - 3
     - 130
     - 24
     - 0
     - 157,030 in 15 rules
     - 61 min 17 s
   * - ``--seed 185``
     - 3
     - 130
     - 13
     - 0
     - 161,105 in 14 rules
     - 63 min 17 s
   * - ``--seed 193``
     - 3
     - 130
     - 11
     - 0
     - 160,569 in 15 rules
     - 63 min 34 s
   * - ``--seed 188``
     - 3
     - 130
     - 13
     - 0
     - 158,204 in 14 rules
     - 61 min 37 s
   * - ``--seed 234``
     - 3
     - 130
     - 11
     - 0
     - 156,954 in 15 rules
     - 59 min 20 s
   * - ``--seed 124``
     - 3
     - 130
     - 6
     - 0
     - 160,396 in 15 rules
     - 60 min 12 s
   * - ``--seed 139``
     - 3
     - 130
     - 11
     - 0
     - 158,021 in 14 rules
     - 60 min 15 s
   * - ``--seed 4``
     - 3
     - 130
     - 11
     - 0
     - 161,486 in 14 rules
     - 59 min 59 s
   * - ``--seed 63``
     - 2
     - 130
     - 7
     - 0
     - 161,351 in 14 rules
     - 90 min 29 s
   * - ``--seed 75``
     - 2
     - 130
     - 6
     - 0
     - 158,400 in 15 rules
     - 90 min 20 s
   * - ``--seed 10``
     - 2
     - 130
     - 4
     - 0
     - 160,005 in 15 rules
     - 92 min 30 s
   * - ``--seed 14``
     - 3
     - 130
     - 5
     - 0
     - 164,504 in 15 rules
     - 84 min 12 s
   * - ``--seed 46``
     - 3
     - 130
     - 3
     - 0
     - 158,058 in 15 rules
     - 83 min 56 s
   * - ``--seed 50``
     - 3
     - 130
     - 2
     - 0
     - 159,416 in 14 rules
     - 84 min 11 s
   * - ``--seed 26``
     - 3
     - 130
     - 2
     - 0
     - 160,782 in 14 rules
     - 84 min 22 s

Window map
----------

``make drc-windows-change`` at commit 89d018b on the 20 folders, in the order of the table, gives 481 of the die's 646 windows (74.5%) and 71 of the 73 windows that the change's nets cross, against 376 and 53 in run drc-5.
It fails, as it must while a window is left:

::

  nets of build/iolite_svd_eco/change_nets.txt: 73 windows, 71 checked
  FAIL windows: 2 windows that the nets cross were checked by no run, first [(5, 14), (10, 14)] (column, row)

The map has the north row first, ``#`` for a window that some run checked, ``.`` for one that none did, and ``o`` and ``X`` for the change's windows, checked and not.
``runs/change-2.2.png`` (``make picture-change`` on the same folders) draws the same windows under the change's wires.

::

  .#.##..#.#...#o#.#oo#...####.#.#..
  ..##..##.....oo...oo#.#.###...#...
  ..##..##oooooooooooo#...###...##..
  ..#..#.#oo###oo#...##..####...##..
  .#oooXooooXooo#.#.###...###..###..
  ..o#.#.#oo.####..#..#...###....#..
  .ooooooooo.#####....#..####...##..
  .oo#.#.ooo...##.....##..####.#####
  #oo##.#o##..####..#####.####.#####
  oooooooo######.##..##############.
  oo##oooooooo#########.###########.
  #################################.
  ################################..
  ################################.#
  ################################.#
  .##############.################.#
  ..#############.################..
  ###########..##.#.#.############..
  ..###..###.###...#..############..

Window (5, 14), over the SRAM row, is drawn by none of the 37 seeds whose windows were read here, and window (10, 14) only by seed 32, whose draw was stopped.
The deck checked neither, so DRC of the change stays open in those two windows.

The window check was first seen to fail on two bad folders: one that held a finished run's window layouts and no report, and one whose report said that drc had failed.

::

  .../norep: no report.json, so the run did not finish and its windows are not counted
  .../failrep/report.json: drc is 'fail', not 'pass', so its windows are not counted
