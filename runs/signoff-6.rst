signoff-6: whole sign-off of the gated layout, with the record
===============================================================

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran in a work tree at the content of commit 9eb0b35, whose flow had been built to the release views with ``make release``.
The layout is that of the gated RTL (Clock gating in ``doc/specification.rst``) with the pins frozen where release 1.0 put them.
The sign-off and the project's checks took 48 minutes, beside two DRC runs of three cores each.
Its figures were written to ``runs/signoff.csv`` and committed in d944e79, which the release run compares with.

::

  PASS  lock         3 of 3 items passed
  PASS  rebuilt      3 of 3 items passed
  PASS  slack        36 of 36 items passed, 1191 s
  PASS  power        4 of 4 items passed, 1507 s
  PASS  mutants      2 of 2 items passed, 2578 s
          note: survivor 17 (all): rtl/svd_lane_control.sv:58: bit 1 of a constant inverted in '5'd2: begin' (...)
          note: survivor 27 (all): rtl/svd_rsqrt.sv:217: u_update.gen_lane[0].u_lane.u_rsqrt.t2_high_9[34] stuck at 0 (...)
          note: survivor 102 (control): rtl/svd_write_rotation.sv:87: 'pair_take[i] & (pair_take_beat[i] == 2'(slice))' stuck at 1, in the logic of u_update.u_write_rotation.gen_pair[2].gen_slice[3].slice_enable
          note: survivor 105 (control): rtl/svd_update.sv:125: u_update.lane_clock_enable stuck at 1
  PASS  drc          3 of 3 items passed, 2720 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_symbol_cycles=17649 bench_update_cycles=16456 synth_cells=68246 die_area_um2=49335 core_area_um2=48339 cell_area_um2=13000 wire_length_um=7.7574e+05 power_mw=93.227 period_ns=0.714 setup_slack_ns=0.01169 hold_slack_ns=0.009758 ...
  SIGNOFF PASS iolite_svd: 29 passed; not applicable: frozen, antenna, levels, faults, record

  PASS slvt: 26.87% of cells are SLVT (limit 32%)
  PASS ir drop VDD: 2.28% of 0.63 V, 14.4 mV at remap26015 (191.1060, 2.9700), average 1.9 mV over 612958 pins, fed at 360 points (limit 3%)
  PASS ir drop VSS: 2.23% of 0.63 V, 14.0 mV at _126833_ (186.6780, 5.4000), average 2.4 mV over 612958 pins, fed at 270 points (limit 3%)
  PASS scan: 16 chains shift 13606 flip-flops (138 to 898 a chain) over 3884 cycles
  PASS clk      slow  registers  13468  insertion mean  287.7  min  279.5  max  299.5 (limit 357)  skew  20.0 ps (limit 40)
  PASS clk      fast  registers  13468  insertion mean  176.6  min  169.5  max  186.5 (limit 357)  skew  16.9 ps (limit 40)

The new survivor 102 holds one beat gate of the write rotation open in every cycle, so that beat's register loads the rotation's bus in every cycle instead of in its own slot.
The check's own proof does not finish on this design, and no analysis or run was made to show whether a port can see it, so it stands as a listed weakness (G4 in the design review).
The control draw caught 18 of 20 against a bar of 14, as before.

Setup slack is +11.7 ps at SS (release 1.0: +10.2 ps) and hold +9.8 ps at FF (+7.7 ps).
The tree's insertion rose by 12.7 ps at SS, and its skew over all registers fell from 34.7 to 20.0 ps.
The project's static drop rose to 2.28% on VDD, with its worst point at a cell of the south edge under the lane, and the sign-off's drop at the workload fell to 0.52% and 0.56%, as the SRAM clock power left.

Power by component
------------------

``make power-report`` on the run's folder:

.. list-table::
   :header-rows: 1

   * - Component (mW)
     - release-1.0
     - signoff-6
   * - total
     - 147.56
     - 93.23
   * - internal
     - 77.30
     - 24.88
   * - switching
     - 18.22
     - 16.31
   * - leakage
     - 2.04
     - 2.03
   * - SRAM budget of the limits
     - 50.00
     - 50.00
   * - SRAMs, Liberty
     - 50.79
     - 3.24
   * - registers
     - 20.18
     - 14.85
   * - clock tree
     - 7.16
     - 5.44
   * - registers and clock tree
     - 27.34
     - 20.29 (25.8% less)
   * - combinational logic
     - 19.43
     - 19.69

Clock gates
-----------

Each group was chosen from the power of its registers in run release-1.0 and from how seldom it loads.
Before the change every register of these groups saw every clock edge and held its value through a multiplexer.
The share of flip-flops behind a gate rose from 7,675 of 13,606 (56.4%) to 10,842 (79.7%), and the flip-flops see 49.7% of the free clock's edges, against 72.1%.

.. list-table:: Enable duty of each gate in the workload, run signoff-6
   :header-rows: 1

   * - Gates
     - Clocks
     - Enable high
   * - 13 SRAM clock gates
     - one macro clock pin each
     - 1.14% (RX and TR), 3.58% (U and V), 6.84% (S)
   * - 13 SRAM read gates
     - 1,600 flip-flops (``rdata``)
     - 0.60% (RX and TR), 2.23% (U and V), 5.48% (S)
   * - ingress write stage
     - 220 flip-flops
     - 1.14%
   * - ingress written bits, one per buffer
     - 2 x 256 flip-flops
     - 0.60% each
   * - write rotation, one per beat
     - 18 x 32 flip-flops
     - 2.23% (pair words), 1.15% (sigma word)
   * - symbol control
     - 259 flip-flops
     - 24.99%
   * - lane (release 1.0)
     - 5,398 flip-flops
     - 69.73%
   * - egress (release 1.0)
     - 2,264 flip-flops
     - 5.12%
   * - register file (release 1.0)
     - 13 flip-flops
     - 0.06%

The SRAM pin registers (1,589 flip-flops) load in every cycle on the free clock, for the reason given in G1 of the design review.
The lane's registers behind its own gate were not split into smaller groups.
