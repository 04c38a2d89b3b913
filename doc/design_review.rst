Design review
=============

The plan was reviewed against the requirements before design work started, and a second set of cases was worked through later.
Each row gives the failing case as it held for the plan, its severity, the fix now in the specification, and the test or run that covers it.
Run names refer to the testbench runs listed in :doc:`verification`.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1, B4
     - Group A's v' write reaches its bank pair about 38 cycles after the read and group B's 47 to 54 cycles after, when a single bank multiplexer already serves the next lane, so results are dropped or written over another lane's bus. A read and a write also fall one cycle apart on one single-port macro.
     - serious
     - Separate read and write rotations, the write rotation lagging by the write-back latency, and a per-macro slot table for the 32-cycle window with no two accesses in one cycle (:doc:`schedule`).
     - RTL assertions on every bank access (lane and slot from the table, one access a cycle per macro), exercised by every run
   * - O2
     - With p = 1/||x||² alone, the v error along x is multiplied by (1 - μσ²) each symbol. At σ = 4 and k = 2 that factor is -3, so v diverges, while k = 4 leaves the weakest mode about 1,000 symbols behind a change.
     - serious
     - The v step carries s_i = 1/max(σ_i², 2^-6), formed in the group prologue, so v_w = v + μ p s_i x conj(h^H e).
     - reference model convergence test for every allowed k, strong and weak modes
   * - O3
     - With GROUPS = 1 the update starts when the end-of-symbol beat is accepted, three cycles before that beat is in the SRAM and its written bit is set, so the only group is skipped or reads stale data.
     - moderate
     - Beats are tagged with their buffer at acceptance, and the closed buffer is handed to the update only after its last SRAM write and written-bit update.
     - runs with GROUPS = 1 and with the end-of-symbol beat on group 0 at GROUPS = 256
   * - O4, L4
     - A two-entry egress skid is shallower than the read round trip (pin register, address register, macro, read register, output register), so with ``out_ready`` low for three cycles or more, beats are lost or overwritten.
     - moderate
     - Egress issues a read only against a credit for a free FIFO entry, and the FIFO covers the round trip.
     - run with random ``out_ready`` and stalls of 1, 2, 3, 5 and 8 cycles and one very long stall, checking beat count and order
   * - O5
     - p = 1/||x||² arrives about 13 cycles after mode 0 needs it, and the plan's update time of about 4,100 cycles leaves out the prologue, the stagger and the drain.
     - minor
     - The observation read and the reciprocals run in a prologue ahead of mode 0. Update and symbol time are derived in :doc:`schedule`.
     - workload run printing ``update_cycles`` and ``symbol_cycles``, compared with the derivation
   * - L1
     - Clock gates are closed during the synchronous reset because their enables come from registers that reset to 0, so registers behind them keep X or all ones, and CONTROL, GROUPS and STEP can leave reset unknown.
     - serious
     - Each gate's enable is ORed with its domain's synchronized reset. Minimum reset lengths are given in :doc:`interface`. Gating the ready and acknowledge outputs with the raw reset pins was not taken, because it adds asynchronous paths to outputs.
     - four-state simulation in which no control output is unknown after either reset, and gate-level runs from random and all-ones starts
   * - L2
     - A core reset during a register access gives a timing-dependent outcome: the port can return the reset value, acknowledge a write that the reset erased, or sample 32 read-data bits while they change.
     - serious
     - The core half of the handshake is reset by ``reg_rst_n`` synchronized into ``clk``. During a core reset it holds its state and starts no access. An acknowledged access is complete, and a pending one runs after the reset.
     - runs with a core reset at each handshake phase and at eight ``clk`` offsets across the ``reg_clk`` period
   * - L3
     - A re-initialize or run change written during an update or egress collides with lane and egress accesses on the single-port banks and can leave a group with some modes written.
     - moderate
     - CONTROL writes take effect only at a symbol boundary, after egress's last read and before the next update. STATUS shows a pending control.
     - runs with CONTROL writes at update cycle 2,000 and at egress beat 500
   * - L5
     - An end-of-symbol on a dropped beat is lost, so with GROUPS lowered from 256 to 128 the buffer never swaps and the block stops. Which GROUPS value ingress uses is undefined.
     - moderate
     - ``in_eos`` is honoured on every accepted beat. GROUPS is sampled with the first beat of a symbol and travels with the buffer. GROUPS is 9 bits, and a write of 0 or above 256 keeps the old value.
     - runs with the end-of-symbol on an out-of-range beat, GROUPS writes of 0, 1 and 256, and a GROUPS write in mid-symbol
   * - B1
     - Full-width rotation buses need about 2,370 wires across the cut between lanes 1 and 2, about 84% of the horizontal tracks on M4 and M6 before any lane wiring.
     - serious
     - Words cross the rotations in four 32-bit beats, about 650 wires at any cut at four lanes and 348 at one. The track count per cut is derived in :doc:`floorplan`.
     - congestion map and track count per cut of each placed run, 2,007 wires on 4,918 tracks at the busiest cut in run flow-2
   * - B2
     - A cycle holds about 540 ps of logic, not 600, so the 32-cycle residual loop as first drawn needs 36 cycles.
     - serious
     - a and h a are computed from bank values and x before r_i arrives, so the loop from r_i fits in 32 cycles (:doc:`schedule`).
     - RTL assertion of the 32-cycle return in every mode, and placed timing at SS on the lanes
   * - B3
     - Thirteen SRAMs in one row, each with its own channel, need 307 um against a 297 um core, and at two or three lanes the outline is narrower still. Channels under 14 um get no taps.
     - serious
     - RX and TR are mirrored pairs like U and V, and S moves into the logic band beside egress. Six channels of 10 to 14 um get taps from the floorplan script.
     - floorplan run with the floorplan check counting taps in every channel, and the placement check of the sign-off
   * - B5
     - One source point per bump at a 50 um pitch gives about 3.4% static drop at the plan's power density, over the 3% limit, and the flip-flop count was underestimated.
     - moderate
     - Each rail is fed over the footprint of 16 um bump pads on a 50 um pitch, with M5 straps at full density over the SRAMs. The flip-flop estimate was raised to about 19,000. The routed layout of run flow-2 still dropped 3.46%, so the M5 and M6 straps over the band were doubled and M8 made four times as dense.
     - static IR drop on the floorplan's grid before the outline was frozen (1.96% and 1.74%), then the sign-off drop check (runs signoff-1 and signoff-2) and the project's own check on the routed layout

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``in_valid`` held high, the first beat after an end-of-symbol beat is accepted in the next cycle, while the buffers swap only after the end-of-symbol write. The beat is tagged with the old buffer, overwrites group 0 of the ended symbol, and is missing from the next one.
     - serious
     - The write tag switches when the end-of-symbol beat is accepted, and ``in_ready`` stays low until the other buffer is free. The old buffer goes to the update after its last write.
     - back-to-back run with ``in_valid`` held high across the end-of-symbol beat
   * - R2
     - GROUPS sampled when a buffer opens takes its reset value for the first symbol after a core reset, and a GROUPS write in the gap between symbols takes effect one symbol late, so egress sends the wrong number of beats.
     - serious
     - GROUPS is sampled when the first beat of a symbol is accepted, and applies to that beat.
     - runs with a GROUPS write after reset and between symbols
   * - R3
     - A STEP write during an update has no defined point of effect, so groups in flight can use two step sizes and no model can predict the result.
     - moderate
     - STEP is copied into a working register when an update starts, and every lane uses that copy for the whole update.
     - run with a STEP write during an update
   * - R4
     - A register-port reset while a read's acknowledge is in the synchronizer can clear the core's read-data register before the port side samples it, so ``reg_ack`` rises with cleared data.
     - moderate
     - The core's read-data register is not reset by the register-port reset.
     - run with a register-port reset while a read acknowledge is in flight

