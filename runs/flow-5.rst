flow-5: the first layout at two lanes
=====================================

``LANES`` moved from 1 to 2 in ``rtl/iolite_svd.sv``, and ``make gds`` ran from an empty build folder at eight threads.
With both core sizes cleared in the settings, the floorplan derived the outline from the two-lane netlist by its rule, and the pins were placed by the floorplan's rules.
The run then froze both: the core went into ``flow/settings.tcl``, the pins into ``flow/pins_frozen.tcl`` from the abstract that ``make handoff`` wrote, and the whole layout was built again with them, with the same timing at every stage.
The power grid was release 1.1's.

::

  synthesis   115071 cells, 19004 of them registers, area 33438.6; the clock of 714 ps is met with 2 ps to spare
  outline: cells 16239 um2, scan growth 1385 um2, macros 17556 um2, core 328.37 x 182.52 um
  SRAM row: 328.30 um with channels of 21.276 um

The die is 330.534 x 184.680 um, 61,043 um², against the limits' provisional ceiling of 64,000 um² and the plan's estimate of about 61,400 um².
The channels widened from 14 to 21.276 um, so the channel limit of the settings was raised from 14 to 22 um (T7 in the design review).
The floorplan check passed its eight rules on the placed layout: 59.7% utilization, 4,798 column registers in 52 buses of two lanes, 16 chains of 1,257 or 1,258 flip-flops and 138 on ``reg_clk``, and 1,872 channel rows with a tap.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - TNS (ps)
     - Hold WNS, FF (ps)
     - Design area (um2)
   * - detailed placement
     - -49.55
     - -85.19
     - 
     - 35,752 (60%)
   * - clock tree
     - +16.3
     - 0
     - +10.0
     - 36,940 (62%)
   * - global route
     - +12.3
     - 0
     - +10.0
     - 37,620 (63%)
   * - detailed route, final and ECO
     - +13.4
     - 0
     - +9.0
     - 37,620 (63%)

At placement only three endpoints missed, all partial products of the multiply-accumulate arrays, the worst through a full adder that drove a long wire at a slew of 177 ps, and the clock tree stage's repair closed them.
The tree stage added 8,320 hold buffers and global route 4,098 more, and detailed routing left no violation.
Global routing overflowed no gcell edge, and the fullest M2 gcells stood over the register columns, as in release 1.

The route guides of placement crossed the lane seam (x = 155.04 um) with 686 wires on 6,131 tracks of M2, M4 and M6 (11.2%), and the busiest cut, in the middle of lane 0, with 2,253 (36.7%).

The sign-off's slack and electrical checks on this layout (``--only slack,electrical -j 4``) passed in 24 minutes, with setup +19.5 ps at SS and hold +7.8 ps at FF.
The SLVT check read 28.65% of 138,409 cells, against 32% (T3 in the design review).

The project's drop check read 1.22% on VDD and 1.86% on VSS with its logic at 70 mW, and 1.95% and 2.97% at 112 mW, the logic power that the two-lane review asked for (T2).
The worst VSS point lay at the south edge (297.7, 2.2 um), 40 um below the lowest VSS bump, since the taller die puts the lowest VSS row of bumps at 42 um, against 33 um in release 1.
Run flow-6 widened the M9 straps.

The block testbench passed its eight runs at two lanes, with ``symbol_cycles`` 9,489 and ``update_cycles`` 8,296, and the sign-off's source checks passed: 12 of 12 bench items, coverage, and both mutant draws (28 of 30 and 19 of 20), with the three survivors analysed in the verification page.
