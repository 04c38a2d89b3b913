Verification
============

``iolite_svd`` is verified at its ports by the self-checking testbench ``iolite_svd_tb`` (``tb/iolite_svd_tb.sv``).
The testbench is written from :doc:`interface` and :doc:`specification` alone and never looks inside the design.
Every egress beat is compared bit for bit with the reference model (see Reference model in :doc:`specification`), and every port rule of :doc:`interface` that can be seen from outside is checked in every cycle in which the document defines it.
The sign-off command builds the testbench with Verilator and runs it once for each run below.
The same testbench runs in the team's four-state simulator, whose command line is kept in ``tools/``.

Testbench
---------

The testbench instantiates the block once, as ``dut``, with its default parameters.
``clk`` runs at the period given by ``+period_ns`` (0.714 ns for sign-off) and ``reg_clk`` at 5 ns, started 1.3 ns later so that the two clocks have no fixed phase.
Both resets are low at time 0 and are released by the run's program.

The testbench drives inputs and samples outputs at falling clock edges, so it never races the block's rising-edge updates.
A transfer is counted at the rising edge at which both handshake signals were high.
Stimulus that depends on chance (``out_ready`` patterns, ingress gaps, the noise on idle data lines) comes from a xorshift generator seeded by the run, so both simulators see the same stimulus.

Each run reads three files from ``tests/cases/NAME/``, where NAME is the value of ``+test``:

.. list-table::
   :header-rows: 1

   * - File
     - Word
     - Contents
   * - ``program.hex``
     - 136 bits: operation (8) and four 32-bit arguments
     - the run's steps, executed in order
   * - ``beats.hex``
     - 208 bits: ``in_eos`` at bit 200, ``in_group`` at 199:192, ``in_data`` at 191:0
     - ingress beats
   * - ``expect.hex``
     - 288 bits: group at 287:280, mode at 273:272, σ at 271:256, v at 255:128, u at 127:0
     - expected egress beats, in order

``tests/make_cases.py`` writes all three for every run from the reference model, with fixed seeds, and each file starts with a line that says so.
Channel data come from a random 4x4 complex channel per group, observed through QPSK training vectors of 0.3 per component with a little noise, and quantized to Q1.11.
The model is untimed, so the generator places each register write where the block applies it: a GROUPS write at the next symbol's first beat, a STEP write at the next update, a CONTROL write at the next symbol boundary, and a core reset as a new ``Block()``.
After ``tests/make_cases.py`` is run, the files in ``tests/cases/`` are committed with it.

Program operations
~~~~~~~~~~~~~~~~~~

The program drives four concurrent processes: the ingress feeder, the egress scoreboard with its ``out_ready`` pattern, the register-port host and the watchdog.