Lane count
----------

The first full synthesis set ``LANES``, and the change from the planned four lanes was reviewed like the plan.
Counts are from synthesis at the slow corner with the lane kept as a module (run ``synth-lanes`` in the table of runs).

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Each lane synthesizes to 43,700 to 52,400 cells against 19,000 in the plan (run synth-lanes). Two lanes give 116,332 cells and four give 217,998, beyond the about 110,000 cells that the sign-off was expected to fit on this machine in one level.
     - serious
     - Releases 1.0 and 1.1 had ``LANES`` = 1, below the range. That limit of the sign-off was never measured on this design, so the finding is reversed for release 2.0: ``LANES`` is 2, the lowest count of the range and the one nearest the 81,000 estimate, and the sign-off's memory and time are measured on it (T4 below).
     - trial synthesis at one to four lanes (run synth-lanes), and the whole sign-off at two lanes (run signoff-7)
   * - S2
     - With two lanes the update takes 8,282 cycles, so a symbol's results are out about 9,490 cycles after its end-of-symbol beat, against 19,040 cycles a symbol (one lane: 16,442 and about 17,650). Egress stalls that add up to more than about 9,550 cycles in one symbol delay the next update, and stalls of more than about 20,300 cycles hold ``in_ready`` low at the next end-of-symbol beat.
     - moderate
     - None in the design. The margin and the backpressure rule are stated in :doc:`interface` and derived in :doc:`schedule`, and the precoder must take a symbol's beats within that margin to keep the symbol rate.
     - workload run at the symbol rate printing ``symbol_cycles`` (9,489 at two lanes, run flow-5), compared with the 19,040-cycle limit

