slack-6: slack by path group and the change's paths at release 2.3
===================================================================

``make eco-slack`` timed the layout of run signoff-11 (``eco.def`` sha256 40125a45) with that run's extracted parasitics and figures, each mode and corner in a session of its own at eight threads, and named the paths of ``flow/sigma_paths.tcl``: release 2.2's paths of ``flow/stall_paths.tcl`` and, for release 2.3, every path through each of the four NAND2 spares.
It took 17 min 11 s, and every session gave sign-off's own worst slack to 0.001 ps.

::

  func SS setup: 8.941 ps here, 8.941 ps at sign-off, +0.000 ps apart
  func FF hold: 10.304 ps here, 10.304 ps at sign-off, +0.000 ps apart
  shift SS setup: 6634.265 ps here, 6634.265 ps at sign-off, -0.000 ps apart

.. list-table:: ``func``, setup at SS and hold at FF, by group (ps)
   :header-rows: 1

   * - Group
     - Setup, 2.2 (slack-5)
     - Setup, 2.3
     - Hold, 2.2 (slack-5)
     - Hold, 2.3
   * - lane, register to register
     - +17.1
     - +17.1
     - +12.0
     - +12.0
   * - ingress inputs
     - +35.0
     - +40.0
     - +14.4
     - +14.8
   * - ingress outputs
     - +166.2
     - +166.6
     - +97.0
     - +96.5
   * - egress inputs
     - +9.0
     - +8.9
     - +30.0
     - +30.4
   * - register port inputs
     - +2849.5
     - +2849.5
     - +10.7
     - +10.7
   * - whole block
     - +9.0
     - +8.9
     - +10.3
     - +10.3

.. list-table:: The change's paths, worst setup at SS and hold at FF (ps)
   :header-rows: 1

   * - Path
     - Setup at SS
     - Hold at FF
   * - ``in_valid`` to ``in_ready``, release 2.2 (slack-5)
     - +35.0
     - +77.2
   * - ``in_valid`` to ``in_ready``, release 2.3
     - +40.0
     - +75.0
   * - release 2.2's flag paths, least of six
     - +124.4 (held-off capture)
     - +18.8 (core reset into ``started`` and ``stalled``)
   * - sigma floor, lane 0, group a
     - +307.0
     - +109.8
   * - sigma floor, lane 0, group b
     - +181.1
     - +106.3
   * - sigma floor, lane 1, group a
     - +352.8
     - +87.2
   * - sigma floor, lane 1, group b
     - +369.0
     - +85.7

Each sigma floor path runs from the pair result's or a floor's register through one NAND2 and an AO32 into a sigma accumulator, and keeps at least 181 ps of setup and 85 ps of hold.
The scan hops are release 2.2's, and their hold at FF lies from +17.7 to +51.1 ps, as in run slack-5 to within 0.7 ps.

The ``in_valid`` to ``in_ready`` path gained 5.0 ps at SS against release 2.2, since the stage routed release 2.2's nets again with the new ones, and the branch of the first cell on the ``in_valid`` pin took another route (run change-2); it stays 27.1 ps below release 2.1's +67.1 ps.
The block's worst setup is the same ``out_ready`` path as in release 2.2, 0.05 ps less.
