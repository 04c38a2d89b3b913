Integration notes
=================

``iolite_svd`` is delivered as a flat ASAP7 hard macro with its views, for the baseband top of the tri-band chip, which carries three copies, one per radio.
Release 2.0 has two update lanes (``LANES`` = 2) in a die of 330.534 x 184.680 um, against one lane in a die of 297.108 x 166.050 um in releases 1.0 and 1.1.
Release 2.1 keeps release 2.0's RTL, function, outline and abstract, and adds spare cells to the base layers for metal-only changes.
Release 2.2 is release 2.1's base layers with one metal-only change, STATUS bit 8 (``stalled``).
Release 2.3 is the same base layers with release 2.2's change and a second one, the sigma floor, which lets a mode that faded under the norm floor return.
Figures on this page name their run: signoff-11, release-2.3, change-2 and slack-6 are release 2.3's, signoff-9, release-2.2, slack-5 and handoff-6 release 2.2's, signoff-8, release-2.1 and handoff-5 release 2.1's, signoff-7, release-2.0 and handoff-4 release 2.0's.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Make target
     - File
   * - GDS
     - ``make handoff``
     - ``build/iolite_svd/handoff/iolite_svd.gds``
   * - LEF abstract
     - ``make handoff``, committed by ``make release``
     - ``release/iolite_svd.lef``
   * - Liberty at SS and FF
     - ``make handoff``, committed by ``make release``
     - ``release/iolite_svd_ss.lib``, ``iolite_svd_ff.lib``
   * - Netlist
     - ``make handoff``
     - ``build/iolite_svd/handoff/iolite_svd.v``
   * - Parasitics
     - ``make handoff``
     - ``build/iolite_svd/handoff/iolite_svd.spef``
   * - Constraints by mode and corner
     - ``make handoff``
     - ``build/iolite_svd/handoff/func_ss.sdc``, ``func_ff.sdc``, ``shift_ss.sdc``, ``shift_ff.sdc``
   * - Placement scripts and their database
     - ``make handoff``
     - ``build/iolite_svd/handoff/columns.tcl``, ``spares.tcl``, ``iolite_svd_pdn.def``

Release 2.3's views come from the changed layout: ``make eco-handoff`` writes the GDS, netlist, parasitics, constraints and timing models to ``build/iolite_svd_eco/handoff``, and ``make eco-release`` commits its Liberty to ``release/2.3/iolite_svd_ss.lib`` and ``iolite_svd_ff.lib``.
Release 2.2's Liberty stays in ``release/2.2``, written the same way at its commit.
Its LEF is ``release/iolite_svd.lef``, which ``make eco-handoff`` holds byte for byte to the one it writes, and its placement scripts are release 2.1's.

The views come from the database of the ECO stage, the last of the flow, and the files in ``build/iolite_svd/handoff`` are written again by every ``make handoff``.
The three views in ``release/`` are generated files, each opening with the command that made it.
The sign-off compares them with the ones just built in every whole run, so the committed copies are those of the signed-off layout.
The views of release 2.0 were written by ``make signoff`` in run signoff-7 from the ECO database of run flow-6 (``eco.def`` sha256 3277ae02), and that run's rebuilt check found the committed LEF and models equal to them.

Every output port is driven by a buffer or an inverter that drives nothing else.
The top's load on an output therefore changes no path inside the block, and the timing models need no assumption about other sinks of a port's net.
The floorplan check holds this on the routed layout.

Release 2.1
-----------

The abstract of release 2.1 is release 2.0's.
The LEF is the same file byte for byte, and ``make check-lef-pins`` holds its size and every pin's direction, use, layer and shapes, in order, to release 2.0's committed LEF (609 pins, run signoff-8).
The sign-off's frozen check compares the routed layout with release 2.0's, rebuilt from its commit by ``make base`` and matched to its sha256, and finds the ports, pins, pin order and outline unchanged (run signoff-8).
A top that placed release 2.0 keeps its placement and takes release 2.1's GDS, netlist, parasitics and timing models in place of 2.0's.
Every cell inside the block moved, so the timing models and the hand-off constraints are those of the new layout.

.. list-table:: Release 2.1 against release 2.0
   :header-rows: 1

   * - Figure
     - Release 2.0 (signoff-7)
     - Release 2.1 (signoff-8)
   * - setup slack at SS
     - +19.5 ps
     - +9.2 ps
   * - hold slack at FF
     - +7.8 ps
     - +10.3 ps
   * - power at TT in the workload
     - 95.24 mW
     - 95.30 mW
   * - static drop by the sign-off, VDD and VSS
     - 0.54%, 0.79%
     - 0.55%, 0.70%
   * - cells placed
     - 138,409
     - 143,885, of which 1,679 spares and ties

Spare cells
~~~~~~~~~~~

The base layers hold 1,460 spare cells in 73 islands, with 219 tie cells, all LVT (Spare cells in :doc:`floorplan`).

