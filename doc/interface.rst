Iolite-SVD interface
====================

This page gives what is seen at the ports and registers of ``iolite_svd``, fully enough to verify the block from it.
Times are in cycles of ``clk`` unless a ``reg_clk`` cycle is named.

The page holds for releases 2.1 to 2.3.
Release 2.2 adds STATUS bit 8 (``stalled``), which records a beat held off at ingress.
In release 2.1 bit 8 is reserved, so it reads 0 and ignores writes.
Release 2.3 keeps it and gives a mode under the norm floor σ = 2^-4 in place of 0, so that the mode returns once the channel has it again (see Egress).
Ports and throughput are those of release 2.1 in every release, and nothing else that is seen at the ports and registers changes.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.4 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``in_valid``
     - in
     - 1
     - clk
     - ingress beat valid
   * - ``in_ready``
     - out
     - 1
     - clk
     - ingress beat accepted when high with ``in_valid``
   * - ``in_data``
     - in
     - 192
     - clk
     - y in bits 95:0, x in bits 191:96, packed as observation words
   * - ``in_group``
     - in
     - 8
     - clk
     - tone group index
   * - ``in_eos``
     - in
     - 1
     - clk
     - last beat of the symbol
   * - ``out_valid``
     - out
     - 1
     - clk
     - egress beat valid
   * - ``out_ready``
     - in
     - 1
     - clk
     - egress beat taken when high with ``out_valid``
   * - ``out_u``
     - out
     - 128
     - clk
     - u of the beat's group and mode, packed as a bank word
   * - ``out_v``
     - out
     - 128
     - clk
     - v of the beat's group and mode
   * - ``out_sigma``
     - out
     - 16
     - clk
     - σ of the beat's group and mode, UQ4.12
   * - ``out_group``
     - out
     - 8
     - clk
     - group index
   * - ``out_mode``
     - out
     - 2
     - clk
     - mode index
   * - ``reg_clk``
     - in
     - 1
     -
     - register-port clock, 200 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - access request, a level
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - reg_clk
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - acknowledge, a level
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, 0 in the RTL and driven by the chains after scan insertion

Every data input and output is registered next to its pin.
``in_ready``, ``out_valid`` and ``reg_ack`` come straight from flip-flops.
``scan_out`` is tied to 0 in the RTL, and the chains are stitched after placement.
In functional mode ``scan_en`` must be 0.
The top has one parameter, ``LANES`` (1 to 4, default 2), the number of update lanes.
It changes the update time and nothing else that is seen at the ports.

Clocks and resets
-----------------

``clk`` and ``reg_clk`` are asynchronous to each other, and both must run whenever either reset is asserted or released.
Either clock may run at any frequency up to its nominal one, in any ratio to the other.
``reg_clk`` may stop while no access is in progress, and ``clk`` while no beat is offered, no update, egress or initialization runs, no CONTROL write is pending and no access is in progress.
``rst_n`` and ``reg_rst_n`` are asynchronous active-low inputs.
Each is sampled by a two-flop synchronizer in its own domain, followed by one register stage that feeds the logic, and ``reg_rst_n`` has a second synchronizer into ``clk`` for the core half of the register-port handshake.
Inside the block every reset is synchronous.
Every clock gate is enabled while its domain is in reset, so one cycle of the synchronized reset sets every register.

Edges in this section are rising edges of the clock of the reset's own domain.
Edge 0 is the first edge that samples the reset input at its new level.

.. list-table::
   :header-rows: 1

   * - Event
     - ``rst_n`` (clk)
     - ``reg_rst_n`` (reg_clk)
   * - minimum low time at the pin
     - 4 cycles
     - 4 cycles, and at least 3 cycles of ``clk``, with ``clk`` running
   * - registers take their reset values
     - at edge 3 after the fall
     - at edge 3 after the fall
   * - transfers that still complete
     - edges 0 to 3, and the beats accepted at ingress are then lost
     - edges 0 to 3, and the access may be lost
   * - port held idle
     - ``in_ready`` and ``out_valid`` low from edge 3 after the fall
     - ``reg_ack`` low from edge 3 after the fall
   * - first edge that is not in reset
     - edge 3 after the rise
     - edge 3 after the rise
   * - STATUS.stalled (release 2.2)
     - 0 from edge 3 after the fall, and set only by a beat held off at edge 4 after the rise or later
     - kept

