handoff-4: hand-off checks on the views of release 2.0
======================================================

The views of release 2.0 were written by ``make signoff`` in run signoff-7 from the ECO database of run flow-6 (``eco.def`` sha256 3277ae02), and ``release/`` holds the same LEF and Liberty files byte for byte.
In the work tree of commit 4fec490, the targets below ran one after another at ``THREADS=4``, beside the sign-off of run signoff-7 and other runs.
The hand-off timing ran in ``/tmp/iolite_svd_handoff_h4`` (``HANDOFF_CHECK_DIR``), outside the repository.
``make check-columns-handoff`` was given ``-o`` for the databases of the power grid and column stages, so that it could not start a layout stage.
The hashes of those stages' inputs equalled their stamps, and the script and DEF that it wrote again were the same files byte for byte.

.. list-table::
   :header-rows: 1

   * - Target
     - Wall time (s)
     - Result
   * - ``make handoff-check``
     - 65.3
     - PASS, both modes at both corners
   * - ``make handoff-model``
     - 13.6
     - PASS at SS and FF
   * - ``make check-abstract``
     - 2.5
     - PASS, 6 of 6
   * - ``make check-columns-handoff``
     - 3.1
     - PASS, 4,798 registers
   * - ``make pin-table PIN_LEF=release/iolite_svd.lef``
     - 1.1
     - table written
   * - ``make power-report POWER_RUN=build/iolite_svd/signoff``
     - 42.5
     - report written, after run signoff-7 had written its ``report.json``

::

  PASS handoff timing: func ss, hand-off SDC against the flow SDC, 0 faults
  PASS handoff timing: func ff, hand-off SDC against the flow SDC, 0 faults
  PASS handoff timing: shift ss, hand-off SDC against the flow SDC, 0 faults
  PASS handoff timing: shift ff, hand-off SDC against the flow SDC, 0 faults
  reference spread, late less early arrival (ps): clk 50.990, reg_clk 13.154
  func ss, timing model against the netlist
  interface     ports   netlist    model     diff   netlist    model     diff   netlist     diff  verdict
  ingress in      202     67.75    67.75    -0.01     58.52    59.29    +0.77         -        -  pass
  egress out      283     37.17    37.36    +0.19     69.30    69.07    -0.23    571.90    -0.19  pass
  resets            2    525.21   724.77  +199.56         -        -        -         -        -  pass
  ports more than 5 ps from the netlist, judged by their interface's worst, and the resets:
    in_data[90] setup: -5.686 ps from the netlist
    in_data[90] hold: +6.666 ps from the netlist
    reg_rst_n setup: +58.543 ps from the netlist, within the insertion of 124.9
    rst_n setup: +262.332 ps from the netlist, within the insertion of 379.7
  PASS model timing: func ss, timing model against the netlist, 0 faults
  PASS model timing: func ff, timing model against the netlist, 0 faults
  PASS outline: 330.534 x 184.68 um
  PASS keep-out: M1/M2/M3 obstructions clear of the keep-out (145.267 0 185.267 30)
  PASS footprint: 3 OVERLAP rectangles over 59843.0 um2
  PASS pins: 203 west, 284 east, 35 south, 85 north
  PASS supplies: VDD 21 shapes on M9, VSS 18 shapes on M9
  PASS columns: 4798 registers on the flow's sites, fixed there in /tmp/iolite_svd_columns/iolite_svd_columns.def

Every interface of the models agrees with the netlist within 0.8 ps at SS and 1.5 ps at FF.
One ingress port, ``in_data[90]``, reads 6.7 ps optimistic in hold at SS and 6.1 ps at FF, which is over the 6 ps of margin that the integration notes asked of the top for release 1.1.
The notes now ask for 7 ps.
The check passes because it judges each interface by its worst port, and the worst ingress hold differs by 0.77 ps.

Every pin moved, and the scan pins no longer clash.
The closest scan pins stand 0.960 um apart, ``scan_in[3]`` and ``scan_out[3]`` (and the same for chain 12), against 0.048 um between chains 7 and 8 in release 1.
Chain 7 now lies west of the keep-out (x = 134.748 um) and chain 8 east of it (x = 205.404 um).

