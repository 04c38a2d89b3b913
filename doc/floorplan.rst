Floorplan
=========

The block is a rectangle of about 1.8:1 with the thirteen SRAMs and the logic arranged along the data flow.
Twelve 256x128 SRAMs stand upright in one row along the north edge, in mirrored pairs that face shared channels.
The logic band below the row holds ingress at the west end, the update lanes from west to east, and egress with the 256x64 SRAM at the east end.
This design has two lanes (``LANES`` = 2), lane 0 at the west and lane 1 at the east, which share the band between ingress and egress equally.
Ingress pins are on the west edge, egress pins on the east, register-port pins on the north, and clock, reset and test pins on the south.
A keep-out for the chip's process and voltage monitor sits in the middle of the south edge, under the seam of the two lanes, where it covers about 10 um of lane 0 and 30 um of lane 1.

The floorplan is built by ``flow/floorplan.tcl`` and ``flow/pdn.tcl``, the register columns by ``flow/columns.tcl``, and every size below is set in ``flow/settings.tcl`` under the stage that uses it.
The scripts find the macros, registers and ports by their instance and port names, so the numbers in this page follow from the netlist and the settings and are never typed into the scripts.
Positions are measured from the south-west corner of the die, except where a table gives them from the core's west edge.

Outline
-------

The core holds the standard cells and the macros at a utilization of 62%, with an aspect ratio of 1.8.
Utilization is the area of all cells, taps and macros over the core area, fill and decap cells not counted.
Until RTL freeze the outline follows the synthesized netlist.
Its cell area is raised by 12% for repair buffers and the clock tree, the growth of every flip-flop into its scan twin is added exactly, and the macros are added.
At RTL freeze the core width and height are written into the settings, and the outline no longer moves.
The die is the core with a margin of 1.08 um (four rows) on every side.

The outline below was derived from the two-lane netlist of run flow-5, whose synthesis gave 115,071 cells with the thirteen SRAMs, and was frozen with the two-lane RTL.
Its core of 328.374 x 182.520 um stands in ``flow/settings.tcl``, and later netlists no longer move it.
Releases 1.0 and 1.1 had one lane and a core of 294.948 x 163.890 um, which the same rule gave for the netlist of run flow-2 and which two lanes would have filled to 77%.

.. list-table:: Outline of run flow-5
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells as synthesized
     - 16,239 um²
   * - Allowance for repair and the clock tree, 12%
     - 1,949 um²
   * - Growth of the 19,004 flip-flops into scan twins
     - 1,385 um²
   * - Twelve 256x128 SRAMs, 16.72 x 84 um
     - 16,854 um²
   * - One 256x64 SRAM, 16.72 x 42 um
     - 702 um²
   * - Core at 62%
     - 59,886 um²
   * - Core, 1.8:1, on the site and row grid
     - 328.37 x 182.52 um (59,935 um²)
   * - Die
     - 330.53 x 184.68 um (61,043 um²)

The placement of run flow-6 gives a design area of 35,752 um², 60% of the core, before the clock tree is built.

The core width never falls below the SRAM row with its narrowest channels, 12 x 16.72 + 6 x 10 = 260.64 um.
A netlist too small for that width gets a core of the row's width and a correspondingly lower height.

SRAM row
--------

The row stands flush with the west edge of the core, its top within one macro step of the north edge.
Its bottom edge lies on a multiple of 2.16 um, which is both a row boundary (0.27 um) and an M4 track (0.048 um), so that every macro pin lies on a track.

.. list-table::
   :header-rows: 1

   * - Pair, west to east
     - West macro
     - East macro
     - Channel holds
   * - RX
     - RX0, mirrored (MY)
     - RX1 (R0)
     - read and write registers of RX0 and RX1
   * - TR
     - TR0, mirrored
     - TR1
     - those of TR0 and TR1
   * - 0
     - U0, mirrored
     - V0
     - those of U0 and V0
   * - 1
     - U1, mirrored
     - V1
     - those of U1 and V1
   * - 2
     - U2, mirrored
     - V2
     - those of U2 and V2
   * - 3
     - U3, mirrored
     - V3
     - those of U3 and V3

