handoff-2: hand-off views of the layout of flow-4
=================================================

Run handoff-1 found two egress outputs, ``out_sigma[6]`` and ``out_u[10]``, whose clock-to-output arcs in the timing models lay 273.6 and 223.5 ps above the netlist's at SS.
The last flip-flops of scan chains 14 and 12 drove their scan output and the functional output through one buffered net.
The model writer cannot know the top's load on the scan port, so it gave the functional output's arc the scan port's worst load.
The same check of the routed layout found 214 outputs in all whose net also fed gates inside the block, where the top's load would slow the block's own paths.

The port buffers of global routing now drive an output alone, and the floorplan check has a rule for it.
Run flow-4 (commit ae9ad1e) rebuilt the layout from the clock tree on, and ``make handoff`` wrote the views of its ECO database (``eco.def`` sha256 106903a2).
These are the views of commit 4b26aff, and ``release/`` holds the same LEF and Liberty files byte for byte.

::

  flow-3  FAIL output nets: 214 faults
          out_sigma[6] ... shares net _012558_ with scan_out[14], _084985_/A
  flow-4  PASS output nets: 333 output ports, each alone on its net with one driver
          ports buffered: 217 (9 in flow-3)

.. list-table:: Flow of the two layouts, functional mode
   :header-rows: 1

   * - 
     - flow-3
     - flow-4
   * - Setup at SS after the ECO stage (ps)
     - +8.2
     - +7.1
   * - Hold at FF after the ECO stage (ps)
     - +5.6
     - +6.3
   * - Design area (um2)
     - 30,756
     - 30,771
   * - Router violations
     - 0
     - 0

``make handoff-model`` now passes at both corners.
Every interface of the models lies within 1 ps of the netlist, but for the hold of the ingress inputs and the resets, as the integration notes describe.

.. list-table:: Timing models less the netlist, worst of each interface (ps), run handoff-2
   :header-rows: 1

   * - Interface
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ingress in
     - -0.32
     - +4.96
     - -0.52
     - +4.10
   * - ingress out
     - -0.12
     - +0.05
     - -0.16
     - +0.03
   * - egress in
     - +0.03
     - -0.04
     - +0.01
     - -0.08
   * - egress out
     - -0.19
     - -0.03
     - -0.07
     - +0.02
   * - register in
     - +0.02
     - -0.06
     - +0.22
     - -0.32
   * - register out
     - -0.52
     - +0.11
     - -0.56
     - +0.28
   * - scan in
     - -0.75
     - +0.04
     - -0.46
     - +0.01
   * - scan out
     - -0.14
     - -0.20
     - -0.05
     - -0.06
   * - resets
     - +249.17, +62.39
     - 
     - +151.15, +36.86
     - 

::

  egress out      283     66.60    66.42    -0.19     39.91    39.88    -0.03    518.38    +0.19  pass
  PASS model timing: func ss, timing model against the netlist, 0 faults
  PASS model timing: func ff, timing model against the netlist, 0 faults

The ingress inputs' hold reads 5.0 ps better through the model at SS, against 2.0 ps on flow-3, which is just inside the check's 5 ps.
The integration notes ask the top for 5 ps of hold margin there when it times through a model.

The other hand-off checks passed on the same views.

::

  PASS handoff timing: func ss, hand-off SDC against the flow SDC, 0 faults
  PASS handoff timing: func ff, hand-off SDC against the flow SDC, 0 faults
  PASS handoff timing: shift ss, hand-off SDC against the flow SDC, 0 faults
  PASS handoff timing: shift ff, hand-off SDC against the flow SDC, 0 faults
  PASS keep-out: M1/M2/M3 obstructions clear of the keep-out (128.554 0 168.554 30)
  PASS footprint: 3 OVERLAP rectangles over 48134.8 um2
  PASS pins: 203 west, 284 east, 35 south, 85 north
  PASS supplies: VDD 18 shapes on M9, VSS 18 shapes on M9
  PASS columns: 2399 registers on the flow's sites, fixed there in /tmp/iolite_svd_columns/iolite_svd_columns.def

Each own check was seen to fail on a bad input.
The output-net rule failed on the layout of flow-3, as above.
``make check-abstract`` failed on the bloated abstract of flow-3, whose M1, M2 and M3 each covered 1,200 um2 of the keep-out and which had no OVERLAP footprint.
It also failed on copies with a pin moved 1 um off its edge, a pin moved from M4 to M6, VDD on M8, the footprint over the keep-out and M2 reaching 1 um into it.
``make check-columns-handoff`` failed on a plan with one register moved by one site, on a plan short of its last line and on a DEF with a register moved.
The sign-off's rebuilt check, run alone against a scratch copy of the configuration, failed on a committed LEF with one rectangle changed and on a slow model with one value changed.

The abstract reads back in the layout tool with a warning (ODB-0176), because the kit's technology LEF has the OVERLAP layer only in a comment.
With a copy of that LEF in which the layer is restored, it reads without warnings, and a placement check accepted a cell inside the keep-out and flagged one elsewhere in the outline.
The shift mode has no model, and the sessions outside the repository were checked by their logs.
