Iolite-SVD specification
========================

Iolite-SVD tracks the singular value decomposition of a 4x4 complex channel for up to 256 tone groups.
Every symbol it takes one received vector y and one training vector x for each group, refines the four left singular vectors u, right singular vectors v and singular values σ of that group by an LMS step with deflation across the eigenmodes, and sends the results to the precoder.
The block is one flat ASAP7 hard macro, ``iolite_svd``, closed at 1.4 GHz at the SS corner (0.63 V, 100 C).
The algorithm follows the adaptive blind-tracking SVD of Marković, Nikolić and Brodersen, "Power and Area Minimization for Multidimensional Signal Processing" (2007), section II.C, with the changes given below.

The ports, registers and the outcome of colliding requests are specified in :doc:`interface`.
The lane schedule and the bank slot table are in :doc:`schedule`.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - Ingress
     - skid register at the pins, group decode, write port of the observation buffers, written-group bitmaps
   * - Observation buffers
     - four 256x128 SRAMs: received ping (RX0) and pong (RX1), training ping (TR0) and pong (TR1)
   * - Update engine
     - ``LANES`` update lanes (two in this design), the read and write rotations between lanes and banks, the frame sequencer
   * - Update lane
     - complex multiply-accumulate array, scalar multiplier pair, reciprocal square root and divide unit, residual, vector and accumulator registers, fixed schedule
   * - Matrix banks
     - eight 256x128 SRAMs (U0 to U3, V0 to V3) and one 256x64 SRAM (S) with their pin registers
   * - Egress
     - bank read sequencer, credit counter, output FIFO
   * - Register port
     - four-phase request/acknowledge crossing from ``reg_clk`` and the register file

A symbol moves through the block in four steps.
Ingress writes each accepted beat into the observation buffer that is open for writing and sets the group's written bit.
When the end-of-symbol beat has been written, the buffer is handed to the update engine, which updates every written group and leaves the others unchanged.
When the last bank write of the update is done, egress reads the banks and sends GROUPS x 4 beats, group by group and mode 0 to 3 within a group.
The next update starts only after egress has issued its last bank read, so lanes and egress never share a bank cycle.

Lanes and symbol time
---------------------

``LANES`` is 2, the lowest count of the range of 2 to 4.
Trial synthesis gives 72,634 cells with one lane and 116,332 with two, of which 19,004 are flip-flops (run ``synth-lanes`` in the table of runs).
The flow's synthesis of the two-lane block gives 115,071 cells, 19,004 of them flip-flops, and 33,438.6 um² with the SRAMs, and meets its clock estimate by 2 ps (run ``flow-5``).
The planned size is therefore about 115,000 cells, against the requirements' estimate of about 81,000.

Releases 1.0 and 1.1 had one lane, because the sign-off was assumed to hold only about 110,000 cells.
That limit was never measured on this design, so the one-lane choice is reversed (S1 in :doc:`design_review`), and the sign-off's peak memory and time on the two-lane block are recorded in run ``signoff-7``.

A lane updates a pair of groups in a frame of 128 cycles.
The two lanes take the 128 pairs in turn, 64 each, and lane 1 starts one window of 32 cycles after lane 0.
With 32 cycles for the start and the first prologue and 26 for the write-back of the last mode, an update takes 32 + 32 + 64 x 128 + 26 = 8,282 cycles.
Egress then sends GROUPS x 4 = 1,024 beats in about 1,195 cycles, so a symbol's results are out about 9,480 cycles after its end-of-symbol beat, against 19,040 cycles (13.6 us) a symbol.
The testbench's workload run measures 9,489 cycles (run ``flow-5`` in the table of runs).
The cycle-level schedule is in :doc:`schedule`, and the effect of egress backpressure on the margin in :doc:`interface`.

Floorplan
---------

