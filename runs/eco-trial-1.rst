eco-trial-1: a metal-only change on the spares of release 2.1
=============================================================

The trial shows that the base layers of release 2.1 take a functional change by metal alone.
It is not released, and it ran in a build folder of its own (``build/metal_trial``) on a copy of the routed layout of run flow-8, the layout that run signoff-8 signed off (commit 4014a27).

The change is a sticky copy of STATUS.pending, bit 3, which is 1 while a CONTROL write has not taken effect (``u_reg_file.status_q[3]``), cleared by a write of CONTROL and by the register file's reset.
``flow/metal_trial.tcl`` holds it as data, and ``make metal-trial`` applies it with ``flow/metal_eco.tcl``.
The registers have an inverting output only, so status, clear and reset are taken inverted, and the next state, (status or sticky) and not (clear or reset), needs five spares of the island beside the register file.

.. list-table::
   :header-rows: 1

   * - Role
     - Spare
     - Connections
   * - register
     - ``spare_reg_file_00``, SDFHx1
     - clock from ``clknet_leaf_122_clk``, the tree's leaf that clocks ``status_q[3]``; scan enable and scan input left on the tie
   * - status or sticky
     - ``spare_reg_file_02``, NAND2x1
     - QN of ``status_q[3]`` and of the spare register
   * - its inverse
     - ``spare_reg_file_10``, INVx1
     -
   * - clear or reset
     - ``spare_reg_file_03``, NAND2x1
     - QN of ``control_write`` and of the register file's reset register
   * - next state
     - ``spare_reg_file_06``, NOR2x1
     - to the spare register's D

The stage takes the used spares' inputs off their ties, connects them, takes the wires of every net that it touched out of the incremental global route and routes those nets again in detail on M2 to M7, with M1 for the ways into pins.
It took 2 min 18 s with the copy of the base, and wrote DEF, netlist, database and GDS.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Value
   * - cells added, removed, resized, moved (sign-off's frozen check)
     - 0, 0, 0, 0 of 828,067
   * - nets rerouted (frozen check and the stage's own count)
     - 11: five new nets, three nets of the logic and the clock leaf that gained a pin, and two tie nets that lost pins
   * - router violations, wiring faults
     - 0, 0
   * - the sticky register's slack at SS
     - +528.2 ps setup, +21.0 ps hold
   * - the block's worst slack in the stage's timing
     - +5.6 ps setup at SS, +10.7 ps hold at FF, as before the change

``make metal-trial-check`` then ran ``flow/check_spares.py`` with the list of used pins that the stage writes, and ``signoff run signoff/iolite_svd_metal_trial.toml --only frozen,routing,lvs -j 2`` with its own output folder (19 min).
The trial's configuration starts the frozen check from the base's DEF with base layers, pins, pin order and outline kept, and keeps the layers V0, V7, M8, V8, M9, V9 and Pad, so that wires and vias may change on M1 to M7 only.

::

    PASS spares: 1460 spares and 219 ties of 73 islands in build/metal_trial/trial.def in their places, 5 used as the change gives and the others with inputs on their ties and outputs open
    PASS  frozen       11 of 11 items passed, 352 s
    PASS  lvs          7 of 7 items passed, 436 s
    PASS  routing      6 of 6 items passed, 1124 s
    SIGNOFF PARTIAL iolite_svd_metal_trial (not signed off): 3 passed

What failed, and what was not run:

* The floorplan check and the scan test fail on the trial, because its register is clocked but left off the scan chains: ``FAIL scan chains: ... cover 19004 of 19005 scan flip-flops`` and ``FAIL scan: 1 faults in the 16 chains``. A released change must stitch such a register into a chain by metal.
* ``flow/check_spares.py`` without the list reports 38 faults, and with one used pin left out of the list 5 faults, both FAIL.
* Function was not checked: the change has no RTL or testbench patch, so rtl, equiv, bench, gatesim and the reset test were not run, and the sticky register drives nothing but its own next state.
* drc was not run, so the four windows of 10 um that the rerouted nets cross around the register file are unchecked by the kit's deck.
* Timing was read from the stage's own session only, and the leaf ``clknet_leaf_122_clk``, rerouted to its 29 sinks with the new one, was not timed by the sign-off.

What the trial taught, and what went into the flow before release:

* The spares and their tie nets are dont_touch, and the database refuses to connect or disconnect their pins until that is cleared. A change script clears it on the spares it uses and on the tie nets that lose pins, and sets it again after routing.
* A change rewires tie nets that also serve unused spares (2 of the 11 nets here). That stays within metal, and the check of the spares holds the unused spares on their ties.
* With inverting registers, inverters run short first. An island now holds two XOR2 and one buffer, and a NAND2 or NOR2 with joined inputs serves as an inverter (run flow-8).
* The check of the spares takes a list of used pins, and the floorplan check and scan test set aside only unused spare registers, so that a change cannot leave a working register outside scan unnoticed (design review S1 and S5).
* The router rerouted only the touched nets, and moved no other wire.
