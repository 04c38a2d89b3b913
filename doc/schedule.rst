Update schedule
===============

The update engine runs ``LANES`` lanes (1 to 4, 2 in this design) on one fixed schedule.
A lane takes a pair of groups at a time, groups 2P (A) and 2P + 1 (B) of pair P, and runs their four modes interleaved.
It starts a mode every 16 cycles, alternating between the groups, so each group starts a mode every 32 cycles.
The 128 cycles of the four modes are a frame, and the 32 cycles of one mode of group A are a window.
Lane L starts its frames 32L cycles after lane 0, so in any window every lane reads a different bank pair (U_i, V_i).
All times below are engine cycles: engine cycle 0 is the cycle after ``upd_start``, and the slot of a cycle is its engine cycle modulo 32.

Residual loop
-------------

The loop of a group is counted from the cycle in which r_i is consumed (e = r_i - b).
Each step takes its operand from the output register of the step before, in the cycle in which it appears.

.. list-table::
   :header-rows: 1

   * - Step
     - Unit
     - Issue
     - Result
     - Cycles
   * - e = r_i - b
     - lane subtractor
     - 0
     - 1
     - 1
   * - h' = h + e c
     - array, UPD_H
     - 1
     - 5
     - 4
   * - n = ||h'||²
     - array, NORM_N
     - 5
     - 9
     - 4
   * - g (cycle 22) and g² (cycle 24)
     - rsqrt, with the floor of n
     - 9
     - 24
     - 15
   * - t = g² q
     - pair, T
     - 24
     - 27
     - 3
   * - r_{i+1} = r_i - h' t
     - array, DEFL_R
     - 27
     - 31
     - 4
   * - residual register
     -
     - 31
     - 32
     - 1
   * - Total
     -
     -
     -
     - 32

The loop has no spare cycle.
The loop table of the Iolite-SVD architecture (Lane algorithm and pipeline) counted 13 cycles for g and formed g² in the pair, but the rsqrt unit delivers g² itself 15 cycles after its operand, which saves a pair operation and costs two cycles.
The residual register write is the remaining cycle.
Because a group consumes its residual in the cycle after that register is written, e is taken from a copy of the residual written last (``residual_last``), which keeps the group select out of the subtractor's path.

Operations of a mode
--------------------

The table gives the operations of one mode of group A, in cycles from its cycle 0.
Group B runs the same operations 16 cycles later.
The steps that depend only on bank values and x (a, h, b) run ahead of cycle 0, and so do the reciprocal s_i and p·s_i, which need only σ_i and p.
"Bypass" marks an operand taken from a unit's output register in the cycle in which it appears.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Operation
     - Operands
     - Result kept in
   * - -20, -16
     - banks
     - read u_i, read v_i
     -
     - ``vector_u`` (-12), ``vector_v_a`` (-8)
   * - -15
     - pair
     - SIGMA2
     - σ_i
     - bypass
   * - -12
     - rsqrt
     - s_i, floor 2^14
     - σ_i² (bypass)
     - bypass (cycle 3)
   * - -12
     - array
     - SCALE_H
     - u_i, σ_i
     - ``vector_h``
   * - -8
     - array
     - DOT_A
     - v_i, x
     - ``accumulator_a``
   * - -4
     - array
     - MUL_B
     - h, a (bypass)
     - bypass
   * - -2
     - pair
     - C
     - p, a
     - bypass
   * - 0
     - lane
     - e = r_i - b
     - ``residual_last``, b (bypass)
     - ``vector_e``
   * - 1
     - array
     - UPD_H
     - e, c (bypass), h
     - ``vector_hp_a``
   * - 2
     - array
     - DOT_W
     - h, e
     - bypass
   * - 3
     - pair
     - PS
     - p, s_i (bypass)
     - bypass
   * - 5
     - array
     - NORM_N
     - h' (bypass)
     - ``accumulator_n``
   * - 6
     - array
     - DOT_Q
     - h', r_i
     - ``accumulator_q``
   * - 6
     - pair
     - D
     - p·s_i (bypass), w (bypass)
     - bypass
   * - 9
     - array
     - UPD_V
     - x, d (bypass), v_i
     - ``vector_vw_a``
   * - 9
     - rsqrt
     - g, floor 2^12
     - n (bypass)
     - ``accumulator_g24``, ``accumulator_g18``
   * - 13
     - array
     - NORM_M
     - v_w (bypass)
     - bypass
   * - 17
     - rsqrt
     - g_v, floor 2^12
     - m (bypass)
     - bypass (cycle 30)
   * - 23
     - array
     - SCALE_U
     - h', g
     - ``vector_u``
   * - 23
     - pair
     - SIGMA
     - g, n
     - ``accumulator_sigma_a``
   * - 24
     - pair
     - T
     - g² (bypass), q
     - bypass
   * - 27
     - array
     - DEFL_R
     - h', t (bypass), r_i
     - ``residual_a``
   * - 30
     - array
     - SCALE_V
     - v_w, g_v (bypass)
     - ``vector_vw_a``
   * - 28 to 31
     - write rotation
     - u' in four beats
     - ``vector_u``
     - U_i write at 33
   * - 35 to 38
     - write rotation
     - v' in four beats
     - ``vector_vw_a``
     - V_i write at 40

