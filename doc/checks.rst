Project checks
==============

Five targets of ``iolite_svd`` are outside what the sign-off command measures, or are needed before it can run: the share of SLVT cells, the static drop on the floorplan's power grid before the outline is frozen, a defined state of the control outputs after reset from an unknown start, the shift of every scan chain, and the skew and insertion delay over all registers of each clock.
The hand-off views are checked as the top will use them, and :doc:`integration` describes those checks.
Each is covered by a short check of the project's own.
A check prints one line that starts with ``PASS`` or ``FAIL`` and gives its figure, and it exits non-zero on a failure.
A check that cannot run (a missing or unreadable file, a line it cannot parse, a crash of a tool or a run without its closing line) fails in the same way.
Builds go to ``build/checks/``, and the team's tools are reached only through ``tools/tools.mk``.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Input
     - Limit
   * - SLVT share
     - ``python3 scripts/check_slvt.py FILE``
     - a netlist (``.v``) or DEF (``.def``), optionally gzipped
     - at most 32% of the cells
   * - static IR drop
     - ``make ir-drop``
     - a DEF with the power grid, by default the placed one
     - 3% of the supply on each rail
   * - reset from X
     - ``make -C tests/reset_x``
     - the RTL and a netlist
     - no unknown control output after either reset
   * - scan shift
     - ``make -C tests/scan``
     - the final netlist
     - every chain shifts, and every flip-flop is in a chain
   * - clock skew and insertion
     - ``make clock-report``
     - the ECO database and its parasitics
     - skew at most 40 ps and the latest register at most half the period, for each clock at each corner
   * - hand-off constraints
     - ``make handoff-check``
     - the hand-off netlist, parasitics and constraints, in a folder outside the repository
     - plain SDC, and every port's slack as the flow's (within 0.01 ps without reconvergence credit)
   * - timing models
     - ``make handoff-model``
     - the SS and FF models and the hand-off netlist
     - each interface within 5 ps of the netlist, the resets within their clock insertion
   * - LEF abstract
     - ``make check-abstract``
     - the abstract and the routed DEF
     - keep-out open up to M3, OVERLAP footprint of the outline less the keep-out, pins on their edges and layers, supplies on M9
   * - placement script
     - ``make check-columns-handoff``
     - the generated column and spare scripts and the DEF of the power grid stage, in an empty folder
     - the flow's column plan, register for register, and its spare table, cell for cell
   * - output nets
     - ``python3 flow/check_floorplan.py --def FILE``
     - a routed DEF
     - every output port alone on its net with one driver
   * - spare cells
     - ``make check-spares``
     - the routed DEF and the table of the spare stage
     - every spare and tie on its site, of its master, inputs on its island's ties and outputs open
   * - base layout
     - ``make base``
     - release 2.0's commit, in a work tree of its own
     - the rebuilt layout's sha256 is release 2.0's
   * - abstract pins
     - ``make check-lef-pins``
     - the hand-off LEF and release 2.0's committed LEF
     - the same size, and every pin with the same direction, use, layer and shapes, in the same order
   * - base layout of release 2.2
     - ``make base-2.1``
     - release 2.1's commit, in a work tree of its own
     - the rebuilt layout's sha256 is release 2.1's (c5904935...), seen to fail on a checksum changed in its last digit
   * - the change's base
     - part of ``make eco-change``
     - the checkout's routed DEF
     - the same sha256 as release 2.1's layout
   * - the change's nets
     - ``python3 scripts/check_change_nets.py CONFIG LIST``, part of ``make eco-change``
     - the change's configuration and its net list
     - the bound on rerouted nets equals the count of the list, seen to fail with a bound of 43 against 44 nets
   * - the change's spares
     - ``make eco-spares``
     - the changed DEF, the spare table and the change's used pins
     - every unused spare as in ``make check-spares``, and each used pin on the net that the change gives
   * - the change's reference
     - ``python3 scripts/eco_netlist.py``, in ``make eco-synth``
     - release 2.1's synthesized netlist and the patched RTL's
     - every register and output of the spliced netlist agrees with the patched RTL's netlist in 512 random vectors; with ``--check`` it was seen to fail on a copy whose ``stalled`` register takes its own output as its next state
   * - the change's proof guide
     - ``python3 scripts/eco_stages.py``, in ``make eco-stages``
     - release 2.1's synthesis stages, the patched RTL's, and the registers that the splice took
     - every register of the list is found in each patched stage, and each cone ends on registers, ports and macro pins that release 2.1's stage holds; it stops otherwise. Not a check of its own: the proof takes nothing in the stages as true
   * - the change's reference against the patched RTL
     - ``make eco-equiv-synth``
     - the spliced reference, the patched RTL and the spliced stages
     - EQUIVALENT, a complete proof (runs equiv-1 and equiv-2); seen to fail on a copy of the reference with one gate of the ``read_data[8]`` cone changed (NOT EQUIVALENT, run equiv-1) and on one with the D gate of a sigma accumulator's bit 8 changed (INCONCLUSIVE, run equiv-2)
   * - the changed layout's netlist against the patched RTL
     - ``make eco-equiv-rtl``
     - the changed netlist with its scan chains, the patched RTL and the spliced stages
     - a listed miss: INCONCLUSIVE, no relation between the registers found (runs equiv-1 and equiv-2). ``make eco-equiv`` and ``make eco-equiv-synth`` cover the same link in two proofs
   * - DRC windows of a change
     - ``make drc-windows-change``
     - the sign-off runs' DRC folders and the change's DEF and net list
     - every window that a net of the change crosses was drawn by some run whose report holds a drc check that passed; it fails while a window was not, and on a folder whose run did not finish or whose drc did not pass (both seen in run drc-6)

