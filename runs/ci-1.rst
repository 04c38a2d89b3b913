ci-1: CI in lanes, timed on clean clones
========================================

``.ci/run`` ran on a clean clone with an empty HOME, on a machine with nothing else running, in three lanes side by side (``scripts/ci.sh``).
Every step that the requirements name for CI is kept: the flow through detailed routing and the ECO stage, the early run on the placed DEF, the floorplan check on the placed and the routed layout, sign-off's layout and timing checks on the routed layout, and the equivalence of the synthesized and the last netlist with the RTL.
Run 1 before the lanes took 57 minutes (commit 7e9ea17, beside a whole sign-off run).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Steps passed
     - Whole ``.ci/run``
     - Layout checks
     - Change
   * - 2
     - 62cc733
     - 14 of 15
     - 37 min 14 s
     - 28 min, started 92 s after the ECO stage
     - the lanes, partly beside ``make slack``
   * - 3
     - 3adf8f2
     - 15 of 15
     - 34 min 49 s
     - 27 min, 12 job slots
     - routed checks start with the ECO stage's end, and a fix of the equivalence copy
   * - 4
     - 337d7ce
     - 15 of 15
     - 36 min 47 s
     - 29 min, 15 job slots
     - 15 job slots for the layout checks, partly beside a trial sign-off run of three minutes

Run 2 failed ``equiv-last``.
Every output now has a buffer of its own, so port buffers drive ``scan_out``, and the copy of the netlist without that port no longer parsed.
The copy keeps ``scan_out`` as a wire since commit f726227.

The timeline of run 3, in seconds from the start of ``make ci``:

::

  step                 result   start    end length
  sources              passed       0    468    468
  model                passed       0     26     26
  units-arithmetic     passed      26     54     28
  units-update         passed      54     79     25
  units-control        passed      79     84      5
  place                passed       0     92     92
  early                passed      92    620    528
  check-floorplan      passed      92    103     11
  check-power-sources  passed      92     95      3
  equiv                passed      92    134     42
  eco                  passed      92    460    368
  layout-checks        passed     460   2080   1620
  check-routed         passed     460    501     41
  equiv-last           passed     460    503     43
  check-slvt-routed    passed     460    466      6
  whole run: 2080 s
  15 passed, 0 failed

The layout from synthesis to the ECO stage takes under 8 minutes at four threads, and the clean clone's ``eco.def`` equals that of run flow-4 byte for byte.
The sign-off's layout checks take the rest, and they are the step that keeps CI above 30 minutes.
Extraction takes about 2 minutes, and the timing sessions of the two modes at three corners about 6 minutes each.
The sign-off runs at most five of them at a time, however many job slots it gets, so the sixth starts when the first ends.
The checks of the constraints (``sdc``, ``constrained`` and ``exceptions``) then audit each mode in a single-threaded session of about 13 minutes, which waits for the timing sessions of its mode.
The critical path is therefore the placed flow (1.5 minutes), the ECO stage (6 minutes), extraction, two rounds of timing sessions and the audit, about 34 minutes in all.
The aim of 30 minutes is not met with every check kept.
Run 4 gave the layout checks fifteen job slots, and the sign-off still started five timing sessions and the sixth at the end of the first, so the lanes went back to twelve, the setting of the best time, run 3.
A trial of the constraint checks alone showed that they run all six timing sessions themselves, so splitting the layout checks into two sign-off runs would time every session twice and was not taken.
