signoff-11: the whole sign-off of release 2.3's change
======================================================

``signoff run signoff/iolite_svd_eco.toml -j 8 --out build/iolite_svd_eco/signoff --record`` ran every check of the change's configuration at commit a2443ed, with the working tree clean, on the layout of run change-2 (``eco.def`` sha256 40125a45), the reference of run equiv-2 and release 2.1's layout rebuilt from commit f0e1aaa by ``make base-2.1`` (sha256 c5904935).
It took 47 min 11 s and ended ``SIGNOFF PASS iolite_svd_eco`` with 30 checks passed and antenna, levels, faults and record not applicable; record wrote the run's 16 figures to ``runs/signoff.csv`` in place of release 2.2's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (signoff-9)
     - This run
   * - setup slack, func at SS
     - +8.995 ps
     - +8.941 ps
   * - hold slack, func at FF
     - +10.304 ps
     - +10.304 ps
   * - power at TT in the workload
     - 95.311 mW
     - 95.312 mW
   * - wire length
     - 1,057,930 um
     - 1,057,985 um
   * - static drop, VDD and VSS
     - 0.55%, 0.70%
     - 0.555%, 0.706%
   * - frozen against release 2.1: cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 44
     - 0, 0, 0, 0; 60
   * - cells after synthesis of the patched RTL
     - 115,091
     - 115,119
   * - bench symbol and update cycles
     - 9,489 and 8,296
     - 9,489 and 8,296
   * - coverage, lines and branches
     - 99.87%, 99.66%
     - 99.87%, 99.66%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20

``bench`` ran 15 items, the eleven runs of the patched testbench with ``fade_return`` among them, and ``gatesim`` 22, those runs on the spliced reference and on the layout's netlist.
The two survivors of the mutant check are bit 12 of ``16 << scale_12`` in lane 1's reciprocal square root and the enable of the gate of beat 3 of pair 2 of the write rotation, both of release 2.1 and analysed in ``doc/verification.rst``; no mutant of the new logic survived.
The deck ran on the sign-off's own draw of 130 of the die's 646 windows and found no violation in the rules that it judges.
``rtl`` rests 1,940 of its 59,094 compare points on 20,000 random cycles, as for release 2.2.

::

  check        result, items, seconds from the start
  rebuilt      pass, 3 of 3, 1
  lock         pass, 2 of 2, 2
  size         pass, 2 of 2, 48
  bench        pass, 15 of 15, 83
  structure    pass, 6 of 6, 108
  design       pass, 14 of 14, 198
  crossings    pass, 7 of 7, 228
  coverage     pass, 3 of 3, 343
  equiv        pass, 6 of 6, 374
  placement    pass, 4 of 4, 497
  frozen       pass, 11 of 11, 501
  grid         pass, 7 of 7, 943
  lvs          pass, 7 of 7, 1028
  rtl          pass, 7 of 7, 1160
  macros       pass, 11 of 11, 1391
  electrical   pass, 13 of 13, 1394
  slack        pass, 36 of 36, 1406
  power        pass, 4 of 4, 1576
  gatesim      pass, 22 of 22, 1648
  ir           pass, 2 of 2, 1850
  mutants      pass, 2 of 2, 1967
  drc          pass, 3 of 3, 2040
  sdc          pass, 21 of 21, 2401
  routing      pass, 6 of 6, 2815
  (the other 6 checks passed too; antenna, levels, faults and record: not applicable)

After this run, the commit that follows adds ``test_absent_mode_reports_floor`` to the model's fade tests in patch 6; the sign-off does not run the model's tests, and the copy's cases are byte for byte the same.
