power-2: clock gating with the SRAM pin registers on the free clock
===================================================================

The RTL of power-1 was changed as the review asked (G1 and G2 in ``doc/design_review.rst``): the SRAM pin registers stay on the free clock, and every new gate takes its domain's reset.
``make eco THREADS=4`` ran from synthesis on, and routed with no violation, so the repair pass did not run.
Setup and hold of the ECO stage were +12.7 ps at SS and +10.3 ps at FF.
The ECO stage added 2,084 hold buffers, and the design area came to 30,633 um2 (63%).

``signoff run --only power,slack,clocks`` on this layout passed all three checks in 27 minutes:

::

  PASS  slack        36 of 36 items passed, 725 s
  PASS  power        4 of 4 items passed, 1000 s
  PASS  clocks       16 of 16 items passed, 1629 s
  figures: power_mw=92.107 period_ns=0.714 setup_slack_ns=0.017441 hold_slack_ns=0.009735

``make power-report`` on its folder gives, against release 1.0:

.. list-table::
   :header-rows: 1

   * - Component (mW)
     - release-1.0
     - power-2
   * - total
     - 147.56
     - 92.11
   * - SRAMs, Liberty
     - 50.79
     - 3.24
   * - SRAMs, budget of the limits
     - 50.00
     - 50.00
   * - registers
     - 20.18
     - 14.93
   * - clock tree
     - 7.16
     - 4.87
   * - registers and clock tree
     - 27.34
     - 19.80
   * - combinational logic
     - 19.43
     - 19.06
   * - flip-flops behind a clock gate
     - 7,675 of 13,606 (56.4%)
     - 10,842 of 13,606 (79.7%)

The layout is not the release candidate: with the new netlist the pin placer had moved the register-port pins on the north edge by 47 um and the egress pins by up to 3.4 um, which would change the abstract that the top holds.
The pins were then frozen at the positions of release 1.0, and that layout was signed off in run signoff-6.