SLVT share
----------

``scripts/check_slvt.py`` counts the standard cells of a flat or hierarchical netlist, or of the COMPONENTS section of a DEF, by their threshold flavour (``_ASAP7_75t_SL``, ``_L`` and ``_R``).
Taps, fill and decap cells carry no logic and are left out, so they cannot dilute the share, and macros are listed apart.
The share is the SLVT count over all counted cells, and the specification limits it to 32%.
Any statement of the netlist that is not a declaration or a cell instance, and any DEF whose component count does not match its header, makes the check fail.

The share is by count, as the specification gives it, not by area or leakage.
It is only as current as its input, so it is run on the placed and on the final DEF, after the repairs that add cells.

Static IR drop
--------------

``scripts/bump_sources.py`` places the bump pads on the DEF's die and finds the M9 straps under them.
The pads follow the floorplan's plan: 16 um pads on a 50 um pitch for each rail, in columns 25 um apart that alternate between VDD and VSS, centered on the die, with the VSS pads 25 um above the VDD pads.
Under each pad every M9 strap of the pad's rail gets five feed points, 3 um apart, on the strap's center line.
Bump pitch and size are read from ``flow/settings.tcl``.
The script fails if a pad covers no strap of its own rail or any M9 shape of the other rail.
It writes the points to ``feed_points.tsv`` and, in the form that the sign-off configuration takes them, to ``power_sources.toml`` as ``[power] sources.VDD`` and ``sources.VSS``, so that the sign-off drop check feeds the grid at the same points.
Given ``--expect`` with the points written by the power grid stage, it fails unless both lists are the same.

``scripts/ir_drop.tcl`` runs in the layout tool with OpenROAD's ``analyze_power_grid`` on each rail.
It reads the design from ``IR_LAYOUT`` (a DEF, or a database written by the layout tool), the feed points from ``IR_POINTS``, and writes to ``IR_OUT``.
Before placement the floorplan's grid is checked with ``make ir-drop IR_LAYOUT=build/iolite_svd/2_floorplan.def``, the DEF that the power grid stage writes.
Each feed point is a source of 3 x 3 um, so the points of a pad together cover its footprint along the straps, and the sources are ideal.
The supply is 0.63 V, the SS corner at which the block is closed, because a lower supply draws more current for the same power.
Layer and via resistances come from the platform's ``setRC.tcl``.
The kit gives M8 and M9 none, so they take the sheet resistance of M7 (0.401 ohm a square), which has the same pitch.
The limit and the SRAM budgets are read from the sign-off limits, ``signoff/iolite_svd.limits.toml``.

