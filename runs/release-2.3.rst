release-2.3: the release run of both configurations from a clean clone
=======================================================================

Commit 3c712ff was cloned into an empty folder beside the locked copies of the limits, testbench and cases, with an empty build folder, and ``make -j 3 signoff SIGNOFF_FLAGS=--release`` ran there, followed by ``make handoff``.
It synthesized release 2.1's RTL and ran every layout stage to the ECO and the GDS, rebuilt release 2.0's layout from commit 7f98783 and release 2.1's from commit f0e1aaa, applied the six patches of ``eco/`` to a copy, synthesized the patched RTL and spliced it into release 2.1's netlist, ran the change stage with both data files on the checkout's own layout and wrote both releases' hand-off views.
It then ran the whole sign-off of ``iolite_svd`` (release 2.1) with the release bars and its project checks, and the same for ``iolite_svd_eco`` (release 2.3).
Release 2.3 is that commit, 3c712ff.

Both configurations gave ``SIGNOFF PASS`` with 31 checks passed and antenna, levels and faults not applicable, and no project check failed.
The layouts are the same files as the checkout's: release 2.3's ``eco.def`` sha256 40125a45 (run signoff-11), release 2.1's c5904935, and release 2.0's rebuilt layout 3277ae02.
The record check of each configuration found its 18 figures in ``runs/signoff.csv``, and the rebuilt check found the committed LEF and timing models equal to those just built, release 2.3's in ``release/2.3``.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-2.3
     - release-2.2
   * - jobs
     - ``make -j 3``, the sign-off at ``-j 8``
     - the same
   * - ``make signoff``, from synthesis to the last project check
     - 6,638 s (1 h 50 min 38 s), with both bases and both configurations
     - 6,613 s (1 h 50 min 13 s)
   * - the three layouts, the splice, the change and both releases' views
     - 8 min 21 s, side by side
     - 14 min 19 s
   * - the sign-off of ``iolite_svd``
     - 2,676 s (44 min 36 s)
     - 50 min 22 s
   * - the sign-off of ``iolite_svd_eco``
     - 3,293 s (54 min 53 s)
     - 42 min 52 s
   * - ``make handoff`` after it
     - 29 s
     - 44 s
   * - the machine's used memory, at its peak
     - 35.9 GB, with two DRC draws beside the run
     - 46.6 GB, with other runs beside it

The run did not have the machine alone.
The proof of ``make eco-equiv-rtl`` at four threads (run equiv-2) ran beside its first 14 minutes, and DRC draws of run drc-7 at two jobs each beside its last 80 minutes (seeds 19 and 47, then 139), so the sign-off of ``iolite_svd_eco`` took longer than release 2.2's.
The draws ran with the kernel's out-of-memory score at its highest, so that they and not the release run would be ended if memory ran out; none was.