Hand-off
--------

The views for the top were worked through against what the top's team does with them.
Run names refer to the table of runs.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The hand-off constraints were copies of the flow's, which source procedures of the sign-off installation for the mean clock arrival, so no timing tool at the top could read them.
     - serious
     - The hand-off constraints are generated as plain SDC, one file a mode and corner, with the arrivals of the routed tree written as numbers.
     - ``make handoff-check``, runs handoff-1 and handoff-2
   * - H2
     - The abstract blocked M1 to M3 over the whole outline, the keep-out included, so the top could neither place the process and voltage monitor there nor reach it.
     - serious
     - The abstract is cut open over the keep-out up to M3, and carries the footprint less the keep-out on OVERLAP.
     - ``make check-abstract``, runs handoff-1 and handoff-2
   * - H3
     - The last flip-flops of two scan chains drove a scan output and a functional output through one net, and the timing model gave the functional outputs ``out_sigma[6]`` and ``out_u[10]`` the scan port's worst load, 274 ps of false delay at SS. The nets of 214 outputs also fed gates of the block, whose paths the top's load would slow.
     - serious
     - Every output port is driven by a buffer that drives nothing else.
     - ``make handoff-model`` and the floorplan check's output-net rule, runs handoff-1, flow-4 and handoff-2
   * - H4
     - The placement script needed the flow's settings and its databases, which the top does not have.
     - moderate
     - The script is generated from the flow's column stage with its settings written in, and runs on a DEF of the power grid stage.
     - ``make check-columns-handoff``, runs handoff-1 and handoff-2
   * - H5
     - The timing models leave out the exceptions given with ``-through`` or ``-to``, keep the clock insertion in the reset arcs, and read the ingress hold up to 5 ps better than the netlist.
     - moderate
     - None in the models. The integration notes send the resets to the netlist and ask for 5 ps of hold margin at the ingress inputs.
     - ``make handoff-model``, run handoff-2
   * - H6
     - The kit's technology LEF defines the OVERLAP layer only in a comment, so a top that reads it unchanged drops the footprint with a warning, and the macro blocks its whole rectangle.
     - moderate
     - None in the block. The integration notes ask the top to read a copy of the technology LEF with the layer restored.
     - read-back of the abstract with either technology LEF, runs handoff-1 and handoff-2
   * - H7
     - The pin table of the abstract shows ``scan_in[7]`` and ``scan_in[8]``, and ``scan_out[7]`` and ``scan_out[8]``, on neighbouring M5 tracks 0.048 um apart just east of the keep-out. A top that enters either pin with a jog along the edge shorts it to its neighbour.
     - minor
     - None in release 1.0, whose pins stay where they are. The integration notes ask the top to reach these four pins straight from the south.
     - ``make pin-table`` on the release abstract, run release-1.0
   * - H8
     - The sign-off refuses ``--release`` together with ``--record``, since a release compares its figures with the record. A release run asked to record would stop with SIGNOFF ERROR and sign nothing off.
     - minor
     - The release run compares with ``runs/signoff.csv``, which run signoff-5 wrote, and a change that moves the figures records them first in a run of its own.
     - run release-1.0, whose record check passed 17 of 17 items

Clock gating of release 1.1
---------------------------