.. list-table:: Spares of release 2.1
   :header-rows: 1

   * - Cell
     - Spares
   * - SDFHx1 (scan register, inverting output only)
     - 146
   * - NAND2x1, NOR2x1
     - 292 each
   * - INVx1
     - 219
   * - AOI22x1, OAI22x1, XOR2x1
     - 146 each
   * - BUFx2
     - 73
   * - TIELOx1 (ties)
     - 219

Islands stand on a 25 um grid over the logic band (49), three in each SRAM channel (18), and beside the register file, symbol control, each lane's control, ingress and egress (6).
``runs/spares-2.1.tsv`` lists every spare with its island, place and the unit of its nearest logic cell.
Half of each unit's cells lie within 5.7 to 10.5 um of an island's point, and 95% within 16 um, except egress, whose cells beside S lie up to 31.6 um away, since S covers the grid points there (run flow-8).
Every spare input is tied low and every output is open, so the spares take no dynamic power, and their leakage at TT is 1.5 uW (run signoff-8).
The spares are fixed and marked dont_touch in the block's database.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change on release 2.1's base keeps every base-layer cell, filler cells among them, where it is and as it is, and changes wires and vias on M1 to M7 only.
The pins, the outline, M8, M9 and the vias from M7 up stay as they are, so the abstract and the power grid do not change.

.. list-table::
   :header-rows: 1

   * - May change
     - Must stay
   * - spare inputs, taken off their ties, and spare outputs
     - every cell's master, place and orientation, spares and fill included
   * - the tie nets that lose pins, which are routed again
     - the unused spares, on their ties, with open outputs
   * - leaf nets of a clock tree that gain a spare register
     - the clock tree's buffers, and every net above the leaf
   * - scan stitching, to bring a used spare register into a chain
     - pins, outline, and the M8 and M9 grid with its vias
   * - signal nets of the logic that the change reconnects
     - every other net's wiring

A spare register takes its clock from a leaf of the tree near it, and its reset from logic, since the kit's scan registers have none.
It must also join a scan chain: its scan enable goes to ``scan_en``, and its scan input and output are spliced into a hop of a nearby chain.
The floorplan check and the scan test set aside only spare registers whose clock is still tied, and fail on a clocked spare outside the chains (run eco-trial-1).
The database refuses to connect a dont_touch pin, so a change script clears the mark on the spares it uses and the tie nets that lose pins, and sets it again after routing.
A change reroutes only the nets it touches: the trial change of run eco-trial-1, a sticky status flag from five spares beside the register file, rerouted 11 nets and moved, added or resized no cell.

A change that is released carries its RTL and testbench change as a patch in ``eco/`` that make applies to a copy, and a sign-off configuration of its own with the same limits and a ``[frozen]`` table against this base (base layers, pins, pin order and outline kept, the layers above M7 kept).
Its whole run compares the changed netlist with the patched RTL, and the reset test, the scan test and ``make check-spares`` with its list of used pins run on its layout.
The kit's deck runs on windows that the sign-off draws, so such a change also runs drc with further seeds on the windows that its rerouted nets cross.
Releases 2.2 and 2.3 are such changes (below): ``make eco-change`` applies the data files of ``CHANGE_DATA``, ``flow/stall_flag.tcl`` and, from release 2.3, ``flow/sigma_floor.tcl``, to release 2.1's layout, and ``signoff/iolite_svd_eco.toml`` signs the result off.
Release 2.2's layout is rebuilt at its commit, 9a56c6d.
The router moves neighbouring wires to make way for a change's nets, so the stage holds the wires of every net near the change as special wires while it routes, and only the change's own nets are rerouted.

Release 2.2
-----------

Release 2.2 is release 2.1's layout with one metal-only change: STATUS bit 8, ``stalled``, which records that a beat was held off at ingress since firmware last cleared it (STATUS in :doc:`interface`).
Firmware reads STATUS (0x10) and finds bit 8 set after any edge at which ``in_valid`` was high and ``in_ready`` low, from edge 4 after ``rst_n`` rises on.
It clears the flag by writing STATUS with bit 8 at 1; the rest of that write is ignored, and a beat held off at the edge of the write sets the flag again.
The core reset clears the flag and the register-port reset keeps it.
The reset value of STATUS stays 0x00000010, and on release 2.1 bit 8 reads 0.

The ports, pins, outline, LEF and throughput are release 2.1's: the LEF of release 2.2 is the same file as release 2.1's and 2.0's, so a top that placed release 2.0 or 2.1 keeps its placement and takes release 2.2's GDS, netlist, parasitics, constraints and timing models (``release/2.2/iolite_svd_ss.lib`` and ``_ff.lib``).

Masks
~~~~~