The block is a rectangle of about 1.8:1 at 62% utilization.
The twelve 256x128 SRAMs stand in one row along the north edge, and the logic band below it holds ingress at the west end, lanes 0 and 1 from west to east, and egress with the 256x64 SRAM at the east end.
The outline, the register columns, the pins, the power grid and the tracks that each vertical cut of the band offers to the rotation buses are derived in :doc:`floorplan`.

Number formats
--------------

Qm.n is a two's complement number with m integer bits, the sign included, and n fraction bits.
UQm.n is unsigned.
A complex value holds its real part (I) and imaginary part (Q) in the same format.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Bits
   * - y, x entries (observations)
     - Q1.11
     - 12
   * - u, v entries (banks)
     - Q1.15
     - 16
   * - σ (bank S)
     - UQ4.12
     - 16
   * - residual r, error e, a, b, c, d
     - Q3.15
     - 18
   * - h, h', w
     - Q5.13
     - 18
   * - v_w
     - Q2.16
     - 18
   * - q, t
     - Q7.11
     - 18
   * - p, s_i
     - Q8.10
     - 18
   * - ps_i = p·s_i
     - Q14.10
     - 24
   * - norms ||x||², σ², n, m
     - UQ12.20
     - 32
   * - g (scalar use)
     - UQ6.18
     - 24
   * - g (array operand)
     - Q5.13
     - 18
   * - g²
     - UQ10.14
     - 24
   * - n rounded for σ'
     - UQ12.12
     - 24

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

Every operation forms its exact integer result S and then gives ``sat(rhu(S, k))`` for the shift k of its row below.
``rhu(S, k)`` is ``(S + 2^(k-1)) >> k`` with an arithmetic shift, which rounds half up (towards plus infinity at a tie), and is S itself for k = 0.
``sat`` clamps to the range of the result format, so a signed result of W bits lies in [-2^(W-1), 2^(W-1) - 1] and an unsigned one in [0, 2^W - 1].
Sums of products are exact before the single rounding, and an addend is aligned to the products by a left shift before the sum.
Complex products are (ar·br - ai·bi) + j(ar·bi + ai·br).

Word packing
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Entry j (0 to 3), I part
     - Entry j, Q part
   * - observation, 96 of 128 bits (bits 127:96 are 0)
     - [24j+11 : 24j]
     - [24j+23 : 24j+12]
   * - u or v, 128 bits
     - [32j+15 : 32j]
     - [32j+31 : 32j+16]
   * - S, 64 bits
     - σ_i in [16i+15 : 16i]
     -

``in_data[95:0]`` carries y and ``in_data[191:96]`` carries x, each packed as an observation word.

Group update
------------

The update of one group reads y and x from the closed observation buffer, u_i and v_i from banks U_i and V_i and σ_0 to σ_3 from bank S, all at the group's address.
STEP gives k, and the step size is μ = 2^-k.
The update uses the working copy of STEP taken when the update started, so a STEP write during an update affects the next symbol.

Prologue
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
     - Operands
     - Result
     - Shift
   * - r_0
     - y
     - Q1.11
     - Q3.15
     - left 4
   * - ||x||²
     - Σ (x_j,I² + x_j,Q²)
     - Q1.11
     - UQ12.20
     - 2
   * - p
     - 1 / max(||x||², 2^-6)
     - reciprocal unit
     - Q8.10
     -
   * - σ_i²
     - σ_i · σ_i
     - UQ4.12
     - UQ12.20
     - 4
   * - s_i
     - 1 / max(σ_i², 2^-6)
     - reciprocal unit
     - Q8.10
     -
   * - ps_i
     - p · s_i
     - Q8.10
     - Q14.10
     - 10

Modes
~~~~~

For i = 0 to 3 in order, with h = σ_i u_i:

