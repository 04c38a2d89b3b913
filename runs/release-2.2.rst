release-2.2: the release run of both configurations from a clean clone
=======================================================================

Commit 9a56c6d was cloned into an empty folder beside the locked copies of the limits, testbench and cases, with an empty build folder, and ``make -j 3 signoff SIGNOFF_FLAGS=--release`` ran there, followed by ``make handoff``.
It synthesized release 2.1's RTL and ran every layout stage to the ECO and the GDS, rebuilt release 2.0's layout from commit 7f98783 and release 2.1's from commit f0e1aaa in work trees of their own, applied the patches of ``eco/`` to a copy, synthesized the patched RTL and spliced it into release 2.1's netlist, ran the change stage on the checkout's own layout and wrote both releases' hand-off views.
It then ran the whole sign-off of ``iolite_svd`` (release 2.1) with the release bars and its project checks, and the same for ``iolite_svd_eco`` (release 2.2).
Release 2.2 is that commit, 9a56c6d.
Its change's layout is the same file as signoff-9's (``eco.def`` sha256 e1239e86), and release 2.1's layout the same as signoff-8's (c5904935); the record check of each configuration found its 18 figures in ``runs/signoff.csv``.

A first try at commit 89cee9b stopped after 8 minutes, when the change's copy of its base was checksummed before the flow had written the layout; commit 9a56c6d made that copy wait for the layout.

Memory and time
---------------

Two DRC draws of three jobs each (run drc-5), the slack sessions of run slack-5 and the timing of release 2.1's ``in_valid`` path at four threads, the hand-off checks of run handoff-6 and an equivalence run at four threads shared the machine (15 cores, 48 GiB) for parts of this run, so its figures hold some of theirs.
The machine's used memory peaked at 46.6 GB (43.4 GiB) while they ran beside the three layout builds, and the equivalence run was stopped afterwards to leave room.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-2.2
     - release-2.1
   * - jobs
     - ``make -j 3``, the sign-off at ``-j 8``
     - ``-j 6``
   * - ``make signoff``, from synthesis to the last project check
     - 6,613 s (1 h 50 min 13 s), with both bases and both configurations
     - 3,196 s (53 min 16 s), one configuration and release 2.0's base
   * - the three layouts, the splice, the change and both releases' views
     - 14 min 19 s, side by side
     - 
   * - the sign-off of ``iolite_svd``, and its project checks
     - 50 min 22 s, and about 1 minute
     - about 2,600 s for the sign-off alone
   * - the sign-off of ``iolite_svd_eco``, and its project checks
     - 42 min 52 s, and about 2 minutes
     - 
   * - ``make handoff`` after it
     - 44 s
     - 26 s
   * - peak resident memory of the run's processes
     - 36.5 GB (34.0 GiB), of which 20.6 GB (19.2 GiB) in the largest process
     - 32.6 GB
   * - peak used memory of the machine
     - 46.6 GB, with the runs beside it
     - 45.0 GB, with the runs beside it

Result
------

::

  PASS base: the layout rebuilt from 7f98783 has sha256 3277ae0219a0857250bfbfd806f7219a141f441edf6c914ac38306a5933a05d2
  PASS base: the layout rebuilt from f0e1aaa has sha256 c59049350ee5086becaf06cbbeef53da4352ecb1e42ed96bf3dccc3c76ad4483
  PASS change base: build/iolite_svd/eco.def is release 2.1's layout
  PASS  rebuilt      3 of 3 items passed, 2 s
  PASS  lock         3 of 3 items passed, 2 s
  PASS  frozen       4 of 4 items passed, 632 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS iolite_svd: 31 passed; not applicable: antenna, levels, faults
  PASS ir drop VDD: 1.47% of 0.63 V, 9.3 mV at _218447_ (117.7200, 89.9100), average 1.7 mV over 828067 pins, fed at 420 points (limit 3%)
  PASS ir drop VSS: 2.46% of 0.63 V, 15.5 mV at remap44932 (273.1320, 7.5600), average 3.0 mV over 828067 pins, fed at 270 points (limit 3%)
  PASS scan: 16 chains shift 19004 flip-flops (138 to 1258 a chain) over 5322 cycles

  PASS  rebuilt      3 of 3 items passed, 1 s
  PASS  lock         2 of 2 items passed, 1 s
  PASS  equiv        6 of 6 items passed, 380 s
  PASS  frozen       11 of 11 items passed, 515 s
  PASS  routing      6 of 6 items passed, 2571 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS iolite_svd_eco: 31 passed; not applicable: antenna, levels, faults
  PASS spares: 1460 spares and 219 ties of 73 islands in build/iolite_svd_eco/eco.def in their places, 17 used as the change gives and the others with inputs on their ties and outputs open
  PASS scan chains: 16 chains of 1258 1258 1258 1258 1258 1258 1258 1258 1258 1258 1258 1257 1258 1258 1258 138 cover 19007 of 19007 scan flip-flops, and 143 unused spare flip-flops stay off them
  PASS slvt: 28.01% of cells are SLVT (limit 32%)
  PASS ir drop VDD: 1.47% of 0.63 V, 9.3 mV at _218447_ (117.7200, 89.9100), average 1.7 mV over 828067 pins, fed at 420 points (limit 3%)
  PASS ir drop VSS: 2.46% of 0.63 V, 15.5 mV at remap44932 (273.1320, 7.5600), average 3.0 mV over 828067 pins, fed at 270 points (limit 3%)
  PASS scan: 16 chains shift 19007 flip-flops (138 to 1258 a chain) over 5324 cycles

The lines above are excerpts of the run's log; every other check of both runs passed too, and the reset-from-X runs passed on each configuration's RTL and synthesized netlist.
The rebuilt check of ``iolite_svd`` compared release 2.1's committed LEF and models with those just built from release 2.1's layout, and that of ``iolite_svd_eco`` compared the same LEF and ``release/2.2``'s models with those built from the changed layout.
The project's drop check on the changed layout gives release 2.1's figures, 1.47% and 2.46%, since the change adds 17 spares' worth of switching to a grid that it does not touch.
``make handoff`` passed the abstract's checks and ``make check-lef-pins`` again.
