drc-7: DRC draws on the windows of release 2.3's change
=======================================================

Release 2.3's change reroutes 60 nets, and the routing of 57 of them crosses 92 of the die's 646 windows of 10 um (``_026281_``, ``_029588_`` and ``_064774_`` lost their loads and have no wire left).
The sign-off's own draw in run signoff-11 checked 17 of them.
The 19 windows of the sigma floor's nets lie in rows 3 to 5 of the logic band, and the other 73 are crossed by release 2.2's nets, whose draws of run drc-6 were made on release 2.2's layout.

The layout is the one of runs signoff-11 and release-2.3 (``eco.def`` sha256 40125a45), at commits 3c712ff to c646aa6, which change no input of the layout.

Choice of seeds
---------------

The windows of a seed do not depend on the layout (run drc-6).
Seeds were started alone at one job and stopped once their 130 window layouts stood, ten at a time at first; two of those ten (seeds 19 and 188) were ended by the kernel for memory, since each such run holds about 5 GB while it cuts its windows, and were read again in a batch of six.
Fourteen were read (4, 19, 20, 22, 28, 47, 63, 75, 124, 139, 185, 188, 193, 234) before the machine was needed for the test command, and a third batch was stopped unread; those stopped runs count for nothing in the map below.
The seeds that add the most of the change's windows were then drawn in that order, as far as the time allowed: 19, 47, 139, 22, 28, 75, 193 and 124.

Draws
-----

Each draw ran the deck alone, ``signoff run signoff/iolite_svd_eco.toml --only drc --seed N -j 2``, into ``build/iolite_svd_eco/drc_seedN``, with the kernel's out-of-memory score at its highest.
Seeds 19 and 47 ran beside the release run of release 2.3, seed 139 beside its end, and the other five side by side with 139 after it, so their times hold the others' load.
Every one ended with ``SIGNOFF PARTIAL`` and the drc check passed: no violation, and the stock markers (rules that the kit's own blocks break too, which the sign-off does not judge) as the table gives them.

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - New windows, in the order of ``make drc-windows-change``
     - Violations
     - Stock markers
     - Time of the run
   * - no seed, the sign-off's own draw (run signoff-11)
     - 130
     - 130
     - 0
     - 162,265 in 15 rules
     - within the 47 min of run signoff-11
   * - ``--seed 124``
     - 130
     - 88
     - 0
     - 160,403 in 15 rules
     - 51 min 41 s
   * - ``--seed 139``
     - 130
     - 54
     - 0
     - 158,027 in 14 rules
     - 48 min 39 s
   * - ``--seed 19``
     - 130
     - 42
     - 0
     - 160,425 in 15 rules
     - 44 min 1 s
   * - ``--seed 193``
     - 130
     - 27
     - 0
     - 160,582 in 15 rules
     - 52 min 32 s
   * - ``--seed 22``
     - 130
     - 22
     - 0
     - 162,093 in 14 rules
     - 53 min 39 s
   * - ``--seed 28``
     - 130
     - 21
     - 0
     - 160,874 in 15 rules
     - 51 min 17 s
   * - ``--seed 47``
     - 130
     - 15
     - 0
     - 156,999 in 14 rules
     - 47 min 14 s
   * - ``--seed 75``
     - 130
     - 10
     - 0
     - 158,417 in 15 rules
     - 51 min 38 s

Result
------

``make drc-windows-change`` reads the nine folders: together they checked 409 of the die's 646 windows (63.3%) and 77 of the 92 windows that the change's nets cross, every one of the sigma floor's 19 among them.
It still fails, on 15 windows over the SRAM row that release 2.2's nets cross: (1, 10), (1, 11), (4, 12), (4, 14), (5, 14), (6, 11), (9, 13), (10, 14), (10, 16), (11, 14), (12, 16), (15, 16), (17, 16), (18, 16) and (18, 18) (column, row).
On release 2.2's layout run drc-6 had checked all but (5, 14) and (10, 14) of release 2.2's windows; 32 of release 2.2's 44 nets keep their wires in release 2.3, so the deck's result there is likely the same, but it was not run on this layout, and those 13 windows count as unchecked.
``runs/change-2.3.png`` (``make picture-change``) shows the windows from the same nine runs.

::

  nets of build/iolite_svd_eco/change_nets.txt: 92 windows, 77 checked
  FAIL windows: 15 windows that the nets cross were checked by no run, first [(1, 10), (1, 11), (4, 12), (4, 14), (5, 14), (6, 11), (9, 13), (10, 14)] (column, row)