.. list-table:: Power assumed
   :header-rows: 1

   * - Part
     - Power
     - Where it is drawn
   * - each 256x128 SRAM
     - 4 mW
     - at the macro's supply pins
   * - the 256x64 SRAM
     - 2 mW
     - at the macro's supply pins
   * - logic
     - 112 mW (``IR_LOGIC_MW``), the 70 mW that the one-lane releases used scaled by cell area to two lanes (70 x 19,813 / 12,402 um²), well above the workload's average, because both lanes draw at once during an update (T2 in :doc:`design_review`)
     - placed design: shared among the cells in proportion to their vectorless power at 1.4 GHz, or to a per-instance power report given as ``IR_POWER``. Floorplan: spread uniformly over the rows, through the tap cells, each weighted by the length of row around it

The figure is the largest drop at any instance supply pin, as a share of the supply, for each rail.
Each rail passes at 3% or less.
The script also writes each rail's pin voltages (``VDD.voltage.csv``, ``VSS.voltage.csv``) and a summary, ``ir_drop.txt``.

The check covers static drop only.
It does not cover dynamic drop, current density, the resistance of bumps and package, or the workload's own power, which the sign-off drop check measures on the routed block at the typical corner with the same feed points.
The drop of the level above adds to this one, and the 3% is shared between the levels (see :doc:`integration`).

Reset from an unknown state
---------------------------

The testbench ``tests/reset_x/tb_reset_x.sv`` starts the block with every register unknown, runs ``clk`` at 714 ps and ``reg_clk`` at 5 ns, and holds every data input unknown throughout.
``in_valid``, ``reg_req`` and ``scan_en`` are 0 and ``out_ready`` is 1.
It is run three times, once for each order of the resets:

.. list-table::
   :header-rows: 1

   * - Run
     - Order
   * - ``core``
     - ``rst_n`` alone, 400 ``clk`` cycles, then ``reg_rst_n`` alone
   * - ``port``
     - ``reg_rst_n`` alone, 50 ``reg_clk`` cycles, then ``rst_n`` alone
   * - ``both``
     - both resets together

Each reset is held low for 8 cycles of its own clock.
From the falling clock edge after edge 3 of a reset (see Clocks and resets in :doc:`interface`) the outputs of its domain are sampled at every falling edge to the end of the run: ``in_ready`` and ``out_valid`` for ``rst_n``, ``reg_ack`` for ``reg_rst_n``.
They must be known in every sample and low while the reset lasts.
After both resets and 400 more cycles, ID is read through the register port, which must be acknowledged within 40 ``reg_clk`` cycles and return 0x53564431, and the run ends 400 cycles later, so the bank initialization is covered.

The runs use the RTL of ``design.json`` with the project's SRAM models, and a netlist (``NETLIST``, by default the synthesized one) with the kit's cell models.
The kit ships cell models for RVT only, so the build renames a copy of them for the LVT and SLVT cells of the netlist.
Gate-level runs are zero-delay.

The check does not start from random or all-ones states, does not reset in mid-traffic, and does not look at the data outputs.
Resets in mid-traffic and the first access after each reset are covered by the testbench (see Runs in :doc:`verification`).

Scan shift
----------

The testbench ``tests/scan/tb_scan.sv`` runs a netlist whose scan chains are stitched in shift mode: both clock ports carry a 100 MHz clock, ``scan_en`` is 1 and both resets are high.
It drives an independent random bit stream into each of the 16 ``scan_in`` pins for twice the longest expected chain, and records ``scan_out``.
For each chain it finds the single delay at which a 64-bit window of ``scan_out`` repeats ``scan_in``, either as it is or inverted, since the SDFH scan flip-flops of ASAP7 have only an inverting output.
Every later bit of ``scan_out`` must then equal ``scan_in`` at that delay, and the delay gives the chain's length.
The lengths must add up to the number of scan flip-flops in the netlist less the spare registers, which are counted apart, and the netlist must hold no flip-flop without scan.
The run prints each chain's length and whether it inverts.