At power-up the registers hold unknown values until the first reset of their domain reaches them.
At power-up ``reg_rst_n`` must be low for its minimum time before ``rst_n`` first rises, because the core half of the register-port handshake is reset only by ``reg_rst_n``.
Up to edge 3 after that reset's first fall, ``in_ready``, ``out_valid`` and ``reg_ack`` are unknown and may show a transfer, which the neighbouring blocks must ignore.

A core reset (``rst_n`` alone) returns the whole ``clk`` domain to its reset state, except the core half of the register-port handshake.
Beats held in ingress, the observation buffers, the update, egress and its FIFO are lost, and ``out_valid`` falls even if its beat was not taken.
CONTROL, GROUPS, STEP, SYMBOLS and DROPPED take their reset values, and in release 2.2 STATUS.stalled is cleared.
Both observation buffers are free and buffer 0 is open for writing.
The banks are then initialized (see Symbol sequence), which needs no register write.
The register port keeps working and does not drop ``reg_ack``. Its behavior across a core reset is given under Register port.

A register-port reset (``reg_rst_n`` alone) resets the ``reg_clk`` side of the port and the core half of the handshake.
``reg_ack`` and ``reg_rdata`` go to 0, and an access in progress may be lost (see Colliding requests).
The registers and all traffic through ingress, update and egress are not affected, and STATUS.stalled keeps its value.

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

After ``rst_n`` rises, ``in_ready`` is low up to edge 3 and high from edge 3 on, because buffer 0 is open and free.
A beat may be offered with ``in_valid`` high in any cycle after ``rst_n`` rises, the first included, and it is accepted at edge 4, the first edge at which ``in_ready`` is high.
``out_valid`` stays low after a core reset until a symbol has been received and updated, and ``out_ready`` is ignored meanwhile.
A register access may be started in the first ``reg_clk`` cycle after ``rst_n`` rises. It is served once the core is out of reset and sees the reset values.

After ``reg_rst_n`` rises, ``reg_req`` may be high from the first ``reg_clk`` cycle on.
The request is sampled from edge 3 on and served as in normal operation, so ``reg_ack`` rises at edge 7 at the earliest.

Ingress
-------

Ingress takes one beat a cycle with a valid/ready handshake.
A beat is accepted at a rising edge of ``clk`` at which ``in_valid`` and ``in_ready`` are both high.
``in_valid`` need not be held, and ``in_data``, ``in_group`` and ``in_eos`` matter only at the edge of acceptance.
A sender that sees ``in_ready`` low keeps its beat and offers it again.
A beat is held off at a rising edge of ``clk`` at which ``in_valid`` is high and ``in_ready`` is low, and release 2.2 records this in STATUS.stalled (see STATUS).
Each beat carries y and x of one tone group, and the beat with ``in_eos`` high is the last of its symbol.
A symbol can have any number of beats from one upwards, in any group order.

Each accepted beat is written to the observation buffer that is open for writing, at the address ``in_group``, and sets that group's bit in the buffer's 256-bit written bitmap.
GROUPS is sampled when the first beat of a symbol is accepted, and the sampled value holds for that beat and every later beat of the symbol.
A beat whose ``in_group`` is not below the sampled GROUPS is dropped. It is not written, its written bit is unchanged, and DROPPED counts it.
``in_eos`` of a dropped beat still ends the symbol.
A second beat for one group in a symbol overwrites the first, both y and x.

When the end-of-symbol beat is accepted, the write tag moves to the other buffer, so the next beat belongs to the next symbol.
If the other buffer is free, ``in_ready`` stays high and beats can follow without a gap.
Otherwise ``in_ready`` is low in the cycle after that acceptance and stays low until the other buffer becomes free.
The closed buffer is full from that acceptance on. It is handed to the update three edges later, once the end-of-symbol beat's write and written bit are done.
A buffer becomes free when its update has written its last bank word, and its written bitmap is cleared at that point.
``in_ready`` is therefore low whenever both buffers are full, or one is full and the other is being updated.
It is also low during a core reset and up to edge 3 after it.