Every cell, fill and taps included, stands where it stood in release 2.1, with the same master, and M8, M9 and the vias V7 to V9 are unchanged (the frozen check of run signoff-9 against release 2.1's layout, rebuilt from commit f0e1aaa by ``make base-2.1``).
The change has shapes on M1 to M7 and on the vias V1 to V6, so these 13 masks are cut again; the front-end layers, V0 and the layers from V7 up are release 2.1's.

Spares
~~~~~~

The change uses 17 of the 1,460 spares, in four islands, and reroutes 44 nets, every one of them in its own list (run change-1).

.. list-table:: Spares of release 2.2 (run change-1)
   :header-rows: 1

   * - Cell
     - Used
     - Left
   * - SDFHx1
     - 3
     - 143
   * - NAND2x1
     - 0
     - 292
   * - NOR2x1
     - 3
     - 289
   * - INVx1
     - 4
     - 215
   * - AOI22x1
     - 2
     - 144
   * - OAI22x1
     - 1
     - 145
   * - XOR2x1
     - 0
     - 146
   * - BUFx2
     - 4
     - 69

In the islands that the change used, reg_file has no AOI22x1 or BUFx2 left, b00_3 no INVx1 or BUFx2, and c1_0 and c1_1 no BUFx2; each of the four keeps at least one SDFHx1.

Scan chains of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

The three new registers joined chains 0, 3 and 7, which had 1,257 registers, so those chains now have 1,258, as many as the longest, and shift out their data as shifted in.
The ``reg_clk`` chain takes none (Scan below).

.. list-table:: Scan chains of release 2.2, run change-1
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops in each
     - Output
   * - 11
     - ``clk``
     - 1,257
     - inverted
   * - 0 to 10, 12 to 14
     - ``clk``
     - 1,258
     - as shifted in
   * - 15
     - ``reg_clk``
     - 138
     - as shifted in

Timing and power
~~~~~~~~~~~~~~~~

.. list-table:: Release 2.2 against release 2.1
   :header-rows: 1

   * - Figure
     - Release 2.1 (signoff-8)
     - Release 2.2 (signoff-9)
   * - setup slack at SS
     - +9.2 ps
     - +9.0 ps
   * - hold slack at FF
     - +10.3 ps
     - +10.3 ps
   * - ``in_valid`` to ``in_ready`` at SS
     - +67.1 ps (run slack-5)
     - +35.0 ps (run slack-5)
   * - power at TT in the workload
     - 95.30 mW
     - 95.31 mW
   * - static drop by the sign-off, VDD and VSS
     - 0.55%, 0.70%
     - 0.55%, 0.70%
   * - SLVT share
     - 28.01%
     - 28.01%
   * - symbol cycles
     - 9,489
     - 9,489

The change's own paths keep at least 119 ps of setup at SS and 17.7 ps of hold at FF, its scan hops in shift among them (run slack-5).
The ``in_valid`` to ``in_ready`` path lost 32.1 ps at SS, because the first cell on the ``in_valid`` pin stands about 35 um from the island nearest the pin, where the held-off condition is formed, and its output gained that branch.

Release 2.3
-----------

Release 2.3 is release 2.1's layout with release 2.2's change and one more: a mode whose n falls under the norm floor in an update writes σ = 2^-4 (256 in UQ4.12) in place of 0 and keeps its u (Norm floors in :doc:`specification`).
In releases 2.1 and 2.2 such a mode starts every later symbol from h = 0, and a mode weaker than 2^(k-4) never returns from there, so one short fade loses it until CONTROL.reinit.
In release 2.3 it returns once the channel has it again, within the symbols that the model's fade tests bound: 100 at k = 1, 150, 250, 400, 800 and 1,600 at k = 6.
Nothing else changes at the ports or registers, and STATUS is release 2.2's.

Egress sends ``out_sigma`` = 256 and the old u and v for a floored mode, where releases 2.1 and 2.2 send 0.
A mode that the channel lacks therefore reports about 256 and not 0. In the model's test of a rank-3 channel at k = 4 (``test_absent_mode_reports_floor``) it reports 256 in over 99% of the symbols after convergence and never less than 252, and the three modes of the channel come out exactly as with a floor of 0.
The precoder should take a σ at or near 2^-4 (0.0625) as a mode without gain.
Firmware needs no CONTROL.reinit after a fade.

The ports, pins, outline, LEF and throughput are release 2.1's, so a top that placed release 2.0, 2.1 or 2.2 keeps its placement and takes release 2.3's GDS, netlist, parasitics, constraints and timing models (``release/2.3/iolite_svd_ss.lib`` and ``_ff.lib``).
``make eco-handoff`` writes them from release 2.3's layout, and the rebuilt check of run signoff-11 found the committed models equal to those built and the LEF equal to release 2.1's.

Masks
~~~~~

As for release 2.2, every cell stands where it stood in release 2.1 with the same master, and M8, M9 and the vias V7 to V9 are unchanged (frozen check of run signoff-11 against release 2.1's layout rebuilt from commit f0e1aaa).
The change has shapes on M1 to M7 and the vias V1 to V6, so the same 13 masks as for release 2.2 are cut again, against either release 2.1's or release 2.2's set.
The kit's deck found no violation in the sign-off's draw and eight more (run drc-7), which hold 77 of the 92 windows that the change's nets cross, all 19 of the sigma floor's among them; 15 windows over the SRAM row, crossed by release 2.2's nets, were not checked on release 2.3's layout (``make drc-windows-change``).

Spares
~~~~~~

Release 2.3 uses 21 of the 1,460 spares, release 2.2's 17 and four NAND2x1, two in island b02_1 beside lane 0's sigma accumulators and two in b07_1 beside lane 1's, and reroutes 60 nets, every one in its own list (run change-2).
Each NAND2 forms the pair result's bit 8 or the floor of one lane and group, and drives both data pins of the four AO32 cells that load bit 8 of that group's sigma slices.
The inverter that drove the pair result into those cells in each lane now drives nothing, since a metal-only change can't remove it.
NAND2x1 now has 288 left, and b02_1 and b07_1 keep two NAND2x1 each; the other counts are release 2.2's.
Release 2.3 adds no register, so the scan chains are release 2.2's (Scan chains of release 2.2).

Timing and power of release 2.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Release 2.3 against release 2.2
   :header-rows: 1

   * - Figure
     - Release 2.2 (signoff-9)
     - Release 2.3 (signoff-11)
   * - setup slack at SS
     - +9.0 ps
     - +8.9 ps
   * - hold slack at FF
     - +10.3 ps
     - +10.3 ps
   * - ``in_valid`` to ``in_ready`` at SS
     - +35.0 ps (run slack-5)
     - +40.0 ps (run slack-6)
   * - power at TT in the workload
     - 95.31 mW
     - 95.31 mW
   * - static drop by the sign-off, VDD and VSS
     - 0.55%, 0.70%
     - 0.55%, 0.71%
   * - SLVT share
     - 28.01%
     - 28.01%
   * - symbol cycles
     - 9,489
     - 9,489

The sigma floor's paths keep at least 181.1 ps of setup at SS and 85.7 ps of hold at FF, and release 2.2's flag paths at least 124.4 ps and 18.8 ps (run slack-6).
The stage routes release 2.2's nets again with the new ones, and 12 of release 2.2's 44 nets took other routes (run change-2), so release 2.2's paths were timed again on this layout.

Pins
----

Every signal pin is a 0.024 um wide rectangle on the edge of the die, on M4 along the west and east edges and on M5 along the north and south edges.
Positions along an edge are measured from the die's south-west corner, and the pitch is the spacing between neighbouring pins of one interface.
``make pin-table`` prints the table from the LEF abstract, and ``make check-abstract`` holds the abstract to the routed layout.

.. list-table:: Pins of the release 2.0 abstract by interface, run handoff-4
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
     - 78.828 to 98.220
     - 0.096
     - 203
   * - egress
     - east
     - M4
     - 26.892 to 98.220
     - 0.096 (282 of 283 gaps), 0.096 to 44.256
     - 284
   * - register port
     - north
     - M5
     - 128.076 to 144.684
     - 0.096 (49 of 82 gaps), 0.096 to 1.632
     - 83
   * - clocks and resets
     - north
     - M5
     - 134.412 to 137.388
     - 2.976
     - 2
   * - clocks and resets
     - south
     - M5
     - 142.284 to 189.276
     - 46.992
     - 2
   * - scan
     - south
     - M5
     - 11.388 to 323.964
     - 1.008 (14 of 32 gaps), 0.960 to 52.512
     - 33

The abstract of release 2.0 is not that of release 1.0 and 1.1.
The die is larger and every pin moved with it, so the top must read the new LEF and place its three copies again.
The pins are frozen where the first two-lane layout placed them (Pins in :doc:`floorplan`), so later layouts of release 2.0 keep this abstract.
The egress pins leave one gap of 44.256 um, beside the S macro, which blocks M4 on that stretch of the east edge.

The scan pins stand in fifteen equal parts of the south edge, chains 0 to 7 west of the keep-out and chains 8 to 14 east of it, with chain 15 near the east corner.
The ``scan_in`` and ``scan_out`` pins of a chain stand 1.008 um apart (0.960 um for chains 3 and 12), and neighbouring chains about 16.6 um apart.
In release 1 the pins of chains 7 and 8 stood on neighbouring M5 tracks, 0.048 um apart.
In release 2.0 chain 7 lies west of the keep-out at x = 134.748 and 135.756 um and chain 8 east of it at x = 205.404 and 206.412 um, so no south pin needs a straight approach from the south any more.

Constraints
-----------

The flow's constraints count each port budget from the mean clock arrival of the routed tree, which procedures of the sign-off installation measure while the file is read.
The hand-off constraints carry the same budgets as plain numbers, so that any timing tool reads them with the netlist and the parasitics alone.
They are generated from the flow's constraints on the ECO database, and every other line is that of the flow, the reasons for the exceptions included, with one line added to propagate the clocks.
The arrival differs by corner, so there is one file for each mode and corner, and each names its layout and corner in its first lines.

Each port delay counts from the clock edge at the clock port.
It is the flow's budget plus the propagated clock arrival at the register that the flow measures its budgets from, the register nearest the mean.
An input takes the late arrival for setup and the early arrival for hold, and an output the early arrival for setup and the late arrival for hold, subtracted, because these are the arrivals with which the flow times its ports.
The ingress inputs at SS, for example, get ``-max 647.063`` and ``-min 276.073``, and the egress outputs ``-max 83.927`` and ``-min -327.063`` (run handoff-4).

.. list-table:: Clock arrival at the reference registers (ps), runs handoff-4 and handoff-2
   :header-rows: 1

   * - Clock
     - Corner
     - Early
     - Late
     - Release 1.0, early and late
   * - ``clk``
     - SS
     - 276.073
     - 327.063
     - 251.982, 298.060
   * - ``clk``
     - FF
     - 173.908
     - 203.808
     - 156.484, 180.469
   * - ``reg_clk``
     - SS
     - 67.880
     - 81.034
     - 76.010, 90.090
   * - ``reg_clk``
     - FF
     - 40.122
     - 47.047
     - 43.460, 50.819

The ``clk`` tree now reaches 18,866 registers against 13,468, and its arrival at the reference register rose by 24 to 29 ps at SS and 17 to 23 ps at FF.
The inputs then time exactly as in the flow.
At an output the flow also credits the part of the tree that the launching register shares with the reference register, which a number cannot carry.
The hand-off constraints therefore read output slack lower than the flow by that credit, 12.3 ps at SS and 6.9 ps at FF on the ``clk`` outputs, 8.2 and 3.9 ps on the register port outputs, and up to 32.2 ps on the scan outputs at SS (run handoff-4).
The credit belongs to the block's tree and not to the top's, so the lower figure is the one to budget with.
Written as the mean arrival alone, every input would read about 25 ps optimistic at SS, because the derates set the early and late arrival of the reference register 51.0 ps apart (run handoff-4).

``make handoff-check`` copies the netlist, the parasitics, the models and the hand-off constraints to a folder outside the repository (``HANDOFF_CHECK_DIR``, by default ``/tmp/iolite_svd_handoff``) and times them there with the kit's libraries alone, in both modes at both corners.
It compares the worst setup and hold slack through each port with the flow's timing of the ECO database under the flow's constraints, and fails on any of these:

* a data port more than 0.01 ps from the flow timed without reconvergence credit, since the delays are written to 0.001 ps
* a data port above the flow's own slack, or below it by more than the spread between the reference register's early and late arrival, which bounds the credit
* a clock port outside those two slacks, since its slack also covers the paths between registers
* a file that sources another, defines a procedure, runs anything but SDC commands or names a file path
* a session that reads a file outside that folder and the kit

.. list-table:: Worst port slack under the hand-off constraints, mode ``func``, run handoff-4
   :header-rows: 1

   * - Interface
     - Ports
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - ingress inputs
     - 202
     - 67.75
     - 58.52
     - 203.89
     - 19.48
   * - ``in_ready``
     - 1
     - 66.89
     - 163.72
     - 206.66
     - 84.24
   * - ``out_ready``
     - 1
     - 23.77
     - 52.69
     - 162.11
     - 25.62
   * - egress outputs
     - 283
     - 37.17
     - 69.30
     - 177.61
     - 29.68
   * - register port inputs
     - 50
     - 2855.80
     - 33.00
     - 2911.98
     - 10.11
   * - register port outputs
     - 33
     - 2736.26
     - 80.88
     - 2860.17
     - 37.86

Every port of both modes at both corners was within the check's bounds.

Timing models
-------------

Each timing model is written in a session that loads only its own corner, and from the functional constraints without their input drivers, so that the top's own drivers are not counted twice.
At the top the models are timed under the hand-off constraints of their corner, which give every input the specification's BUFx2 driver and every output 5 fF.
``make handoff-model`` times each model in a wrapper under those constraints, and compares each interface's worst setup and hold slack and latest output arrival with the netlist and parasitics under the same constraints.
It fails when an interface's worst differs by more than 5 ps, which keeps a model's error under the 8 ps hold uncertainty, and when a reset arc differs by more than its clock insertion.
Single ports are listed beyond 5 ps but do not fail the check.

Every data interface agrees with the netlist within 0.8 ps at SS and 1.5 ps at FF, judged by its worst port (run handoff-4).
One ingress input, ``in_data[90]``, reads 6.7 ps (SS) and 6.1 ps (FF) optimistic in hold through the model, and 5.7 and 6.1 ps pessimistic in setup.
The figures of this section and of Constraints are those of release 2.0 (run handoff-4).
The models' setup and hold checks hold the block's 5% derates, but their clock-to-output arcs are nominal, so the top must derate the block's cell by the same 5%, as the hand-off constraints do.
The table gives what the models leave out or time differently, and which way that errs at the top.

.. list-table:: Timing models against the netlist, run handoff-4
   :header-rows: 1

   * - Paths
     - In the models
     - Model less netlist, SS and FF
   * - Exceptions given with ``-through`` or ``-to``
     - Left out by the model writer. In this block these are the bounds and hold exceptions of the register-port crossings, which name a clock with ``-to``. No port arc crosses between ``clk`` and ``reg_clk``, so no arc changes, and the crossings are timed only by the block's own sign-off. A port path left without its exception would be timed as a single-cycle path, which is pessimistic.
     - none
   * - ``rst_n``, ``reg_rst_n``
     - The setup arc holds the clock insertion up to the synchronizer, which the bound's ``-ignore_clock_latency`` cannot take off at the top.
     - 262.3 and 58.5 ps at SS, 168.7 and 35.0 ps at FF, optimistic, within insertions of 379.7 and 124.9 ps at SS
   * - Ingress inputs
     - Hold from the model's tables at the driver's transition.
     - up to 6.7 and 6.1 ps optimistic in hold at ``in_data[90]``, against 5.0 and 4.1 ps in release 1.0 (run handoff-2) and 5.4 ps at FF in release 1.1 (run handoff-3)
   * - ``scan_en`` and the shift mode
     - No arc, since the models are written in the functional mode with ``scan_en`` low.
     - not timed
   * - Paths between registers
     - Not in a model, beyond the minimum period and pulse width at each clock pin.
     - not timed

The top must therefore time the two resets on the netlist and parasitics, with the hand-off constraints, rather than through the models.
It must keep 7 ps of hold margin at the ingress inputs when it times them through a model, because ``in_data[90]`` reads 6.7 ps optimistic there (run handoff-4).
Releases 1.0 and 1.1 asked for 5 and 6 ps.
With the BUFx2 driver that the specification gives every port, the worst ingress hold at FF reads 19.5 ps on the netlist and 21.0 ps on the model (run handoff-4), against 9.5 and 13.6 ps in release 1.0 (run handoff-2).
Without input drivers the inputs switch with no transition time, and in that session the hold of the ingress input registers read -7.0 ps at SS and -5.9 ps at FF in release 1.0 (run handoff-2), so the top must drive the inputs no faster than the BUFx2.
That session was not repeated on release 2.0.

Supplies
--------

The block's supply pins are its M9 straps, VDD and VSS, with 21 and 18 shapes in the abstract (run handoff-4).
Signals use M1 to M7, and M8 and M9 carry only power.
The static drop was analysed with each rail fed over the footprint of 16 um bump pads on a 50 um pitch placed on the M9 straps, three straps of 2.8 um under each pad (run flow-6).
That gives 28 VDD pads with 420 feed points and 18 VSS pads with 270 (runs signoff-11 and change-2).
The top must feed the macro at least that densely, and its own drop adds to the block's, so the 3% limit is shared between the levels.

.. list-table:: Static drop of each rail on release 2.3's layout, runs signoff-11 and change-2
   :header-rows: 1

   * - Rail
     - Sign-off, TT at 0.7 V, workload power (signoff-11)
     - Project check, SS at 0.63 V (change-2)
     - Left to the top
   * - VDD
     - 0.55% (3.88 mV)
     - 1.47% (9.3 mV)
     - 1.53%
   * - VSS
     - 0.71% (4.94 mV)
     - 2.46% (15.5 mV)
     - 0.54%

The sign-off reads the drop at the typical corner with the power of the workload, 95.31 mW.
The project's check (``make ir-drop``, see :doc:`checks`) spreads 112 mW of logic over the cells by their vectorless power at 1.4 GHz and 50 mW of SRAM budgets over the macros, at the slow corner's supply, and reads more.
The share left to the top is the 3% less the larger of the two.
Release 2.1's layout, the base layers of the change, gives the same project check figures (run release-2.1) and 0.55% and 0.70% in its sign-off at 95.30 mW (run signoff-8), so the shares hold for it too.
The worst VSS point of the project's check lies at the south edge, at (273.1, 7.6) um, below the lowest row of VSS pads, which stand 42 um above that edge; this makes the VSS share the smaller one.

Keep-out
--------

A 40 x 30 um area centered on the south edge holds no cells and no routing on M1 to M3, for the chip's process and voltage monitor.
The top may route over it on M4 and above.

The LEF abstract leaves the keep-out open on every layer up to M3, and gives the block's footprint on the OVERLAP layer as the outline less the keep-out.
The top can then place the monitor inside the macro's rectangle and reach it on M1 to M3 from the south edge.
M4 to M9 stay blocked over the whole outline.
The ASAP7 technology LEF defines OVERLAP only in a comment, so the top must read a copy of it with that layer restored as its first LEF.
Otherwise the reader drops the footprint with a warning and the macro covers its whole rectangle.
In release 2.0 the keep-out spans x = 145.267 to 185.267 um, and the footprint is three OVERLAP rectangles of 59,843.0 um² in all (run handoff-4).
``make check-abstract`` holds the abstract to the keep-out and pins of the routed layout.

Placement script
----------------

The placement script is a pair of scripts that the top runs in this order before its own global placement, as the block's flow does.
``columns.tcl`` places the residual, vector and accumulator registers of both lanes in bit-ordered columns, and ``spares.tcl`` then places the 73 islands of spare cells with their tie cells around them.
Each runs on its own in the layout tool or in OpenROAD and reads only the ASAP7 LEFs of the platform that ``PLATFORM_DIR`` names.
``columns.tcl`` reads ``iolite_svd_pdn.def``, which holds the netlist, the floorplan and the power grid, and ``spares.tcl`` reads the DEF that ``columns.tcl`` writes.
With ``iolite_svd_pdn.def`` and both scripts in the working folder::

    PLATFORM_DIR=/path/to/asap7 openroad -exit -no_splash columns.tcl
    PLATFORM_DIR=/path/to/asap7 openroad -exit -no_splash spares.tcl

``columns.tcl`` writes the plan, ``iolite_svd_columns.tsv``, with the instance, lane, bus, bit, column, position and orientation of each register, and ``iolite_svd_columns.def``, in which the 4,798 column registers are fixed (2,399 in release 1).
``spares.tcl`` writes ``iolite_svd_spares.def``, in which the 1,460 spares and 219 tie cells are fixed as well, and the table ``iolite_svd_spares.tsv`` with the instance, island, cell, position and orientation of each and the point of its island.
Every spare input is tied low through a tie cell of its island, every spare output is left open, and the supply pins are connected to ``VDD`` and ``VSS``.

The top must keep the spares and ties where the script places them and leave them untouched.
Its repair and timing steps must not remove, resize, move or buffer them, nor change their tie nets, because a later metal-only change connects them where they stand.
The script marks the cells and the tie nets so that repair leaves them alone, but a DEF does not carry that mark, so a top that reads ``iolite_svd_spares.def`` into a new session must mark them again.

The environment variables ``PDN_DEF``, ``COLUMN_PLAN`` and ``COLUMNS_DEF`` replace the three file names of ``columns.tcl``, and ``COLUMNS_DEF``, ``SPARE_TABLE`` and ``SPARES_DEF`` those of ``spares.tcl``.
Both scripts are generated from the flow's column and spare stages and their settings by ``make columns-handoff``.
``make check-columns-handoff`` runs them in an empty folder and compares the plan with the flow's, register for register (run handoff-4).
It then compares the spare table with the flow's row for row, and the places and orientations in ``iolite_svd_spares.def`` with the table.

Clocks and resets
-----------------

``clk`` and ``reg_clk`` are asynchronous.
Both reset inputs are asynchronous and are synchronized inside the block, so the top needs no reset synchronizer for them.
At power-up the top must hold ``reg_rst_n`` low for its minimum time before ``rst_n`` first rises; the order, the minimum low times and the clock limits are given under Clocks and resets in :doc:`interface`.
In scan shift both clock ports carry the 100 MHz scan clock and ``scan_en`` is 1.
The hand-off constraints count every port delay from the clock edge at the block's clock port, the block's own insertion included, so the top measures each port path against the edge at that port.
The models give the insertion of each tree as the clock tree paths of its clock pin.

.. list-table:: Clock insertion from the clock port to the registers (ps), run signoff-7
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
     - 18,866
     - 301.6
     - 285.4
     - 314.8
     - 29.4
   * - ``clk``
     - FF
     - 18,866
     - 188.9
     - 180.9
     - 199.9
     - 19.0
   * - ``reg_clk``
     - SS
     - 138
     - 74.4
     - 73.7
     - 75.1
     - 1.4
   * - ``reg_clk``
     - FF
     - 138
     - 43.5
     - 42.7
     - 44.2
     - 1.6

Each register's latency is taken midway between its early and late arrival, as ``make clock-report`` gives it.
The ``clk`` tree of release 1.1 reached 13,468 registers with a mean of 287.7 ps and a skew of 20.0 ps at SS (run release-1.1), so the second lane added 13.9 ps of mean insertion and 9.4 ps of skew.
The thirteen SRAM clock pins, each behind its own clock gate, lie from 14.1 to 2.1 ps before the register mean at SS, and from 10.0 ps before to 2.5 ps after it at FF.
The top must balance its own clock at the block's ``clk`` port against these insertions.

Scan
----

All 19,004 flip-flops of release 2.1 are scan flip-flops in 16 chains, each from ``scan_in[i]`` to ``scan_out[i]``, and release 2.2 adds three (Scan chains of release 2.2), which release 2.3 keeps without adding any.
In shift mode ``scan_en`` is 1 and both ``clk`` and ``reg_clk`` carry the 100 MHz shift clock, and every clock gate is open.
Chains 0 to 14 hold the ``clk`` registers and chain 15 the ``reg_clk`` registers.
The scan flip-flops of the kit have an inverting output, so a chain with an odd number of inversions delivers its data inverted.

.. list-table:: Scan chains, run signoff-7
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops in each
     - Output
   * - 0, 3, 7 and 11
     - ``clk``
     - 1,257
     - inverted
   * - 1, 2, 4 to 6, 8 to 10, 12 to 14
     - ``clk``
     - 1,258
     - as shifted in
   * - 15
     - ``reg_clk``
     - 138
     - as shifted in

A full load takes 1,258 shift cycles, against 898 in release 1.
The project's scan check (``make scan``) shifts 5,322 cycles through every chain of the final netlist and finds each length from the delay between ``scan_in`` and ``scan_out``.
The chains are not checked for capture or fault coverage.

Power
-----

The sign-off computes power at the typical corner from the activity of the testbench's sustained workload (mode ``func``) on the final netlist with its parasitics.
The workload is four symbols of 256 groups.
At two lanes it ends after 86,240 ``clk`` cycles (61.6 us), against 94,405 cycles (67.4 us) at one lane, because the last symbol's update finishes sooner.

.. list-table:: Power by component (mW), runs release-1.0, release-1.1 and signoff-7
   :header-rows: 1

   * - Component
     - Release 1.0
     - Release 1.1
     - Release 2.0
   * - internal
     - 77.30
     - 24.88
     - 26.34
   * - switching
     - 18.22
     - 16.31
     - 16.63
   * - leakage
     - 2.04
     - 2.03
     - 2.27
   * - SRAM budget of the specification, added by the limits
     - 50.00
     - 50.00
     - 50.00
   * - total
     - 147.56
     - 93.23
     - 95.24
   * - clock tree
     - 7.16
     - 5.44
     - 5.79
   * - registers
     - 20.18
     - 14.85
     - 16.11
   * - combinational logic
     - 19.43
     - 19.69
     - 19.96
   * - SRAMs
     - 100.79
     - 53.24
     - 53.38

The SRAM figure holds each SRAM's Liberty power and the specification's IR budget of 4 mW for each 256x128 and 2 mW for the 256x64, which the limits add on top (50.0 mW).
In release 1.0 each SRAM's clock pin saw every edge, and 3.77 mW of each SRAM's 3.90 mW was the energy of that pin, 50.79 mW in all.
From release 1.1 on each SRAM's clock is gated by its registered chip enable.
In release 2.0 the pin sees an edge in 1.25% (RX and TR), 3.92% (U and V) and 7.48% (S) of the cycles, and the thirteen SRAMs draw 3.38 mW by their Liberty views (run signoff-7).
The SRAM views are typical only, so the SRAM figures are estimates.

The second lane adds about 47,000 synthesized cells, but the workload is the same, and the power without the SRAM budget rose only from 43.23 to 45.24 mW over a run 8.6% shorter.
Each lane's clock gate serves 5,398 flip-flops and is open in 38.48% of the cycles in both lanes, against 69.73% for the one lane of release 1.1, so the two lanes together load their registers about as often as the one lane did.
The registers of lane 0 draw 5.07 mW and those of lane 1 5.12 mW (run signoff-7).
The other gates are open in about the same number of cycles as in release 1.1, which is a larger share of the shorter run.
The symbol control's gate is the exception: it is open while that control is idle, 55.73% of the cycles against 24.99%, since the update takes 8,296 cycles instead of 16,456.
Of the 19,004 flip-flops, 16,240 (85.5%) are behind a clock gate, against 79.7% in release 1.1, and the flip-flops see 38.1% of the free clock's edges, against 49.7%.
``make power-report`` splits a whole run's power by unit and gives each SRAM's and clock gate's enable duty.

What the sign-off leaves out
----------------------------

The sign-off prints a note wherever a check left something out or estimated it.
The table gives each note of the whole runs and what the project runs in its place, if anything.

.. list-table:: Notes of the sign-off, runs release-1.0, release-1.1 and signoff-7
   :header-rows: 1

   * - Check
     - Left out or estimated
     - In its place
   * - slack, power, ir
     - SRAM timing rests on typical-only views, and SRAM power on their Liberty power and the specification's budget, so these figures are estimates
     - none. The SRAM paths keep their slack from the typical view (run slack-2)
   * - drc
     - the deck runs on a draw of windows, 102 of the die's 510 in release 1 and 130 of 646 in release 2.0 (run signoff-7), the SRAMs are black boxes, and 15 rules that stock blocks break too are not judged
     - on release 1 the sign-off's own draw and four more (seeds 2 to 5) covered 241 of the 510 windows with no violation (run drc-1). On release 2.0 only the sign-off's own draw ran in run signoff-7, with no violation, and 516 windows were not checked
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
     - not a full proof: 971 of 42,878 compare points in release 1.0, 970 of 42,891 in release 1.1 and 1,940 of 59,085 in release 2.0 (``u_update.gen_lane[0].u_lane.u_array.dot_im_3`` and others) rest on 20,000 random cycles
     - ``make equiv-last`` proves the final netlist equal to the RTL with ``scan_en`` at 0, EQUIVALENT in runs release-1.0 and release-1.1, a complete proof. It was not run on the release 2.0 layout in run signoff-7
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
     - 4 survivors of 50 drawn mutants in each release 1 run, and 3 in release 2.0 (28 of 30 and 19 of 20 caught, run signoff-7), two of them in lane 1 and one the write rotation's beat gate enable held at 1
     - listed in :doc:`verification`