The default netlist is ``build/iolite_svd/eco.v``, the last of the layout, and ``NETLIST`` names another.
The check does not test capture, fault coverage or the timing of shift, which the sign-off timing check covers in mode ``shift``.
Chain order and balance are held by the floorplan check.

Spare cells
-----------

``flow/check_spares.py`` reads the table that the spare stage writes, the routed DEF and the cell LEF of the spares.
It fails if a spare or tie of the table is missing, moved, turned, resized or no longer fixed, if a cell with the spare prefix is not in the table, if any spare input is off a tie net, or if a tie net reaches a port, a cell outside the spares, a spare output or another island.
Spare outputs must stay on no net, so a routed layout passes only while every spare is unused.
After a metal-only change the change's own table replaces the stage's for the spares that it uses.

Base layout
-----------

``make base`` checks out release 2.0's commit, 7f98783, into a work tree of its own under ``build/base_2.0``, and builds it to the ECO stage with an environment that holds only the paths, at the eight threads that the release ran with.
It fails unless the routed DEF's sha256 is 3277ae0219a0857250bfbfd806f7219a141f441edf6c914ac38306a5933a05d2, the layout of runs signoff-7 and release-2.0, and then copies that DEF to ``build/base_2.0/eco.def``, the start of the sign-off's frozen check.
``make signoff`` builds it first.
The target needs the repository's history, so it does not run in a clone without it.

Clock skew and insertion
------------------------

``flow/clock_report.tcl`` reads the last layout with its extracted parasitics and both corners, and takes each register's clock latency midway between its early and late arrival, as the sign-off port budgets count it.
For each clock and corner it reports the mean, least and greatest latency over all registers and their spread, then the port registers of each edge against the mean and the latency of each SRAM clock pin.
Sign-off judges only the port registers, so this check judges all of them.
The skew limit of 40 ps is the tree's target of 30 ps with room for the repair buffers and for the SRAM clock pins, which join the tree after it is built.
The latest register may see at most half its clock's period, because the top must match that latency at the block's clock port.
``CLOCK_REPORT_DB`` and ``CLOCK_REPORT_SPEF`` name another database and its parasitics, and without parasitics the wires are estimated from the placement.

Continuous integration
----------------------

``make ci`` runs ``scripts/ci.sh``, which builds the block from its sources to the ECO database and checks each database as soon as it is written.
The table gives the sign-off's checks in each step and what they judge.

.. list-table::
   :header-rows: 1

   * - Step
     - Database
     - Sign-off checks
     - Judges
   * - ``sources``
     - the RTL and the testbench
     - lock, design, bench, coverage, mutants
     - the locked files, the testbench and its figures on the RTL, coverage and mutants
   * - ``early``
     - the placed DEF, with the scan chains stitched
     - sdc, constrained, exceptions, taps (``--early``)
     - constraints that match nothing, unconstrained endpoints, exceptions that match no path, in every mode and corner with ideal clocks
   * - ``layout-checks``
     - the routed DEF of the ECO stage
     - placement, macros, grid, corners, parasitics, slack
     - legal placement, macros, the supply connections, and setup and hold in every mode and corner with extracted parasitics
   * - ``routing-checks``
     - the routed DEF of the ECO stage
     - routing
     - unrouted nets and router violations, in a sign-off run of its own beside ``layout-checks``, so that its windows need not wait for the timing sessions' job slots

