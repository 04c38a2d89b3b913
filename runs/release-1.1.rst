release-1.1: the release run of the gated layout from a clean clone
====================================================================

Commit d944e79 was cloned into an empty folder beside the locked copies of the limits, testbench and cases, with no build folder, and ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` ran there, followed by ``make handoff``.
It synthesized the gated RTL, ran every layout stage to the ECO and the GDS, wrote the hand-off views, ran the whole sign-off in both modes with the release bars and then the project's own checks.
The whole target took 54 minutes (3,252 s), beside two DRC runs of run drc-2, and ``make handoff`` took 52 s more and left the work tree unchanged.
Release 1.1 is that commit, d944e79. A tag ``v1.1`` was set in the working repository but is not part of what a clone receives, so the commit is the release's name.

Note that d944e79 does not pass the project's own test command, ``make ci``.
The unit testbenches of ingress and banks (``make units-control``) did not compile there, because they did not connect the new ``scan_en`` ports and did not list the clock gate wrapper.
Commit b7ced75 fixed the testbenches, with the RTL and layout unchanged, and ``make ci`` passed from a clean clone of 8573569 (run ci-2).
The sign-off run above does not run the unit testbenches, so its verdict stands for the design.

::

  PASS  lock         3 of 3 items passed, 3 s
  PASS  rebuilt      3 of 3 items passed, 3 s
  PASS  slack        36 of 36 items passed, 1012 s
          note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
  PASS  power        4 of 4 items passed, 1534 s
  PASS  mutants      2 of 2 items passed, 2481 s
  PASS  drc          3 of 3 items passed, 2522 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_symbol_cycles=17649 bench_update_cycles=16456 synth_cells=68246 die_area_um2=49335 core_area_um2=48339 cell_area_um2=13000 wire_length_um=7.7574e+05 power_mw=93.227 period_ns=0.714 setup_slack_ns=0.01169 hold_slack_ns=0.009758 ...
  SIGNOFF PASS iolite_svd: 30 passed; not applicable: frozen, antenna, levels, faults

  PASS slvt: 26.87% of cells are SLVT (limit 32%)
  PASS ir drop VDD: 2.28% of 0.63 V, 14.4 mV at remap26015 (191.1060, 2.9700), average 1.9 mV over 612958 pins, fed at 360 points (limit 3%)
  PASS ir drop VSS: 2.23% of 0.63 V, 14.0 mV at _126833_ (186.6780, 5.4000), average 2.4 mV over 612958 pins, fed at 270 points (limit 3%)
  PASS scan: 16 chains shift 13606 flip-flops (138 to 898 a chain) over 3884 cycles
  PASS clk      slow  registers  13468  insertion mean  287.7  min  279.5  max  299.5 (limit 357)  skew  20.0 ps (limit 40)
  PASS clk      fast  registers  13468  insertion mean  176.6  min  169.5  max  186.5 (limit 357)  skew  16.9 ps (limit 40)

The ECO stage's DEF has the same sha256 (5fe5cdfe) as in run signoff-6, and every figure equals that run's record.
After the run, ``make equiv-last`` in the same clone proved the final netlist equal to the RTL with ``scan_en`` at 0 (EQUIVALENT, 42 s).
The survivors of the mutant check are those of run signoff-6.

.. list-table:: Release 1.1 against release 1.0
   :header-rows: 1

   * - Figure
     - release-1.0
     - release-1.1
   * - Setup slack, functional mode at SS (ps)
     - +10.2
     - +11.7
   * - Hold slack at FF (ps)
     - +7.7
     - +9.8
   * - Power at TT in the workload (mW)
     - 147.56
     - 93.23
   * - Registers and clock tree (mW)
     - 27.34
     - 20.29
   * - Cells after synthesis (sign-off's count)
     - 72,020
     - 68,246
   * - Placed cells
     - 92,668
     - 91,969
   * - Flip-flops behind a clock gate
     - 56.4%
     - 79.7%
   * - SLVT share
     - 27.65%
     - 26.87%
   * - Static drop, sign-off, VDD and VSS
     - 0.99%, 0.98%
     - 0.52%, 0.56%
   * - Static drop, project check, VDD and VSS
     - 1.71%, 2.02%
     - 2.28%, 2.23%
   * - ``clk`` insertion at SS, mean, and skew (ps)
     - 275.0, 34.7
     - 287.7, 20.0
   * - Die area (um2)
     - 49,335
     - 49,335

The pins, the outline and the LEF abstract are those of release 1.0.
The power by unit and the enable duty of each gate are given in run signoff-6, on the same layout.
The DRC deck ran on the sign-off's own draw of windows here, and on four more draws in run drc-2.