A mode under the n floor issues DEFL_R with t forced to 0, which passes r_i on unchanged, captures σ_i' = 2^-4 (0 in releases 2.1 and 2.2) and sends its u' beats without a write enable.
A mode under the m floor sends its v' beats without a write enable.

Unit slots
----------

The table is the control table of the lane, indexed by the slot.
The lane's window j is the window in which it reads bank pair j, and an entry "A, j-1" is an operation of group A's mode j - 1.
Every array, pair and rsqrt issue of both groups and of overlapping modes falls in a slot of its own.
The entries marked window 0 run only in the first window of a frame.
The array has six slots free in every window (2, 14, 15, 18, 30, 31), and the pair and the rsqrt unit have more.

.. list-table::
   :header-rows: 1

   * - Slot
     - Array
     - Pair
     - Rsqrt
   * - 0
     - UPD_H A, j-1
     - SIGMA2 B, j-1
     - m B, j-2
   * - 1
     - DOT_W A, j-1
     -
     -
   * - 2
     -
     - PS A, j-1
     -
   * - 3
     - SCALE_H B, j-1
     -
     - s_i B, j-1
   * - 4
     - NORM_N A, j-1
     -
     -
   * - 5
     - DOT_Q A, j-1
     - D A, j-1
     -
   * - 6
     - SCALE_U B, j-2
     - SIGMA B, j-2
     -
   * - 7
     - DOT_A B, j-1
     - T B, j-2
     -
   * - 8
     - UPD_V A, j-1
     -
     - n A, j-1
   * - 9
     - NORM_X A (window 0)
     -
     -
   * - 10
     - DEFL_R B, j-2
     -
     -
   * - 11
     - MUL_B B, j-1
     -
     -
   * - 12
     - NORM_M A, j-1
     -
     -
   * - 13
     - SCALE_V B, j-2
     - C B, j-1
     - p A (window 0)
   * - 14
     -
     -
     -
   * - 15
     -
     -
     -
   * - 16
     - UPD_H B, j-1
     - SIGMA2 A, j
     - m A, j-1
   * - 17
     - DOT_W B, j-1
     -
     -
   * - 18
     -
     - PS B, j-1
     -
   * - 19
     - SCALE_H A, j
     -
     - s_i A, j
   * - 20
     - NORM_N B, j-1
     -
     -
   * - 21
     - DOT_Q B, j-1
     - D B, j-1
     -
   * - 22
     - SCALE_U A, j-1
     - SIGMA A, j-1
     -
   * - 23
     - DOT_A A, j
     - T A, j-1
     -
   * - 24
     - UPD_V B, j-1
     -
     - n B, j-1
   * - 25
     - NORM_X B (window 0)
     -
     -
   * - 26
     - DEFL_R A, j-1
     -
     -
   * - 27
     - MUL_B A, j
     -
     -
   * - 28
     - NORM_M B, j-1
     -
     -
   * - 29
     - SCALE_V A, j-1
     - C A, j
     - p B (window 0)
   * - 30
     -
     -
     -
   * - 31
     -
     -
     -

