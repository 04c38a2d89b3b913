change-2: the metal-only change of release 2.3 on release 2.1's layout
======================================================================

``make eco-change`` applies the data files of ``CHANGE_DATA``, ``flow/stall_flag.tcl`` (release 2.2) and ``flow/sigma_floor.tcl`` (release 2.3), in that order with ``flow/metal_change.tcl``, to a copy of the checkout's routed layout, which must be release 2.1's file (``eco.def`` sha256 c5904935), and writes ``build/iolite_svd_eco``.
The run is at commit a2443ed, and its layout (``eco.def`` sha256 given in run signoff-11) is the one that run signed off.
The stage takes roles, sources and new nets of each file under that file's net prefix (``stalled_``, ``sigma_floor_``), so the two changes share no name.
It ran twice: the first run met every check of the stage, and ``scripts/check_change_nets.py`` then failed it, since the configuration still bounded rerouted nets by release 2.2's 44 against the 60 of the list. The second run, with the bound at 60, is this layout.

The change
----------

Bit 8 of each sigma accumulator, of both groups (a and b) and all four modes in both lanes, takes AO32(load, result[8], not floor_n, its own value, not load) in release 2.1's layout, read from the layout's netlist.
A floored mode must now load 256, which has bit 8 alone set, so the data term becomes load and (result[8] or floor_n).
One NAND2 of the inverted pair result and the inverted floor gives result[8] or floor_n for each lane and group, and both data pins (A2 and A3) of that group's four AO32 cells move to it.
The other 15 bits of each accumulator already load 0 under the floor and are kept.

.. list-table:: Spares used by release 2.3, 4 of 1,460
   :header-rows: 1

   * - Island
     - Spares
     - Inputs, taken at the nets beside the accumulators
   * - b02_1, lane 0
     - ``spare_b02_1_02`` (group a), ``spare_b02_1_03`` (group b), NAND2x1
     - the inverted pair result (``net10513``, the input of the last inverter ahead of the AO32 cells) and the inverted floors ``net3355`` (a) and ``net7953`` (b)
   * - b07_1, lane 1
     - ``spare_b07_1_02`` (group a), ``spare_b07_1_03`` (group b), NAND2x1
     - the pair result register's inverted output (``_006772_``) and the inverted floors ``net3362`` (a) and ``net3365`` (b)

The accumulators of lane 0 stand at x = 57.6 to 61.1 um and of lane 1 at x = 195.8 to 202.4 um, y = 35.1 to 48.1 um in both, and the islands at (63.6, 38.6) and (188.6, 38.6) um.
The inverter that drove the pair result into the AO32 cells of each lane (``_129481_``, ``_132832_``) keeps its input and drives nothing.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0 of 828,067
   * - spares used
     - 21 (release 2.2's 17 and 4 NAND2x1), in six islands
   * - nets rerouted
     - 60, the change's own list (``change_nets.txt``): release 2.2's 44, the 4 new nets, the 2 pair result nets that lost their loads (``_026281_``, ``_029588_``), 2 pair result nets and 6 floor nets that gained or lost pins, and the tie nets of b02_1 and b07_1
   * - release 2.2's nets
     - 32 of its 44 keep release 2.2's wires and vias, 12 take other routes, since the stage routes the change's nets in one pass
   * - router violations, wiring faults
     - 0, 0
   * - the stage's timing
     - +5.6 ps setup at SS and +10.7 ps hold at FF, the base's own, as in release 2.2; paths through the moved AO32 pins at least +154.4 ps setup at SS and +79.7 ps hold at FF
   * - scan chains
     - as in release 2.2 (``chains.tsv`` the same file), since release 2.3 adds no register
   * - wall time
     - 41 s at 8 threads

``make eco-spares`` passes with 21 used spares, and ``make eco-floorplan``, ``eco-scan``, ``check-slvt``, ``ir-drop`` and ``reset-x-eco`` pass on the changed layout (``make eco-project-checks``, 1 min 17 s).
The drop check read ``build/iolite_svd_eco/eco.def`` and printed::

  PASS ir drop VDD: 1.47% of 0.63 V, 9.3 mV at _218447_ (117.7200, 89.9100), average 1.7 mV over 828067 pins, fed at 420 points (limit 3%)
  PASS ir drop VSS: 2.46% of 0.63 V, 15.5 mV at remap44932 (273.1320, 7.5600), average 3.0 mV over 828067 pins, fed at 270 points (limit 3%)
