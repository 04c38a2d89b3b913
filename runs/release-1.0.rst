release-1.0: the release run from a clean clone
================================================

Commit e1fed22 was cloned into an empty folder beside the locked copies of the limits, testbench and cases, with no build folder, and ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` ran there, followed by ``make handoff``.
It synthesized the block, ran every layout stage to the ECO and the GDS, wrote the hand-off views, ran the whole sign-off in both modes with the release bars and then the project's own checks.
The whole target took 66 minutes (3,976 s), of which the flow to the GDS and the views took about 10, and ``make handoff`` took 62 s more.
Release 1.0 is that commit, e1fed22. A tag ``v1.0`` was set in the working repository but is not part of what a clone receives, so the commit is the release's name.

A first try with ``SIGNOFF_FLAGS="--release --record"`` stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``, so the release run compares its figures with ``runs/signoff.csv``, which run signoff-5 wrote (H8 in ``doc/design_review.rst``).

::

  PASS  lock         3 of 3 items passed, 2 s
  PASS  rebuilt      3 of 3 items passed, 4 s
  PASS  slack        36 of 36 items passed, 1162 s
          note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
  PASS  rtl          7 of 7 items passed, 1416 s
          note: not a full proof: 971 of 42878 compare points rest on 20000 random cycles (...)
  PASS  power        4 of 4 items passed, 1697 s
  PASS  mutants      2 of 2 items passed, 2901 s
  PASS  drc          3 of 3 items passed, 3047 s
          note: the deck ran on 102 of the die's 510 windows; --seed draws others
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_symbol_cycles=17649 bench_update_cycles=16456 synth_cells=72020 die_area_um2=49335 core_area_um2=48339 cell_area_um2=13017 wire_length_um=8.0546e+05 power_mw=147.56 period_ns=0.714 setup_slack_ns=0.010237 hold_slack_ns=0.007706 ...
  SIGNOFF PASS iolite_svd: 30 passed; not applicable: frozen, antenna, levels, faults

The lock check compared the locked limits, the testbench and its cases with the project's copies.
The rebuilt check found the LEF and both timing models in ``release/`` equal to the views that the run had built, and ``make handoff`` left the work tree unchanged.
The project's own checks passed:

::

  PASS slvt: 27.65% of cells are SLVT (limit 32%)
  PASS ir drop VDD: 1.71% of 0.63 V, 10.8 mV at FILLER_106_1513 (82.8360, 29.9700), average 2.0 mV over 613823 pins, fed at 360 points (limit 3%)
  PASS ir drop VSS: 2.02% of 0.63 V, 12.7 mV at _126108_ (187.1640, 5.4000), average 2.3 mV over 613823 pins, fed at 270 points (limit 3%)
  PASS scan: 16 chains shift 13606 flip-flops (138 to 898 a chain) over 3884 cycles
  PASS clk      slow  registers  13468  insertion mean  275.0  min  260.4  max  295.1 (limit 357)  skew  34.7 ps (limit 40)
  PASS clk      fast  registers  13468  insertion mean  168.5  min  155.9  max  186.1 (limit 357)  skew  30.3 ps (limit 40)

After the run, ``make equiv-last`` in the same clone proved the final netlist equal to the RTL with ``scan_en`` at 0 (EQUIVALENT, 57 s), and ``make pictures`` and ``make power-report`` were run on its layout and sign-off folder.

.. list-table:: Release run against signoff-5
   :header-rows: 1

   * - Figure
     - signoff-5
     - release-1.0
   * - Setup slack, functional mode at SS (ps)
     - +10.237
     - +10.237
   * - Hold slack at FF (ps)
     - +7.706
     - +7.706
   * - Power at TT, workload (mW)
     - 147.56
     - 147.56
   * - Die area (um2)
     - 49,335
     - 49,335
   * - Placed cells
     - 92,668
     - 92,668
   * - Checks passed
     - 29, lock 2 of 2 items, record written
     - 30, lock 3 of 3 items, record compared
   * - Static drop, project check, VDD and VSS
     - 1.71%, 2.02%
     - 1.71%, 2.02%

The layout is the one of flow-4: the ECO stage's DEF has the same sha256 (106903a2) as in runs signoff-5 and ci-1.

Pictures
--------

``make pictures`` draws three pictures of the release layout, each identical pixel for pixel to the one drawn from the project checkout's build of the same layout.

* ``floorplan.png``: the floorplan as built, with routing left out. The thirteen SRAMs are labelled by bank, every other cell is coloured by its unit with the cell count in the legend, the 2,399 column registers are magenta and the clock tree black, the keep-out is hatched, and the pins of each edge are drawn as ticks with their interface and count. Registers and clock gates take their unit from their names, and every other cell the unit that most of its neighbours on nets of up to 48 pins have, spreading out from the registers.
* ``layout.png``: the signal wires, without the power grid.
* ``congestion.png``: the router's own capacity and usage of each 0.57 um gcell, read from the global route database. The upper map sums usage over capacity over M2 to M7, and the lower one shows the fullest layer of each gcell. Usage counts the tracks that blockages, the power grid and the layer adjustments take, so the SRAMs and the keep-out read as full on the layers that they block.

The congestion map shows 650 gcell-layers above their adjusted capacity (M2 452, M4 169, M6 29), all with free tracks, so no gcell edge ran short of tracks.
They lie in vertical strips over the lane's register columns, where the pins of the column registers crowd M2 and M4.

Power by unit
-------------

``make power-report`` on the run's sign-off folder gives the power by unit below, without the SRAM budget of 50 mW.

::

  unit                           cells  registers   gates   logic   SRAMs    total
  ingress                         4227       2.35   0.000    0.89    0.00     3.24
  observation buffers             5209       1.63   0.000    0.22   15.59    17.44
  multiply-accumulate array      26374       3.79   0.000   11.33    0.00    15.11
  reciprocal square root          7954       1.65   0.000    2.81    0.00     4.45
  lane registers                 11564       2.95   0.000    1.55    0.00     4.50
  write rotation                  2207       1.01   0.000    0.19    0.00     1.20
  U, V and S banks               14616       4.01   0.000    0.61   35.20    39.82
  clock tree                       436       0.00   0.000    7.16    0.00     7.16

Every SRAM's clock pin sees an edge in every cycle, while its chip enable is high in 1.08% (RX and TR), 3.53% (U and V) or 6.78% (S) of them.
The three clock gates of the release, on the lane, egress and the register file, are enabled in 69.73%, 5.12% and 0.06% of the cycles, and clock 7,675 of the 13,606 flip-flops (56.4%).

What was not run
----------------

The DRC deck ran on the sign-off's own draw of windows only; the five draws of run drc-1 were made on the same layout.
CI was not part of this run (see run ci-2).