Prologue
--------

A frame's prologue runs in free slots of its first two windows, overlapped with the last modes of the lane's previous frame.
The observation words pass through ``vector_obs``, which holds one word at a time.
Only the first frame of a lane waits for its prologue, 31 cycles from the lane's start to group A's first e.

.. list-table::
   :header-rows: 1

   * - Window, slot
     - Step
   * - 0, 1
     - TR read of x for group A, beats into ``vector_obs`` in slots 5 to 7
   * - 0, 7
     - S read for group A, beats into ``vector_sigma_a`` in slots 11 and 12
   * - 0, 8
     - ``vector_x_a`` loaded, after the last UPD_V of the previous frame's group A in the same slot
   * - 0, 9
     - NORM_X of group A
   * - 0, 13
     - rsqrt of max(||x||², 2^-6) for group A
   * - 0, 17
     - TR read of x for group B, beats in slots 21 to 23
   * - 0, 21
     - RX read of y for group A, beats in slots 25 to 27
   * - 0, 23
     - S read for group B, beats into ``vector_sigma_b`` in slots 27 and 28
   * - 0, 24
     - ``vector_x_b`` loaded
   * - 0, 25
     - NORM_X of group B
   * - 0, 28
     - p of group A captured in ``accumulator_p_a``
   * - 0, 29
     - rsqrt of max(||x||², 2^-6) for group B
   * - 0, 30
     - r_0 = y << 4 written into ``residual_a``, in place of the unused r_4
   * - 0, 31
     - group A consumes r_0
   * - 1, 5
     - RX read of y for group B, beats in slots 9 to 11
   * - 1, 12
     - p of group B captured in ``accumulator_p_b``
   * - 1, 14
     - r_0 of group B written into ``residual_b``
   * - 1, 15
     - group B consumes r_0
   * - 1, 24
     - written bits of the pair loaded, after the last write beats of the previous frame

σ_i², s_i and p·s_i are not part of the prologue: each mode forms its own in slots that the table above assigns.

Lane registers
--------------

The residual, vector and accumulator registers have the same names in every lane (``gen_lane[L].u_lane``) and are packed vectors whose index is the bit order.
A complex entry j of a lane vector holds I in bits 36j + 17 to 36j and Q in bits 36j + 35 to 36j + 18, as the array packs it.
Bank and observation words keep their packing from the specification's Word packing section.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Contents
   * - ``residual_a``, ``residual_b``
     - 144
     - r_i of each group, Q3.15
   * - ``residual_last``
     - 144
     - copy of the residual written last
   * - ``vector_obs``
     - 96
     - observation word being assembled
   * - ``vector_x_a``, ``vector_x_b``
     - 96
     - x of each group, observation packing
   * - ``vector_u``
     - 128
     - u_i as read, then u' to be written, bank packing
   * - ``vector_v_a``, ``vector_v_b``
     - 128
     - v_i of each group, bank packing
   * - ``vector_h``
     - 144
     - h, Q5.13
   * - ``vector_e``
     - 144
     - e, Q3.15
   * - ``vector_hp_a``, ``vector_hp_b``
     - 144
     - h' of each group, Q5.13
   * - ``vector_vw_a``, ``vector_vw_b``
     - 144
     - v_w of each group (Q2.16), then v' (Q1.15 in 18-bit parts)
   * - ``vector_sigma_a``, ``vector_sigma_b``
     - 64
     - the S word read for each group
   * - ``accumulator_a``, ``accumulator_q``
     - 36
     - a and q, complex
   * - ``accumulator_n``
     - 32
     - n, UQ12.20
   * - ``accumulator_g24``, ``accumulator_g18``
     - 24, 18
     - g, UQ6.18 and Q5.13
   * - ``accumulator_p_a``, ``accumulator_p_b``
     - 18
     - p of each group, Q8.10
   * - ``accumulator_sigma_a``, ``accumulator_sigma_b``
     - 64
     - the S word to be written, σ_i' of each mode as it is formed