The gates that release 1.1 adds (Clock gating in :doc:`specification`) change the clock structure, so the plan of the change was reviewed like the plan, against the requirements and the specification.
Timing figures of the review come from the release 1.0 layout and from trials that added the planned gates to its placed database and built the tree, before any repair.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The SRAM inputs need 50 ps of hold, and the worst of them held +11.1 ps at FF in release 1.0, with 7,992 of the block's 11,575 hold buffers on the chains into them. With the pin registers and the macro each behind a gate of its own, each clock path has its own derated branch, and the total negative hold slack at the SRAM inputs before repair fell from -29.6 ns to -45.9 ns with all the planned gates, and to -36.8 ns with the pin registers left ungated. That costs about 1,500 to 2,000 more hold buffers in the SRAM channels.
     - moderate
     - The pin registers (``pin_we``, ``pin_addr``, ``pin_wdata``) stay on the free clock. They have no hold multiplexer, so their gate would have saved only their clock pins.
     - run power-1 (planned gates, pin registers gated) against run power-2
   * - G2
     - Only the gates of the ingress written bits take the reset, so 59 of the 61 planned gates stay closed through a core reset while the block is idle, against the rule of :doc:`interface` that every gate is enabled in reset. The registers behind them keep their old or unknown values. No port shows it, because every reader is qualified by a register that does reset.
     - minor
     - Every gate's enable is ORed with its domain's synchronized reset, so the rule of :doc:`interface` holds for every gate. The SRAMs see edges during reset with ``ce_in`` at 0.
     - reset-from-X runs on the RTL and the synthesized netlist
   * - G3
     - Today the SRAM model drives X after an edge without an access, so a fault that takes ``rdata`` a cycle late loads X and fails the testbench. Once the macro sees no idle edges its output holds, and the same fault passes every run. A mutant of this kind would survive.
     - minor
     - None in the design. The held word is taken only from ``rdata``, and the weakness is listed in :doc:`verification`.
     - listed weakness
   * - G4
     - A mutant that holds a new gate's enable at 1 makes the registers behind the gate load in more cycles. Whether a port can see that depends on when they are read, and the mutant check's proof does not finish on a design of this size. Run signoff-6 drew one (survivor 102, beat 3 of pair 2 of the write rotation), which survived.
     - minor
     - None. The two-lane draw gave the same survivor, and a comparison with the design under all eight runs and the write schedule show that no port sees it (:doc:`verification`).
     - runs signoff-6 and flow-5, comparison of the survivor with the design
   * - G5
     - The timing models of release 1.1 read the hold of ``in_data[93]`` and ``in_data[94]`` 5.3 ps (SS) and 5.4 ps (FF) better than the netlist, beyond the 5 ps of hold margin that the integration notes asked of the top for release 1.0. A top that kept only 5 ps could pass a hold miss of up to 0.4 ps there.
     - minor
     - The integration notes now ask for 6 ps of hold margin at the ingress inputs when they are timed through a model, and 7 ps from release 2.0, whose models read ``in_data[90]`` 6.7 ps optimistic at SS.
     - ``make handoff-model`` on the views of release 1.1 and 2.0, runs handoff-3 and handoff-4


Two lanes of release 2.0
------------------------

