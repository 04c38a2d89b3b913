release-2.1: the release run of the spare layout from a clean clone
===================================================================

Commit f0e1aaa was cloned into an empty folder beside the locked copies of the limits, testbench and cases, with no build folder, and ``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release`` ran there, followed by ``make handoff``.
It synthesized the RTL, ran every layout stage with the spare stage to the ECO and the GDS, wrote the hand-off views, rebuilt release 2.0's layout from commit 7f98783 in a work tree of its own (``make base``), ran the whole sign-off in both modes with the release bars, and then the project's own checks.
Release 2.1 is that commit, f0e1aaa.
Its layout is the same as signoff-8's (``eco.def`` sha256 c5904935), and the record check found all 18 figures of ``runs/signoff.csv``, which signoff-8 wrote with ``--record``.

Memory and time
---------------

Other runs shared the machine (15 cores, 48 GiB) for most of this one: two DRC draws of three jobs each (run drc-4), the slack and rotation sessions of run slack-4 at four threads, a power check of three jobs on release 2.0's layout (run power-3), and the bad-input test of ``make base`` at eight threads.
The figures below therefore hold the time and memory of those runs in part, as the machine's own peak shows.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-2.1
     - release-2.0
   * - jobs (``-j``)
     - 6
     - 6
   * - ``make signoff``, from synthesis to the last project check, with ``make base``
     - 3,196 s (53 min 16 s)
     - 2,725 s (45 min 25 s), with no base
   * - the sign-off command alone
     - about 2,600 s (the routing check ended at 2,564 s)
     - about 2,390 s
   * - ``make handoff`` after it
     - 26 s
     - 28 s
   * - peak resident memory of the run's processes
     - 32.6 GB (30.4 GiB)
     - 28.2 GB
   * - peak used memory of the machine
     - 45.0 GB (41.9 GiB), with the runs beside it
     - 28.5 GB, alone

``make base`` rebuilt release 2.0 to its ECO stage in about ten minutes and passed its checksum.

Result
------

::

  PASS  rebuilt      3 of 3 items passed, 1 s
  PASS  lock         3 of 3 items passed, 1 s
  PASS  frozen       4 of 4 items passed, 444 s
  PASS  slack        36 of 36 items passed, 1209 s
          note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
  PASS  ir           2 of 2 items passed, 1600 s
  PASS  drc          3 of 3 items passed, 2264 s
          note: the deck ran on 130 of the die's 646 windows; --seed draws others
  PASS  routing      6 of 6 items passed, 2564 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: power_mw=95.297 setup_slack_ns=0.00921 hold_slack_ns=0.010304 placed_cells=143885 cell_area_um2=20296.9 ir_drop_pct=0.703 drc_violations=0
  SIGNOFF PASS iolite_svd: 31 passed; not applicable: antenna, levels, faults

  PASS spares: 1460 spares and 219 ties of 73 islands in build/iolite_svd/eco.def in their places, inputs on their ties and outputs open
  PASS slvt: 28.01% of cells are SLVT (limit 32%)
  PASS ir drop VDD: 1.47% of 0.63 V, 9.3 mV at _218447_ (117.7200, 89.9100), average 1.7 mV over 828067 pins, fed at 420 points (limit 3%)
  PASS ir drop VSS: 2.46% of 0.63 V, 15.5 mV at remap44932 (273.1320, 7.5600), average 3.0 mV over 828067 pins, fed at 270 points (limit 3%)
  PASS scan: 16 chains shift 19004 flip-flops (138 to 1258 a chain) over 5322 cycles
  PASS clk      slow  registers  18866  insertion mean  321.8  min  307.7  max  332.9 (limit 357)  skew  25.2 ps (limit 40)
  PASS clk      fast  registers  18866  insertion mean  199.6  min  188.7  max  209.3 (limit 357)  skew  20.6 ps (limit 40)

The lines above are excerpts of the run's log; the other 22 checks passed too, and the reset-from-X runs passed on the RTL and the synthesized netlist.
The hand-off step also passed the abstract's checks and ``make check-lef-pins``: ``PASS LEF pins: 609 pins with 646 shapes and the size 330.534 x 184.68 um are those of`` release 2.0's committed LEF.
The frozen check compared the layout with release 2.0's on ports, pins, pin order and outline, and its figures count how much moved inside: 15,728 cells added, 10,252 removed, 23,967 resized and 123,052 moved.
The ``clk`` tree's mean insertion rose from 301.6 to 321.8 ps at SS, still under the limit of half the period.
