Integration notes
=================

``iolite_svd`` is delivered as a flat ASAP7 hard macro with its views, for the baseband top of the tri-band chip, which carries three copies, one per radio.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Make target
     - File
   * - GDS
     - ``make handoff``
     - ``build/handoff/iolite_svd.gds``
   * - LEF abstract
     - ``make handoff``, committed by ``make release``
     - ``release/iolite_svd.lef``
   * - Liberty at SS and FF
     - ``make handoff``, committed by ``make release``
     - ``release/iolite_svd_ss.lib``, ``iolite_svd_ff.lib``
   * - Netlist
     - ``make handoff``
     - ``build/handoff/iolite_svd.v``
   * - Parasitics
     - ``make handoff``
     - ``build/handoff/iolite_svd.spef``
   * - Constraints by mode and corner
     - ``make handoff``
     - ``build/handoff/func_ss.sdc``, ``func_ff.sdc``, ``shift_ss.sdc``, ``shift_ff.sdc``
   * - Placement script and its database
     - ``make handoff``
     - ``build/handoff/columns.tcl``, ``iolite_svd_pdn.def``

The views come from the database of the ECO stage, the last of the flow, and the files in ``build/handoff`` are written again by every ``make handoff``.
The three views in ``release/`` are generated files, each opening with the command that made it.
The sign-off compares them with the ones just built in every whole run, so the committed copies are those of the signed-off layout.

Every output port is driven by a buffer or an inverter that drives nothing else.
The top's load on an output therefore changes no path inside the block, and the timing models need no assumption about other sinks of a port's net.
The floorplan check holds this on the routed layout.

Pins
----

Every signal pin is a 0.024 um wide rectangle on the edge of the die, on M4 along the west and east edges and on M5 along the north and south edges.
Positions along an edge are measured from the die's south-west corner, and the pitch is the spacing between neighbouring pins of one interface.
``make pin-table`` prints the table from the LEF abstract, and ``make check-abstract`` holds the abstract to the routed layout.

.. list-table:: Pins of the abstract by interface, runs release-1.0 and release-1.1 (the same abstract)
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Span along the edge (um)
     - Pitch (um)
     - Pins
   * - ingress
     - west
     - M4
     - 59.436 to 78.828
     - 0.096
     - 203
   * - egress
     - east
     - M4
     - 24.876 to 119.244
     - 0.096 (237 of 283 gaps), 0.096 to 44.256
     - 284
   * - register port
     - north
     - M5
     - 160.524 to 172.044
     - 0.096 (65 of 82 gaps), 0.096 to 0.672
     - 83
   * - clocks and resets
     - north
     - M5
     - 166.476 to 169.356
     - 2.880
     - 2
   * - clocks and resets
     - south
     - M5
     - 125.532 to 172.572
     - 47.040
     - 2
   * - scan
     - south
     - M5
     - 10.428 to 290.508
     - 1.008 (11 of 32 gaps), 0.048 to 47.520
     - 33

The scan pins are spread along the south edge beside the chains that they serve, so their spacing varies.
``scan_in[7]`` and ``scan_in[8]`` stand on neighbouring M5 tracks, 0.048 um apart, and so do ``scan_out[7]`` and ``scan_out[8]``, just east of the keep-out.
The top must reach these four pins straight from the south, on their own tracks.

Constraints
-----------

The flow's constraints count each port budget from the mean clock arrival of the routed tree, which procedures of the sign-off installation measure while the file is read.
The hand-off constraints carry the same budgets as plain numbers, so that any timing tool reads them with the netlist and the parasitics alone.
They are generated from the flow's constraints on the ECO database, and every other line is that of the flow, the reasons for the exceptions included, with one line added to propagate the clocks.
The arrival differs by corner, so there is one file for each mode and corner, and each names its layout and corner in its first lines.

Each port delay counts from the clock edge at the clock port.
It is the flow's budget plus the propagated clock arrival at the register that the flow measures its budgets from, the register nearest the mean.
An input takes the late arrival for setup and the early arrival for hold, and an output the early arrival for setup and the late arrival for hold, subtracted, because these are the arrivals with which the flow times its ports.
The ingress inputs at SS, for example, get ``-max 618.060`` and ``-min 251.982``, and the egress outputs ``-max 108.018`` and ``-min -298.060`` (run handoff-2).

.. list-table:: Clock arrival at the reference registers (ps), run handoff-2
   :header-rows: 1

   * - Clock
     - Corner
     - Early
     - Late
   * - ``clk``
     - SS
     - 251.982
     - 298.060
   * - ``clk``
     - FF
     - 156.484
     - 180.469
   * - ``reg_clk``
     - SS
     - 76.010
     - 90.090
   * - ``reg_clk``
     - FF
     - 43.460
     - 50.819

