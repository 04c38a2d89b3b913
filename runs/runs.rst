Runs
====

Each run that decided something, with its record.
Slack is the worst at the slow corner (setup) and the fast corner (hold) in the functional mode, as the flow's own timing gives it up to the ECO and as sign-off gives it for a sign-off run.
Overflow counts gcell edges short of tracks after global routing, and DRC the violations of the router's own check after detailed routing or of the kit's deck at sign-off.
Area is the design area of cells and SRAMs with its share of the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-lanes
     - bbbc474
     - synthesis at one to four lanes
     - 
     - 
     - 
     - 
     - 
     - 27,443 to 47,036
     - :doc:`synth-lanes`
   * - flow-1
     - 453d6c2
     - final layout and GDS, from a clean clone
     - +16.4
     - 0
     - +8.9
     - 0
     - 0
     - 30,702 (64%)
     - :doc:`flow-2`
   * - flow-2
     - 7441fb6
     - ECO and GDS
     - +16.4
     - 0
     - +8.9
     - 0
     - 0
     - 30,702 (64%)
     - :doc:`flow-2`
   * - signoff-1
     - layout of flow-2, testbench of 108081a
     - whole sign-off, both modes
     - +20.7
     - 0
     - +8.6
     - 
     - 0
     - 30,503 (63%)
     - :doc:`signoff-1`
   * - flow-3
     - b01a502
     - ECO and GDS
     - +8.2
     - 0
     - +5.6
     - 0
     - 0
     - 30,756 (64%)
     - :doc:`flow-3`
   * - signoff-2
     - layout of flow-3, testbench of 65e9895
     - whole sign-off, both modes
     - +12.9
     - 
     - +8.5
     - 
     - 0
     - 30,557 (63%)
     - :doc:`signoff-2`
   * - signoff-3
     - 83103e4, clean clone
     - ``make signoff``: flow to GDS, whole sign-off in both modes, own checks
     - +12.9
     - 0
     - +8.5
     - 0
     - 0
     - 30,557 (63%)
     - :doc:`signoff-3`
   * - signoff-4
     - 7e9ea17, layout of flow-3
     - whole sign-off with lock and record
     - +12.9
     - 0
     - +8.5
     - 0
     - 0
     - 30,557 (63%)
     - :doc:`signoff-4`
   * - handoff-1
     - 4b26aff, layout of flow-3
     - hand-off views: plain constraints, abstract, placement script, models against the netlist
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`handoff-1`
   * - flow-4
     - ae9ad1e
     - ECO and GDS, every output on a buffer of its own
     - +7.1
     - 0
     - +6.3
     - 0
     - 0
     - 30,771 (64%)
     - :doc:`handoff-2`
   * - handoff-2
     - 4b26aff, layout of flow-4
     - hand-off views and their checks, release views
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`handoff-2`
   * - signoff-5
     - 4b26aff, layout of flow-4
     - ``make signoff``: whole sign-off with the outline goal, rebuilt views and record
     - +10.2
     - 0
     - +7.7
     - 0
     - 0
     - 30,573 (63%)
     - :doc:`signoff-5`
   * - drc-1
     - layouts of flow-3 and flow-4
     - the kit's DRC deck on four more draws of windows
     - 
     - 
     - 
     - 
     - 0
     - 
     - :doc:`drc-1`
   * - slack-1
     - bafe248, layout of flow-3
     - slack by path group, both modes at SS, TT and FF, parasitics of signoff-4
     - +12.9
     - 0
     - +8.5
     - 
     - 
     - 
     - :doc:`slack-1`
   * - slack-2
     - bafe248, layout of flow-4
     - slack by path group of the release candidate, parasitics of signoff-5
     - +10.2
     - 0
     - +7.7
     - 
     - 
     - 
     - :doc:`slack-2`
   * - ci-1
     - 62cc733 to 337d7ce, clean clones
     - ``.ci/run`` in lanes, with an empty HOME, four timed runs
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`ci-1`
   * - release-1.0
     - e1fed22, clean clone, layout of flow-4
     - ``make signoff`` with the release bars, then ``make handoff``
     - +10.2
     - 0
     - +7.7
     - 0
     - 0
     - 30,573 (63%)
     - :doc:`release-1.0`
   * - ci-2
     - b67b1c4 and 8573569, clean clones
     - ``.ci/run`` with an empty HOME, constraint audits left to the early run, 29 min 4 s and 24 min 25 s
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`ci-2`
   * - power-1
     - a131f3d without the G1 and G2 fixes, work tree
     - clock gating as first planned, SRAM pin registers gated: stopped in detailed routing
     - 0.0 (global route)
     - 0
     - +10.0 (global route)
     - 0
     - 2
     - 
     - :doc:`power-1`
   * - power-2
     - a131f3d, work tree, pins not frozen
     - ECO and GDS, then the power, slack and clock checks
     - +17.4
     - 0
     - +9.7
     - 0
     - 0
     - 30,633 (63%)
     - :doc:`power-2`
   * - signoff-6
     - 9eb0b35, work tree
     - ``make signoff`` of the gated layout with the pins frozen, with the record
     - +11.7
     - 0
     - +9.8
     - 0
     - 0
     - 30,556 (63%)
     - :doc:`signoff-6`
   * - handoff-3
     - 9eb0b35, views of signoff-6
     - ``make handoff-check`` and ``make handoff-model``
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`handoff-3`
   * - drc-2
     - layout of signoff-6
     - the kit's DRC deck on four more draws of windows
     - 
     - 
     - 
     - 
     - 0
     - 
     - :doc:`drc-2`
   * - release-1.1
     - d944e79, clean clone
     - ``make signoff`` with the release bars, then ``make handoff``
     - +11.7
     - 0
     - +9.8
     - 0
     - 0
     - 30,556 (63%)
     - :doc:`release-1.1`
   * - flow-5
     - ab5cfcf with release 1.1's M9 straps
     - first layout at two lanes, final layout and GDS
     - +13.4
     - 0
     - +9.0
     - 0
     - 0
     - 37,620 (63%)
     - :doc:`flow-5`
   * - flow-6
     - ab5cfcf
     - final layout and GDS with wider M9 straps
     - +13.4
     - 0
     - +9.0
     - 0
     - 0
     - 37,620 (63%)
     - :doc:`flow-6`
   * - signoff-7
     - 7f98783, layout of flow-6
     - whole sign-off with the record, ``SIGNOFF PASS``, 115 min at ``-j 4``, 24.1 GB
     - +19.5
     - 0
     - +7.8
     - 0
     - 0
     - 37,620 (63%)
     - :doc:`signoff-7`
   * - handoff-4
     - 4fec490, views of signoff-7
     - hand-off checks, pin table and power report on the release 2.0 views
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`handoff-4`
   * - drc-3
     - layouts of signoff-7 and release-2.0
     - the kit's DRC deck on ten more draws of windows, 406 of 646 windows with the sign-off's own
     - 
     - 
     - 
     - 
     - 0
     - 
     - :doc:`drc-3`
   * - ci-3
     - 7f98783, clean clone
     - ``.ci/run``, 15 of 15 steps in 55 min 36 s
     - 
     - 
     - 
     - 
     - 0
     - 
     - :doc:`ci-3`
   * - release-2.0
     - 7f98783, clean clone
     - ``make signoff`` with the release bars at ``-j 6``, then ``make handoff``, ``SIGNOFF PASS`` with 30 checks in 45 min, 28.2 GB
     - +19.5
     - 0
     - +7.8
     - 0
     - 0
     - 37,620 (63%)
     - :doc:`release-2.0`
   * - slack-3
     - d63daab, layout of release-2.0
     - slack by path group in both modes at three corners, and the worst paths between the rotations and each lane
     - +19.5
     - 
     - +7.8
     - 
     - 
     - 
     - :doc:`slack-3`
   * - ci-4
     - 0648e58, clean clone
     - ``.ci/run`` with the routing check in a run of its own, exit 0 in 21 min 32 s, but the new step left out of the count
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`ci-4`
   * - ci-5
     - 11237d5, clean clone
     - ``.ci/run``, 16 of 16 steps in 21 min 25 s
     - 
     - 
     - 
     - 
     - 0
     - 
     - :doc:`ci-4`
   * - ci-6
     - b1b7886, clean clone
     - ``.ci/run``, 16 of 16 steps in 19 min 41 s
     - 
     - 
     - 
     - 
     - 0
     - 
     - :doc:`ci-4`
   * - flow-7
     - 1179566
     - layout with the spare stage, then a whole sign-off, ``SIGNOFF PASS`` with 31 checks, 44 min at ``-j 8``, 19.7 GB
     - +17.0
     - 0
     - +9.2
     - 0
     - 0
     - 37,301 (62%)
     - :doc:`flow-7`
   * - flow-8
     - 279f06c
     - layout with two XOR2 an island and the ring repair of detailed routing, to the GDS
     - +5.6
     - 0
     - +10.7
     - 0
     - 0
     - 
     - :doc:`flow-7`
   * - signoff-8
     - 4014a27, layout of flow-8
     - whole sign-off with the record, ``SIGNOFF PASS``, 44 min at ``-j 8``, 20.4 GB
     - +9.2
     - 0
     - +10.3
     - 0
     - 0
     - 37,853 (63%)
     - :doc:`signoff-8`
   * - eco-trial-1
     - 4014a27, copy of the layout of flow-8
     - metal-only trial from five spares, frozen, routing and lvs passed, not released
     - +5.6
     - 0
     - +10.7
     - 
     - 0
     - 
     - :doc:`eco-trial-1`
   * - release-2.1
     - f0e1aaa, clean clone
     - ``make signoff`` with the release bars at ``-j 6`` and ``make base``, then ``make handoff``, ``SIGNOFF PASS`` with 31 checks in 53 min
     - +9.2
     - 0
     - +10.3
     - 0
     - 0
     - 37,853 (63%)
     - :doc:`release-2.1`
   * - handoff-5
     - f0e1aaa, clean clone of release-2.1
     - hand-off constraints, timing models and placement scripts with the spares
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`handoff-5`
   * - slack-4
     - f0e1aaa, layout of signoff-8
     - slack by path group in both modes at three corners, and the rotation paths, beside release 2.0
     - +9.2
     - 
     - +10.3
     - 
     - 
     - 
     - :doc:`slack-4`
   * - power-3
     - f0e1aaa, layouts of signoff-8 and release 2.0
     - power by component and unit beside release 2.0, the spares apart
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`power-3`
   * - drc-4
     - layout of signoff-8
     - the kit's DRC deck on two more draws, 271 of 646 windows with the sign-off's own
     - 
     - 
     - 
     - 
     - 0
     - 
     - :doc:`drc-4`
   * - ci-7
     - f0e1aaa, clean clone
     - ``.ci/run``, 17 of 17 steps in 19 min 35 s
     - 
     - 
     - 
     - 
     - 0
     - 
     - :doc:`ci-7`
   * - change-1
     - a5e8418, copy of the layout of signoff-8
     - release 2.2's metal-only change, 17 spares, 44 nets rerouted, 0 cells moved, six tries
     - +5.6
     - 0
     - +10.7
     - 
     - 0
     - 37,853 (63%)
     - :doc:`change-1`
   * - signoff-9
     - a5e8418, layout of change-1
     - whole sign-off of ``iolite_svd_eco`` with the record, ``SIGNOFF PASS``, 50 min at ``-j 8``, 19.9 GB
     - +9.0
     - 0
     - +10.3
     - 0
     - 0
     - 37,853 (63%)
     - :doc:`signoff-9`
   * - slack-5
     - 89cee9b, layout of signoff-9
     - slack by group and the change's paths
     - +9.0
     - 0
     - +10.3
     - 
     - 
     - 
     - :doc:`slack-5`
   * - handoff-6
     - a5e8418, layout of change-1
     - release 2.2's views and their checks, the LEF release 2.1's file
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`handoff-6`
   * - drc-5
     - 89cee9b, layout of signoff-9
     - five more DRC draws, 53 of the change's 73 windows checked
     - 
     - 
     - 
     - 
     - 0
     - 
     - :doc:`drc-5`
   * - release-2.2
     - 9a56c6d, clean clone
     - ``make -j 3 signoff SIGNOFF_FLAGS=--release``, ``SIGNOFF PASS`` of both configurations, 31 checks each, 1 h 50 min, 36.5 GB
     - +9.0
     - 0
     - +10.3
     - 0
     - 0
     - 37,853 (63%)
     - :doc:`release-2.2`
   * - ci-8
     - 9a56c6d, clean clone
     - ``.ci/run``, 24 of 24 steps in 22 min 8 s
     - 
     - 
     - 
     - 
     - 0
     - 
     - :doc:`ci-8`
   * - equiv-1
     - d5cce32
     - ``make eco-equiv-synth``: release 2.2's reference EQUIVALENT to the patched RTL in 36 s, guided by release 2.1's stages with the change spliced in; seen to fail on a changed gate
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`equiv-1`
   * - ci-9
     - 6512fdb, clean clone
     - ``.ci/run``, 25 of 25 steps in 23 min 36 s, the proof of the change's reference against the patched RTL among them
     - 
     - 
     - 
     - 
     - 0
     - 
     - :doc:`ci-9`
   * - signoff-10
     - 6512fdb, layout of signoff-9
     - ``signoff run signoff/iolite_svd_eco.toml``, every check, ``SIGNOFF PASS``, 31 checks, the record's 18 figures equal (release 2.1's half of the same call was ended for memory and left no report)
     - +9.0
     - 0
     - +10.3
     - 0
     - 0
     - 37,853 (63%)
     - :doc:`signoff-10`
   * - drc-6
     - 89d018b, layout of signoff-9
     - the sign-off's draw and 19 seeds, 71 of the change's 73 windows and 481 of the die's 646 checked
     - 
     - 
     - 
     - 
     - 0
     - 
     - :doc:`drc-6`
   * - change-2
     - a2443ed, copy of the layout of signoff-8
     - release 2.3's metal-only change, release 2.2's and the sigma floor, 21 spares, 60 nets rerouted, 0 cells moved, two tries
     - +5.6
     - 0
     - +10.7
     - 
     - 0
     - 37,853 (63%)
     - :doc:`change-2`
   * - equiv-2
     - a2443ed, layout of change-2
     - ``make eco-equiv`` and ``eco-equiv-synth``, both EQUIVALENT; proofs against a wrong reference end INCONCLUSIVE
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`equiv-2`
   * - signoff-11
     - a2443ed, layout of change-2
     - whole sign-off of ``iolite_svd_eco`` with the record, ``SIGNOFF PASS``, 30 checks, 47 min at ``-j 8``
     - +8.9
     - 0
     - +10.3
     - 0
     - 0
     - 37,853 (63%)
     - :doc:`signoff-11`
   * - slack-6
     - b9c65ad, layout of signoff-11
     - slack by group and the change's paths, release 2.2's and the sigma floor's
     - +8.9
     - 0
     - +10.3
     - 
     - 
     - 
     - :doc:`slack-6`
   * - ci-10
     - 334b2b8, clean clone
     - ``.ci/run``, 26 of 26 steps in 22 min 41 s, ``eco-units`` among them
     - 
     - 
     - 
     - 
     - 0
     - 
     - :doc:`ci-10`
   * - release-2.3
     - 3c712ff, clean clone
     - ``make -j 3 signoff SIGNOFF_FLAGS=--release``, ``SIGNOFF PASS`` of both configurations, 31 checks each, 1 h 51 min, 35.9 GB with DRC draws beside it
     - +8.9
     - 0
     - +10.3
     - 0
     - 0
     - 37,853 (63%)
     - :doc:`release-2.3`
   * - drc-7
     - c646aa6, layout of signoff-11
     - the sign-off's draw and 8 seeds, 77 of the change's 92 windows and 409 of the die's 646 checked
     - 
     - 
     - 
     - 
     - 0
     - 
     - :doc:`drc-7`

``.ci/run`` on a clean clone of commit 7e9ea17, with an empty HOME, passed all 15 steps in 57 minutes beside run signoff-4.
In three lanes (run ci-1) the best clean-clone run, at commit 3adf8f2, passed all 15 steps in 34 min 49 s, against the aim of 30.
The sign-off's layout checks of the routed block limit it, at 27 minutes, through their timing sessions and single-threaded constraint audit.
With those audits left to the early run on the placed design, a clean clone passed all 15 steps in 29 min 4 s (run ci-2).