.. list-table:: Hand-off figures of release 1 and release 2.0
   :header-rows: 1

   * - Figure
     - Release 1 (handoff-2, handoff-3)
     - Release 2.0 (handoff-4)
   * - ``clk`` arrival at the reference register, SS, early and late (ps)
     - 251.982, 298.060
     - 276.073, 327.063
   * - ``clk`` arrival at the reference register, FF, early and late (ps)
     - 156.484, 180.469
     - 173.908, 203.808
   * - Output credit at SS, ``clk`` outputs and scan outputs (ps)
     - 13.0, up to 26.4
     - 12.3, up to 32.2
   * - Worst ingress hold of a port, model less netlist, SS and FF (ps)
     - 5.3, 5.4 (release 1.1)
     - 6.7, 6.1
   * - ``rst_n`` setup, model less netlist, SS (ps)
     - 249.2 (release 1.0), 261.9 (release 1.1)
     - 262.3
   * - Worst ingress hold at FF with the BUFx2 driver, netlist and model (ps)
     - 9.5, 13.6 (release 1.0)
     - 19.5, 21.0
   * - Column registers of the placement script
     - 2,399
     - 4,798
   * - Closest scan pins (um)
     - 0.048
     - 0.960

Power by component
------------------

``make power-report`` on the folder of run signoff-7 gave 95.24 mW at TT in the workload, against 93.23 mW in run signoff-6.

::

  component                                mW
  total                                 95.24
  internal                              26.34
  switching                             16.63
  leakage                                2.27
  clock tree                             5.79
  registers                             16.11
  combinational logic                   19.96
  SRAMs, Liberty                         3.38
  registers and clock tree              21.90
  u_update.gen_lane[0].u_lane.u_clock_gate.u_cell                  5398     0     38.48%     38.48%
  u_update.gen_lane[1].u_lane.u_clock_gate.u_cell                  5398     0     38.48%     38.48%
  u_symbol_control.u_idle_gate.u_cell                               259     0     55.73%     55.73%
  flip-flops: 19004, behind a clock gate: 16240 (85.5%), clock edges at the flip-flops: 38.1% of the free clock's

The second lane's gate behaves as the first's: it serves the same 5,398 flip-flops and is open in the same 38.48% of the cycles.
The registers of lane 0 draw 5.07 mW and those of lane 1 5.12 mW, summed from the run's power table by instance name.
The single lane of release 1.1 was open in 69.73% of 94,405 cycles (65,800 cycles), and each lane now in 38.48% of 86,240 cycles (33,200 cycles), so the two lanes share the update's work evenly.
The SRAM, ingress, egress and write rotation gates are open in the same number of cycles as in release 1.1, 1.25% (RX and TR), 3.92% (U and V) and 7.48% (S) for the SRAM clocks, since the workload is the same and only shorter.
The symbol control's gate is open while that control is idle, 55.73% of the cycles against 24.99%, because the update takes 8,296 cycles instead of 16,456.

Not run
-------

``make clock-report``, ``make ir-drop``, ``make scan`` and ``make check-slvt`` were not run here.
The integration notes take their figures from ``make signoff`` of run signoff-7, whose lines are these:

::

  PASS slvt: 28.65% of cells are SLVT (limit 32%)
  PASS ir drop VDD: 1.85% of 0.63 V, 11.7 mV at _193532_ (294.0300, 2.4300), average 1.7 mV over 837194 pins, fed at 420 points (limit 3%)
  PASS ir drop VSS: 2.40% of 0.63 V, 15.1 mV at _214637_ (297.7020, 2.1600), average 3.0 mV over 837194 pins, fed at 270 points (limit 3%)
  PASS scan: 16 chains shift 19004 flip-flops (138 to 1258 a chain) over 5322 cycles
  PASS clk      slow  registers  18866  insertion mean  301.6  min  285.4  max  314.8 (limit 357)  skew  29.4 ps (limit 40)
  PASS clk      fast  registers  18866  insertion mean  188.9  min  180.9  max  199.9 (limit 357)  skew  19.0 ps (limit 40)

The sign-off's own drop in run signoff-7 was 0.54% (3.76 mV) on VDD and 0.79% (5.51 mV) on VSS, at TT and 0.7 V.
The session without input drivers, which read the ingress hold of release 1.0 at -7.0 ps, was not repeated.
``make equiv-last`` was not run on this layout.
No check of the project was added or changed, so none had to be seen to fail.