.. list-table::
   :header-rows: 1

   * - Step
     - Quantity
     - Definition
     - Operands
     - Result
     - Shift
   * - 1
     - a
     - v_i^H x = Σ conj(v_j) x_j
     - Q1.15, Q1.11
     - Q3.15
     - 11
   * - 1
     - h
     - σ_i u_i
     - UQ4.12, Q1.15
     - Q5.13
     - 14
   * - 1
     - b
     - h a
     - Q5.13, Q3.15
     - Q3.15
     - 13
   * - 2
     - e
     - r_i - b
     - Q3.15
     - Q3.15
     - 0
   * - 3
     - c
     - p conj(a) μ
     - Q8.10, Q3.15
     - Q3.15
     - 10 + k
   * - 3
     - h'
     - h + e c (h aligned left 17)
     - Q3.15, Q3.15
     - Q5.13
     - 17
   * - 3
     - w
     - h^H e
     - Q5.13, Q3.15
     - Q5.13
     - 15
   * - 3
     - d
     - ps_i conj(w) μ
     - Q14.10, Q5.13
     - Q3.15
     - 8 + k
   * - 3
     - v_w
     - v_i + x d (v_i aligned left 11)
     - Q1.11, Q3.15
     - Q2.16
     - 10
   * - 4
     - n
     - ||h'||²
     - Q5.13
     - UQ12.20
     - 6
   * - 4
     - q
     - h'^H r_i
     - Q5.13, Q3.15
     - Q7.11
     - 17
   * - 4
     - m
     - ||v_w||²
     - Q2.16
     - UQ12.20
     - 12
   * - 5
     - g, g_v
     - n^-1/2, m^-1/2
     - reciprocal square root unit
     - UQ6.18 and Q5.13
     -
   * - 6
     - u_i'
     - g h'
     - Q5.13, Q5.13
     - Q1.15 (16 bits)
     - 11
   * - 6
     - σ_i'
     - g n, with n rounded to UQ12.12 (shift 8)
     - UQ6.18, UQ12.12
     - UQ4.12 (16 bits)
     - 18
   * - 6
     - v_i'
     - g_v v_w
     - Q2.16, Q5.13
     - Q1.15 (16 bits)
     - 14
   * - 7
     - g²
     - g · g
     - UQ6.18
     - UQ10.14
     - 22
   * - 7
     - t
     - g² q
     - UQ10.14, Q7.11
     - Q7.11
     - 14
   * - 7
     - r_{i+1}
     - r_i - h' t (r_i aligned left 9)
     - Q5.13, Q7.11
     - Q3.15
     - 9

The factor ps_i makes the v step independent of σ_i, because the gradient of the v update carries σ_i² through h.
Without it the error of v along x is multiplied by (1 - μσ²) per symbol, which diverges for strong modes at small k.

Norm floors
~~~~~~~~~~~

A mode whose n is below 2^-8 (4,096 in UQ12.20) keeps its old u_i, writes σ_i' = 2^-4 (256 in UQ4.12) and passes its residual on unchanged (r_{i+1} = r_i).
A mode whose m is below 2^-8 keeps its old v_i.
The two floors act independently.

The floored σ_i' is the value that n = 2^-8 itself gives, so h = σ_i u_i never vanishes.
A mode that fades under the floor is therefore refined in every later symbol from an h of norm 2^-4, and it returns once the channel has the mode again.
The model's fade tests give the number of symbols within which it returns for each step size.
Egress reports σ_i = 256 for a mode under the floor, as for a mode exactly at it.
Just above the floor the rounding of n and g gives σ_i' from 252 up.

Releases 2.1 and 2.2 write σ_i' = 0 instead.
A mode then starts its next symbol from h = 0 and returns only when one LMS step alone lifts n above the floor, which a mode weaker than 2^(k-4) never does.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

The unit takes an unsigned 32-bit operand D in UQ12.20 with D ≥ 2^12, which every floor above ensures.
It seeds from a table and refines with two Newton-Raphson steps y ← y (3 - M y²) / 2.