The move to two lanes was reviewed like the plan, against the requirements, the plan and the specification, before the layout was built at two lanes.
The reviewer worked the bank schedule at cycle level for every window of an update at one to four lanes and found no access outside its lane and slot and no macro with two accesses in a cycle.
The figures of the failing cases are the review's estimates, and the last column gives what was measured since.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The interface gave ``LANES`` a default of 1 and the testbench instantiates the block with its defaults, so every RTL run, the schedule's assertions, coverage and mutants would check one lane while two are built. At two lanes half of the 8,704 beats that the write rotation's beat registers take come from lane 1.
     - serious
     - The block's default is ``LANES`` = 2, which the testbench, synthesis, the equivalence check and the sign-off all read. Each beat gate's enable is the take of its pair from whichever lane the slot names, so it serves both lanes.
     - every testbench run at two lanes with the schedule's assertions, ``update_cycles`` 8,296 and ``symbol_cycles`` 9,489, coverage and mutants at two lanes (run flow-5), and the equivalence of the last netlist (run signoff-7)
   * - T2
     - The taller die moves the lowest VSS bump row from 33 to 42 um above the south edge, where the drop is highest. With the logic costed at the one-lane power density over the two-lane cells, about 112 mW, VSS drops about 2.9 to 3.2%, while the project's check, still at 70 mW, would read about 1.9%.
     - serious
     - The project's check costs the logic at 112 mW, and the M9 straps under each bump are widened from 1.6 to 3.2 um.
     - the project's drop check on the routed layout: VSS 2.97% at 112 mW with the old straps (run flow-5), and the figures of runs flow-6 and signoff-7 with the wide straps
   * - T3
     - If every SLVT cell of release 1.1 sat in its lane, two lanes would give 33.6% SLVT cells against the 32% limit.
     - serious
     - None needed. The share was measured on the two-lane layout.
     - the SLVT check on the routed layout: 28.65% of 138,409 cells (run flow-5)
   * - T4
     - The two-lane layout holds about 128,000 to 136,000 cells, and a linear estimate from the machine's known sizes gives 52 to 54 GB for the sign-off on a 48 GB machine.
     - serious
     - The sign-off's peak memory and wall time are measured on the first two-lane layout, and its job count is set from them. A capacity limit, if met, stays an open item of the tool and takes no lane away.
     - run signoff-7 (24.1 GB at ``-j 4``), and the release run at the ``-j 6`` chosen from it (28.2 GB, 45 minutes from the RTL, run release-2.0)
   * - T5
     - The one-lane outline would be 77% full with two lanes, and the re-derived die of about 61,400 um² exceeds the die limit of 49,340 um² that release 1 froze.
     - serious
     - A new RTL freeze at two lanes with the outline derived again by the floorplan's rule (:doc:`floorplan`), a core of 328.374 x 182.520 um and a die of 61,043 um², under the limits' provisional ceiling of 64,000 um². The sign-off configuration holds the frozen die area as a goal.
     - the floorplan check's utilization rule and the sign-off's goals (runs flow-5 and signoff-7)
   * - T6
     - Release 1.0's frozen pins would put ``rst_n``, ``scan_en`` and the pins of chains 7 and 8 inside the new keep-out, and egress pins beside the raised S macro.
     - moderate
     - The pins are placed again at the new outline by the floorplan's rules and frozen from the first two-lane layout's abstract. The integration notes state that release 2.0 moves every pin.
     - the floorplan check's pin rules (run flow-5), ``make check-abstract`` and ``make pin-table`` on the release 2.0 abstract
   * - T7
     - The plan gives the extra width to the channels, about 21.5 um each, while the floorplan's rule held them between 10 and 14 um. The keep-out covers about 10 um of lane 0 and 30 um of lane 1 rather than the seam.
     - minor
     - The channel limit is 22 um, so the row spans the core with channels of 21.276 um, and :doc:`floorplan` describes the keep-out under the two lanes as placed.
     - the floorplan check's macros and taps rules (run flow-5)
   * - T8
     - The interface, specification, schedule, floorplan, integration notes and README gave one-lane figures, among them the egress stall margin that the precoder must keep.
     - moderate
     - Each is restated once for two lanes.
     - workload and stall runs (run flow-5)
   * - T9
     - Chains 7 and 8 got the same south pin position at any width, because the middle of chain 7's strip falls on the keep-out's centre, and H7 was left because release 1's pins stayed where they were.
     - minor
     - The chains share the edge on both sides of the keep-out evenly, clear of the clock, reset and scan enable pins.
     - ``make pin-table`` on the release 2.0 abstract, and the floorplan check's scan and pin rules (run flow-5)
   * - T10
     - The count of 33 rotation wires for each further lane leaves out each lane's own enables, so the busiest cut carries 384 to 396 wires, 6 to 8% of the tracks.
     - minor
     - None needed at that share. The cut counts at placement and global route are recorded.
     - cut counts at placement and global route (run flow-5)
   * - T11
     - The plan gives about 8,260 cycles for the two-lane update, and the schedule's derivation gives 8,282.
     - minor
     - The specification uses 8,282.
     - ``update_cycles`` 8,296 = 8,282 + 14 (run flow-5)

Spare cells of release 2.1
--------------------------

