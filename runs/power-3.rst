power-3: power by component and unit at release 2.1
===================================================

``make power-report`` split the power of the workload at TT by component and by unit, for release 2.1 on the folder of run signoff-8, and for release 2.0 on a run of the sign-off's power check alone (``--only power -j 3``) in the work tree that ``make base`` builds from commit 7f98783, on release 2.0's layout (sha256 3277ae02).
That run gave 95.236 mW, the figure of runs signoff-7 and release-2.0.
The report of release 2.0 was made by the report script of release 2.1, which sets the spares apart and otherwise splits as before.

.. list-table:: By component (mW)
   :header-rows: 1

   * - Component
     - Release 2.0
     - Release 2.1
   * - total, with the SRAMs' budget of 50 mW
     - 95.24
     - 95.30
   * - internal
     - 26.34
     - 26.46
   * - switching
     - 16.63
     - 16.56
   * - leakage
     - 2.27
     - 2.27
   * - clock tree
     - 5.79
     - 5.89
   * - registers
     - 16.11
     - 16.09
   * - combinational logic
     - 19.96
     - 19.94

The spares and their ties draw 1.5 uW, all of it leakage, 0.07% of the block's leakage, because every input is tied and every output open.
The clock tree grew by 81 cells and 0.10 mW, since the tree was built again around the islands.
Every other unit stays within 0.08 mW of release 2.0, and the cell counts differ because repair and the clock tree placed their buffers anew.

.. list-table:: By unit (mW, SRAMs without their budget)
   :header-rows: 1

   * - Unit
     - Cells, 2.0
     - Power, 2.0
     - Cells, 2.1
     - Power, 2.1
   * - ingress
     - 4,631
     - 1.79
     - 5,319
     - 1.82
   * - observation buffers
     - 4,032
     - 1.54
     - 4,902
     - 1.55
   * - multiply-accumulate array
     - 50,725
     - 16.15
     - 50,985
     - 16.07
   * - scalar pair
     - 11,950
     - 1.96
     - 11,960
     - 1.96
   * - reciprocal square root
     - 16,345
     - 5.12
     - 16,545
     - 5.12
   * - lane control
     - 1,064
     - 0.35
     - 1,169
     - 0.37
   * - lane registers
     - 21,439
     - 4.59
     - 21,924
     - 4.60
   * - read rotation
     - 816
     - 0.53
     - 888
     - 0.53
   * - write rotation
     - 2,531
     - 0.28
     - 2,552
     - 0.28
   * - frame sequencer
     - 807
     - 0.39
     - 849
     - 0.38
   * - U, V and S banks
     - 11,522
     - 5.43
     - 11,964
     - 5.42
   * - egress
     - 8,937
     - 0.68
     - 9,197
     - 0.67
   * - register port and file
     - 1,087
     - 0.35
     - 1,189
     - 0.35
   * - symbol control and init
     - 1,004
     - 0.32
     - 1,168
     - 0.32
   * - clock tree
     - 778
     - 5.75
     - 859
     - 5.85
   * - buffers of wide nets
     - 741
     - 0.01
     - 736
     - 0.01
   * - spare cells and their ties
     -
     -
     - 1,679
     - 0.0015

The SRAMs' enables and the clock gates' duty are the same figures as release 2.0's, since the RTL and the workload are the same.
The report's count of flip-flops includes the 146 spare registers (19,150 against 19,004), none of them behind a clock gate.