Bank slots
----------

Every macro sees at most one access in a cycle.
U_i and V_i are read by the lane in window i of its frame and written by the lane in window i + 2, which is the same lane two windows later: the write rotation lags the read rotation by two windows.
For the lane in window i + 2 the groups are those of its current frame for i = 0 and 1 and of its previous frame for i = 2 and 3.
S is read by the lane in window 0 and written by the lane in window 1, for the groups of its previous frame.
The table gives the slot of every access in the window.

.. list-table::
   :header-rows: 1

   * - Macro
     - Read, group A
     - Read, group B
     - Write, group A
     - Write, group B
   * - U_i
     - 11
     - 27
     - 0
     - 16
   * - V_i
     - 15
     - 31
     - 7
     - 23
   * - S
     - 7
     - 23
     - 2
     - 18
   * - RX
     - 21
     - 5 (lane in window 1)
     -
     -
   * - TR
     - 1
     - 17
     -
     -

In engine window W the lane in window j of its frame is lane (W - j) mod 4, if that lane exists, and its frame is pair ⌊(W - L) / 4⌋ · LANES + L.
A write whose group has its written bit at 0, or whose mode is under the norm floor of the word, is not issued, and its slot stays empty.
Reads are issued for every pair that exists, written or not.

Rotations
---------

A 128-bit word crosses the band in four 32-bit beats, each registered at both ends.
On the read side the beat register beside each pair's macros takes beat k of a word read in slot r in slot r + 3 + k, and the lane takes it one cycle later into its own register.
A word is complete in the lane 8 cycles after its read.
Each pair has one read bus, whose beat register loads U beats in slots 14 to 17 and 30 to 1 and V beats in slots 18 to 21 and 2 to 5.
The observation beat register loads TR beats in slots 4 to 6 and 20 to 22 and RX beats in slots 8 to 10 and 24 to 26 (three beats of the 96-bit word), and the S beat register loads in slots 10, 11, 26 and 27.

On the write side each lane has one 32-bit bus with a write enable that rides with beat 0.
The lane loads its bus register in the slots below, and the register beside the macros takes each beat one cycle later.
The write request follows the last beat by one cycle, so the assembled word is held for exactly one request.

.. list-table::
   :header-rows: 1

   * - Lane slots
     - Word
   * - 27 to 30
     - u' of group A, mode j - 1
   * - 2 to 5
     - v' of group A, mode j - 2
   * - 11 to 14
     - u' of group B, mode j - 2
   * - 18 to 21
     - v' of group B, mode j - 2
   * - window 0 slot 31, window 1 slot 0
     - S word of group A of the previous frame
   * - window 1 slots 15 and 16
     - S word of group B of the previous frame

Frames and update time
----------------------

Pair P goes to lane P mod ``LANES`` as its frame ⌊P / LANES⌋, which starts in engine window 4⌊P / LANES⌋ + P mod ``LANES``.
Group A of a frame that starts in window W consumes r_0 in engine cycle 32W + 31.
The last bank write of the update is the V3 write of group 255 in slot 23 of window W_last + 5, where W_last is the first window of pair 127's frame.
That write reaches its macro at the end of the next cycle, and ``upd_done`` is high in the cycle after, so the update takes 32 (W_last + 5) + 26 cycles from ``upd_start`` to ``upd_done``.

.. list-table::
   :header-rows: 1

   * - LANES
     - W_last
     - Cycles from ``upd_start`` to ``upd_done``
   * - 4
     - 127
     - 4,250
   * - 3
     - 169
     - 5,594
   * - 2
     - 253
     - 8,282
   * - 1
     - 508
     - 16,442