Later stages add buffers and inverters but no register or port, so the constraint audits of the placed design hold for the routed one, and the routed step leaves them out.
Three items of those audits are judged only by a whole run: the reference pins of the port budgets, what each port delay counts from, and the clock latencies.
``make signoff`` runs every check on the routed layout, and so judges them at every release.

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - SLVT share
     - the synthesized netlist with every fourth LVT cell renamed to SLVT
     - FAIL at 38.27%
   * - SLVT share
     - the same netlist cut off in the middle
     - FAIL, the file ends inside a module
   * - bump sources
     - the floorplan's DEF with the three M9 straps of one VDD column removed
     - FAIL, five VDD pads lie on no strap
   * - static IR drop
     - the floorplan's grid with 150 mW of logic
     - FAIL on VDD at 3.97%
   * - static IR drop
     - a DEF that does not exist
     - FAIL, cannot read it
   * - reset from X
     - a copy of the RTL in ``build/`` whose ingress busy flags are not reset
     - FAIL, ``in_ready`` unknown after the core reset
   * - reset from X
     - the synthesized netlist with the ``in_ready`` flip-flop fed from its own output
     - FAIL, ``in_ready`` unknown after the core reset
   * - clock skew and insertion
     - the placed database of run flow-3, before the clock tree, with wires estimated from the placement
     - FAIL, ``clk`` with 37.8 ns of skew at the slow corner and 15.0 ns at the fast one, since one unbuffered net drives 13,468 clock pins
   * - scan shift
     - a placed netlist with one scan input tied low
     - FAIL, chain 13 does not repeat its input
   * - scan shift
     - a placed netlist with one flip-flop bypassed in its chain
     - FAIL, the chains hold 29,250 of 29,251 flip-flops
   * - hand-off constraints
     - the flow's ``func.sdc``, which sources a file of the sign-off installation
     - FAIL, 32 faults (run handoff-1)
   * - hand-off constraints
     - port delays written as the mean clock arrival alone
     - FAIL on 2,338 values, inputs 20.45 ps above the flow (run handoff-1)
   * - timing models
     - the models of the layout of flow-3
     - FAIL, ``out_sigma[6]`` and ``out_u[10]`` 273.6 and 223.5 ps late at SS (run handoff-1)
   * - LEF abstract
     - the bloated abstract of flow-3
     - FAIL, M1, M2 and M3 each cover 1,200 um2 of the keep-out, and no OVERLAP (run handoff-2)
   * - placement script
     - the flow's plan with one register moved by one site
     - FAIL, 1 of 2,399 registers differs (run handoff-1)
   * - output nets
     - the routed DEF of flow-3
     - FAIL, 214 output ports share their net (run handoff-2)
   * - spare cells
     - the routed DEF of run flow-7 with spare ``spare_b00_0_02`` moved one site east
     - FAIL, 1 fault, the spare is not at its place
   * - spare cells
     - the same DEF with ``spare_b00_0_03`` turned from NAND2x1 into NAND2x2
     - FAIL, 1 fault, the master changed
   * - spare cells
     - the same DEF with ``spare_b00_0_05`` removed
     - FAIL, 1 fault, the spare is removed
   * - spare cells
     - the same DEF with the output of ``spare_b00_0_05`` on its island's tie net
     - FAIL, 1 fault, a spare output is connected
   * - placement script
     - the flow's spare table with ``spare_b06_1_19`` one site east
     - FAIL, 1 difference from the flow's 1,679 spares and ties
   * - base layout
     - ``make base`` with ``BASE_SHA256`` set to 64 zeros and a folder of its own
     - FAIL, the layout rebuilt from 7f98783 has sha256 3277ae02..., not the zeros
   * - abstract pins
     - release 2.0's LEF with the shape of ``in_valid`` one M4 track higher
     - FAIL, 1 difference, the shapes of ``in_valid``
   * - CI step count
     - a copy of ``scripts/ci.sh`` whose list of steps leaves out ``routing-checks``, run with a stand-in for make that passes every step
     - FAIL, 15 passed and 1 failed: the step ran but is not in the list of steps
   * - rotation paths
     - ``make rotation-paths`` with a parasitics folder that does not exist
     - FAIL, ``/nonexistent/SS.spef is missing`` (run slack-3)
