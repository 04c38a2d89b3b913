Patches of the change
=====================

Release 2.2 adds STATUS bit 8 (``stalled``) to release 2.1 by a metal-only change, and release 2.3 adds to it the sigma floor of 2^-4 (Norm floors in :doc:`../doc/specification`).
The files of release 2.1 stay as they are.
``make eco-source`` copies ``rtl``, ``model``, ``tb``, ``tests`` and ``design.json`` to ``build/eco_source/tree``, applies the patches below in name order with ``patch -p1``, and then writes the copy's cases again with its own ``tests/make_cases.py``.

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``1_rtl.patch``
     - Ingress registers the held-off condition (``in_valid`` high and ``in_ready`` low) behind a register that keeps it out up to edge 3 after a reset. The register file holds the flag, clears it on a STATUS write with bit 8 at 1 unless a set comes at the same edge, and returns it in bit 8 of STATUS. An assertion in the register file (``set_wins``) requires the flag to be set at every edge after one at which ``held_off`` is 1 out of reset.
   * - ``2_model.patch``
     - Adds ``model/stall_flag.py``, a model of the flag at each edge of ``clk`` from the pins and the register write of that edge, and its tests in ``model/tests/test_stall_flag.py``.
   * - ``3_bench.patch``
     - The testbench reads its cases from the copy, checks that a beat is held off at every edge of a clearing write, and gains a scan shift step. The case generator takes bit 8 of every STATUS read from the model and writes two more cases, whose runs are added to ``design.json``.
   * - ``4_floor_rtl.patch``
     - Release 2.3. A mode under the n floor loads ``SIGMA_FLOOR`` (256, 2^-4 in UQ4.12) into its sigma accumulator in place of 0, in both groups of each lane.
   * - ``5_floor_model.patch``
     - Release 2.3. The model writes ``SIGMA_FLOOR`` for a mode under the n floor, and the two floor tests of ``model/tests/test_lane.py`` expect it.
   * - ``6_fade_tests.patch``
     - Release 2.3. Adds ``model/tests/test_fade.py``, fades of the convergence test's channel followed by its return at k = 1 to 6, and a mode that a rank-3 channel lacks, and one case of the block testbench, ``fade_return``, whose run is added to ``design.json``. The convergence test's channel is split into functions that the fade tests import.

Sign-off runs the testbench from the project's root, so the patched testbench reads its cases from ``build/eco_source/tree/tests/cases/``.
The path stands in one line of ``tb/iolite_svd_tb.sv``::

  localparam string CASE_FOLDER = "build/eco_source/tree/tests/cases/";

The three ``$readmemh`` calls take their folder from it.

New runs
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``+test=stall_flag``
     - No flag while every symbol finds a buffer free. A third symbol held off behind an update and a full buffer sets it. Reads, one of them with 0xFFFFFFFF on ``reg_wdata``, STATUS writes with bit 8 at 0 (0 and 0xFFFFFEFF), and writes of bit 8 to CONTROL, GROUPS and the unused addresses 0x11, 0x12 and 0x1C keep it, with the other STATUS bits unchanged. A write of 0x100 clears it. With run at 0, both buffers full and a beat offered for 100 cycles, STATUS reads 0x1A1. A clear written while a beat is held off at every edge leaves bit 8 at 1. A write of 0xFFFFFFFF clears it.
   * - ``+test=stall_resets``
     - A beat offered through the first reset, and one offered from the first cycle after a later core reset, leave bit 8 at 0 in the first access after the reset. A core reset while beats are held off and the flag is set clears it, read in the first access after the reset. A register-port reset while a symbol comes in keeps it, read in the first access after the reset. A scan shift of 300 cycles with random data on ``scan_in`` is followed by ``scan_en`` low and both resets, since the chains include the ``reg_clk`` chain, and the flag then reads 0, is set by a held-off beat and is cleared by a write.

   * - ``+test=fade_return``
     - Release 2.3. Two groups at k = 1 take symbols with y = 0 and x = (0, 0.5, 0, 0), which halve mode 1 of group 0 each symbol until it is under the floor, after 5 symbols. Group 0 then takes 24 symbols at k = 4 of the channel diag(1.0, 1.0, 0.5, 0.25) with QPSK training of 0.2 per component and up to 2 LSB of noise. Every egress beat is compared with the model. The generator requires the model to reach the floor and mode 1 to end at 0.25 or more, and it ends at 0.35. On release 2.2's RTL the run fails at the first floored beat, which carries sigma 0 where 256 is expected.

The order of a set and a clear at one edge is checked edge by edge in the model's tests, and in the RTL by the assertion ``set_wins``.
The edge at which the core performs a write is not seen at the pins, so the testbench holds a beat off at every edge of the clearing write and checks that bit 8 reads 1 afterwards.
A design in which the clear wins also reads 1 there at the pins, because the beat held off at the clearing edge sets the flag again one edge later, so the pins alone do not tell the two apart.
The assertion does: with the RTL changed so that the clear wins, ``+test=stall_flag`` in the simulator ends with a failed assertion in ``svd_reg_file.sv``, which fails the run, while its own checks still pass.
The assertion is in the RTL only, so the gate-level runs of the sign-off do not carry it.
On the RTL ``scan_en`` selects nothing, so the scan step changes the state only on a netlist with stitched chains.

Changed expectations
--------------------

The table lists every line of the existing cases that differs between the base ``tests/cases`` and the copy's ``tests/cases``.
It was produced with ``diff -r tests/cases build/eco_source/tree/tests/cases`` after ``make eco-source``.
Each changed line is a STATUS read (address 0x10, mask 0xFFFFFFFF) that now expects bit 8 at 1, and no other line of those cases changes.

.. list-table::
   :header-rows: 1

   * - Case
     - Line of ``program.hex``
     - Old
     - New
     - Reason
   * - ``back_to_back``
     - 17
     - 0x00000041
     - 0x00000141
     - the third of the three symbols is held off while the first is updated and the second is full
   * - ``back_to_back``
     - 30
     - 0x00000011
     - 0x00000111
     - the flag set in the first step is never cleared, and the third short symbol is held off again
   * - ``mixed``
     - 30
     - 0x00000011
     - 0x00000111
     - the symbol of 7 groups is held off while the first symbol is updated and the second is full
   * - ``stalls``
     - 28
     - 0x000000A5
     - 0x000001A5
     - the last of the three symbols of the long stall is held off while the first is updated and the second is full
   * - ``stalls``
     - 31
     - 0x00000041
     - 0x00000141
     - the flag from the long stall is never cleared

Release 2.3 changes no line of the existing cases, since no mode of theirs reaches the n floor (the same ``diff -r`` after ``make eco-source``).
Its changed expectations are the two floor tests of the model, ``test_norm_floor_edges`` and ``test_norm_floors_act_independently``, in which a floored mode's S word now holds 256 in every mode where it held 0.
The update engine testbench (``make eco-units``) draws its floor cases from the patched model, so its floored modes expect 256 too; on release 2.2's RTL with the patched model it fails with 6 errors.
