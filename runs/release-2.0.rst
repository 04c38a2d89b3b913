release-2.0: the release run of the two-lane layout from a clean clone
======================================================================

Commit 7f98783 was cloned into an empty folder beside the locked copies of the limits, testbench and cases, with no build folder, and ``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release`` ran there, followed by ``make handoff``.
It synthesized the two-lane RTL, ran every layout stage to the ECO and the GDS, wrote the hand-off views, ran the whole sign-off in both modes with the release bars and then the project's own checks.
Nothing else heavy ran on the machine (15 cores, 48 GiB) during the run.
Release 2.0 is that commit, 7f98783.

Memory and time
---------------

A sampler read, every 5 s, the machine's used memory and the summed resident memory of the run's processes (threads counted once).
It started about two minutes into synthesis, so those two minutes are not in its figures; the flow's stages hold far less than the sign-off's timing sessions.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-2.0
     - signoff-7
   * - jobs (``-j``)
     - 6
     - 4
   * - ``make signoff``, from synthesis to the last project check
     - 2,725 s (45 min 25 s)
     - 117 min 49 s on a built layout
   * - the sign-off command alone
     - about 2,390 s (the routing check ended at 2,388 s)
     - 6,875 s, beside two DRC runs
   * - ``make handoff`` after it
     - 28 s
     - 
   * - peak resident memory of the run's processes
     - 28.2 GB (26.3 GiB)
     - 24.1 GB
   * - peak used memory of the machine
     - 28.5 GB (26.5 GiB)
     - 33.5 GB, with two DRC runs beside it

Synthesis and the layout stages to the GDS and the hand-off views took about five minutes at eight threads.
In the sign-off, the DRC deck's 130 windows ended at 2,103 s and the routing check, the last, at 2,388 s.
At six jobs the sign-off fits this machine with about 20 GB to spare.

Result
------

::

  PASS  rebuilt      3 of 3 items passed, 1 s
  PASS  lock         3 of 3 items passed, 1 s
  PASS  slack        36 of 36 items passed, 1096 s
          note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
  PASS  ir           2 of 2 items passed, 1486 s
  PASS  drc          3 of 3 items passed, 2103 s
          note: the deck ran on 130 of the die's 646 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 2139 s
  PASS  routing      6 of 6 items passed, 2388 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: bench_symbol_cycles=9489 bench_update_cycles=8296 synth_cells=1.1506e+05 die_area_um2=61043 core_area_um2=59935 cell_area_um2=19864 wire_length_um=1.0745e+06 power_mw=95.236 period_ns=0.714 setup_slack_ns=0.019497 hold_slack_ns=0.007794 ...
  SIGNOFF PASS iolite_svd: 30 passed; not applicable: frozen, antenna, levels, faults

  PASS slvt: 28.65% of cells are SLVT (limit 32%)
  PASS ir drop VDD: 1.85% of 0.63 V, 11.7 mV at _193532_ (294.0300, 2.4300), average 1.7 mV over 837194 pins, fed at 420 points (limit 3%)
  PASS ir drop VSS: 2.40% of 0.63 V, 15.1 mV at _214637_ (297.7020, 2.1600), average 3.0 mV over 837194 pins, fed at 270 points (limit 3%)
  PASS scan: 16 chains shift 19004 flip-flops (138 to 1258 a chain) over 5322 cycles
  PASS clk      slow  registers  18866  insertion mean  301.6  min  285.4  max  314.8 (limit 357)  skew  29.4 ps (limit 40)
  PASS clk      fast  registers  18866  insertion mean  188.9  min  180.9  max  199.9 (limit 357)  skew  19.0 ps (limit 40)

The lines above are excerpts of the run's log; the other 21 checks passed too, and the reset-from-X runs passed on the RTL and the synthesized netlist.
The ECO stage's DEF has the same sha256 (3277ae02) as in run signoff-7, the record check found every figure within its bounds of that run's record (``runs/signoff.csv``), and the figures line above is the same as signoff-7's, and the rebuilt check found the committed LEF and timing models in ``release/`` equal to the ones the run built.
The survivors of the mutant check are those of run signoff-7 (10, 31 and 107), which the verification page analyses.
``make handoff`` left the clone's work tree unchanged, and its abstract check passed 6 of 6.
After the run, ``make equiv-last`` in the same clone proved the final netlist equal to the RTL with ``scan_en`` at 0 (EQUIVALENT, 33 s).

The release run passed one check more than run signoff-7: the record check, which signoff-7 did not apply because it wrote the record.
