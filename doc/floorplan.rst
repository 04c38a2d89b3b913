Floorplan
=========

The block is a rectangle of about 1.8:1 with the thirteen SRAMs and the logic arranged along the data flow.
Twelve 256x128 SRAMs stand upright in one row along the north edge, in mirrored pairs that face shared channels.
The logic band below the row holds ingress at the west end, the update lanes from west to east, and egress with the 256x64 SRAM at the east end.
This design has one lane (``LANES`` = 1), which takes the whole band between ingress and egress.
Ingress pins are on the west edge, egress pins on the east, register-port pins on the north, and clock, reset and test pins on the south.
A keep-out for the chip's process and voltage monitor sits in the middle of the south edge, under the middle of the lane.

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
The outline below was derived from the netlist of run flow-2, whose synthesis gave 72,033 cells with the thirteen SRAMs, and was frozen with the RTL: its core of 294.948 x 163.890 um stands in ``flow/settings.tcl``, and later netlists no longer move it.

.. list-table:: Outline of run flow-2
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells as synthesized
     - 10,188 um²
   * - Allowance for repair and the clock tree, 12%
     - 1,223 um²
   * - Growth of the 13,606 flip-flops into scan twins
     - 992 um²
   * - Twelve 256x128 SRAMs, 16.72 x 84 um
     - 16,854 um²
   * - One 256x64 SRAM, 16.72 x 42 um
     - 702 um²
   * - Core at 62%
     - 48,320 um²
   * - Core, 1.8:1, on the site and row grid
     - 294.95 x 163.89 um (48,339 um²)
   * - Die
     - 297.11 x 166.05 um

The placement of run flow-2 gives a design area of 29,291 um², 61% of the core, before the clock tree is built.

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
The channel width is the core width left by the twelve macros, divided by six, held between 10 and 14 um and put on the site grid.
In run flow-2 the core leaves 15.72 um for each channel, so the channels are held at 14 um.
The row is 200.64 + 84 = 284.64 um long, its bottom edge is at y = 79.92 um, and 10.31 um of core remain east of V3 for egress logic.
The channels must also leave room for the hold buffers of the macro inputs.

Every row in a channel must carry a tap, because no cell may lie more than 30 um from a tap along either of its wells.
The floorplan script checks each channel row after the tap step and inserts a tap at its west end where none is found, and the floorplan check counts the taps row by row.

Logic band
----------

The band runs under the SRAM row across the whole core, from the south edge of the core to the bottom of the row, and its placement rows stop 1.08 um short of the macros.
In run flow-2 it is 294.95 um wide and 78.84 um high.
It is divided into slices from west to east.

.. list-table::
   :header-rows: 1

   * - Slice
     - Width
     - Run flow-2, x from the core's west edge
   * - Ingress, with the observation buffers' write port
     - 16 um
     - 0 to 16.00 um
   * - One slice for each lane of the netlist, lane 0 at the west
     - the rest, (core width - 52 um) / ``LANES`` each
     - 16.00 to 258.95 um, one lane of 242.95 um
   * - Egress, with S
     - 36 um
     - 258.95 to 294.95 um

The column script counts the lanes from the register names in the netlist, so the slices follow ``LANES`` without a change to the scripts or the settings.

S stands in the egress slice against the east edge of the core, unmirrored so that its pins face west towards egress and the lanes.
Its top lies 2.16 um or more below the SRAM row, on the same 2.16 um grid as the row.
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
With one lane the slice spans the keep-out, so every column starts above it.

In run flow-2 the columns have 144 rows, from y = 32.94 um to 71.82 um.
The lane's widest buses are 144 bits, so every bus fits one column at a pitch of one row, 38.88 um high.
Its 26 buses give 26 columns, one every 9.34 um from x = 21.06 um to 254.66 um, and the script places 2,399 registers.
No row is spare, so a band one row lower would split every bus wider than 72 bits over two columns.

The column plan, one line per register with its lane, bus, bit, column and site, is written next to the placed database.

Keep-out
--------

The keep-out is 40 x 30 um, centered on the south edge of the die (x = 128.55 to 168.55 um in run flow-2).
It is a hard placement blockage and a routing blockage on M1, M2 and M3.
Rows that cross it are split at its edges, so that no cell can be placed in it and the M1 and M2 rails stop at its edges.
The rails on each side end in tap cells.
Straps on M5 and above pass over it.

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

Where a macro stands within 10 um of the west or east edge, that stretch of the edge takes no pins, because the macro blocks M4 there.
This closes the west edge beside RX0 and the east edge beside S, so ingress pins lie along the band and egress pins lie above and below S.
In run flow-2 the west edge is closed above y = 78.84 um, and the 203 ingress pins lie two M4 tracks apart, the least pitch, between y = 59.44 and 78.83 um.
The east edge is closed from y = 33.48 to 77.64 um beside S.
North pins above the SRAM row reach the band on M5 to M7, which the SRAMs leave free.
Within its edge a pin is placed for the shortest wires to its logic, and pins are at least two tracks apart.

The south pins are placed in order.
``clk`` stands 3 um west of the keep-out, and ``scan_en`` and ``rst_n`` 3 and 4 um east of it.
The core width is cut into fifteen equal parts, numbered from 0 at the west, and the pins of scan chains 0 to 14 stand under the middle of the part of the same number.
A pair that would fall within 3 um of the keep-out moves to 5 um outside it, on the side of the die's center where it lies.
The pins of chain 15 stand 6 um from the east end.
In run flow-2 chain 6 moves west of the keep-out, and chains 7 and 8 both move east of it, where their pins interleave one track apart.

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
     - three of 1.6 um, 5 um apart
     - 50 um
     - under each bump column