1. Normalization. L is the position of the most significant one of D, and e = floor(L / 2), so 6 ≤ e ≤ 15. M32 = D · 2^(30 - 2e) lies in [2^30, 2^32), which is the mantissa M in [1, 4) in UQ2.30.
2. Seed. The index is i = M32 >> 26 (16 to 63). The table holds Y0[i] = floor(1024 / sqrt((i + 0.5) / 16) + 0.5), in UQ1.10, and its exact square Y0[i]², in UQ2.20.
3. First step, narrow. M16 = M32 >> 16. t1 = rhu(M16 · Y0², 18). y1 = rhu(Y0 · (3 · 2^16 - t1), 10), in UQ1.17.
4. Second step, full. y1sq = rhu(y1 · y1, 11). M24 = M32 >> 8. t2 = rhu(M24 · y1sq, 23). y2 = rhu(y1 · (3 · 2^22 - t2), 18), in UQ1.22.
5. Scale. g = rhu(y2, e - 6) in UQ6.18, saturated to 24 bits. The array operand is rhu(g, 5) saturated to Q5.13.

The reciprocal 1/D is g², given as rhu(g · g, 26) in Q8.10 and saturated, which serves p and s_i.
Over D from 2^12 to 2^32 the relative error of g is below 1.3e-4, set by the resolution of g at its smallest values.

Step size
~~~~~~~~~

STEP holds k.
The allowed values and the convergence that the reference model shows for each are given in :doc:`interface` and in the model's tests.

Reference model
---------------

``model/`` holds the bit-exact reference model in Python 3 with numpy.
It is untimed and follows the tables above row by row, each row being one call that forms the exact result and rounds and saturates it once.
The testbench's input and expected files in ``tests/cases/`` are generated from it.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``model/fixed.py``
     - ``rhu``, ``sat``, the formats, complex helpers and word packing
   * - ``model/rsqrt.py``
     - the reciprocal square root unit and its seed table, returning every intermediate value
   * - ``model/lane.py``
     - the group update, ``update_group(y, x, u_words, v_words, s_word, k)``
   * - ``model/block.py``
     - the block seen between symbol boundaries, class ``Block``

Words are Python integers packed as in Word packing, and ``in_data`` is one 192-bit integer.
``update_group`` returns the four new U words, the four new V words, the new S word and a trace.
The trace holds ``prologue`` (``r0``, ``x_norm``, ``p``, ``sigma_square``, ``s``, ``ps``) and ``modes``, one entry per mode with ``a``, ``h``, ``b``, ``e``, ``c``, ``h_new``, ``w``, ``d``, ``v_w``, ``n``, ``q``, ``m``, ``g``, ``g_v``, ``g2``, ``t``, ``u_new``, ``sigma_new``, ``v_new`` and ``r`` (that is r_{i+1}).
Values are integers in the formats of the tables, a complex value is an (I, Q) pair and a vector is a list of four.
``g`` and ``g_v`` are the records of the reciprocal square root unit, or ``None`` where the norm floor applies, and with ``g`` so are ``g2`` and ``t``.

.. list-table::
   :header-rows: 1

   * - Call
     - Effect
   * - ``Block()``
     - state after a core reset and its initialization: banks initialized, run 0, GROUPS 256, STEP 4, no symbol open or waiting
   * - ``write_register(address, data)``
     - a write to CONTROL (0x04), GROUPS (0x08) or STEP (0x0C), applied at once, so the caller places it at the symbol boundary where the block applies it
   * - ``reinit()``
     - the bank initialization
   * - ``push_beat(data, group, eos)``
     - one accepted ingress beat
   * - ``update_symbol()``
     - the update of the oldest closed symbol with the current STEP, returning its GROUPS x 4 egress beats in order as tuples (u word, v word, σ, group, mode), or an empty list when run is 0 or no symbol is closed
   * - ``dropped``, ``symbols``
     - DROPPED and SYMBOLS, where a symbol counts once its beats are returned

