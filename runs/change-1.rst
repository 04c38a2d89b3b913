change-1: the metal-only change of release 2.2 on release 2.1's layout
======================================================================

``make eco-change`` applies the change of ``flow/stall_flag.tcl`` with ``flow/metal_change.tcl`` to a copy of the checkout's routed layout, which must be release 2.1's file (``eco.def`` sha256 c5904935), and writes ``build/iolite_svd_eco``.
The stage ran six times before the layout of run signoff-9 (commit a5e8418, ``eco.def`` sha256 e1239e86); each run below changed one thing that the one before had shown.

.. list-table::
   :header-rows: 1

   * - Try
     - Seen
     - Fix in the next try
   * - 1
     - The registers took their scan hops one at a time, so ``held_off`` went to chain 3, 116 um from its island, with a clock branch of that length. The tap of ``in_ready`` at its register's output put ``in_ready`` to the pin at -20.7 ps at SS, since that output has a single load on the way to the pin. The path from the ``in_valid`` pin into ``held_off`` missed hold at FF by 2.1 ps. The router moved 3 nets outside the change.
     - Registers and chains are paired for the least distance in all, a hop counting three times a data wire, and ``started`` may stand in another island. ``in_ready`` is taken at the input of the accept gate, from the inverter beside the register file. A buffer on ``held_off``'s D.
   * - 2
     - Setup and hold met in the stage's timing, but 6 other nets were moved, although every net outside the change was marked dont_touch for the route.
     - The base read from its DEF.
   * - 3
     - Still 4 other nets moved (one of them ``in_data[151]``).
     - The wires and vias of every net with a shape within 5 um of a changed net's cells (31,638 nets, 477,848 shapes) are copied as special wires, and the net made special, for the route alone.
   * - 4
     - 0 other nets, 0 router violations, 0 wiring faults. A sign-off run of the layout checks failed ``electrical`` on 7 pins at SS, up to 344.9 ps of slew against 320: ``in_ready``'s inverter now drove about 190 um to the island at the ``in_valid`` pin, and ``held_off``'s register the 200 um back to the register file. ``equiv`` left 1,065 registers undecided, with the patched RTL's own synthesis as reference.
     - Buffers in the register file's island and the two islands nearest the midpoint carry ``in_ready`` out and ``held_off`` back, and an inverter pair holds the ``in_valid`` path in place of the buffer. The reference is the patched RTL's synthesis spliced into release 2.1's netlist (``scripts/eco_netlist.py``).
   * - 5
     - ``electrical``, ``slack``, ``equiv`` and ``frozen`` passed. The hand-off's LEF listed the pins in another order than release 2.1's, since the pins of a design read from DEF come in the DEF's order.
     - The base read from its database again; the held wires alone keep other nets in place.
   * - 6
     - The layout of run signoff-9: 44 nets rerouted, all of the change, and the LEF of ``make eco-handoff`` is release 2.1's file.
     -

The change
----------

The three registers store their RTL registers' values, so each takes its next state on D and is read through its inverting output.
``started`` is not reset, ``held_off`` is ``in_valid`` and not ``in_ready`` and ``started``, and ``stalled`` is (``held_off`` or ``stalled`` and not the clear) when the core is not in reset.

.. list-table:: Spares used, 17 of 1,460
   :header-rows: 1

   * - Island
     - Spares
     - Function
   * - b00_3, nearest the ``in_valid`` pin
     - ``held_off`` (SDFHx1), two NOR2x1, three INVx1, one BUFx2
     - the held-off condition from the output of the pin's first cell (``net722``), ``started`` and the buffered ``in_ready``; the inverter pair for hold; the buffer that drives ``held_off`` back
   * - c1_1
     - ``started`` (SDFHx1), one BUFx2
     - ``started`` from the ingress reset's register, and the second buffer of ``held_off``
   * - c1_0
     - one BUFx2
     - the second buffer of ``in_ready``
   * - reg_file
     - ``stalled`` (SDFHx1), NOR2x1, two AOI22x1, INVx1, OAI22x1, BUFx2
     - the clear (write, STATUS address and data bit 8), the next state, the read of bit 8 into the read multiplexer's last gate ahead of ``read_data[8]``, and the first buffer of ``in_ready``

.. list-table:: Scan hops
   :header-rows: 1

   * - Register
     - Chain, between
     - Clock leaf
   * - ``held_off``
     - 0, ``u_ingress.beat_data[180]`` and ``[27]``
     - ``clknet_leaf_63_clk``
   * - ``started``
     - 3, ``u_banks.u_tr1.pin_wdata[4]`` and ``[6]``
     - ``clknet_leaf_92_clk``
   * - ``stalled``
     - 7, ``u_banks.u_u1.pin_wdata[89]`` and ``[96]``
     - ``clknet_leaf_142_clk``

Chains 0, 3 and 7 had 1,257 registers, below the longest of 1,258, and have 1,258 now, with their outputs as shifted in; chain 11 keeps 1,257 and its inverted output (``build/iolite_svd_eco/chains.tsv``).
Each leaf is driven by the tree's buffers alone, with no clock gate above it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0 of 828,067
   * - nets rerouted
     - 44, the change's own list (``change_nets.txt``): 17 new nets, 9 nets of the logic that gained or lost a pin, 3 clock leaves, 3 scan enable nets, 3 chain nets of the hops and 9 tie nets that lost pins. ``_064774_``, the read multiplexer's old input to ``read_data[8]``, lost its only load and has no wire left.
   * - router violations, wiring faults
     - 0, 0
   * - layers with changed shapes
     - M1 to M7 and the vias between them (VIA12 to VIA67); V0, V7, M8, V8, M9, V9 and Pad as in release 2.1 (sign-off's frozen check)
   * - the stage's timing
     - +5.6 ps setup at SS and +10.7 ps hold at FF, the base's own; ``in_valid`` to ``in_ready`` +35.4 ps at SS in the stage's extraction
   * - wall time
     - about 4 minutes at 8 threads, of which 8 s in the detailed route

``scripts/check_change_nets.py`` holds the bound on rerouted nets in ``signoff/iolite_svd_eco.toml`` to the count of ``change_nets.txt``; it was seen to fail with a bound of 43.
``make eco-spares`` passes with the change's list of used pins (``used_spares.tsv``), and ``make eco-floorplan`` and ``make eco-scan`` pass on the changed layout: 16 chains of 138 to 1,258 registers shift 19,007 registers.
