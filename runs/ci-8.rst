ci-8: the test command on the release 2.2 commit
================================================

``.ci/run`` ran on a clean clone of 9a56c6d, the release 2.2 commit, beside the locked files and with an empty HOME, with nothing else on the machine.
It passed all 24 steps in 1,323 s, and the whole ``.ci/run`` with its package installs took 1,328 s (22 min 8 s), against the aim of 45 minutes and the bound of 180.
The machine's used memory peaked at 25.0 GB.
The seven new steps build release 2.2's change on every landing: the change's sign-off sources (``signoff run signoff/iolite_svd_eco.toml --only lock,design,bench``, beside the base configuration's source checks), the patched reference model's tests, the patched RTL's synthesis, the change stage on the flow's own routed layout, the splice of its reference, the proof of the changed netlist against that reference, and ``make eco-spares`` with the change's used pins.

::

  step                 result   start    end length
  sources              passed       0    409    409
  place                passed       0     63     63
  early                passed      63    434    371
  eco                  passed      63    230    167
  layout-checks        passed     230    934    704
  routing-checks       passed     230   1196    966
  eco-sources          passed       0     26     26
  eco-model            passed      26     37     11
  eco-rtl-synth        passed      37     54     17
  eco-change           passed     230    397    167
  eco-synth            passed     397    410     13
  eco-equiv            passed    1196   1323    127
  eco-spares           passed    1196   1201      5
  whole run: 1323 s
  24 passed, 0 failed

The routing check still sets the length of the run, and the change's proof waits for it, since the flow's lane waits for all of its checks before the change's last two steps; those two take about two minutes.
The proof of the spliced reference against the patched RTL (``make eco-equiv-synth``) is not in CI, since it did not finish within 30 minutes.
