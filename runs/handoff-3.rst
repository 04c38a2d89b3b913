handoff-3: hand-off checks on the views of release 1.1
======================================================

``make handoff-check`` and ``make handoff-model`` ran on the views that ``make release`` had written from the gated layout of run signoff-6, in a folder outside the repository.
Both passed in both modes and at both corners:

::

  PASS handoff timing: func ss, hand-off SDC against the flow SDC, 0 faults
  PASS handoff timing: func ff, hand-off SDC against the flow SDC, 0 faults
  PASS handoff timing: shift ss, hand-off SDC against the flow SDC, 0 faults
  PASS handoff timing: shift ff, hand-off SDC against the flow SDC, 0 faults
  func ss, timing model against the netlist
  interface     ports   netlist    model     diff   netlist    model     diff   netlist     diff  verdict
  ingress in      202     73.26    73.00    -0.27     50.08    50.93    +0.85         -        -  pass
  egress out      283     53.56    53.44    -0.13     59.64    59.44    -0.21    545.03    +0.13  pass
  resets            2    605.69   748.01  +142.32         -        -        -         -        -  pass
  ports more than 5 ps from the netlist, judged by their interface's worst, and the resets:
    in_data[93] hold: +5.260 ps from the netlist
    in_data[94] hold: +5.158 ps from the netlist
    rst_n setup: +261.927 ps from the netlist, within the insertion of 368.2
  PASS model timing: func ss, timing model against the netlist, 0 faults
  PASS model timing: func ff, timing model against the netlist, 0 faults

Every interface's worst slack agrees with the netlist within 1 ps.
Two ingress ports read up to 5.4 ps optimistic in hold (5.378 ps at FF), which is over the 5 ps of margin that the integration notes asked of the top for release 1.0, so they now ask for 6 ps (G5 in ``doc/design_review.rst``).
The LEF abstract is byte for byte that of release 1.0, and ``make check-abstract`` passed on it within ``make release``.
``make check-columns-handoff`` was not run on release 1.1.
