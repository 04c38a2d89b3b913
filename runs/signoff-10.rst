signoff-10: a whole sign-off of release 2.2's change at commit 6512fdb
======================================================================

This run was not planned: ``make -n signoff``, meant to list the recipe's commands, ran them, since the recipe's lines call make.
Its first half, ``signoff run signoff/iolite_svd.toml`` (release 2.1's configuration), was ended by the kernel for memory after about seven minutes, with run ci-9 and three DRC draws beside it, and left no report, so it counts for nothing.
The second half, ``signoff run signoff/iolite_svd_eco.toml -j 8 --out build/iolite_svd_eco/signoff`` without ``--record``, ran every check of release 2.2's configuration on the checkout's layout of the change (``eco.def`` sha256 e1239e86, the layout of run signoff-9), at commit 6512fdb with the working tree clean, and took about 42 minutes beside the other runs.

It ended ``SIGNOFF PASS iolite_svd_eco`` with 31 checks passed and antenna, levels and faults not applicable.
The record check compared its figures with ``runs/signoff.csv`` and passed all 18 items: setup +9.0 ps at SS, hold +10.3 ps at FF, 95.31 mW, drop 0.70%, 9,489 symbol cycles, 0 DRC violations in the sign-off's own draw, 0 cells added, removed, moved or resized and 44 nets rerouted.
So the commits after release 2.2 (the change's proof against the patched RTL, the private RTL of the change's make rules, and the register list of the splice) change none of the sign-off's inputs or figures.

::

  check        result, items, seconds from the start
  goals        pass, 7 of 7, 0
  record       pass, 18 of 18, 0
  rebuilt      pass, 3 of 3, 2
  lock         pass, 2 of 2, 2
  bench        pass, 14 of 14, 82
  equiv        pass, 6 of 6, 389
  frozen       pass, 11 of 11, 506
  slack        pass, 36 of 36, 1078
  rtl          pass, 7 of 7, 1128
  gatesim      pass, 20 of 20, 1237
  mutants      pass, 2 of 2, 1386
  drc          pass, 3 of 3, 1759
  ir           pass, 2 of 2, 1781
  routing      pass, 6 of 6, 2530
  (the other 17 checks passed too; antenna, levels and faults: not applicable)