The macros' pins are all on their left edge in M4.
Mirroring the west macro of each pair turns its pins east, so both macros of a pair face one channel, and the backs of neighbouring pairs abut.
The channel width is the core width left by the twelve macros, divided by six, held between 10 and 22 um and put on the site grid.
The upper limit was 14 um at one lane and was raised so that the row spans the two-lane core.
In run flow-6 the core leaves 21.29 um for each channel, which the site grid brings to 21.276 um.
The row is 200.64 + 127.66 = 328.30 um long, its bottom edge is at y = 99.36 um, and V3 ends 0.08 um short of the core's east edge.
The channels must also leave room for the hold buffers of the macro inputs.

Every row in a channel must carry a tap, because no cell may lie more than 30 um from a tap along either of its wells.
The floorplan script checks each channel row after the tap step and inserts a tap at its west end where none is found, and the floorplan check counts the taps row by row.
In channels as wide as those of run flow-6 the tap step reaches every row, and the script added no tap.

Logic band
----------

The band runs under the SRAM row across the whole core, from the south edge of the core to the bottom of the row, and its placement rows stop 1.08 um short of the macros.
In run flow-6 it is 328.37 um wide and 98.28 um high.
It is divided into slices from west to east.

.. list-table::
   :header-rows: 1

   * - Slice
     - Width
     - Run flow-6, x from the core's west edge
   * - Ingress, with the observation buffers' write port
     - 16 um
     - 0 to 16.00 um
   * - Lane 0
     - (core width - 52 um) / ``LANES``
     - 16.00 to 154.19 um
   * - Lane 1
     - (core width - 52 um) / ``LANES``
     - 154.19 to 292.37 um
   * - Egress, with S
     - 36 um
     - 292.37 to 328.37 um

The column script counts the lanes from the register names in the netlist, so the slices follow ``LANES`` without a change to the scripts or the settings.

S stands in the egress slice against the east edge of the core, unmirrored so that its pins face west towards egress and the lanes.
Its top lies 2.16 um or more below the SRAM row, on the same 2.16 um grid as the row.
In run flow-6 it spans x = 312.71 to 329.43 um and y = 54.00 to 96.00 um, 3.36 um below the row.
The read and write rotation registers run along the top of the band, under the U and V pairs, in the placer's hands.

Register columns
~~~~~~~~~~~~~~~~

Each lane's residual, vector and accumulator registers are placed in bit-ordered columns before global placement and fixed there, so that no later stage moves them.
They are found by name.
Inside a lane instance, a register whose name starts with ``residual_``, ``vector_`` or ``accumulator_`` is a bit of the packed vector so named, and its index is its bit.
The lanes are ordered by their instance names, lane 0 first.

Within a lane, every bus has the same bit pitch, so that bit N of each bus sits in the same row.
The bit pitch is the largest whole number of rows that fits the widest bus into the lane's column height.
A bus wider than the column height is split over several columns, each the same number of bits high.
The buses are taken in order of their names and their columns are spread evenly across the slice, bit 0 at the south.
A column that would cover a tap is moved east, one site at a time, until it is clear.

Columns end 8.1 um below the top of the band, which is left to the rotation registers.
They start on the first row of the core, except in a slice that the keep-out reaches, where they start on the first row at least 2.7 um above it.
The keep-out reaches both slices, so every column of both lanes starts above it.
Each lane's columns stay evenly spread across its slice, and eight of them stand over the keep-out, the last two of lane 0 and the first six of lane 1.

In run flow-6 the columns have 216 rows, from y = 32.94 um to 91.26 um.
The widest buses are 144 bits, so every bus fits one column at a pitch of one row, 38.88 um high, and the top 72 rows of each column are left to the placer.
A band up to 72 rows lower would still hold every bus in one column.
The script places 4,798 registers, 2,399 in each lane, in 52 buses of one column each.

