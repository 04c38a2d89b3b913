signoff-7: whole sign-off at two lanes, with the record and the sign-off's memory and time
=========================================================================================

``make signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` ran in the work tree at commit ab5cfcf, on the layout of run flow-6, whose views ``make release`` had written into ``release/``.
It gave ``SIGNOFF PASS`` with 29 checks passed, and every project check passed.
Its figures were written to ``runs/signoff.csv``, which the release run compares with.

::

  PASS  lock         3 of 3 items passed, 2 s
  PASS  rebuilt      3 of 3 items passed, 3 s
  PASS  lvs          7 of 7 items passed, 1832 s
  PASS  slack        36 of 36 items passed, 1911 s
  PASS  power        4 of 4 items passed, 3398 s
  PASS  ir           2 of 2 items passed, 4301 s
  PASS  routing      6 of 6 items passed, 5643 s
  PASS  mutants      2 of 2 items passed, 6866 s
  PASS  drc          3 of 3 items passed, 6875 s
          note: the deck ran on 130 of the die's 646 windows; --seed draws others
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: bench_symbol_cycles=9489 bench_update_cycles=8296 synth_cells=1.1506e+05 die_area_um2=61043 core_area_um2=59935 cell_area_um2=19864 wire_length_um=1.0745e+06 power_mw=95.236 period_ns=0.714 setup_slack_ns=0.019497 hold_slack_ns=0.007794 ... floorplan_utilization_pct=62.435
  SIGNOFF PASS iolite_svd: 29 passed; not applicable: frozen, antenna, levels, faults, record

  PASS slvt: 28.65% of cells are SLVT (limit 32%)
  PASS ir drop VDD: 1.85% of 0.63 V, 11.7 mV at _193532_ (294.0300, 2.4300), average 1.7 mV over 837194 pins, fed at 420 points (limit 3%)
  PASS ir drop VSS: 2.40% of 0.63 V, 15.1 mV at _214637_ (297.7020, 2.1600), average 3.0 mV over 837194 pins, fed at 270 points (limit 3%)
  PASS scan: 16 chains shift 19004 flip-flops (138 to 1258 a chain) over 5322 cycles
  PASS clk      slow  registers  18866  insertion mean  301.6  min  285.4  max  314.8 (limit 357)  skew  29.4 ps (limit 40)
  PASS clk      fast  registers  18866  insertion mean  188.9  min  180.9  max  199.9 (limit 357)  skew  19.0 ps (limit 40)

Setup slack is +19.5 ps at SS and hold +7.8 ps at FF, in both modes.
The die of 61,043 um² meets the frozen outline's goal and the limits' provisional ceiling of 64,000 um², and the floorplan's own utilization, cells and SRAMs over the core, is 62.4%.
The sign-off's drop at the workload is 0.54% on VDD and 0.79% on VSS, and the project's check at 112 mW of logic reads 1.85% and 2.40%.
Power at TT in the workload is 95.24 mW, against 93.23 mW at one lane (run signoff-6).
The three survivors of the mutant check are those of the source checks of run flow-5, which the verification page analyses.

Memory and time
---------------

The design has 115,058 cells after synthesis by the sign-off's count and 138,409 placed, above the about 110,000 synthesized cells that the requirements expected the sign-off to fit on this machine.
A sampler summed, every 5 s, the resident memory of every process of the sign-off run, and read the machine's used memory as well.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-7
   * - jobs (``-j``)
     - 4
   * - peak resident memory of the sign-off's processes
     - 24.1 GB, during the timing checks
   * - peak used memory of the machine
     - 33.5 GB, with two DRC runs and the flow's checks beside it
   * - sign-off command, wall time
     - 6,875 s (115 min)
   * - ``make signoff`` with the project's checks
     - 117 min 49 s

The DRC check set the length of the run: the deck ran on 130 windows in three jobs beside two other DRC runs of three jobs each, and its last window ended 3 s after the mutant check.
The timing sessions hold about 5 GB each, and the sign-off's own process up to 14 GB, so the peak grows with the number of timing sessions that run at once.
The sign-off fits this machine at two lanes, and the release run takes ``-j 6`` from these figures (run release-2.0).