The inputs then time exactly as in the flow.
At an output the flow also credits the part of the tree that the launching register shares with the reference register, which a number cannot carry.
The hand-off constraints therefore read output slack lower than the flow by that credit, 13.0 ps at SS and 7.3 ps at FF on the ``clk`` outputs, and up to 26.4 ps on the scan outputs at SS (run handoff-2).
The credit belongs to the block's tree and not to the top's, so the lower figure is the one to budget with.
Written as the mean arrival alone, every input would read about 23 ps optimistic at SS, because the derates set the early and late arrival of the reference register 46 ps apart.

``make handoff-check`` copies the netlist, the parasitics, the models and the hand-off constraints to a folder outside the repository (``HANDOFF_CHECK_DIR``, by default ``/tmp/iolite_svd_handoff``) and times them there with the kit's libraries alone, in both modes at both corners.
It compares the worst setup and hold slack through each port with the flow's timing of the ECO database under the flow's constraints, and fails on any of these:

* a data port more than 0.01 ps from the flow timed without reconvergence credit, since the delays are written to 0.001 ps
* a data port above the flow's own slack, or below it by more than the spread between the reference register's early and late arrival, which bounds the credit
* a clock port outside those two slacks, since its slack also covers the paths between registers
* a file that sources another, defines a procedure, runs anything but SDC commands or names a file path
* a session that reads a file outside that folder and the kit

Timing models
-------------

Each timing model is written in a session that loads only its own corner, and from the functional constraints without their input drivers, so that the top's own drivers are not counted twice.
At the top the models are timed under the hand-off constraints of their corner, which give every input the specification's BUFx2 driver and every output 5 fF.
``make handoff-model`` times each model in a wrapper under those constraints, and compares each interface's worst setup and hold slack and latest output arrival with the netlist and parasitics under the same constraints.
It fails on a difference over 5 ps, which keeps a model's error under the 8 ps hold uncertainty.

Every data interface agrees with the netlist within 1 ps at both corners, but for the hold of the ingress inputs (run handoff-2).
The figures of this section and of Constraints are those of release 1.0 (run handoff-2).
Run handoff-3 repeated ``make handoff-check`` and ``make handoff-model`` on the views of release 1.1, and both passed: every interface agreed with the netlist within 1 ps at both corners, the ingress inputs ``in_data[93]`` and ``in_data[94]`` read up to 5.3 ps optimistic in hold at SS and 5.4 ps at FF, and the reset arcs held the clock insertion (262 ps on ``rst_n`` at SS).
The models' setup and hold checks hold the block's 5% derates, but their clock-to-output arcs are nominal, so the top must derate the block's cell by the same 5%, as the hand-off constraints do.
The table gives what the models leave out or time differently, and which way that errs at the top.

.. list-table:: Timing models against the netlist, run handoff-2
   :header-rows: 1

   * - Paths
     - In the models
     - Model less netlist, SS and FF
   * - Exceptions given with ``-through`` or ``-to``
     - Left out by the model writer. In this block these are the bounds and hold exceptions of the register-port crossings, which name a clock with ``-to``. No port arc crosses between ``clk`` and ``reg_clk``, so no arc changes, and the crossings are timed only by the block's own sign-off. A port path left without its exception would be timed as a single-cycle path, which is pessimistic.
     - none
   * - ``rst_n``, ``reg_rst_n``
     - The setup arc holds the clock insertion up to the synchronizer, which the bound's ``-ignore_clock_latency`` cannot take off at the top.
     - 249.2 and 62.4 ps, 151.1 and 36.9 ps optimistic
   * - Ingress inputs
     - Hold from the model's tables at the driver's transition.
     - 5.0 and 4.1 ps optimistic in hold, and 5.3 and 5.4 ps at ``in_data[93]`` in release 1.1 (run handoff-3)
   * - ``scan_en`` and the shift mode
     - No arc, since the models are written in the functional mode with ``scan_en`` low.
     - not timed
   * - Paths between registers
     - Not in a model, beyond the minimum period and pulse width at each clock pin.
     - not timed

The top must therefore time the two resets on the netlist and parasitics, with the hand-off constraints, rather than through the models, and must keep 6 ps of hold margin at the ingress inputs when it times them through a model.
Without input drivers the inputs switch with no transition time, and in that session the hold check of the ingress input registers reads -7.0 ps at SS and -5.9 ps at FF (run handoff-2).
With the BUFx2 driver that the specification gives every port it reads 9.5 ps at FF on the netlist and 13.6 ps on the model (run handoff-2), so the top must drive the inputs no faster than that.

Supplies
--------