The M5 pitch over the band leaves a strap of each rail in every channel row, so the channel rails are fed.
The first grid had M5 at 5.4 um, M6 at 10.8 um and M8 of 1.6 um at 25 um.
On the routed layout of run flow-2 it dropped 3.46% on VDD and 3.06% on VSS in the sign-off analysis, and 6.8% and 5.4% in the project's own analysis at its 70 mW of logic.
The drop was highest under dense registers and clock buffers in the channels and at the south edge, and it fell most when the M5 and M6 straps were made denser, with the rails' path to an M5 strap halved.
The M5 and M6 straps now take 9% and 11% of their layers' tracks, where global routing used 13% of M5 and 27% of M6.
M8 carries no signals, so it is made as dense as its vias allow.
The vias from M6 to M7 have their cuts 0.078 um apart, those from M7 to M8 0.08 um and those from M8 to M9 0.114 um, because the default via arrays break the cut spacing rules of V6 and V8.

The block is fed from bump pads of 16 um on a 50 um pitch for each rail, placed on the M9 straps.
The pads form a checkerboard.
Columns 25 um apart alternate between VDD and VSS and are centered on the die, and in each column a pad sits every 50 um, the VSS pads 25 um higher than the VDD pads.
Each M9 column holds three straps of its rail within the pad, so the whole pad feeds them.
For the drop analysis each pad is a set of feed points, five along each of its three straps, 3 um apart, so that the rail is fed over the pad's footprint rather than at one point.
The power grid stage writes these points, one line per point with its rail, layer and position.
In run flow-2 the die takes twelve columns from x = 11.05 um and seven rows from y = 8.03 um, 24 VDD and 18 VSS pads.

The budget is 4 mW for each 256x128 SRAM and 2 mW for the 256x64, 50 mW in all, and about 50 to 70 mW of logic, 2.1 to 2.5 W/mm² over the core of run flow-2.
The specification's limit on the static drop is 3% of the supply on each rail.

Tracks across the band
----------------------

The horizontal wires of the band run on M2, M4 and M6.
Words cross the rotations between the macros' registers and the lane in four 32-bit beats, so the rotation buses are 348 wires at one lane, and each further lane adds 33 (Wires across the band in :doc:`schedule`).
The rest of the wires that cross a cut are the lane's own, between its register columns and its arithmetic units, which spread over the whole slice.

After placement the flow routes the design globally and counts, at the edges and the middle of each lane's slice, the wires that cross the cut on M2, M4 and M6 against the tracks of those layers in the band.
The track count is the same at every cut.

.. list-table:: Wires across the band, placement of run flow-2 (band 78.84 um high)
   :header-rows: 1

   * - Layer
     - Track pitch
     - Tracks
     - Wires at x = 138.51 um
     - Use
   * - M2
     - seven in each 0.27 um row
     - 2,044
     - 509
     - 24.9%
   * - M4
     - 0.048 um
     - 1,642
     - 883
     - 53.8%
   * - M6
     - 0.064 um
     - 1,232
     - 615
     - 49.9%
   * - All three
     -
     - 4,918
     - 2,007
     - 40.8%

The busiest cut is the middle of the lane's slice, at x = 138.51 um.
The cuts at its west and east edges, x = 17.10 and 259.92 um, carry 144 and 619 wires (2.9% and 12.6%).
The rotation buses are at most 348 of the 2,007 wires at the busiest cut, 7% of its tracks.
The count includes tracks that can't be used.
The middle cut runs through the keep-out, whose M2 blockage takes about 750 of the 2,044 M2 tracks there, so the cut uses 48% of the tracks left.
The M6 straps covered about 90 tracks in run flow-2 and about 180 at the pitch of run flow-3, and one M2 track of every row lies on the supply rail.
The global route of the same placement ends without overflow, and its tightest area lies over the keep-out at (159.6, 21.7) um, at 119% of what detailed routing can fill.

Scan chains
-----------

Every flip-flop is swapped for its scan twin right after the floorplan, with its scan enable on ``scan_en``.
The twins have an inverting output only, so a chain inverts the data at every stage.
After the first global placement the flip-flops are stitched into 16 chains by location.
Chain 15 holds the flip-flops clocked by ``reg_clk``.
The others are sorted from west to east and cut into 15 strips of equal count, chains 0 to 14 in order, whose lengths differ by one at most.
In run flow-2 chains 0 to 14 hold 897 or 898 flip-flops and chain 15 holds 138.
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
     - the row macros share one row at the north edge, in order, with each pair mirrored towards a channel of 10 to 14 um and the pairs abutting, S unmirrored at the east end of the band, and every macro fixed
   * - taps
     - every row in every channel holds a tap, and no part of any row lies more than 30 um from a tap along either of its wells
   * - routing layers
     - signal wires, vias and pins use M1 to M7 only, only supply nets use M8 and M9, and the supply pins are on M9
   * - column registers
     - every register of the plan is fixed on its planned site and orientation inside its lane's slice, bits follow in order north and then east, and no register that the names select is left out of the plan
   * - scan chains
     - 16 chains run from ``scan_in[N]`` to ``scan_out[N]`` through every scan flip-flop once, chains 0 to 14 differ by one at most, and none ends on a synchronizer's first stage