.. list-table::
   :header-rows: 1

   * - Operation
     - Effect
   * - ``LIMIT``, ``SEED``, ``STEP``
     - watchdog limit in ``clk`` cycles, stimulus seed, step number printed with every error
   * - ``CORE_ON``, ``CORE_OFF``, ``REG_ON``, ``REG_OFF``
     - lower or raise a reset at an offset after a falling edge of its own clock. Lowering ``rst_n`` drops the queued ingress beats, and raising it drops the egress beats that the reset lost
   * - ``WRITE``, ``READ``, ``READ_EITHER``
     - a register access, waiting for its end. A read is compared under a mask, with one or two allowed values
   * - ``LAUNCH``, ``REG_WAIT``
     - start an access and go on, then wait for it
   * - ``CROSS``
     - start an access, lower ``rst_n`` at a given handshake phase and offset, and check the outcome
   * - ``SEND``
     - queue ingress beats, back to back, spread over a symbol period, or with random gaps
   * - ``WAIT_SENT``, ``WAIT_ACCEPTED``, ``WAIT_READY``
     - wait for the queue to empty, for a given beat to be accepted, or for ``in_ready`` to reach a level
   * - ``EXPECT``, ``DRAIN``, ``WAIT_EGRESS``
     - add a symbol's beats to the scoreboard, wait until all are taken, or until a given beat is taken
   * - ``WAIT``, ``WAIT_REG``, ``WAIT_UPDATE``
     - wait a number of ``clk`` or ``reg_clk`` cycles, or cycles after the last accepted end-of-symbol beat
   * - ``READY``
     - ``out_ready`` pattern: high, random with a given share, stalls of 1, 2, 3, 5 and 8 cycles in turn, or one long stall from a given beat
   * - ``FIGURES``, ``END``
     - print the figures at the end, and end the run after draining, idling 300 cycles and checking that nothing is left

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - egress beats
     - every taken beat equals the next expected beat (u, v, σ, group, mode), and no beat is taken that was not expected
   * - egress hold
     - once ``out_valid`` is high, it stays high and every ``out_*`` output stays stable until the beat is taken, except across a core reset
   * - egress rate
     - with ``out_ready`` held high during a symbol's egress, at least 6 beats are taken in every 7 cycles
   * - egress start
     - no beat is shown before its symbol's end-of-symbol beat was accepted
   * - ``in_ready``
     - high whenever at most one accepted symbol has not yet shown its first egress beat, since a buffer is then open and free
   * - core reset window
     - ``in_ready`` and ``out_valid`` never unknown once reset has acted, low from edge 3 after ``rst_n`` falls to edge 3 after it rises, and ``in_ready`` high after edge 3
   * - register-port reset window
     - ``reg_ack`` never unknown, and ``reg_ack`` and ``reg_rdata`` at 0 from edge 3 after ``reg_rst_n`` falls to edge 3 after it rises
   * - handshake
     - ``reg_ack`` never high without a request, and rising and falling at the fourth ``reg_clk`` edge after the first edge that samples the ``reg_req`` change, when no reset is in effect and ``clk`` is at 0.714 ns
   * - read data
     - ``reg_rdata`` known with ``reg_ack`` after a read, 0 after a write, and unchanged between acknowledges
   * - register values
     - reads of ID, CONTROL, GROUPS, STEP, STATUS, SYMBOLS and DROPPED against the values that the program gives
   * - watchdog
     - every wait has a time limit, and the run ends at its limit with an error