.. list-table::
   :header-rows: 1

   * - Lane
     - Columns
     - Pitch
     - x of the columns, run flow-6
   * - 0
     - 26
     - 5.31 um
     - 19.06 to 151.90 um
   * - 1
     - 26
     - 5.31 um
     - 157.25 to 290.09 um

The column plan, one line per register with its lane, bus, bit, column and site, is written next to the placed database.

Keep-out
--------

The keep-out is 40 x 30 um, centered on the south edge of the die (x = 145.27 to 185.27 um in run flow-6).
It is a hard placement blockage and a routing blockage on M1, M2 and M3.
Rows that cross it are split at its edges, so that no cell can be placed in it and the M1 and M2 rails stop at its edges.
The rails on each side end in tap cells.
Straps on M5 and above pass over it.
The seam of the lanes lies at x = 155.27 um, 10 um west of the die's center, because the egress slice is 20 um wider than the ingress slice.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Count
     - Edge
     - Layer
   * - ``in_*``
     - 203
     - west
     - M4
   * - ``out_*``
     - 284
     - east
     - M4
   * - ``reg_*``
     - 85
     - north
     - M5
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 35
     - south
     - M5

Every pin moved with the two-lane outline.
The pins are frozen where the first layout in that outline (run flow-5) placed them, from that layout's abstract, so that later netlists keep the abstract.
The rules below placed them, and they apply again only if the frozen positions are cleared.

Where a macro stands within 10 um of the west or east edge, that stretch of the edge takes no pins, because the macro blocks M4 there.
This closes the west edge beside RX0 and the east edge beside S and beside V3.
In run flow-5 the west edge is closed above y = 98.28 um, and the 203 ingress pins lie two M4 tracks apart, the least pitch, between y = 78.83 and 98.22 um.
The east edge is closed from y = 52.92 to 97.08 um beside S and above y = 98.28 um beside V3.
Of the egress pins, 272 lie below S, between y = 26.89 and 52.91 um, and 12 lie between S and V3.
North pins reach the band on M5 to M7, which the SRAMs leave free, and in run flow-5 they stand over the channel of pair 0, between x = 128.08 and 144.68 um.
Within its edge a pin is placed for the shortest wires to its logic, and pins are at least two tracks apart.

The south pins are placed in order.
``clk`` stands 3 um west of the keep-out, and ``scan_en`` and ``rst_n`` 3 and 4 um east of it.
The scan chains share two stretches of the edge, from 2 um inside the core's west end to 6 um short of the keep-out, and from 7 um east of the keep-out to 9 um short of the core's east end.
Both stretches together are cut into fifteen equal parts, numbered from 0 at the west, and the pins of scan chains 0 to 14 stand under the middle of the part of the same number, ``scan_in`` 0.5 um west of it and ``scan_out`` 0.5 um east.
The pins of chain 15 stand 6 um from the core's east end.
In run flow-5 the parts are 17.62 um long, chains 0 to 7 lie west of the keep-out between x = 11.4 and 135.8 um, and chains 8 to 14 lie east of it between x = 205.4 and 312.2 um.

Power grid
----------

Both rails, VDD and VSS, share one grid, built from the M1 and M2 rails up to M9.
The block's supply pins are its M9 straps, and M8 and M9 carry nothing but supply.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch of a VDD and VSS pair
     - Where
   * - M1, M2
     - 0.018 um
     - every row
     - rails along the rows
   * - M5
     - 0.12 um
     - 2.7 um
     - over the band and the channels
   * - M5
     - 0.12 um
     - 1.44 um
     - over each SRAM, onto its M4 supply pins
   * - M6
     - 0.288 um
     - 5.4 um
     - whole core
   * - M7
     - 0.544 um
     - 12.5 um
     - whole core
   * - M8
     - 2.0 um
     - 6.25 um
     - whole core
   * - M9
     - three of 2.8 um, 6 um apart
     - 50 um
     - under each bump column

