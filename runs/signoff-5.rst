signoff-5: release candidate, whole sign-off of the layout of flow-4
====================================================================

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran in the project checkout at commit 4b26aff.
It rebuilt the layout of flow-4 from the clock tree on, since the port buffers of global routing had changed, wrote the hand-off views and ran the whole sign-off with the record, then the project's own checks.
The locked limits now hold the outline as a goal, a die of at most 49,340 um2, beside the symbol rate.
The sign-off command took 53 minutes and the whole target 64, beside two DRC runs of three cores each.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 3 s
  PASS  slack        36 of 36 items passed, 1085 s
          note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
  PASS  drc          3 of 3 items passed, 3176 s
          note: the deck ran on 102 of the die's 510 windows; --seed draws others
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_symbol_cycles=17649 bench_update_cycles=16456 synth_cells=72020 die_area_um2=49335 core_area_um2=48339 cell_area_um2=13017 wire_length_um=8.0546e+05 power_mw=147.56 period_ns=0.714 setup_slack_ns=0.010237 hold_slack_ns=0.007706 timed_endpoints=58284 exceptions=14 excepted_endpoints=344 max_delays_ns=10.714
  SIGNOFF PASS iolite_svd: 29 passed; not applicable: frozen, antenna, levels, faults, record

The rebuilt check found the LEF and both timing models in ``release/`` equal to the views that the run had just built.
The project's own checks passed:

::

  PASS slvt: 27.65% of cells are SLVT (limit 32%)
  PASS ir drop VDD: 1.71% of 0.63 V, 10.8 mV at FILLER_106_1513 (82.8360, 29.9700), average 2.0 mV over 613823 pins, fed at 360 points (limit 3%)
  PASS ir drop VSS: 2.02% of 0.63 V, 12.7 mV at _126108_ (187.1640, 5.4000), average 2.3 mV over 613823 pins, fed at 270 points (limit 3%)
  PASS scan: 16 chains shift 13606 flip-flops (138 to 898 a chain) over 3884 cycles
  PASS clk      slow  registers  13468  insertion mean  275.0  min  260.4  max  295.1 (limit 357)  skew  34.7 ps (limit 40)
  PASS clk      fast  registers  13468  insertion mean  168.5  min  155.9  max  186.1 (limit 357)  skew  30.3 ps (limit 40)

.. list-table:: Sign-off figures before and after the output buffers
   :header-rows: 1

   * - Figure
     - signoff-4 (flow-3)
     - signoff-5 (flow-4)
   * - Setup slack, functional mode at SS (ps)
     - +12.9
     - +10.2
   * - Hold slack, functional mode at FF (ps)
     - +8.5
     - +7.7
   * - Placed cells
     - 92,460
     - 92,668
   * - Cell area (um2)
     - 13,001
     - 13,017
   * - Utilization
     - 63.6%
     - 63.7%
   * - Die area (um2), goal at most 49,340
     - 49,335
     - 49,335
   * - Static IR drop, VDD and VSS
     - 0.99%, 0.98%
     - 0.99%, 0.98%
   * - Power at TT (mW)
     - 147.6
     - 147.6

The 208 new cells are mostly the port buffers that now drive each output alone (217 ports buffered at global routing, against 9).
They cost the worst setup path 2.7 ps and the worst hold path 0.8 ps, both still met.
Run slack-2 breaks the slack of this run down by path group, mode and corner, and run drc-1 adds four more draws of DRC windows on this layout.
Timing at the SRAM pins rests on their typical-only views and is an estimate, the DRC deck ran on a sample of windows, and the kit has no antenna rules.
