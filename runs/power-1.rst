power-1: clock gating as first planned, with the SRAM pin registers gated
=========================================================================

The RTL of the first plan of the clock gating (Clock gating in ``doc/specification.rst``) also gated each SRAM wrapper's pin registers (``pin_we``, ``pin_addr``, ``pin_wdata``) with the request of the cycle.
``make eco THREADS=4`` ran on it in a work tree of its own, from synthesis on.

Synthesis gave 68,448 cells against 72,033 for release 1.0, since the hold multiplexers of the gated registers are gone, with 64 clock gates.
The tree's insertion rose from 279.7 to 295.6 ps (release 1.0) to 313.5 to 324.9 ps, because the tree balanced the registers behind the new gates against the gates' own delay.
Hold repair needed far more buffers than in release 1.0:

.. list-table::
   :header-rows: 1

   * - Stage
     - release 1.0 (flow-4)
     - power-1
   * - hold buffers after the clock tree
     - 7,471
     - 10,567
   * - hold buffers after global routing
     - 4,000
     - 5,017
   * - setup and hold after global routing, SS and FF (ps)
     - +1.6, +10.1
     - 0.0, +10.0

Detailed routing left three shorts on M4 over the column of ``vector_u`` (x = 199.0 to 199.2 um, y = 46 to 53 um), between the scan and output nets of the column registers and the data nets beside them, and stopped.
A repair pass that took out the wires of the six nets in them and routed those again left two violations, a short on M4 and one on M2 at the same column, and the stage failed after 28 minutes.

The extra hold buffers are the cost that the review of the plan found (G1 in ``doc/design_review.rst``): each of the pin registers and the macro sat behind a gate of its own, so each clock path had its own derated branch into the SRAM inputs, which need 50 ps of hold.
The pin registers were put back on the free clock (run power-2), and the repair pass was widened to the nets of every cell within 1.5 um of a violation.
No sign-off check was run on this layout, since it never routed.