The M5 pitch over the band leaves a strap of each rail in every channel row, so the channel rails are fed.
In release 1 the first grid had M5 at 5.4 um, M6 at 10.8 um and M8 of 1.6 um at 25 um.
It dropped 6.8% on VDD and 5.4% on VSS at 70 mW of logic (run flow-2), most under dense registers and clock buffers, so the M5 and M6 straps were made twice as dense and M8 four times as dense.
The M5 and M6 straps take 9% and 11% of their layers' tracks, where the global route of run flow-6 uses 13% of M5 and 28% of M6.
M8 carries no signals, so it is made as dense as its vias allow.
The vias from M6 to M7 have their cuts 0.078 um apart, those from M7 to M8 0.08 um and those from M8 to M9 0.114 um, because the default via arrays break the cut spacing rules of V6 and V8.

The block is fed from bump pads of 16 um on a 50 um pitch for each rail, placed on the M9 straps.
The pads form a checkerboard.
Columns 25 um apart alternate between VDD and VSS and are centered on the die, and in each column a pad sits every 50 um, the VSS pads 25 um higher than the VDD pads.
Each M9 column holds three straps of its rail within the pad, so the whole pad feeds them.
For the drop analysis each pad is a set of feed points, five along each of its three straps, 3 um apart, so that the rail is fed over the pad's footprint rather than at one point.
The power grid stage writes these points, one line per point with its rail, layer and position.
In run flow-6 the die takes thirteen columns from x = 15.27 um and seven rows from y = 17.34 um, 28 VDD and 18 VSS pads.

The taller two-lane die puts the lowest VSS pads at y = 42.34 um, against 33 um in release 1, and the current of the south strip climbs about 40 um along the M9 straps to reach them.
For this the M9 straps were widened from three of 1.6 um, 5 um apart, to three of 2.8 um, 6 um apart, which fill the pad best.
Wider or more straps kept fewer in the trials of run flow-6, because the grid tool drops a strap that stands closer than about 3 um to its neighbour.
The project's drop check on the routed layout gives the following.

.. list-table::
   :header-rows: 1

   * - Run
     - M9 straps under each pad
     - Logic
     - VDD drop
     - VSS drop
   * - flow-5
     - three of 1.6 um
     - 70 mW
     - 1.22%
     - 1.86%
   * - flow-5
     - three of 1.6 um
     - 112 mW
     - 1.95%
     - 2.97%
   * - flow-6
     - three of 2.8 um
     - 112 mW
     - 1.85%
     - 2.40%

In run flow-6 the worst VSS point lies at the south edge at (297.7, 2.2) um, and the worst VDD point at (294.0, 2.4) um.

The budget is 4 mW for each 256x128 SRAM and 2 mW for the 256x64, 50 mW in all.
The drop check costs the logic at 112 mW, the 70 mW of the one-lane block scaled by cell area to two lanes, and shares it among the cells by their vectorless power.
With the SRAMs that is 162 mW, 2.7 W/mm² over the core.
The specification's limit on the static drop is 3% of the supply on each rail.

Tracks across the band
----------------------

The horizontal wires of the band run on M2, M4 and M6.
Words cross the rotations between the macros' registers and the lanes in four 32-bit beats.
The rotation buses and bank requests are 348 wires for one lane, and each further lane adds its own write bus of 33, so they are 381 wires at two lanes (Wires across the band in :doc:`schedule`).
Each lane's own enables, which that count leaves out, bring the most at any cut to 384 to 396 wires (T10 in :doc:`design_review`).
The rest of the wires that cross a cut are the lanes' own, between their register columns and their arithmetic units, which spread over each slice.

