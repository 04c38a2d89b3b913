slack-5: slack by path group and the change's paths at release 2.2
===================================================================

``make eco-slack`` timed the layout of run signoff-9 (``eco.def`` sha256 e1239e86) with that run's extracted parasitics and figures, each mode and corner in a session of its own, at four threads beside other runs, and named the paths of ``flow/stall_paths.tcl``.
Every session gave sign-off's own worst slack to 0.001 ps.
The gathering line of the recipe stopped on a comma inside make's ``$(if)`` after the six sessions had passed; the comma was taken out, and the paths' table was gathered by that line's commands by hand.
The ``in_valid`` to ``in_ready`` path of release 2.1 was timed the same way on the layout of run signoff-8, ``make slack SLACK_PATHS=flow/ingress_paths.tcl`` in ``func`` at SS and FF.

::

  func SS setup: 8.995 ps here, 8.995 ps at sign-off, +0.000 ps apart
  func FF hold: 10.304 ps here, 10.304 ps at sign-off, -0.000 ps apart
  shift SS setup: 6634.266 ps here, 6634.266 ps at sign-off, -0.000 ps apart

.. list-table:: ``func``, setup at SS and hold at FF, by group (ps)
   :header-rows: 1

   * - Group
     - Setup, 2.1 (slack-4)
     - Setup, 2.2
     - Hold, 2.1 (slack-4)
     - Hold, 2.2
   * - lane, register to register
     - +17.1
     - +17.1
     - +12.0
     - +12.0
   * - ingress inputs
     - +65.6
     - +35.0
     - +14.8
     - +14.4
   * - ingress outputs
     - +167.4
     - +166.2
     - +95.9
     - +97.0
   * - egress inputs
     - +9.2
     - +9.0
     - +30.3
     - +30.0
   * - register port inputs
     - +2849.5
     - +2849.5
     - +10.7
     - +10.7
   * - scan inputs
     - +211.4
     - +211.2
     - +23.9
     - +23.5
   * - other
     - +66.4
     - +66.5
     - +10.3
     - +10.3
   * - whole block
     - +9.2
     - +9.0
     - +10.3
     - +10.3

.. list-table:: The change's paths, worst setup and hold (ps)
   :header-rows: 1

   * - Path
     - Setup at SS
     - Hold at FF
   * - ``in_valid`` to ``in_ready``, release 2.1
     - +67.1
     - +62.1
   * - ``in_valid`` to ``in_ready``, release 2.2
     - +35.0
     - +77.2
   * - held-off capture, ``in_valid`` into ``held_off``
     - +119.6
     - +32.7
   * - ``started`` into ``held_off``
     - +397.7
     - +84.9
   * - flag set, ``held_off`` into ``stalled``
     - +396.6
     - +73.0
   * - flag clear, the register port's access registers into ``stalled``
     - +314.4
     - +37.3
   * - core reset into ``started`` and ``stalled``
     - +291.2
     - +18.5
   * - read of bit 8, ``stalled`` into ``read_data[8]``
     - +440.3
     - +54.1

.. list-table:: Scan hops of the new registers in ``shift``, hold at FF (ps)
   :header-rows: 1

   * - Hop
     - Into the register
     - Out of it
   * - ``held_off``, chain 0
     - +31.4
     - +18.7
   * - ``started``, chain 3
     - +17.7
     - +51.1
   * - ``stalled``, chain 7
     - +32.4
     - +44.4

Every new path keeps at least 17.7 ps of hold and 119 ps of setup.
The block's worst setup is the same ``out_ready`` path as in release 2.1, 0.2 ps less.

The ``in_valid`` to ``in_ready`` path lost 32.1 ps of setup at SS, from +67.1 to +35.0 ps.
The first cell on the ``in_valid`` pin (``rebuffer722``, an inverter) stands about 35 um east of the island nearest the pin (b00_3), where the change forms the held-off condition, so that cell's output net gained a branch of about 44 um with a NOR2 input, and its transition at the next cell grew.
The plan took the cell at the pin to lie beside that island.
A buffer in the island nearest that cell (b01_3) would carry the branch instead, at the cost of one more spare; that was not tried, and the path keeps 35.0 ps, above every bound.
