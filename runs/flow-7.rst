flow-7 and flow-8: spare cells
==============================

Run flow-7 (commit 1179566) built the block from release 2.0's netlist with the new spare stage between the column registers and global placement.
The stage placed 73 islands, 49 on the 25 um grid of the logic band, 18 in the six SRAM channels and six beside the units, with 1,460 spares and 219 ties in 189.5 um².
Utilization at the spare stage rose from 59.03% to 59.35%.
The flow ran from the RTL to the GDS in 4 min 38 s at eight threads, and ``make check-spares`` found every spare and tie in place and tied after the timing ECO.

A whole sign-off run on that layout (``signoff run`` at ``-j 8``, 44 min, 19.7 GB at most) gave ``SIGNOFF PASS`` with 31 checks passed.
It showed that the sign-off takes the tied spares as the design intends, before anything else was built on them:

* structure found no constant output, unread input or undriven net, so no ``[[allow]]`` entry was needed;
* equiv and rtl proved the netlist with the 146 spare registers against the synthesized netlist and the RTL, and crossings passed;
* constrained found no unclocked register, since a clock pin on a tie counts as constant;
* frozen passed against release 2.0's layout rebuilt by ``make base`` (ports, pins, pin order and outline);
* the record check found the 18 figures of release 2.0 within 2%.

Two project checks failed on it and were mended before flow-8.
The floorplan check found 146 scan flip-flops on no chain, and the scan test counted the same 146 in the netlist but not in the chains, since both took every SDFH for a chain member.
Both now set the unused spare registers apart (and, since flow-8, only those whose clock is still tied).

.. list-table:: Figures of run flow-7
   :header-rows: 1

   * - Figure
     - Release 2.0 (release-2.0)
     - flow-7
   * - flow's setup at SS after the ECO
     - +13.4 ps
     - +12.8 ps
   * - flow's hold at FF after the ECO
     - +9.0 ps
     - +9.6 ps
   * - sign-off setup at SS
     - +19.5 ps
     - +17.0 ps
   * - sign-off hold at FF
     - +7.8 ps
     - +9.2 ps
   * - power at TT in the workload
     - 95.24 mW
     - 94.79 mW
   * - cells placed
     - 138,409
     - 137,237
   * - SLVT share
     - 28.65%
     - 28.03%

Run flow-8 (commit 279f06c) changed each island's mix after the review of the spares and the trial change: two XOR2 in place of one, so that a two-bit compare fits one island, and one buffer in place of two.
The spares' area rose to 196.9 um² and utilization at the spare stage to 59.36%.
The new placement left one ring on ``net268``, a ``scan_en`` buffer net at (13.37, 68.54) um, which the router's own check does not count and the fill stage's wiring check failed.
Detailed routing now takes out the wires of every net with such a fault and routes it again, and one pass cleared ``net268`` with no router violation.
The flow's timing after the final stage read -3.6 ps of setup at SS, which the ECO stage mended to +5.6 ps, with +10.7 ps of hold at FF.
``make check-spares`` passed after the ECO, so the timing repair on extracted wires also left the spares and their ties alone.
Run signoff-8 signed this layout off.