After placement, and again after global routing, the flow counts the route guides that cross vertical cuts of the band on M2, M4 and M6 against the tracks of those layers in the band.
The cuts stand at the west edge, the middle and the east edge of each lane's slice, so the middle one of the five is the seam.
The flow also counts the guides that cross the keep-out's north edge on M3, M5 and M7 within the keep-out's width.
Each cut is moved to the nearest gcell edge, and the track count is the same at every vertical cut.

.. list-table:: Tracks at a vertical cut, run flow-6 (band 98.28 um high)
   :header-rows: 1

   * - Layer
     - Track pitch
     - Tracks
     - Wires at x = 86.07 um after placement
     - Use
   * - M2
     - seven in each 0.27 um row
     - 2,548
     - 666
     - 26.1%
   * - M4
     - 0.048 um
     - 2,047
     - 979
     - 47.8%
   * - M6
     - 0.064 um
     - 1,536
     - 608
     - 39.6%
   * - All three
     -
     - 6,131
     - 2,253
     - 36.7%

.. list-table:: Wires across the cuts, run flow-6
   :header-rows: 1

   * - Cut
     - Position
     - Tracks
     - After placement
     - After global routing
   * - west edge of lane 0
     - x = 17.10 um
     - 6,131
     - 511 (8.3%)
     - 545 (8.9%)
   * - middle of lane 0
     - x = 86.07 um
     - 6,131
     - 2,253 (36.7%)
     - 2,183 (35.6%)
   * - seam
     - x = 155.04 um
     - 6,131
     - 686 (11.2%)
     - 710 (11.6%)
   * - middle of lane 1
     - x = 224.58 um
     - 6,131
     - 2,108 (34.4%)
     - 2,084 (34.0%)
   * - east edge of lane 1
     - x = 293.55 um
     - 6,131
     - 1,134 (18.5%)
     - 1,159 (18.9%)
   * - keep-out's north edge, M3, M5 and M7
     - y = 30.21 um
     - 2,570
     - 38 (1.5%)
     - 50 (1.9%)

The busiest cut is the middle of lane 0, and the rotation buses are at most 396 of its 2,253 wires after placement, 6.5% of its tracks.
The count includes tracks that can't be used.
The seam runs through the keep-out, whose M2 blockage takes about 750 of the 2,548 M2 tracks there.
The 37 M6 straps of the band cover about 170 M6 tracks, and one M2 track of every row lies on the supply rail.
Across the keep-out's north edge the two M3 guides lie in the gcell row that the edge cuts, and no M3 wire enters the keep-out.
The global route of run flow-6 ends with no gcell edge short of tracks, and 485 edges dip into the reserve of the layer adjustments.
Its tightest area lies at the pins of V1 just above the band, at (202.9, 100.3) um, where the demand is 120% of what detailed routing can carry, and detailed routing ends without a violation.

Spare cells
-----------

From release 2.1 the base layers carry spare cells, so that a functional fix found after the base layers are made needs new metal masks only.
The spares stand in islands, placed by ``flow/spares.tcl`` after the column registers are fixed and before global placement, from the table under ``spares`` in ``flow/settings.tcl``.

.. list-table:: Cells of one island
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - SDFHx1
     - 2
     - a register of the kind that the design's registers are after the scan swap, with an inverting output only
   * - NAND2x1, NOR2x1
     - 4 each
     - enables, compares and set or clear terms
   * - INVx1
     - 3
     - polarity, and the true output of a spare register
   * - AOI22x1, OAI22x1
     - 2 each
     - two-way selects and sum-of-products terms, since the kit has no multiplexer
   * - XOR2x1
     - 2
     - a two-bit compare or a parity term
   * - BUFx2
     - 1
     - a new load on a long net
   * - TIELOx1
     - 3
     - ties, one for every 16 spare inputs

All spares are LVT, so the SLVT share can only fall.
Every spare input, the register's clock, data, scan input and scan enable among them, is tied low through a tie cell of its own island, and every spare output is left open.
A spare register therefore holds no clock until a metal change gives it one, and it stays off the scan chains until that change splices it into one.