Symbol sequence
---------------

Full buffers are updated one at a time, in the order in which their end-of-symbol beats were accepted.
An update starts when all of these hold: the oldest full buffer is waiting, CONTROL.run is 1, the banks are initialized, and egress has issued its last bank read of the previous symbol.
The update takes the buffer's written bitmap and a working copy of STEP, which are used for the whole update.
It updates each written group and leaves every other group unchanged.
When its last bank write is done, the buffer becomes free and egress starts on that symbol with the GROUPS value sampled for it.
When a symbol's end-of-symbol beat is accepted at edge A on an idle block with run at 1, its buffer is free again, and ``in_ready`` is high if it was low for want of it, from edge A + U + 8, and ``out_valid`` is high for its first beat from edge A + U + 14, where U is the update time of :doc:`schedule`.

A symbol boundary is any cycle with no update running, no egress bank read left to issue and no initialization running.
A CONTROL write takes effect at the next symbol boundary, before an update can start there.
STATUS.pending is 1 from the write until then.
When the block is idle this happens within two cycles of the edge at which the core performs the write, and during traffic it waits for the running symbol's egress reads.

After a core reset, and at a boundary where a re-initialize request takes effect, the banks are initialized.
Every address of U_i and V_i (i = 0 to 3) gets the column e_i, with entry i at I = 32767 and Q = 0 and every other entry 0, and every address of S gets σ_0 to σ_3 = 1.0 (4096).
One address is written each cycle, and the initialization ends at most 260 cycles after it starts (edge 3 after ``rst_n`` rises, or the boundary at which a re-initialize takes effect).
STATUS.initialized is 0 from the start until then, and no update starts before it.

With two lanes an update takes 8,282 cycles from its start, and a symbol of 256 groups is out about 9,490 cycles after its end-of-symbol beat, against 19,040 cycles a symbol.
With one symbol every 19,040 cycles, egress stalls that add up to less than about 9,550 cycles in one symbol do not delay the next update, and longer stalls delay it.
Stalls of more than about 20,300 cycles in one symbol also hold ingress.
``in_ready`` then falls after the end-of-symbol beat of the second symbol after the stalled one, because the symbol in between has not finished its update and its buffer is not yet free.
The update time for each lane count and these margins are derived in :doc:`schedule`.

Egress
------

Egress sends one beat per mode and group of the updated symbol, GROUPS x 4 beats in all, where GROUPS is the value sampled for that symbol.
Beats come in group order from 0 to GROUPS-1, and within a group in mode order from 0 to 3.
Each beat carries ``out_u`` = u_i and ``out_v`` = v_i of group ``out_group`` and mode i = ``out_mode``, packed as bank words, and ``out_sigma`` = σ_i.
A mode whose n fell under the norm floor in the update carries its old u_i and ``out_sigma`` = 256 (2^-4), the σ of a mode exactly at the floor.
Releases 2.1 and 2.2 send 0 for such a mode, and it stays at 0 until the bank initialization unless one LMS step lifts it over the floor.
Groups that were not written in the symbol are sent too, with the values they kept.

A beat is taken at a rising edge of ``clk`` at which ``out_valid`` and ``out_ready`` are both high.
Once ``out_valid`` is high it stays high, with every ``out_*`` output stable, until the beat is taken.
A core reset is the only exception.
While ``out_valid`` is low the other ``out_*`` outputs have no defined value.
``out_ready`` may change in any cycle, and a stall of any length loses no beat.
Egress reads the banks only against free FIFO entries, so while ``out_ready`` is held high it sends at least 6 beats in every 7 cycles.
A long stall holds the egress reads, which delays the next update and, once both buffers are full, holds ``in_ready`` low.

SYMBOLS counts the symbols whose last beat (group GROUPS-1, mode 3) has been taken.

Register port
-------------

Access protocol
~~~~~~~~~~~~~~~

The register port uses a four-phase handshake of levels in ``reg_clk``:

1. With ``reg_ack`` low, the host sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. It holds all four stable until ``reg_ack`` rises.
2. The block performs the access and raises ``reg_ack``. After a read, ``reg_rdata`` holds the read value from the same edge on. After a write it holds 0.
3. The host lowers ``reg_req``. ``reg_we``, ``reg_addr`` and ``reg_wdata`` may change from then on.
4. The block lowers ``reg_ack``. A new request may start in the cycle after ``reg_ack`` is seen low.

