handoff-1: plain hand-off constraints and the timing models against the flat block
==================================================================================

The hand-off folder held copies of the flow's constraints, which source the mean-arrival procedures of the sign-off installation, so the top could not read them.
A generator now writes one plain file for each mode and corner from the flow's constraints, on the layout of run flow-3 (``eco.def`` sha256 96905ab8).
Each port delay is the budget with the reference register's clock arrival at that corner added at an input and subtracted at an output, and the only other change is a line that propagates the clocks.
``make handoff-sdc`` wrote the four files in about 30 s, with the hand-off folder set to a scratch folder, since ``make handoff`` was not run on this layout.

::

  build/iolite_svd/handoff/func.sdc:33: sources a file or defines a procedure
  FAIL plain SDC: func.sdc, 32 faults
  PASS plain SDC: func_ss.sdc, 0 faults

.. list-table::
   :header-rows: 1

   * - 
     - Before
     - After
   * - Hand-off constraints
     - ``func.sdc``, ``shift.sdc``, as in the flow
     - ``func_ss.sdc``, ``func_ff.sdc``, ``shift_ss.sdc``, ``shift_ff.sdc``
   * - Plain-SDC check
     - 32 faults in ``func.sdc``, among them the ``source`` line
     - no fault in any of the four
   * - Read with the views alone
     - not possible
     - four sessions, both modes at both corners

``make handoff-check`` (about 45 s) read the views in ``/tmp/iolite_svd_handoff`` and compared every port with the flow's timing of the ECO database.
Each of the four comparisons passed, and every data port lay within 0.01 ps of the flow timed without reconvergence credit.
The outputs read lower than the flow by the credit that it takes against its reference register, as the integration notes explain.
A system-call trace of the functional session at SS showed that it opened the kit's Liberty files, the folder's own files and the tool, and nothing of the repository, its build or the sign-off installation.
The open timer read the same files and ``func_ss.sdc`` with no warning but the kit's own, and gave setup 8.55 and hold 26.42 ps against the layout tool's 8.16 and 26.41 ps, its delay calculation being its own.

.. list-table:: Worst slack in the functional mode (ps)
   :header-rows: 1

   * - Interface
     - Setup SS, flow
     - hand-off
     - Hold FF, flow
     - hand-off
   * - ingress in
     - 76.21
     - 76.21
     - 8.56
     - 8.56
   * - ingress out
     - 147.38
     - 134.38
     - 63.21
     - 55.89
   * - egress in
     - 27.66
     - 27.66
     - 32.79
     - 32.79
   * - egress out
     - 84.68
     - 71.69
     - 20.33
     - 13.02
   * - register in
     - 2845.21
     - 2845.21
     - 10.51
     - 10.51
   * - register out
     - 2789.82
     - 2780.79
     - 36.41
     - 32.05
   * - scan in
     - 249.18
     - 249.18
     - 13.79
     - 13.79
   * - scan out
     - 227.62
     - 214.62
     - 22.76
     - 15.44

``make handoff-model`` (10 s) timed each Liberty model in a wrapper under the hand-off constraints of its corner, with the BUFx2 driver on every input and 5 fF on every output, and compared it with the netlist and parasitics under the same constraints.
It failed at both corners, on the egress outputs alone.
Two bits, ``out_sigma[6]`` and ``out_u[10]``, get a late clock-to-output arc 273.6 and 223.5 ps above the netlist's at SS, and 82.6 and 52.0 ps at FF.
A second model written in a scratch session gave the same arcs from either the functional or the hand-off constraints, so the fault lies in the model writer.
Both port nets also feed gates inside the block, but so does that of ``out_sigma[5]``, whose arc is right, and no cause was found in this run.

::

  egress out      283     71.69  -163.33  -235.02     38.49    37.86    -0.63    515.70  +235.02  FAIL
  FAIL model timing: func ss, timing model against the netlist, 2 faults
  rst_n setup: +249.148 ps from the netlist, within the insertion of 361.3

.. list-table:: Timing models less the netlist, worst of each interface (ps)
   :header-rows: 1

   * - Interface
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ingress in
     - -0.38
     - +1.96
     - -0.56
     - +1.91
   * - ingress out
     - -0.11
     - +0.04
     - -0.16
     - +0.03
   * - egress in
     - +0.04
     - -0.04
     - 0.00
     - -0.07
   * - egress out
     - -235.02
     - -0.63
     - -64.80
     - -0.41
   * - register in
     - +0.03
     - -0.03
     - +0.23
     - -0.30
   * - register out
     - -0.22
     - -0.55
     - -0.36
     - -0.12
   * - scan in
     - -0.88
     - +0.05
     - -0.46
     - +0.33
   * - scan out
     - -0.10
     - -0.90
     - -0.15
     - -0.56
   * - resets
     - +249.15, +62.52
     - 
     - +151.18, +36.93
     - 

The resets read optimistic through the models by about the clock insertion up to their synchronizers, which the bound's ``-ignore_clock_latency`` cannot remove from a model's arc.
The same session without the derate lines moved every output 5% earlier and the input checks by about 1 ps, so the models' clock-to-output arcs are nominal and their checks derated.

Each check was seen to fail on a bad input.
The plain-SDC check failed on the present ``func.sdc`` of the hand-off folder, given as ``func_ss.sdc``, and stopped the target before any session ran.
With the port delays of ``func_ss.sdc`` set from the mean arrival alone, the comparison failed on 2,338 values, the ingress inputs 20.45 ps and the egress outputs 7.46 ps above the flow.
The read check failed on the log of a flow session, which reads the repository's constraints and the build, and the generator stopped at a ``set_max_area`` line added to a copy of the flow's constraints.

The cause of the two egress arcs was found after this run. The last flip-flops of scan chains 14 and 12 drove its scan output and the functional output through one buffered net, so the model writer gave each functional output the worst load of the scan port. Every output now has a buffer of its own, and run handoff-2 repeats these checks on that layout.
The sign-off's own port slacks were not compared, since sign-off extracts each corner afresh and picks its own reference registers, while the hand-off constraints follow the flow's extraction, which the hand-off parasitics are.
The shift mode has no model, and the other five sessions outside the repository were checked by their logs, not traced.