The tests run with ``python3 -m pytest model/tests`` in about 10 s on one core.
The convergence test tracks one group on a fixed channel with σ = 2.0, 1.0, 0.5 and 0.25 between random unitary U and V, with QPSK training of 0.2 per component and noise of 0.002 rms, starting from initialized banks.
After the symbols given below it requires, on the mean over the last 200 symbols, the σ error and the alignments ``abs(u^H u_true)`` and ``abs(v^H v_true)`` of every mode within the limits below.
The measured columns give the range over five channels.

.. list-table::
   :header-rows: 1

   * - k
     - Symbols
     - σ error limit
     - Alignment limit, u and v
     - Measured σ error, largest mode error
     - Measured alignment, lowest u and v
   * - 1
     - 400
     - 36%
     - 0.97, 0.90
     - 28% to 32%
     - 0.982, 0.937
   * - 2
     - 600
     - 20%
     - 0.98, 0.96
     - 14% to 16%
     - 0.987, 0.960
   * - 3
     - 800
     - 11%
     - 0.99, 0.975
     - 6.4% to 8.0%
     - 0.993, 0.984
   * - 4
     - 1,000
     - 7%
     - 0.995, 0.985
     - 2.8% to 4.3%
     - 0.998, 0.994
   * - 5
     - 1,600
     - 5%
     - 0.995, 0.99
     - 1.4% to 2.1%
     - 0.997, 0.995
   * - 6
     - 3,000
     - 5%
     - 0.995, 0.99
     - 2.5% to 3.2%
     - 0.999, 0.996

The largest error is in one of the two weakest modes.
At k = 1 to 4 it is an underestimate that a floating-point run of the same equations shows as well, so it comes from the algorithm and not from the formats.
At k = 6 the formats add to it, with σ_2 about 1.5% lower and σ_3 about 3.5% higher than in floating point, because near convergence the weakest mode's h moves by 0.16 LSB of Q5.13 per entry and symbol on average, and not at all in half of the symbols.
At k = 7 the model settles only after 2,500 to 3,000 symbols, and at k = 8 not within 6,000 (three channels each).
With the factor s_i removed from the v step, the test at k = 6 fails, because the weakest mode's v then reaches an alignment of only 0.67.

Clock gating
------------

Every clock gate is an ICG cell behind the wrapper ``svd_clock_gate``, whose test enable is ``scan_en``, so in scan shift every gate is open.
The gate latches its enable while the clock is low, so an enable must be valid before the rising edge at the gate's own clock pin, which lies ahead of the registers that it clocks by the gate's delay and its branch of the tree.
Every enable comes from registers, and each has its domain's synchronized reset ORed in, so every gate is open during reset.

Release 1.0 gated the lane, egress and the register file.
Release 1.1 adds the gates below, because in the power report of release 1.0 each SRAM's clock pin took 3.77 mW while the SRAMs were enabled in 1.1% to 6.8% of the cycles, and most other registers that hold their value did so through a multiplexer in front of each flip-flop.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers or pin
     - Enable
   * - SRAM clock, one for each SRAM wrapper
     - the macro's clock pin
     - ``pin_ce``, the registered chip enable, so the macro sees an edge only in a cycle that accesses it
   * - SRAM read registers, one for each wrapper
     - ``rdata``
     - ``read_return``
   * - ingress write data
     - ``mem_rx_wdata``, ``mem_tr_wdata``, ``mem_addr``, ``mem_buffer``, ``closing_buffer``, ``buffer_groups``
     - ``beat_valid``
   * - ingress written bits, one for each buffer
     - ``written[b]``
     - reset, ``release_q[b]``, or a write of buffer b
   * - write rotation, one for each word and beat
     - ``pair_word[i]`` and ``sigma_word``, 32 bits a gate
     - the beat's take
   * - symbol control
     - ``upd_written``, ``upd_step_k``
     - ``state`` is ``IDLE``