The plan for spare cells was reviewed against the requirements, the architecture (section Spare cells and metal-only changes), the specification and the floorplan, on release 2.0's layout, on the first layout with the spares (run flow-7) and on the trial change of run eco-trial-1.
The review hunted faults from the commonest cases and stopped at four serious ones and one moderate one, since it found no fifth serious fault.
It found that the sign-off takes the tied spares as intended: structure finds nothing, no register counts as unclocked, equivalence leaves no point unproved and power annotates every pin (run flow-7).
It also found that the typical fixes fit one island: a sticky flag with a write-1-to-clear and its read-back needs one register and about eight gates beside the register file, and one more term in a clock gate's enable needs one or two gates.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Every spare register has its scan enable and scan input on its island's tie, and the floorplan check and the scan test set aside every register whose name starts with ``spare_``, used or not. The trial change clocks a spare register and drives its data input, and both checks still passed, so a working register would sit outside scan against the full scan of the requirements.
     - serious
     - Both checks set aside only a spare register whose clock is still on its island's tie. A spare that a change clocks counts as any other scan register, so the change must stitch it into a chain by metal (scan enable on ``scan_en``, scan input and output spliced into a nearby hop), or fail. The chain balance allows one register more for each such spare. Stitching all 146 spare registers in the base was not taken, because it would add them to the clock tree as live sinks, while the architecture gives a spare its clock by metal.
     - ``make scan`` and the floorplan check pass on the base (runs release-2.1 and ci-7) and fail on the trial change, whose register is off the chains (run eco-trial-1)
   * - S2
     - Every check of function compares with the frozen RTL: the sign-off's rtl check, the equivalence of the last netlist (``make equiv-last``) and the four-state reset test on the synthesized netlist, which holds no spare. A fix that changes what a port or register sees therefore fails them, and its new register, whose reset comes from logic, is never simulated from X.
     - serious
     - A released metal change carries its RTL and testbench change as a patch in ``eco/`` that make applies to a copy, with a sign-off configuration of its own at the same limits, a ``[frozen]`` table against its base and a whole run, and with the reset test and the scan test on its netlist (:doc:`integration`, rules of a metal-only change). The trial is not released and carries no patch.
     - open: the next metal change's own sign-off. The trial ran frozen, routing and lvs only, and its record lists what was not run (run eco-trial-1)
   * - S3
     - The kit's deck sees only part of a change's new metal: each sign-off run draws 130 of the die's 646 windows, and the trial's 11 rerouted nets cross four windows around the register file. The trial's configuration also left out lvs, which finds a tie net that a change left open or split.
     - serious
     - The trial's comparison runs lvs beside frozen and routing. A released change runs drc with further seeds until every window that a rerouted net crosses has been drawn, and its record names the seed that drew each (:doc:`integration`).
     - lvs on the trial's GDS (run eco-trial-1); the windows of a released change stay open for that change
   * - S4
     - The hand-off placement script places the column registers only, on the DEF of the power grid stage, so a top that places the block from these views gets none of the 1,460 spares and 219 ties, while the hand-off netlist holds them all. ``make check-columns-handoff`` compared the column registers only, and passed.
     - serious
     - A second hand-off script, generated from the spare stage line for line, places the islands on the columns script's DEF, and the integration notes say that the top must keep them in place and untouched.
     - ``make check-columns-handoff``, which also compares every spare and tie with the flow's spare table (run handoff-5)
   * - S5
     - ``make check-spares`` holds every spare input to its tie and every output open, so it fails on every metal change by design (38 faults on the trial), and it cannot tell a change that used its spares as planned from one that left a used pin on its tie.
     - moderate
     - The check takes the list of pins that a change uses, with their nets, which the change's stage writes. It holds the listed pins to their nets and every other spare pin as before.
     - ``make metal-trial-check`` of release 2.1, which passed with the trial's list and failed with one used pin left out of it (run eco-trial-1); ``make eco-spares`` does the same for release 2.2's change

Lesser findings, not counted:

* The plan counted about 75 islands and four ties an island, while an island's inputs need three ties at 16 each. The layout has 73 islands (49 on the grid, 18 in the channels and 6 extra) with 219 ties.
* Six islands stand in the channel of the U0 and V0 pair, because the extra islands of the register file, symbol control and ingress fall within about 6 um of the channel's own islands.
* The extra islands' points are release 2.0's medians written into the settings, and nothing holds them to their units if the RTL or the flow changes.
* A compare of two 5-bit registers needs five XOR terms, and needed two islands while an island held one XOR2. An island now holds two (run flow-8).
* The spare stage runs before global placement, so most cells moved from release 2.0, and release 2.0's figures in the integration notes were measured again at 2.1.