The islands lie on a 25 um grid over the logic band, starting half a pitch in from the core's south-west corner, with three more in each SRAM channel at a sixth, a half and five sixths of the row's height.
A grid point in the keep-out or on S is dropped.
Six extra islands stand beside the units whose control a fix most often changes, at the median place of that unit's cells in release 2.0's layout: the register file, symbol control, the control of each lane, ingress and egress.
Each spare is placed on the free site nearest its island's point, at most 15 um away, with one free site on each side, and no spare overlaps a macro with its halo, the keep-out, a tap or a column register.
The spares are fixed and marked dont_touch, with their tie nets, so that repair, the clock tree, the timing ECO and fill leave them alone.

.. list-table:: Spares of run flow-8
   :header-rows: 1

   * - Islands
     - Spares
     - Ties
     - Area
   * - 49 on the band's grid, 18 in the channels, 6 extra, 73 in all
     - 1,460, of which 146 registers
     - 219
     - 196.9 um², 0.33% of the core

A NAND2 or NOR2 with its inputs joined serves as a fourth inverter of an island.

``make check-spares`` compares the spares of the routed DEF with the table that the stage writes (``3_1_spares.tsv``): every spare and tie is present, on its site and in its orientation, fixed, of its master, with every input on a tie net of its island and no output on any net.
``make spare-inventory`` lists each spare with its island, cell, place and the unit of the nearest logic cell, which ``runs/spares-2.1.tsv`` holds for release 2.1.

Scan chains
-----------

Every flip-flop is swapped for its scan twin right after the floorplan, with its scan enable on ``scan_en``.
The spare registers come later and stay off the chains, but for those that a metal change uses and splices in (three in release 2.2).
The twins have an inverting output only, so a chain inverts the data at every stage.
After the first global placement the flip-flops are stitched into 16 chains by location.
Chain 15 holds the flip-flops clocked by ``reg_clk``.
The others are sorted from west to east and cut into 15 strips of equal count, chains 0 to 14 in order, whose lengths differ by one at most.
In run flow-5 chains 0 to 14 hold 1,257 or 1,258 flip-flops and chain 15 holds 138.
Each chain runs north up the west half of its strip and back south down the east half, so that it starts and ends near its pins.
A chain never ends on the first stage of a synchronizer, whose capture is asynchronous, so the last flip-flop of the chain that is no such stage is moved to its end.
``scan_en`` gets its buffer tree in the design repair after placement.

Checks
------

``flow/check_floorplan.py`` reads a placed or routed DEF, the settings and the column plan, and fails on any of the following.

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - utilization
     - every component is placed, and utilization is within 4 points of 62%
   * - keep-out
     - placement and M1 to M3 blockages cover it, and no cell, supply shape or routed wire on M1 to M3 touches it
   * - pin sides
     - every signal pin lies on the edge that its name calls for, no west or east pin lies beside a macro, and no south pin lies in the keep-out's span
   * - macros
     - the row macros share one row at the north edge, in order, with each pair mirrored towards a channel of 10 to 22 um and the pairs abutting, S unmirrored at the east end of the band, and every macro fixed
   * - taps
     - every row in every channel holds a tap, and no part of any row lies more than 30 um from a tap along either of its wells
   * - routing layers
     - signal wires, vias and pins use M1 to M7 only, only supply nets use M8 and M9, and the supply pins are on M9
   * - column registers
     - every register of the plan is fixed on its planned site and orientation inside its lane's slice, bits follow in order north and then east, and no register that the names select is left out of the plan
   * - scan chains
     - 16 chains run from ``scan_in[N]`` to ``scan_out[N]`` through every scan flip-flop but the unused spares once, chains 0 to 14 differ by one at most, and none ends on a synchronizer's first stage
   * - output nets
     - on a routed DEF only, every output port is alone on its net with one driver