``scan_out`` is not checked, because the netlist runs of the sign-off drive it from the chains.
Before the first core reset has reached the registers, egress is not monitored, because the ports carry the power-up state (Clocks and resets in :doc:`interface`).
The sign-off's netlist runs start from random values and from all ones, and in run signoff-1 every one of them failed on an egress beat taken in cycle 1, before the first reset had acted.
The bench had counted that beat as a transfer, and the monitor has waited for the reset since.
In run signoff-2 every netlist run printed ``BENCH PASS`` and then failed on a program entry after the last, because ``$finish`` ends a run only after the current time step and the program interpreter read on into memory that the random start had filled.
The verdict is now given once, and the interpreter stops with it.
The bank slot table and the 32-cycle residual loop (O1, B2 in :doc:`design_review`) are checked by assertions in the RTL, which every run exercises.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus and checks
     - Review findings
   * - ``+test=workload``
     - four symbols of 256 groups, each spread over 19,040 cycles, ``out_ready`` high. Prints ``FIGURE symbol_cycles`` (the largest number of cycles from an accepted end-of-symbol beat to that symbol's last beat taken) and ``FIGURE update_cycles`` (the same to its first beat), and gives the activity for power
     - O5
   * - ``+test=resets``
     - reset values of every register, read from the first ``reg_clk`` cycle after reset on. A core reset during ingress, during an update and during egress, each with a beat offered through the reset and a register read in the first cycle after it. A register-port reset during a STEP write while a symbol is in egress, after which STEP must hold the old or the new value, and seven register-port resets while a read's acknowledge is on its way, each followed by a read in the first cycle after the reset
     - L1, R4
   * - ``+test=crossing``
     - a core reset during a GROUPS write and during a STEP read, at each handshake phase (request up, acknowledge seen, request down, idle) and at offsets 625 ps apart, 16 across two ``reg_clk`` periods from the request and 8 across one period for the other phases. An access whose ``reg_ack`` rose before ``rst_n`` fell must give the old read value or read back the reset value after a write. Any other access must finish with the old or the reset value and never a mix
     - L2
   * - ``+test=groups``
     - GROUPS = 1, with one beat and with a repeated beat. GROUPS writes of 0, 257, 512 and 65,537 (ignored), 256 and 1, STEP writes out of range, reserved CONTROL bits and unmapped addresses. The end-of-symbol beat on group 0 at GROUPS = 256, on a dropped beat, and alone. A GROUPS write in mid-symbol, between symbols and right after a core reset
     - O3, L5, R2
   * - ``+test=stalls``
     - egress stalls of 1, 2, 3, 5 and 8 cycles, then random ``out_ready`` at 40%, then a stall of 50,000 cycles at beat 500 with two more symbols sent, until ``in_ready`` falls and STATUS shows both buffers full. Beat count and order are checked by the scoreboard
     - O4, L4
   * - ``+test=control``
     - re-initialize written at update cycle 2,000 and at egress beat 500, with STATUS.pending checked, the running symbol unchanged and the next one starting from initialized banks. A re-initialize while the next symbol's buffer is full, followed by a run-only write while it is pending, so that the initialization runs first. Re-initialize and run writes while idle, with STATUS.initialized and CONTROL.reinit read during and after the initialization. A STEP write during an update, taking effect from the next update. run cleared, so that both buffers fill and ``in_ready`` falls, then set again
     - L3, R3
   * - ``+test=back_to_back``
     - three symbols with ``in_valid`` held high across each end-of-symbol beat, random ``out_ready`` at 70%. Then three short symbols of four groups, back to back, whose small training vectors raise σ until a full-scale one against the sign of y saturates the error e
     - R1, O4
   * - ``+test=mixed``
     - four symbols of 256, 100, 7 and 200 groups with random ingress gaps, random group order, repeated and dropped beats and unwritten groups, random ``out_ready`` at 60%
     - O4

Every run releases both resets at their stated levels with both clocks at their periods. In the four-state simulator every run therefore also checks, for L1, that ``in_ready``, ``out_valid`` and ``reg_ack`` are never unknown once reset has acted.

The eight runs together take about 562,000 ``clk`` cycles with two update lanes (about 910,000 with one).
A run that fails stays in the list, and its miss is kept among the open items of the sign-off, with its reason, until it passes.

Release 2.2
-----------

Release 2.2's testbench is the patched copy in ``build/eco_source/tree`` (``make eco-source``), which ``signoff/iolite_svd_eco.toml`` runs; the testbench and cases above stay unpatched and bind release 2.1's configuration.
The patch keeps every run and check above, and changes five expected STATUS reads of ``stalls``, ``back_to_back`` and ``mixed`` from bit 8 at 0 to 1, each listed with its reason in ``eco/README.rst``.
It reads its cases from the copy, takes bit 8 of every STATUS read from the reference model's flag, and adds two runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus and checks
     - Review findings
   * - ``+test=stall_flag``
     - no flag while every symbol finds a buffer free, then a third symbol held off behind an update and a full buffer sets it. Reads (one with 0xFFFFFFFF on ``reg_wdata``), STATUS writes with bit 8 at 0, and bit 8 written to CONTROL, GROUPS and unused addresses keep it, and a write of 0x100 clears it. Run at 0 with both buffers full and a beat offered for 100 cycles reads 0x1A1. A clearing write while a beat is held off at every edge, checked by an assertion, leaves bit 8 at 1
     - E1, E6
   * - ``+test=stall_resets``
     - a beat offered through the first reset and from the first cycle after a later core reset leaves bit 8 at 0 in the first access after the reset. A core reset with the flag set clears it, and a register-port reset in mid-traffic keeps it, each read in the first access after the reset. A scan shift of 300 cycles, then ``scan_en`` low and both resets, after which the flag works again
     - E2

The order of a set and a clear at one edge cannot be seen at the pins, since the edge at which the core performs a write is not, and a beat held off at the clearing edge sets the flag again one edge later.
The RTL therefore carries the assertion ``set_wins`` (a held-off beat out of reset is followed by the flag set), and with the RTL changed so that the clear wins, ``stall_flag`` fails on it in the simulator while its own reads pass.
The assertion is not in the netlists, so the gate-level runs hold the order only through the reads.
The model's own tests check the order edge by edge.

In run signoff-9 the ten runs pass on the patched RTL, on the spliced reference netlist and on the changed layout's netlist from three random starts and all ones, coverage reaches 99.87% of lines and 99.66% of branches, and the mutant check catches 28 of 30 and 19 of 20 in control logic, with the three survivors of release 2.1 (below) and none in the new logic.

Release 2.3
-----------

Release 2.3's testbench is the same patched copy with patches 4 to 6 of ``eco/`` applied as well.
They change no line of the existing cases, since no mode of theirs reaches the n floor, and add one run.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus and checks
     - Review findings
   * - ``+test=fade_return``
     - two groups at STEP = 1 take symbols with y = 0 and x along v_1, which halve mode 1 of group 0 until it is under the floor after 5 symbols. Group 0 then takes 24 symbols at STEP = 4 of diag(1.0, 1.0, 0.5, 0.25) with QPSK training and noise. Every egress beat is compared with the model, whose mode 1 must reach the floor and end at 0.25 or more
     - F1, F2

On release 2.2's RTL the run fails at the first floored beat, which carries σ = 0 where 256 is expected, with 20 errors in all.
The model's fade tests (``model/tests/test_fade.py``) converge on the convergence test's channel, fade it (y noise alone, or the channel at 0.2 or 0.1 of its gain) and restore it at every STEP from 1 to 6, and require every mode to return to the convergence test's σ limit within a bound of 100 to 1,600 symbols.
With the old floor of 0 they fail in 16 of 18 cases, and a test of their own holds that modes 1 to 3 then stay at 0 for 600 symbols at STEP = 4.
The update engine testbench (``make eco-units``) takes its floor cases from the patched model, so its 12 floored modes expect 256.

In run signoff-11 the eleven runs pass on the patched RTL, on the spliced reference netlist and on the changed layout's netlist, coverage reaches 99.87% of lines and 99.66% of branches, and the mutant check catches 29 of 30 and 19 of 20 in control logic, with two survivors of release 2.1 (below, the reciprocal square root and the write rotation) and none in the new logic.

Mutation result
---------------

The sign-off's mutant check runs all eight runs on mutants of the RTL as synthesis reads it, without the RTL's assertions.
At two lanes it passes both draws (source checks of run flow-5).

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Required
     - Survivors
   * - all modules
     - 28 of 30 (93.3%)
     - 85%
     - 2
   * - control logic
     - 19 of 20 (95%)
     - 70%
     - 1

In the first draw three further mutants were proved equivalent and two were set aside by the check's rule for RAM pins and scan mode, and all five were replaced by new draws.
The check's own proof does not finish on a design of this size, so the three mutants below count as survivors.

At two lanes the mutant check left three survivors, two in the draw over all modules and one in control logic.
Each was applied by hand to a copy of the RTL and simulated in the four-state simulator beside the unchanged design, under the stimulus of all eight runs.
Every output was compared at every falling edge of its clock, including ``out_*`` while ``out_valid`` is low, over 562,374 ``clk`` samples and 80,300 ``reg_clk`` samples.
The same comparison with bit 33 of the rsqrt partial product held at 0 found 633 differing ``clk`` samples in seven of the eight runs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect
     - Reason
   * - ``svd_lane`` of lane 1, bit 48 of ``accumulator_sigma_a`` stuck at 0 on the hold input of the mode 3 slice
     - bit 0 of σ of mode 3 of group A is cleared whenever ``sigma_new_load_a`` loads another mode
     - No port can see it. ``accumulator_sigma_a`` is read only by the S launches, which send bits 63:32 in slot 0 of window 1. Mode 3 is loaded in slot 25 of window 0 and the other modes in slot 25 of windows 1, 2 and 3, so the bit is cleared after the launch has read it and loaded again before the next launch. The lane's windows run in order from the start of every update, and lane 1 begins in window 3, so every launch follows its load within one update. None of the 562,374 ``clk`` and 80,300 ``reg_clk`` samples differed.
   * - ``svd_write_rotation``, enable of the gate of beat 3 of pair 2 stuck at 1 (G4 in :doc:`design_review`)
     - bits 127:96 of the U2 and V2 write word load the beat of the lane named by ``pair_take_lane`` in every cycle
     - No port can see it. The word is used only as write data of U2 and V2, which the macros take in slots 0, 7, 16 and 23 while ``upd_ce`` and ``upd_we`` are set. Beat 3 is taken in slots 31, 6, 15 and 22, in the cycle before each of those writes, and both copies load the same beat at that edge. The engine's ``write_beats`` assertion, which holds in every run, fails on any write without that take. The extra loads change the word only in cycles in which no write reads it. None of the 562,374 ``clk`` and 80,300 ``reg_clk`` samples differed.
   * - ``svd_rsqrt`` of lane 1, bit 12 of ``16 << scale_12`` stuck at 0
     - for an operand from 2^28 to 2^30 - 1, g18 is truncated from g24 instead of rounded, and is 1 low when bit 4 of g24 is set
     - The ports can see it. g18 of n scales h' into u', and n reaches 2^28 only when the norm of h' reaches 16, as with σ near full scale and a small training vector. None of the eight runs does this in lane 1, so none of their 562,374 ``clk`` samples differed. Four groups with y = 0.95 + 0.95j and x = 0.04 + 0.04j on every component at STEP = 1 show it in the third symbol, as u of mode 0 of groups 2 and 3 (2 of 48 beats), and a run with that input would fail. The unit test of the reciprocal square root fails on it in 199 of 4,388 vectors. The update engine's testbench now updates group 66, which is in lane 1 at two and four lanes, with σ = 15.9 and x = 0.02 + 0.02j at step 1, and fails on it with four bank mismatches at two and at four lanes.

The reciprocal square root survivor stays a weakness of the block testbench, whose cases are locked: none of its runs drives a norm of h' to 16 in lane 1.
The unit testbenches catch it, but the mutant check runs only the block testbench.

The one-lane releases drew four other survivors (the ``e_load`` slot select of lane control, bit 34 of the rsqrt partial product ``t2_high_9``, the ``upd_written`` load of symbol control and the lane gate's enable).
Each was shown at one lane, by the same comparison and by analysis, to reach no port. They were not drawn at two lanes and were not analysed again.

Weaknesses of the testbench after clock gating
----------------------------------------------

With the SRAM clocks gated (release 1.1), an SRAM sees an edge only in a cycle that accesses it, so its model's output holds its last read word through the idle cycles.
Before, the model drove X after an edge without an access, so a fault that took ``rdata`` a cycle late, or a ``read_return`` stuck at 1, loaded X and failed a run.
Such a fault can now pass every run, and a mutant of this kind would survive (G3 in :doc:`design_review`).
The read word is taken only into ``rdata``, in the cycle after the read, and nothing else reads the macro's output.
The testbench is locked, so no run was added for it.

The mutant check of release 1.1 (run signoff-6) drew a survivor in control logic: the enable of the gate of beat 3 of pair 2 of the write rotation held at 1, so that beat's register loads in every cycle.
The two-lane draw drew it again, and the table above shows why no port can see it (G4 in :doc:`design_review`).