With two lanes, as in this design, the pairs split 64 and 64, and pair 127 is frame 63 of lane 1, which starts in window 253.
The 8,282 cycles are 32 for the start and the first prologue, 32 of stagger for lane 1, 64 frames of 128 cycles, and 26 for the write-back of the last mode of group B and its macro write.
With one lane the same parts give 32 + 128 x 128 + 26 = 16,442 cycles, and with four lanes 32 + 96 + 32 x 128 + 26 = 4,250.
The update engine is busy for the whole time, whatever the written bits are.

The symbol time adds egress to this.
Egress sends at least 6 beats in every 7 cycles against its FIFO credits, so GROUPS x 4 = 1,024 beats take about 1,195 cycles.
With two lanes a symbol of 256 groups is therefore out about 8,282 + 1,195 = 9,477 cycles after its end-of-symbol beat, against 19,040 cycles (13.6 us) a symbol.
The testbench's workload run measures 9,489 cycles for ``symbol_cycles`` and 8,296 for ``update_cycles`` (run ``flow-5`` in the table of runs).
``update_cycles`` counts from the end-of-symbol beat to the first egress beat, 14 cycles more than the update itself, so the measured update is the 8,282 cycles of the table.
The measured symbol time leaves 19,040 - 9,489 = 9,551 cycles of each symbol.

The margin absorbs egress backpressure.
With one end-of-symbol beat every 19,040 cycles, the update of symbol n + 1 waits only if egress of symbol n is still reading the banks when the buffer of symbol n + 1 is handed over.
Egress stalls that add up to less than 9,551 cycles in symbol n therefore do not delay the next update, and longer stalls delay it by the excess.
Ingress is held at the end-of-symbol beat of symbol n + 2 if the buffer of symbol n + 1 is not yet free, that is, if its update is not done.
That update ends about 9,489 + 8,282 cycles plus the stalls after the end-of-symbol beat of symbol n, and the end-of-symbol beat of symbol n + 2 comes 2 x 19,040 = 38,080 cycles after it.
Egress may therefore stall for up to about 38,080 - 9,489 - 8,282 = 20,309 cycles in one symbol before ``in_ready`` is held low.

Wires across the band
---------------------

Each bus of the rotations runs along the band between its channel and the lanes, and can cross any vertical cut of the band.
The counts follow from the ports of a lane, the rotations and the bank requests.

.. list-table::
   :header-rows: 1

   * - Bus
     - Wires at two lanes
   * - read buses, one per pair, 32 bits
     - 128
   * - observation bus
     - 32
   * - S read bus
     - 32
   * - write buses, one per lane, 32 bits and the enable
     - 66
   * - bank requests, ``upd_ce`` and ``upd_addr`` of 11 ports and ``upd_we`` of the 9 that the lanes write
     - 108
   * - slot, window, start, busy, clock enable, STEP and written bits to the lanes
     - 15
   * - Total
     - 381

The bank requests are counted as if the sequencer sat at one end of the band, so 381 is the most at any cut.
Each lane has its own write bus of 33 wires and shares the other buses, so one lane needs 348 wires.
The tracks at each cut, and the wires that the placement puts across them, are given in :doc:`floorplan`.

Checks
------

The RTL holds concurrent assertions on this schedule, which every simulation of the engine runs.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Module
     - Rule
   * - ``residual_return``
     - ``svd_lane``
     - every consumption of r_i follows the one before by 32 cycles, with the residual write, DEFL_R, T, the rsqrt issue, NORM_N and UPD_H of that group in between at the unit latencies
   * - ``slot_owner``
     - ``svd_update``
     - every bank access sits in a slot of the table above, with the kind and the group of the lane that the table names
   * - ``slot_read``
     - ``svd_update``
     - every read that the table names for an existing pair is issued
   * - ``one_access``
     - ``svd_update``
     - no port has a read and a write in one cycle
   * - ``bank_take``, ``obs_take``, ``sigma_take``
     - ``svd_update``
     - every beat that a lane takes is the beat of its own group's word that the bus carries
   * - ``write_beats``
     - ``svd_update``
     - every bank write is assembled from the four (S: two) beats that the named lane sent for that macro and group
