ci-9: the test command with the change's proof against the patched RTL
=======================================================================

``.ci/run`` ran on a clean clone of 6512fdb, beside the locked files and with an empty HOME.
It passed all 25 steps in 1,412 s, and the whole ``.ci/run`` with its package installs took 23 min 36 s, against the aim of 45 minutes and the bound of 180.
The new step, ``eco-equiv-synth``, proves release 2.2's spliced reference equal to the patched RTL (run equiv-1) and passed in 112 s, the splice of the guide's stages included, beside ``eco-equiv``.

The run did not have the machine alone: three DRC draws of run drc-6 ran beside it throughout, and from minute 8 a whole sign-off run that was started by mistake (``make -n signoff`` runs the recipe's lines, since they call make).
The machine's used memory peaked at 47.2 GiB, all it has, and the kernel ended that sign-off run's first half for memory; the steps of ``.ci/run`` were not touched, and their processes held 24.4 GB at most together.
The times are longer than they would be alone: the routing check took 1,030 s against 966 in run ci-8.

::

  step                 result   start    end length
  sources              passed       0    374    374
  place                passed       0     64     64
  early                passed      64    410    346
  equiv                passed      64    101     37
  eco                  passed      64    253    189
  layout-checks        passed     253    989    736
  routing-checks       passed     253   1283   1030
  equiv-last           passed     253    291     38
  eco-sources          passed       0     24     24
  eco-model            passed      24     34     10
  eco-rtl-synth        passed      34     50     16
  eco-change           passed     253    414    161
  eco-synth            passed     414    428     14
  eco-equiv            passed    1283   1412    129
  eco-equiv-synth      passed    1283   1395    112
  eco-spares           passed    1283   1289      6
  whole run: 1412 s
  25 passed, 0 failed

The lines of the model, unit, floorplan, power-source, routed-layout, SLVT and spare steps are left out here; all passed.