The block's supply pins are its M9 straps, VDD and VSS.
Signals use M1 to M7, and M8 and M9 carry only power.
The static drop was analysed with each rail fed over the footprint of 16 um bump pads on a 50 um pitch placed on the M9 straps.
The top must feed the macro at least that densely, and its own drop adds to the block's, so the 3% limit is shared between the levels.

.. list-table:: Static drop of each rail, run release-1.1
   :header-rows: 1

   * - Rail
     - Sign-off, TT, workload power
     - Project check, SS at 0.63 V
     - Left to the top
   * - VDD
     - 0.52% (3.65 mV)
     - 2.28% (14.4 mV)
     - 0.72%
   * - VSS
     - 0.56% (3.94 mV)
     - 2.23% (14.0 mV)
     - 0.77%

The sign-off reads the drop at the typical corner with the power of the workload.
The project's check (``make ir-drop``, see :doc:`checks`) spreads the vectorless power of the cells at 1.4 GHz and the SRAM budgets over the slow corner's supply, and reads more.
The share left to the top is the 3% less the larger of the two.

Keep-out
--------

A 40 x 30 um area centered on the south edge holds no cells and no routing on M1 to M3, for the chip's process and voltage monitor.
The top may route over it on M4 and above.

The LEF abstract leaves the keep-out open on every layer up to M3, and gives the block's footprint on the OVERLAP layer as the outline less the keep-out.
The top can then place the monitor inside the macro's rectangle and reach it on M1 to M3 from the south edge.
M4 to M9 stay blocked over the whole outline.
The ASAP7 technology LEF defines OVERLAP only in a comment, so the top must read a copy of it with that layer restored as its first LEF.
Otherwise the reader drops the footprint with a warning and the macro covers its whole rectangle.
``make check-abstract`` holds the abstract to the keep-out and pins of the routed layout.

Placement script
----------------

The placement script ``columns.tcl`` places the lane's residual, vector and accumulator registers in bit-ordered columns, as the block's flow does before global placement.
It runs on its own in the layout tool or in OpenROAD, on ``iolite_svd_pdn.def``, which holds the netlist, the floorplan and the power grid, and it reads only the ASAP7 LEFs of the platform that ``PLATFORM_DIR`` names.
With both files in the working folder::

    PLATFORM_DIR=/path/to/asap7 openroad -exit -no_splash columns.tcl

It writes the plan, ``iolite_svd_columns.tsv``, with the instance, lane, bus, bit, column, position and orientation of each register, and ``iolite_svd_columns.def``, in which the 2,399 column registers are fixed.
The environment variables ``PDN_DEF``, ``COLUMN_PLAN`` and ``COLUMNS_DEF`` replace the three file names.
The script is generated from the flow's column stage and its settings, and ``make check-columns-handoff`` runs it in an empty folder and compares its plan with the flow's (run handoff-2).

Clocks and resets
-----------------

``clk`` and ``reg_clk`` are asynchronous.
Both reset inputs are asynchronous and are synchronized inside the block, so the top needs no reset synchronizer for them.
In scan shift both clock ports carry the 100 MHz scan clock and ``scan_en`` is 1.
The hand-off constraints count every port delay from the clock edge at the block's clock port, the block's own insertion included, so the top measures each port path against the edge at that port.
The models give the insertion of each tree as the clock tree paths of its clock pin.

.. list-table:: Clock insertion from the clock port to the registers (ps), run release-1.1
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean
     - Least
     - Greatest
     - Skew
   * - ``clk``
     - SS
     - 13,468
     - 287.7
     - 279.5
     - 299.5
     - 20.0
   * - ``clk``
     - FF
     - 13,468
     - 176.6
     - 169.5
     - 186.5
     - 16.9
   * - ``reg_clk``
     - SS
     - 138
     - 110.2
     - 109.3
     - 111.6
     - 2.2
   * - ``reg_clk``
     - FF
     - 138
     - 62.4
     - 61.7
     - 63.3
     - 1.7

Each register's latency is taken midway between its early and late arrival, as ``make clock-report`` gives it.
The thirteen SRAM clock pins, each behind its own clock gate, lie from 9.2 ps before to 6.4 ps after the register mean at SS, and from 6.1 ps before to 6.8 ps after it at FF.
The top must balance its own clock at the block's ``clk`` port against these insertions.

Scan
----

All 13,606 flip-flops are scan flip-flops in 16 chains, each from ``scan_in[i]`` to ``scan_out[i]``.
In shift mode ``scan_en`` is 1 and both ``clk`` and ``reg_clk`` carry the 100 MHz shift clock, and every clock gate is open.
Chains 0 to 14 hold the ``clk`` registers and chain 15 the ``reg_clk`` registers.
The scan flip-flops of the kit have an inverting output, so a chain with an odd number of inversions delivers its data inverted.

