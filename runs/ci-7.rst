ci-7: the test command on the release 2.1 commit
================================================

``.ci/run`` ran on a clean clone of f0e1aaa, the release 2.1 commit, beside the locked files and with an empty HOME.
Nothing else ran on the machine after its first 5 minutes, when the hand-off checks of run handoff-5 ended.
It passed all 17 steps in 1,170 s, and the whole ``.ci/run`` with its package installs took 1,175 s (19 min 35 s), against the aim of 45 minutes and the bound of 180.
The machine's used memory peaked at 25.0 GB.
The seventeenth step, ``check-spares-routed``, holds the spares of the routed layout to the spare stage's table.

::

  step                 result   start    end length
  sources              passed       0    388    388
  model                passed       0      9      9
  units-arithmetic     passed       9     23     14
  units-update         passed      23     37     14
  units-control        passed      37     41      4
  place                passed       0     46     46
  early                passed      46    407    361
  check-floorplan      passed      46     54      8
  check-power-sources  passed      46     48      2
  equiv                passed      46     78     32
  eco                  passed      46    213    167
  layout-checks        passed     213    914    701
  routing-checks       passed     213   1170    957
  check-routed         passed     213    245     32
  equiv-last           passed     213    245     32
  check-slvt-routed    passed     213    216      3
  check-spares-routed  passed     213    219      6
  whole run: 1170 s
  17 passed, 0 failed

The floorplan check on the routed layout found every one of the 4,798 scripted lane registers on its site, and the chains through every scan flip-flop with the 146 unused spare registers off them:

::

  PASS column registers: 4798 registers in 52 buses of 2 lanes
  PASS scan chains: 16 chains of 1257 1258 1258 1257 1258 1258 1258 1257 1258 1258 1258 1257 1258 1258 1258 138 cover 19004 of 19004 scan flip-flops, and 146 unused spare flip-flops stay off them

The routing check, in a sign-off run of its own, is again the longest step (16 minutes).
