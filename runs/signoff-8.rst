signoff-8: the whole sign-off of the spare layout, with the record
==================================================================

The layout of run flow-8 was signed off at commit 4014a27, whose release views ``make handoff`` had just written and the copy of ``make release`` had committed.
``signoff run signoff/iolite_svd.toml -j 8 --out build/iolite_svd/signoff --record`` ran the whole sign-off, as ``make signoff SIGNOFF_FLAGS=--record`` does, in the working tree, beside the trial change's routing check (run eco-trial-1).
It took 43 min 32 s, and its largest process held 20.4 GB.

::

  PASS  rebuilt      3 of 3 items passed, 1 s
  PASS  lock         3 of 3 items passed, 1 s
  PASS  structure    6 of 6 items passed, 101 s
  PASS  equiv        6 of 6 items passed, 317 s
  PASS  frozen       4 of 4 items passed, 494 s
  PASS  rtl          7 of 7 items passed, 1126 s
  PASS  slack        36 of 36 items passed, 1254 s
  PASS  ir           2 of 2 items passed, 1547 s
  PASS  drc          3 of 3 items passed, 1592 s
  PASS  routing      6 of 6 items passed, 2592 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS iolite_svd: 30 passed; not applicable: antenna, levels, faults, record

The record replaced release 2.0's figures in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (signoff-7)
     - signoff-8
   * - setup slack
     - +19.5 ps
     - +9.2 ps
   * - hold slack
     - +7.8 ps
     - +10.3 ps
   * - power
     - 95.24 mW
     - 95.30 mW
   * - cell area
     - 19,864.4 um²
     - 20,296.9 um²
   * - floorplan utilization
     - 62.44%
     - 63.16%
   * - wire length
     - 1,074,480 um
     - 1,057,040 um

The other ten figures (cycles, areas of the core and die, period, endpoints and exceptions) did not change.
The frozen check held ports, pins, pin order and outline to release 2.0's layout, which ``make base`` had rebuilt and matched to its checksum.
The sign-off drop was 0.55% on VDD and 0.70% on VSS, and the SLVT share of the routed layout 28.01% (``make check-slvt``).
