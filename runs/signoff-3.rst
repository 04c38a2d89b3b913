signoff-3: make signoff from a clean checkout
=============================================

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 83103e4 with an empty build folder.
It synthesized the block, ran every layout stage to the ECO and the GDS, ran the whole sign-off in both modes, ``func`` and ``shift``, and then the project's own checks.
The flow took 11 minutes from the start of synthesis to the GDS, and the sign-off 48.

::

  PASS  bench        12 of 12 items passed
  PASS  coverage     3 of 3 items passed
  PASS  gatesim      16 of 16 items passed, 1832 s
  PASS  slack        36 of 36 items passed, 1023 s
          note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
  PASS  ir           2 of 2 items passed, 2461 s
  PASS  mutants      2 of 2 items passed, 2629 s
  PASS  drc          3 of 3 items passed, 2896 s
          note: the deck ran on 102 of the die's 510 windows; --seed draws others
  N/A   lock         (the line named a folder outside the clone: no locked copy of the limits was found there, so nothing was compared)
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_symbol_cycles=17649 bench_update_cycles=16456 synth_cells=72020 die_area_um2=49335 core_area_um2=48339 cell_area_um2=13001 wire_length_um=8.0517e+05 power_mw=147.57 period_ns=0.714 setup_slack_ns=0.012925 hold_slack_ns=0.008509 ...
  SIGNOFF PASS iolite_svd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

  PASS slvt: 27.71% of cells are SLVT (limit 32%)
  PASS ir drop VDD: 1.72% of 0.63 V, 10.8 mV at FILLER_106_1513 (82.8360, 29.9700), average 2.0 mV over 614137 pins, fed at 360 points (limit 3%)
  PASS ir drop VSS: 2.02% of 0.63 V, 12.7 mV at _126108_ (187.1640, 5.4000), average 2.3 mV over 614137 pins, fed at 270 points (limit 3%)
  PASS scan: 16 chains shift 13606 flip-flops (138 to 898 a chain) over 3884 cycles
  PASS clk      slow  registers  13468  insertion mean  274.9  min  260.2  max  294.2 (limit 357)  skew  34.0 ps (limit 40)
  PASS clk      fast  registers  13468  insertion mean  168.4  min  156.0  max  186.1 (limit 357)  skew  30.2 ps (limit 40)

The reset-from-X runs passed on the RTL and the synthesized netlist for every order of the resets, and ``reg_clk`` passed the clock report with 1.2 ps of skew.

Every figure equals that of run signoff-2, so the flow repeats exactly from a clean checkout at four threads.
The figures were written to ``runs/signoff.csv``, which later whole runs are compared with.

The clone lies outside the project's parent folder, so the lock check had nothing to compare.
``signoff lock`` in the project checkout, and the lock check of runs signoff-1 and signoff-2, found the locked limits equal to the project's copy.
The kit has no antenna rules.
Timing at the SRAM pins rests on their typical-only views and is an estimate, and the DRC deck ran on the sample of windows that the command draws.
