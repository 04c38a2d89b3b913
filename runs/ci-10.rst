ci-10: the test command at release 2.3
======================================

``.ci/run`` ran on a clean clone of 334b2b8 beside the locked files, with an empty HOME and no other variable than ``PATH`` and ``PYTHON_EXE``, and nothing else on the machine.
It passed all 26 steps in 1,356 s, and the whole ``.ci/run`` with its package installs took 22 min 41 s, against the aim of 30 minutes and the bound of 180.
The new step, ``eco-units``, runs the update engine testbench on the patched RTL and model in 2 s.
``eco-change`` now applies both data files of release 2.3 and took 171 s with the change's GDS, and ``eco-equiv`` and ``eco-equiv-synth`` proved release 2.3's netlist and reference in 131 and 119 s, side by side.

::

  step                 result   start    end length
  sources              passed       0    437    437
  model                passed       0     10     10
  units-arithmetic     passed      10     29     19
  units-update         passed      29     48     19
  units-control        passed      48     54      6
  place                passed       0     59     59
  early                passed      59    453    394
  check-floorplan      passed      59     67      8
  check-power-sources  passed      59     61      2
  equiv                passed      59     98     39
  eco                  passed      59    247    188
  layout-checks        passed     247    967    720
  routing-checks       passed     247   1225    978
  check-routed         passed     247    285     38
  equiv-last           passed     247    287     40
  check-slvt-routed    passed     247    251      4
  check-spares-routed  passed     247    254      7
  eco-sources          passed       0     28     28
  eco-model            passed      28     60     32
  eco-units            passed      60     62      2
  eco-rtl-synth        passed      62     84     22
  eco-change           passed     247    418    171
  eco-synth            passed     418    432     14
  eco-equiv            passed    1225   1356    131
  eco-equiv-synth      passed    1225   1344    119
  eco-spares           passed    1225   1231      6

The commit after it, 3c712ff, changes one sentence of the design review and nothing that the test command reads.