Stall flag of release 2.2
-------------------------

The plan of the stall flag (Stall flag in :doc:`specification`) was reviewed against the requirements, the whole plan, and release 2.1's interface and integration notes, for ordinary operation, limits and mode changes, and the budgets.
The estimate in the spare review above, one register beside the register file for a sticky flag, does not hold for this flag, which needs three registers and an island beside ingress (E1, E2).
Run names refer to the table of runs.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``in_valid`` reaches only the acceptance term, ``in_valid`` and ``in_ready``, which is not registered. With run 0 and both buffers full, no register differs between an offered beat and none. A tap at the register file lies about 200 um from the pin and loads the ``in_valid`` to ``in_ready`` path, which has about 66 ps of setup slack at SS.
     - serious
     - The held-off condition is formed and registered in the spare island nearest the ``in_valid`` pin, from the output net of the first cell on the pin (an inverter in release 2.1's layout) and ``in_ready`` taken at the accept gate, so the port's own net gains no load. The flag is set one edge after the held-off beat, as :doc:`interface` states. That cell stands about 35 um from the island, so the path lost 32.1 ps but keeps +35.0 ps (run slack-5).
     - ``make slack`` on the changed layout, with the ``in_valid`` to ``in_ready`` path and the new paths at SS and FF beside release 2.1's (run slack-5). The testbench case ``stall_flag``, with run 0, both buffers full and ``in_valid`` held 100 cycles, and a STATUS read with bit 8 set
   * - E2
     - The synchronized reset releases the logic at edge 3 after ``rst_n`` rises, while ``in_ready`` is still 0 at that edge. A beat offered from the first cycle after the rise is held off at that edge and sets a flag that nothing but the core reset blocks, so STATUS reads 0x111 once the initialization is done.
     - serious
     - A register ``started``, whose next value is 1 when the core is not in reset, is 0 up to edge 3 after a reset and blocks every set before edge 4, the first edge at which a beat can be accepted. The change therefore uses three spare registers (``started``, ``held_off`` and ``stalled``).
     - the testbench case ``stall_resets``, with ``in_valid`` high from the first cycle after ``rst_n`` rises and a STATUS read in the first access after the reset ends, on the RTL and on the changed netlist in the gate-level runs of the sign-off
   * - E3
     - The locked case ``stalls`` holds ``out_ready`` low for 50,000 cycles, so beats of its fourth symbol are held off, and its STATUS reads of 0xA5 and 0x41 under the mask 0xFFFFFFFF give 0x1A5 and 0x141 on release 2.2. One set of locked cases passes on both releases only if bit 8 is masked, and the mask would keep those reads from checking the flag.
     - serious
     - The lock binds the base configuration, whose testbench and cases stay unpatched. The change's patch edits an existing expectation only where bit 8 now reads 1, lists each such line with its reason, adds the flag's cases and removes no check. Masking bit 8 in the locked cases was not taken, because it weakens the change's checks.
     - the sign-off's lock check in both configurations (``iolite_svd`` and ``iolite_svd_eco``), the change's bench on the patched copy, and the list of every changed expectation in ``eco/README.rst``
   * - E4
     - The island beside the register file lies next to chain 15, the ``reg_clk`` chain of 138 registers. A ``clk`` register spliced there catches at FF in shift the bit launched at the same edge (launch about 43 ps, capture about 190 ps), and the shift constraints leave that hold unchecked, since no chain was to mix clocks. In a ``clk`` chain of 1,258 the inverting spare would make the longest chain longer and invert its output.
     - serious
     - Each new register takes a ``clk`` chain below the longest one, between two registers on the same clock leaf, and never the ``reg_clk`` chain. The chain lengths and polarities are published again for the tester.
     - the project's scan shift simulation through every chain on the changed netlist (``make eco-scan``), hold in shift at FF on the new hops (run slack-5), the floorplan check's chain count, and the chain table of :doc:`integration`
   * - E5
     - The equivalence of the changed netlist with the patched RTL pairs each new spare register with an RTL register. A spare that stores the inverse of its RTL register's value leaves the read path of STATUS bit 8 unproved. Renamed registers are paired by the sign-off, so only an inverted store fails.
     - moderate
     - Each new register stores its RTL register's value, with the next state on D and the spare's inverting output inverted again. The change's netlist is checked for equivalence before the whole run.
     - the change's equivalence in the sign-off (``equiv``), with the patched RTL's synthesis as reference, and the flow's own equivalence of the change's netlist in CI (``make eco-equiv``)
   * - E6
     - The register file's clock gate opens only for writes and resets, so a flag clocked from its leaf sees a held-off beat only when a register write comes at the same time.
     - moderate
     - The new registers take a leaf of ``clk`` that no clock gate stops.
     - the case of E1 on the changed netlist in gate-level simulation (``gatesim`` of the sign-off in configuration ``iolite_svd_eco``)
   * - E7
     - Both configurations compare the committed release views with those just built, and one set of timing models cannot equal both release 2.1's and release 2.2's.
     - moderate
     - Release 2.2's views come from the changed layout and its own configuration compares them, while the base configuration keeps comparing release 2.1's.
     - the rebuilt check of both configurations in the release run (run release-2.2)

Sigma floor of release 2.3
--------------------------

F1 is a fault of releases 2.1 and 2.2. The change that mends it was worked through against the requirements, the specification and release 2.2's layout, and F2 to F5 come from that work.
Run names refer to the table of runs.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A mode whose n falls under 2^-8 writes σ' = 0, so h = σ u is 0 in every later symbol and one LMS step alone must lift n over the floor, which needs σ ≥ 2^(k-4) with x along v. After a fade of a fraction of a millisecond a weak mode never returns, at every STEP, and only CONTROL.reinit, which clears every group, brings it back.
     - serious
     - A floored mode writes σ' = 2^-4 (256), the value of n = 2^-8 itself, and keeps u, so h never vanishes. The RTL loads the constant in both groups of each lane, and the model writes it.
     - the model's fade tests at k = 1 to 6 with bounds on the symbols to return (``model/tests/test_fade.py``), the block case ``fade_return`` on the RTL and on the changed netlist in the sign-off's gate-level runs, and the update engine testbench on the patched RTL (``make eco-units``)
   * - F2
     - Egress sends 256 for a mode under the floor, the σ of a mode exactly at it, where releases 2.1 and 2.2 send 0. A precoder that reads σ = 0 as an absent mode would now load a weak one.
     - moderate
     - The interface states the value, and the integration notes tell the precoder to take σ at or near 2^-4 as a mode without gain. A mode that the channel lacks reports 256 in over 99% of the symbols, and the modes that the channel has are tracked exactly as with a floor of 0 (rank-3 channel in the model at k = 4).
     - Egress in :doc:`interface`, Release 2.3 in :doc:`integration`, the floor tests of ``model/tests/test_lane.py`` and ``test_absent_mode_reports_floor`` in ``model/tests/test_fade.py``
   * - F3
     - Bit 8 of every sigma accumulator is an AO32 of the load, the pair result, the inverted floor and its own value. A constant in a mux needs new logic in front of 16 registers in two lanes, about 140 um apart.
     - moderate
     - One NAND2 for each lane and group forms result[8] or floor from the inverted nets already beside the accumulators, and both data pins of the four AO32 cells of that group move to it. The four NAND2 come from the islands b02_1 and b07_1, within 25 um of every accumulator that they feed, and the paths keep over 150 ps of setup at SS and over 79 ps of hold at FF in the stage's timing.
     - the change stage's path reports and the sign-off's timing on the changed layout (runs change-2 and signoff-11), and ``make eco-equiv`` and ``eco-equiv-synth`` (run equiv-2)
   * - F4
     - Both data pins of the AO32 cells leave the buffered pair result, so the inverter that drives it in each lane is left with no load. A metal-only change can't remove it.
     - minor
     - The inverter stays, driving nothing, and the reference of the equivalence sweeps it as the splice does every gate that nothing reads.
     - ``make eco-equiv`` (run equiv-2), and the electrical and structure checks of run signoff-11
   * - F5
     - The change stage routes all of the change's nets in one pass, release 2.2's 44 among them, so release 2.2's wires are not kept: 12 of its nets take other routes in release 2.3.
     - minor
     - Release 2.2's paths are timed again on the new layout, and the frozen check holds the base layers to release 2.1, as for release 2.2.
     - the sign-off's timing and frozen check of run signoff-11, and ``make eco-slack`` with release 2.2's named paths (run slack-6)