``reg_rdata`` keeps its value until the next read or write is acknowledged.
With both clocks at their nominal frequencies and no reset in effect, ``reg_ack`` rises at the fourth ``reg_clk`` edge after the first edge that samples ``reg_req`` high, and falls at the fourth edge after the first edge that samples it low.
The core half takes at most five ``clk`` cycles of this, so a slower ``clk`` can add ``reg_clk`` cycles.
A register access has its effect in the ``clk`` domain before ``reg_ack`` rises, and is seen by every later access.

Each access is one 32-bit word at a byte address.
Addresses other than those in the register map read 0, ignore writes and are acknowledged as usual, which includes addresses that are not multiples of 4.

Crossing
~~~~~~~~

The ``reg_clk`` side registers the pins, holds the access in its own registers and passes the request to the core as a level through a two-flop synchronizer.
The core half samples the held address and data once the synchronized request is high, performs the access, loads its read-data register and raises its acknowledge level.
The acknowledge comes back through a two-flop synchronizer, and the read data is sampled in ``reg_clk`` when the synchronized acknowledge rises.
The core half (request synchronizer, acknowledge level and access stage) is reset by the register-port reset, not by the core reset.
Its read-data register has no reset and changes only when an access is performed.

Register map
------------

Registers are 32 bits wide at byte addresses.
Reserved bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - read
     - 0x53564431
     - block identifier, a constant
   * - 0x04
     - CONTROL
     - read, write
     - 0x00000002
     - bit 0 run, bit 1 re-initialize
   * - 0x08
     - GROUPS
     - read, write
     - 0x00000100
     - number of tone groups, 1 to 256
   * - 0x0C
     - STEP
     - read, write
     - 0x00000004
     - step exponent k, 1 to 6, so μ = 2^-k
   * - 0x10
     - STATUS
     - read, and in release 2.2 write one to clear bit 8
     - 0x00000010
     - state of the block, fields below
   * - 0x14
     - SYMBOLS
     - read
     - 0x00000000
     - symbols whose last beat was taken, modulo 2^32
   * - 0x18
     - DROPPED
     - read
     - 0x00000000
     - beats dropped for a group index not below GROUPS, modulo 2^32

CONTROL
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Write
     - Read
   * - 0
     - run
     - value requested for run, applied at the next symbol boundary
     - last value written
   * - 1
     - reinit
     - 1 requests a re-initialize at the next symbol boundary, 0 has no effect
     - 1 while a re-initialize is requested or running, and after a core reset until the initialization is done

While run is 0 no update starts, so ingress fills both buffers and then holds ``in_ready`` low.
Clearing run lets the running symbol finish its update and its egress reads.
A re-initialize does not touch the observation buffers, the counters or the other registers.

GROUPS and STEP
~~~~~~~~~~~~~~~

A write to GROUPS or STEP takes the whole 32-bit value.
A value outside the register's range (1 to 256 for GROUPS, 1 to 6 for STEP) is ignored and the register keeps its old value.
GROUPS is sampled by each symbol at its first accepted beat, and STEP by each update at its start.
A write therefore never changes a symbol that is already being received, updated or sent.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Access
     - Meaning
   * - 0
     - initialized
     - read
     - the banks hold a finished initialization
   * - 1
     - update
     - read
     - an update is running
   * - 2
     - egress
     - read
     - a symbol is in egress, from the end of its update until its last beat is taken
   * - 3
     - pending
     - read
     - a CONTROL write has not taken effect yet
   * - 5:4
     - buffer 0
     - read
     - 0 free, 1 open for writing, 2 full, 3 being updated
   * - 7:6
     - buffer 1
     - read
     - same encoding
   * - 8
     - stalled
     - read, write one to clear (release 2.2)
     - a beat has been held off at ingress since the flag was last cleared

