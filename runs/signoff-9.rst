signoff-9: the whole sign-off of release 2.2's change, with the record
=======================================================================

The layout of run change-1 (``build/iolite_svd_eco/eco.def`` sha256 e1239e86) was signed off at commit a5e8418 in the working tree, with the patched copy of ``make eco-source``, the spliced reference of ``make eco-synth`` as ``files.synth``, release 2.1's layout from ``make base-2.1`` as the start of the frozen check, and release 2.2's Liberty of ``make eco-release`` under ``[[rebuilt]]``.
``signoff run signoff/iolite_svd_eco.toml -j 8 --out build/iolite_svd_eco/signoff --record`` ran every check, as ``make signoff SIGNOFF_FLAGS=--record`` does for this configuration, beside a DRC draw and an equivalence run.
It took 49 min 46 s, and its largest process held 19.9 GB (18.5 GiB).

::

  PASS  rebuilt      3 of 3 items passed, 1 s
  PASS  lock         2 of 2 items passed, 1 s
  PASS  bench        14 of 14 items passed, 72 s
  PASS  equiv        6 of 6 items passed, 394 s
  PASS  frozen       11 of 11 items passed, 526 s
  PASS  rtl          7 of 7 items passed, 1176 s
  PASS  gatesim      20 of 20 items passed, 1344 s
  PASS  slack        36 of 36 items passed, 1500 s
  PASS  mutants      2 of 2 items passed, 1697 s
  PASS  drc          3 of 3 items passed, 1986 s
  PASS  routing      6 of 6 items passed, 2968 s
  PASS  goals        7 of 7 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS iolite_svd_eco: 30 passed; not applicable: antenna, levels, faults, record

The frozen check found the base layers, pins, pin order and outline of release 2.1 unchanged, and the goals held 0 cells added, removed, moved and resized, and 44 nets rerouted against the change's list of 44.
The ten runs of the patched testbench passed on the RTL, and on the spliced reference and the changed layout's netlist from three random starts and all ones.
The mutant check caught 28 of 30 and 19 of 20 in control logic, with release 2.1's three survivors.
``equiv`` compared the changed layout's netlist with the spliced reference register by register and passed; ``rtl`` compared it with the patched RTL and rested 1,939 of its compare points on random cycles, as for release 2.1.
The sign-off's own DRC draw of 130 windows found no violation.

The record added the change's figures to ``runs/signoff.csv`` under the name ``iolite_svd_eco``, beside release 2.1's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (signoff-8)
     - signoff-9
   * - setup slack
     - +9.2 ps
     - +9.0 ps, the same path (``out_ready`` into ``u_egress.out_u[3]``)
   * - hold slack
     - +10.3 ps
     - +10.3 ps
   * - power
     - 95.30 mW
     - 95.31 mW
   * - cell area
     - 20,296.9 um²
     - 20,296.9 um²
   * - wire length
     - 1,057,040 um
     - 1,057,926 um
   * - symbol cycles
     - 9,489
     - 9,489
   * - static drop, VDD and VSS
     - 0.55%, 0.70%
     - 0.55%, 0.70%

The synthesized cell count of the record is that of the spliced reference (115,091), against 115,058 of release 2.1's netlist.
