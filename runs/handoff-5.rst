handoff-5: the hand-off checks of release 2.1
=============================================

In the clean clone of run release-2.1, after ``make handoff``, ``make handoff-check handoff-model check-columns-handoff`` ran on the views of that layout (``eco.def`` sha256 c5904935) and passed, in about two minutes.
``make handoff`` itself had passed ``make check-abstract`` and ``make check-lef-pins``.

::

  PASS handoff timing: func ss, hand-off SDC against the flow SDC, 0 faults
  PASS handoff timing: func ff, hand-off SDC against the flow SDC, 0 faults
  PASS handoff timing: shift ss, hand-off SDC against the flow SDC, 0 faults
  PASS handoff timing: shift ff, hand-off SDC against the flow SDC, 0 faults
  PASS model timing: func ss, timing model against the netlist, 0 faults
  PASS model timing: func ff, timing model against the netlist, 0 faults
  PASS columns: 4798 registers on the flow's sites, fixed there in /tmp/iolite_svd_columns/iolite_svd_columns.def
  PASS spares: 1460 spares and 219 ties in 73 islands on the flow's sites, fixed there in /tmp/iolite_svd_columns/iolite_svd_spares.def
  PASS footprint: 3 OVERLAP rectangles over 59843.0 um2
  PASS LEF pins: 609 pins with 646 shapes and the size 330.534 x 184.68 um are those of build/iolite_svd/base_release.lef

The timing models agree with the netlist within 0.7 ps of setup on every data interface at SS and FF, and within 3.1 ps of hold (ingress inputs at FF, +3.04 ps), judged by each interface's worst port.
One port, ``in_data[165]``, lies 5.3 ps from the netlist at SS, and is listed but does not fail the check.
Under the hand-off constraints the worst setup at SS is the egress input ``out_ready`` at +6.4 ps in the netlist and +6.5 ps in the model, the path that sets the block's worst at sign-off (+9.2 ps, run slack-4).
The reference register's early and late clock arrivals stand 53.1 ps apart at SS and 30.4 ps at FF, against 51.0 ps at SS in release 2.0 (run handoff-4).

The abstract is release 2.0's, so the top keeps its placement and takes the new GDS, netlist, parasitics, constraints and models.
The spare script is new in this release, and its check was seen to fail on the flow's spare table with one spare moved one site east.
