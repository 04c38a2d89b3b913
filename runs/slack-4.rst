slack-4: slack by path group and the rotation paths at release 2.1
===================================================================

``make slack`` and ``make rotation-paths`` timed the layout of run signoff-8 (run flow-8, commit 4014a27) with that run's extracted parasitics and figures, each mode and corner in a session of its own, at four threads beside other runs.
The slack script first stopped on the 146 unused spare registers, which belong to no clock (``19150 registers, of which 18866 on clk and 138 on reg_clk``), and now sets aside spare registers whose clock is still tied and counts them.
Every session gave sign-off's own worst slack to 0.001 ps.

::

  func SS setup: 9.210 ps here, 9.210 ps at sign-off, +0.000 ps apart
  func SS hold: 31.894 ps here, 31.894 ps at sign-off, +0.000 ps apart
  shift SS setup: 6634.269 ps here, 6634.269 ps at sign-off, +0.000 ps apart

The worst setup of release 2.1 is one egress input path, ``out_ready`` into the egress output register ``u_egress.out_u[3]``, at +9.2 ps, the only endpoint of the block under 10 ps.
In release 2.0 that group had +25.2 ps, so the new placement lengthened the ``out_ready`` fan-out to the egress registers by about 16 ps, and no closure work went into it.
The lanes' worst fell from +19.5 to +17.1 ps.
Hold improved: the block's worst at FF is +10.3 ps, a scan hop between two SRAM pin registers of U0, and no endpoint has less than 10 ps of hold in any mode or corner, against 38 scan hops in release 2.0.

.. list-table:: ``func``, setup at SS and hold at FF, by group (ps)
   :header-rows: 1

   * - Group
     - Setup, 2.0 (slack-3)
     - Setup, 2.1
     - Hold, 2.0 (slack-3)
     - Hold, 2.1
   * - lane, register to register
     - +19.5
     - +17.1
     - +7.8
     - +12.0
   * - into the SRAMs (estimate)
     - +278.1
     - +308.3
     - +19.2
     - +20.8
   * - out of the SRAMs (estimate)
     - +371.3
     - +375.2
     - +160.8
     - +157.2
   * - ingress inputs
     - +66.9
     - +65.6
     - +21.2
     - +14.8
   * - ingress outputs
     - +123.8
     - +167.4
     - +110.8
     - +95.9
   * - egress inputs
     - +25.2
     - +9.2
     - +28.9
     - +30.3
   * - egress outputs
     - +91.6
     - +93.8
     - +56.9
     - +55.3
   * - register port inputs
     - +2856.8
     - +2849.5
     - +10.0
     - +10.7
   * - register port outputs
     - +2755.3
     - +2752.6
     - +43.8
     - +44.5
   * - scan inputs
     - +237.3
     - +211.4
     - +10.7
     - +23.9
   * - scan outputs
     - +246.4
     - +255.0
     - +50.6
     - +47.9
   * - register-port crossings
     - +559.8
     - +559.9
     - false
     - false
   * - other
     - +83.5
     - +66.4
     - +9.0
     - +10.3
   * - whole block
     - +19.5
     - +9.2
     - +7.8
     - +10.3

.. list-table:: Worst path between the rotations and each lane, ``func`` (ps)
   :header-rows: 1

   * - Check
     - Lane
     - Direction
     - Data, 2.0 (slack-3)
     - Data, 2.1
     - Scan hop, 2.0 (slack-3)
     - Scan hop, 2.1
   * - setup, SS
     - 0
     - rotation to lane
     - +139.9
     - +159.7
     - +476.3
     - +452.4
   * - setup, SS
     - 0
     - lane to rotation
     - +114.6
     - +148.5
     - +430.0
     - +328.0
   * - setup, SS
     - 1
     - rotation to lane
     - +152.6
     - +141.8
     - +393.7
     - +457.2
   * - setup, SS
     - 1
     - lane to rotation
     - +138.6
     - +174.7
     - +421.8
     - +451.5
   * - hold, FF
     - 0
     - rotation to lane
     - +46.0
     - +64.3
     - +11.9
     - +23.7
   * - hold, FF
     - 0
     - lane to rotation
     - +81.9
     - +84.9
     - +27.9
     - +23.2
   * - hold, FF
     - 1
     - rotation to lane
     - +50.5
     - +58.7
     - +15.9
     - +30.3
   * - hold, FF
     - 1
     - lane to rotation
     - +52.5
     - +49.1
     - +32.0
     - +25.6

Every rotation path keeps at least +141.8 ps of setup at SS and +49.1 ps of hold at FF on its data, and the scan hops between the rotations and the lanes at least +23.2 ps of hold.
The tables are the rows of ``build/iolite_svd/slack/slack.tsv`` and ``build/iolite_svd/rotation/rotation.tsv``; TT, ``shift`` and the other corners were timed too, and their worst figures are those of the sign-off.

