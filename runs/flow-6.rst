flow-6: wider M9 straps for the south edge
==========================================

Run flow-5 read 2.97% of drop on VSS at the south edge with the logic at 112 mW, with three M9 straps of 1.6 um under each bump.
The current of the south strip climbs about 40 um on those straps to the lowest VSS bumps, so two trials from the same netlist widened them, each in a build folder of its own, and ran the project's drop check at 112 mW:

.. list-table::
   :header-rows: 1

   * - M9 straps under each bump
     - VDD (%)
     - VSS (%)
   * - three of 1.6 um, 5 um apart (flow-5)
     - 1.95
     - 2.97
   * - three of 2.4 um, 5.6 um apart
     - 1.88
     - 2.56
   * - three of 3.2 um, 5 um apart (the grid tool kept two)
     - 1.89
     - 2.69
   * - three of 2.8 um, 6 um apart (flow-6)
     - 1.85
     - 2.40

The grid tool drops a strap that stands closer than about 3 um to its neighbour, so five straps of 1.6 um at 3 um kept only three, and three of 3.2 um at 5 um kept two.
Three straps of 2.8 um, 6 um apart, fill the pad's 16 um best, and ``make gds`` rebuilt the layout with them.
M8 and M9 carry only supply, so the layout below them is the same as flow-5's: setup +13.4 ps at SS, hold +9.0 ps at FF, no overflow and no router violation, 37,620 um² (63%).

The route guides of global routing crossed the lane seam with 710 wires (11.6% of the tracks) and the keep-out's north edge with 50 wires on 2,570 vertical tracks of M3, M5 and M7 (1.9%).
The two M3 guides there lie in the gcell row that the keep-out's edge cuts, 0.21 um below the gcell edge, and no M3 wire enters the keep-out (the floorplan check's keep-out rule).

The feed points of the sign-off configuration were written again for the new straps (``make check-power-sources``).