A buffer is open when the write tag is on it and it is free. It is full from the acceptance of its end-of-symbol beat until its update starts.
The reset values of CONTROL and STATUS show the initialization after reset running, buffer 0 open and buffer 1 free.
They become 0x00000000 and 0x00000011 when the initialization is done.
In release 2.2 STATUS keeps its reset value of 0x00000010, because ``stalled`` resets to 0.

A beat held off at edge k sets ``stalled`` at edge k+1.
A beat held off before edge 4 after ``rst_n`` rises never sets it, because edge 4 is the first edge at which a beat can be accepted and such a beat waits for the start-up.
While run is 0 and both buffers are full, an offered beat sets it as any other held-off beat does.
The flag then stays set until the core reset clears it, or until a register write to STATUS with data bit 8 at 1 clears it at the edge at which the core performs the access.
When a set and such a clear fall on one edge, the set wins and the flag stays 1.
The register-port reset leaves the flag as it is.
The other STATUS bits stay read-only, and the rest of a STATUS write is ignored.
In release 2.1 bit 8 reads 0 and a STATUS write has no effect.

Colliding requests
------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - CONTROL write during an update or an egress
     - takes effect at the next symbol boundary, after the running symbol's egress reads, and changes nothing in the running symbol
   * - GROUPS write during a symbol's reception, update or egress
     - applies from the next symbol whose first beat is accepted after ``reg_ack`` rises for the write. A symbol whose first beat is accepted while the access is in progress may use either value
   * - STEP write during an update
     - applies from the next update that starts after ``reg_ack`` rises. An update starting while the access is in progress may use either value
   * - read of SYMBOLS, DROPPED or STATUS while it changes
     - each counter and each STATUS field reads as its value from before or after the change. STATUS fields that change together may be seen one cycle apart
   * - read of STATUS while ``stalled`` is set or cleared (release 2.2)
     - bit 8 reads as its value from before or after the change
   * - STATUS write with bit 8 at 1, performed at the edge at which a held-off beat sets ``stalled`` (release 2.2)
     - the set wins, and bit 8 stays 1
   * - register access and core reset
     - an access that the core half performed before the core reset took effect is complete, and a write in it is then undone by the reset, even where ``reg_ack`` rises after the reset took effect. An access that the core half has not performed waits and is performed after the reset ends, on the reset values. During the reset the acknowledge level does not change, so ``reg_ack`` may stay high until the reset ends even if ``reg_req`` falls
   * - register access and register-port reset
     - the access is abandoned and ``reg_ack`` is low. A write in it is performed entirely or not at all, and the host must not assume either. A read has no effect. The host must lower ``reg_req`` during the reset, because a request still high after it is served as a new access
   * - core reset while ``stalled`` is 1 (release 2.2)
     - the flag is 0 from edge 3 after ``rst_n`` falls. A read that the core half performed before the reset took effect gives bit 8 at 1
   * - register-port reset while ``stalled`` is 1 (release 2.2)
     - the flag stays 1 until a STATUS write or a core reset clears it
   * - first register access after a core reset (release 2.2)
     - a STATUS read gives bit 8 at 0, unless a beat was held off at edge 4 after ``rst_n`` rises or later, before the core performed the access
   * - first register access after a register-port reset (release 2.2)
     - a STATUS read gives bit 8 as the core holds it, because the reset leaves the flag unchanged
   * - two beats for one group in a symbol
     - the later beat's y and x are kept
   * - beat with a group not below the sampled GROUPS
     - dropped, counted in DROPPED, its ``in_eos`` honoured
   * - end-of-symbol on a dropped beat
     - the symbol ends as on any other beat. A symbol may consist of that beat alone, and its GROUPS x 4 beats are still sent
   * - backpressure at egress
     - no beat is lost or repeated. The next update waits for the egress reads, and ingress stops once both buffers are full
   * - both buffers full
     - ``in_ready`` is low until the older buffer's update is done. In release 2.2 an offered beat sets STATUS.stalled
   * - beat offered during a core reset or before edge 4 after it
     - not accepted, because ``in_ready`` is low. Beats accepted at edges 0 to 3 after ``rst_n`` falls are lost. In release 2.2 a beat held off from edge 3 after the fall up to edge 3 after the rise does not set STATUS.stalled
   * - re-initialize requested while a buffer is full
     - the initialization runs first, and the update then starts from the initialized banks