.. list-table:: Scan chains, run release-1.1
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops in each
     - Output
   * - 0 and 7
     - ``clk``
     - 897
     - inverted
   * - 1 to 6, 8 to 14
     - ``clk``
     - 898
     - as shifted in
   * - 15
     - ``reg_clk``
     - 138
     - as shifted in

A full load takes 898 shift cycles.
The project's scan check (``make scan``) shifts 3,884 cycles through every chain of the final netlist and finds each length from the delay between ``scan_in`` and ``scan_out``.
The chains are not checked for capture or fault coverage.

Power
-----

The sign-off computes power at the typical corner from the activity of the testbench's sustained workload (94,405 ``clk`` cycles, 67.4 us, mode ``func``) on the final netlist with its parasitics.

.. list-table:: Power by component (mW), runs release-1.0 and release-1.1
   :header-rows: 1

   * - Component
     - Release 1.0
     - Release 1.1
   * - internal
     - 77.30
     - 24.88
   * - switching
     - 18.22
     - 16.31
   * - leakage
     - 2.04
     - 2.03
   * - SRAM budget of the specification, added by the limits
     - 50.00
     - 50.00
   * - total
     - 147.56
     - 93.23
   * - clock tree
     - 7.16
     - 5.44
   * - registers
     - 20.18
     - 14.85
   * - combinational logic
     - 19.43
     - 19.69
   * - SRAMs
     - 100.79
     - 53.24

The SRAM figure holds each SRAM's Liberty power and the specification's IR budget of 4 mW for each 256x128 and 2 mW for the 256x64, which the limits add on top (50.0 mW).
In release 1.0 each SRAM's clock pin saw every edge, and 3.77 mW of each SRAM's 3.90 mW was the energy of that pin, 50.79 mW in all.
In release 1.1 each SRAM's clock is gated by its registered chip enable, so the pin sees an edge in 1.1% to 6.8% of the cycles, and the thirteen SRAMs draw 3.24 mW by their Liberty views.
The SRAM views are typical only, so the SRAM figures are estimates.
``make power-report`` splits a whole run's power by unit and gives each SRAM's and clock gate's enable duty.

What the sign-off leaves out
----------------------------

The sign-off prints a note wherever a check left something out or estimated it.
The table gives each note of the release run and what the project runs in its place, if anything.

.. list-table:: Notes of the sign-off, runs release-1.0 and release-1.1
   :header-rows: 1

   * - Check
     - Left out or estimated
     - In its place
   * - slack, power, ir
     - SRAM timing rests on typical-only views, and SRAM power on their Liberty power and the specification's budget, so these figures are estimates
     - none. The SRAM paths keep their slack from the typical view (run slack-2)
   * - drc
     - the deck runs on a draw of 102 of the die's 510 windows, the SRAMs are black boxes, and 15 rules that stock blocks break too are not judged
     - the sign-off's own draw and four more (seeds 2 to 5) covered 241 of the 510 windows with no violation (run drc-1). 269 windows were never checked
   * - antenna
     - the kit has no antenna rules
     - none
   * - corners
     - one set of RC rules serves the slow and the fast corner
     - none
   * - lvs
     - ASAP7 has no LVS deck, so the GDS's metal and vias are traced to the cells' pins and no device is extracted, and the SRAMs are black boxes
     - none
   * - equiv, rtl
     - equivalence with ``scan_en`` at 0 only, and the ``scan_out`` outputs not compared
     - the scan check shifts every chain of the final netlist (``make scan``)
   * - rtl
     - not a full proof: 971 of 42,878 compare points in release 1.0 and 970 of 42,891 in release 1.1 (``u_update.gen_lane[0].u_lane.u_array.dot_im_3`` and others) rest on 20,000 random cycles
     - ``make equiv-last`` proves the final netlist equal to the RTL with ``scan_en`` at 0, EQUIVALENT in runs release-1.0 and release-1.1, a complete proof
   * - power
     - the activity comes from a run without cell delays, so glitch power is left out
     - none
   * - ir
     - static drop with ideal supplies at the feed points
     - the project's drop check at SS (see Supplies)
   * - crossings
     - structure only, and mode ``shift`` was not searched
     - the testbench's crossing run checks the data across the register-port crossing
   * - routing
     - nets with a non-default rule are held to the LEF's spacing, not to that rule's
     - none
   * - constrained
     - ``rst_n`` and ``reg_rst_n`` are timed by a ``set_max_delay`` alone, with no port budget
     - the resets' bounds are given in the hand-off constraints, and the top must time them on the netlist (see Timing models)
   * - mutants
     - 4 survivors of 50 drawn mutants in each release, one of them in release 1.1 a new gate's enable held at 1
     - listed in :doc:`verification`