The SRAM clock gates stand in the wrappers, so the tree builder sees each one beside its macro and balances the gated clock pin with the registers.
An SRAM's pin registers stay on the free clock, because the SRAM inputs need 50 ps of hold, and a gate of their own would put a second derated branch between them and the macro (G1 in :doc:`design_review`).
In a cycle in which ``pin_ce`` is 0 the macro's inputs may change freely, because it sees no edge.
The macro's read data is taken into ``rdata`` only in the cycle after a read, as before, and nothing else reads it.

RTL freeze
----------

For release 2.0 the RTL is frozen as it stands in ``rtl/``, with ``LANES`` = 2, and the outline with it.
The outline is derived from the two-lane netlist (run ``flow-5``) at 62% utilization and 1.8:1 by the rule in :doc:`floorplan`, which gives a core of 328.374 x 182.520 um and a die of 330.534 x 184.680 um (61,043 um²).
Every pin moved with the new outline and is frozen again in ``flow/pins_frozen.tcl``, which is generated from the LEF abstract of the first two-lane layout.
A change to the RTL from here on needs a reason from a report, the design review or a failing test, and the reason is given in its commit.

Release 2.1 keeps this RTL and outline and adds spare cells to the base layers (Spare cells in :doc:`floorplan`).
Release 2.2 is built as a metal-only change on release 2.1's layout, so ``rtl/`` stays release 2.1's, and the change to the RTL, the reference model, the testbench and the case generator is a patch in ``eco/`` that make applies to a copy.

Releases 1.0 and 1.1 were frozen at ``LANES`` = 1 (commit bcb5ba7), with a core of 294.948 x 163.890 um.
Their RTL changed once, for release 1.1, because the power report of release 1.0 (run release-1.0) put 49 mW into the SRAMs' clock pins and showed that below the lane the block gated almost none of its registers.
That change added the clock gates of the section above, and changed neither the function at the ports nor the outline.

Stall flag
----------

The baseband sends a symbol's beats at a steady rate, so a beat that ``in_ready`` holds off means that the block has fallen behind and the source must buffer the beat.
Release 2.2 shows this to firmware in STATUS bit 8 (``stalled``), which a held-off beat sets and a write of 1 clears.
In release 2.1 bit 8 is reserved, so it reads 0 and ignores writes.
The cycle rules, the resets and the outcome of colliding requests are given in :doc:`interface`.

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - Next value
   * - ``started``
     - ingress
     - 1 when the core is not in reset, so it is 0 up to edge 3 after ``rst_n`` rises
   * - ``held_off``
     - ingress
     - ``in_valid`` and not ``in_ready``, and ``started``
   * - ``stalled``
     - register file
     - 0 in a core reset, else ``held_off``, or ``stalled`` and no clear, where a clear is a STATUS write with data bit 8 at 1

The held-off condition is registered beside ingress, so the flag is set one edge after the held-off beat.
``started`` blocks the beats held off before edge 4, which wait for the start-up and not for a late update.
A set wins over a clear at the same edge, so no held-off beat goes unseen.
The three registers are clocked from ``clk`` without a clock gate, because the register file's gate opens only for writes and resets.

In the metal-only change the three registers are spare registers, and each stores the value of its RTL register, so the equivalence check pairs them directly.
The held-off condition is formed and registered in the spare island nearest the ``in_valid`` pin, from the output net of that pin's port buffer and the ``in_ready`` register, so the ``in_valid`` to ``in_ready`` path gains only a short wire and one gate input and the port's own net gains no load.
``stalled`` uses the island beside the register file, where its clear and bit 8 of the read multiplexer are.
Each register is spliced into a ``clk`` chain below the longest one, between two registers on the same clock leaf, and never into the ``reg_clk`` chain.
The chains that take them grow, and their lengths and polarities are given in :doc:`integration`.
The ports, the throughput and the abstract do not change, and the timing models are written again from the changed layout.
