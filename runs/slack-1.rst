slack-1: slack by path group in both modes at three corners
===========================================================

``make slack SLACK_SIGNOFF=build/signoff`` timed the layout of run flow-3 with the extracted parasitics and figures of sign-off run signoff-4, once for each mode, ``func`` and ``shift``, at each corner, SS, TT and FF.
The layout is the DEF that signoff-4 exported from ``eco.def`` (sha256 96905ab8) and extracted, and the corners share one set of RC rules, so their three SPEF files are equal.
``flow/slack_groups.tcl`` ran in a session of its own for each mode and corner, with the corner's libraries, the layout, the corner's SPEF and the mode's constraints.
It puts every timed path into one group by where the path starts and ends, and gives for each group the worst setup and hold slack and the number of endpoints whose slack is under 10 ps.
The six sessions took 23 minutes at four threads.

Groups
------

Registers are the 13,606 flip-flops of the layout, found by ``all_registers`` less the SRAMs.
Lane registers are the 5,398 of them whose names lie under ``u_update.gen_lane[0].u_lane``, and the SRAMs are the 13 ``fakeram_*`` instances under ``u_banks``.
Ports are taken by their names, less the clocks, ``rst_n``, ``reg_rst_n`` and ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Group
     - Paths from
     - Paths to
   * - lane, register to register
     - a lane register
     - a lane register
   * - into the SRAMs
     - a register or an input port
     - an SRAM
   * - out of the SRAMs
     - an SRAM
     - any endpoint
   * - ingress inputs
     - ``in_valid``, ``in_data``, ``in_group``, ``in_eos``
     - a register
   * - ingress outputs
     - a register
     - ``in_ready``
   * - egress inputs
     - ``out_ready``
     - a register
   * - egress outputs
     - a register
     - ``out_valid``, ``out_u``, ``out_v``, ``out_sigma``, ``out_group``, ``out_mode``
   * - register port inputs
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - a register
   * - register port outputs
     - a register
     - ``reg_ack``, ``reg_rdata``
   * - scan inputs
     - ``scan_in``
     - a register
   * - scan outputs
     - a register
     - ``scan_out``
   * - register-port crossings
     - a ``clk`` register or a ``reg_clk`` register
     - a register of the other clock
   * - other
     - any path that fits no group above
     -

Groups that could share a path have disjoint start or end sets, so a path falls in one group at most.
Other holds the paths between registers outside the lane, those between the lane and the other units, the enables of the three clock gates and the bounded paths from the reset inputs.
The crossings are timed against their bounded delay of one core period (``set_max_delay 714 -ignore_clock_latency``, 10 ns in ``shift``), for setup only, since the constraints declare their hold false.
The SRAM groups are estimates, because the SRAMs have one typical timing view, derated by 10% each way at every corner.
The script stops if an endpoint with a check lies in no group, if a group other than other has no path, if the worst slack of the groups is not the block's own, or if the block's worst slack differs from sign-off's figure for the same mode and corner by more than 0.5 ps.

Agreement with sign-off
-----------------------

Every session gave sign-off's own worst slack to 0.001 ps.

::

  func SS setup: 12.925 ps here, 12.925 ps at sign-off, -0.000 ps apart
  func FF hold: 8.509 ps here, 8.509 ps at sign-off, -0.000 ps apart
  shift SS setup: 6569.305 ps here, 6569.305 ps at sign-off, -0.000 ps apart

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Sign-off
     - Hold (ps)
     - Sign-off
   * - ``func``
     - SS
     - +12.925
     - +12.925
     - +26.976
     - +26.976
   * - ``func``
     - TT
     - +114.366
     - +114.366
     - +16.837
     - +16.837
   * - ``func``
     - FF
     - +156.016
     - +156.016
     - +8.509
     - +8.509
   * - ``shift``
     - SS
     - +6569.305
     - +6569.305
     - +26.976
     - +26.976
   * - ``shift``
     - TT
     - +6691.600
     - +6691.600
     - +16.837
     - +16.837
   * - ``shift``
     - FF
     - +6762.576
     - +6762.576
     - +8.526
     - +8.526

The sessions run in OpenROAD, whose timer is the one that sign-off uses.
A trial of the same script in the layout tool read every output on ``clk`` about 30 ps worse at SS than sign-off (egress outputs +91.3 ps against +121.5), and the worst setup of ``shift`` 4.9 ps worse.
The layout tool times an output whose budget counts from a reference pin against the early clock arrival at that pin, with credit for the common clock path, where sign-off takes the late arrival for setup and the early one for hold.
It also read the worst setup at TT 3.3 ps worse, through a gate whose inputs it times as switching together, where sign-off times them one by one.
The libraries are read as sign-off reads them, with the condition taken off the clock gates' falling arc, and the parasitics are read before the constraints, so that the port budgets count from the same register nearest the mean clock arrival.

Slack by group
--------------

Slack is in ps, and the counts are of endpoints, so an endpoint that paths of two groups reach counts in both.

``func`` at SS
~~~~~~~~~~~~~~

===========================  ==========  ===========  =========  =========  ===========  =========
Group                        Setup (ps)  Under 10 ps  Endpoints  Hold (ps)  Under 10 ps  Endpoints
===========================  ==========  ===========  =========  =========  ===========  =========
lane, register to register        +12.9            0     10,289      +30.0            0     10,289
into the SRAMs (estimate)        +277.6            0      1,602      +85.4            0      1,602
out of the SRAMs (estimate)      +288.0            0      1,600     +165.5            0      1,600
ingress inputs                    +72.0            0        206      +34.4            0        206
ingress outputs                  +180.6            0          1     +153.5            0          1
egress inputs                     +31.1            0        294      +63.5            0        294
egress outputs                   +121.5            0        283      +79.7            0        283
register port inputs            +2847.0            0         50      +32.7            0         50
register port outputs           +2799.9            0         33      +79.8            0         33
scan inputs                      +247.8            0         16      +37.6            0         16
scan outputs                     +260.6            0         16      +85.3            0         16
register-port crossings          +496.1            0         83      false
other                             +42.3            0     17,263      +27.0            0     17,260
whole block                       +12.9            0     29,142      +27.0            0     29,139
===========================  ==========  ===========  =========  =========  ===========  =========

``func`` at TT
~~~~~~~~~~~~~~

===========================  ==========  ===========  =========  =========  ===========  =========
Group                        Setup (ps)  Under 10 ps  Endpoints  Hold (ps)  Under 10 ps  Endpoints
===========================  ==========  ===========  =========  =========  ===========  =========
lane, register to register       +197.1            0     10,289      +17.0            0     10,289
into the SRAMs (estimate)        +393.6            0      1,602      +38.8            0      1,602
out of the SRAMs (estimate)      +310.3            0      1,600     +170.7            0      1,600
ingress inputs                   +156.9            0        206      +16.8            0        206
ingress outputs                  +237.9            0          1     +107.5            0          1
egress inputs                    +114.4            0        294      +40.8            0        294
egress outputs                   +191.3            0        283      +53.0            0        283
register port inputs            +2886.5            0         50      +19.9            0         50
register port outputs           +2856.9            0         33      +54.1            0         33
scan inputs                      +321.3            0         16      +22.2            0         16
scan outputs                     +323.2            0         16      +56.3            0         16
register-port crossings          +565.1            0         83      false
other                            +234.3            0     17,263      +16.9            0     17,260
whole block                      +114.4            0     29,142      +16.8            0     29,139
===========================  ==========  ===========  =========  =========  ===========  =========

``func`` at FF
~~~~~~~~~~~~~~

===========================  ==========  ===========  =========  =========  ===========  =========
Group                        Setup (ps)  Under 10 ps  Endpoints  Hold (ps)  Under 10 ps  Endpoints
===========================  ==========  ===========  =========  =========  ===========  =========
lane, register to register       +294.0            0     10,289       +9.1            4     10,289
into the SRAMs (estimate)        +457.5            0      1,602      +12.9            0      1,602
out of the SRAMs (estimate)      +321.3            0      1,600     +174.6            0      1,600
ingress inputs                   +202.7            0        206       +8.5            2        206
ingress outputs                  +271.1            0          1      +78.5            0          1
egress inputs                    +156.0            0        294      +30.5            0        294
egress outputs                   +228.0            0        283      +36.2            0        283
register port inputs            +2907.8            0         50      +10.3            0         50
register port outputs           +2889.9            0         33      +38.9            0         33
scan inputs                      +360.3            0         16      +12.9            0         16
scan outputs                     +357.7            0         16      +39.0            0         16
register-port crossings          +602.1            0         83      false
other                            +336.2            0     17,263       +8.9           24     17,260
whole block                      +156.0            0     29,142       +8.5           30     29,139
===========================  ==========  ===========  =========  =========  ===========  =========

``shift`` at SS
~~~~~~~~~~~~~~~

===========================  ==========  ===========  =========  =========  ===========  =========
Group                        Setup (ps)  Under 10 ps  Endpoints  Hold (ps)  Under 10 ps  Endpoints
===========================  ==========  ===========  =========  =========  ===========  =========
lane, register to register      +9298.9            0     10,289      +30.0            0     10,289
into the SRAMs (estimate)       +9563.6            0      1,602      +85.4            0      1,602
out of the SRAMs (estimate)     +9574.0            0      1,600     +165.5            0      1,600
ingress inputs                  +6678.0            0        206      +34.4            0        206
ingress outputs                 +6786.6            0          1     +153.5            0          1
egress inputs                   +6677.1            0        294      +63.5            0        294
egress outputs                  +6767.5            0        283      +79.7            0        283
register port inputs            +6847.0            0         50      +32.7            0         50
register port outputs           +6799.9            0         33      +79.8            0         33
scan inputs                     +6683.5            0         16      +37.6            0         16
scan outputs                    +6569.3            0         16      +85.3            0         16
register-port crossings         +9782.1            0         83      false
other                           +9328.3            0     17,263      +27.0            0     17,260
whole block                     +6569.3            0     29,142      +27.0            0     29,139
===========================  ==========  ===========  =========  =========  ===========  =========

``shift`` at TT
~~~~~~~~~~~~~~~

===========================  ==========  ===========  =========  =========  ===========  =========
Group                        Setup (ps)  Under 10 ps  Endpoints  Hold (ps)  Under 10 ps  Endpoints
===========================  ==========  ===========  =========  =========  ===========  =========
lane, register to register      +9483.1            0     10,289      +17.0            0     10,289
into the SRAMs (estimate)       +9679.6            0      1,602      +38.8            0      1,602
out of the SRAMs (estimate)     +9596.3            0      1,600     +170.7            0      1,600
ingress inputs                  +6762.9            0        206      +16.8            0        206
ingress outputs                 +6843.9            0          1     +107.5            0          1
egress inputs                   +6760.4            0        294      +40.8            0        294
egress outputs                  +6837.3            0        283      +53.0            0        283
register port inputs            +6886.5            0         50      +19.9            0         50
register port outputs           +6856.9            0         33      +54.1            0         33
scan inputs                     +6774.4            0         16      +22.2            0         16
scan outputs                    +6691.6            0         16      +56.3            0         16
register-port crossings         +9851.1            0         83      false
other                           +9520.3            0     17,263      +16.9            0     17,260
whole block                     +6691.6            0     29,142      +16.8            0     29,139
===========================  ==========  ===========  =========  =========  ===========  =========

``shift`` at FF
~~~~~~~~~~~~~~~

===========================  ==========  ===========  =========  =========  ===========  =========
Group                        Setup (ps)  Under 10 ps  Endpoints  Hold (ps)  Under 10 ps  Endpoints
===========================  ==========  ===========  =========  =========  ===========  =========
lane, register to register      +9580.0            0     10,289       +9.1            4     10,289
into the SRAMs (estimate)       +9743.5            0      1,602      +12.9            0      1,602
out of the SRAMs (estimate)     +9607.3            0      1,600     +174.6            0      1,600
ingress inputs                  +6808.7            0        206       +8.5            2        206
ingress outputs                 +6877.1            0          1      +78.5            0          1
egress inputs                   +6802.0            0        294      +30.5            0        294
egress outputs                  +6874.0            0        283      +36.2            0        283
register port inputs            +6907.8            0         50      +10.3            0         50
register port outputs           +6889.9            0         33      +38.9            0         33
scan inputs                     +6828.4            0         16      +12.9            0         16
scan outputs                    +6762.6            0         16      +39.0            0         16
register-port crossings         +9888.1            0         83      false
other                           +9622.2            0     17,263       +8.9           24     17,260
whole block                     +6762.6            0     29,142       +8.5           30     29,139
===========================  ==========  ===========  =========  =========  ===========  =========

Where the margin is thinnest
----------------------------

Setup is tight only at SS in ``func``.
The lane's worst path, from the array's operand register ``u_array.a_1[109]`` to the product register ``u_array.product_ri_2[3][34]``, has +12.9 ps and is the block's worst.
Next come ``out_ready`` into the egress credit counter (+31.1 ps), the 32-bit dropped-beat counter of ingress in other (+42.3 ps) and ``in_eos`` into ``in_ready`` (+72.0 ps).
No endpoint has less than 10 ps of setup slack in any mode or corner.
The port budgets are fixed in ps, so at TT and FF the egress input ``out_ready`` gives the block's worst setup (+114.4 and +156.0 ps).

Hold is tightest at FF, with 30 endpoints under 10 ps in both modes.
Two are ingress data inputs (``in_data[92]`` at +8.5 ps, the block's worst, and ``in_data[165]``).
The other 28 are scan inputs of flip-flops, each fed by the flip-flop before it in its chain, which are timed in both modes.
Four of these paths lie inside the lane, and 24 in the rest of the chains, down to +8.9 ps.
The register port inputs follow at +10.3 ps, and the SRAM inputs and the scan input ports at +12.9 ps.

The outputs keep at least +121.5 ps of setup and +36.2 ps of hold at every corner.
The SRAMs keep at least +277.6 ps of setup and +12.9 ps of hold, as estimates.
The crossings use at most 218 ps of their bounded 714 ps at SS.
In ``shift`` every setup slack exceeds 6.5 ns, and hold is that of ``func`` to 0.02 ps.

Checks and what was not run
---------------------------

These checks were seen to fail on a bad input, in the ``func`` mode at SS (``SLACK_SDCS=constraints/func.sdc SLACK_CORNERS=SS``).

::

  SLACK_SPEF_DIR of an empty folder:
    Error: slack_groups.tcl, 28 slack: build/try_slack/no_spef/SS.spef is missing
  a report whose setup_slack_func_SS_ns is 1 ps higher:
    Error: ... slack: the worst setup slack, 12.925 ps, differs from sign-off's setup_slack_func_SS_ns (13.925 ps) by more than 0.5 ps
  the layout and SPEF with u_lane renamed to u_slice:
    Error: ... slack: the layout has no lane registers
  the newer eco.def of the build folder with signoff-4's SPEF:
    Error: ... slack: build/signoff/parasitics/SS.spef does not fit build/iolite_svd/eco.def: 226 drivers partly and 208 routed drivers wholly without parasitics

The check that every endpoint lies in a group, the check of the groups' worst against the block's, and the checks that keep the register sets disjoint did not fail in these runs, and were not seen to fail on a bad input.
The build folder now holds a newer layout, with no sign-off run behind it, so the table stands for the layout of flow-3 until the next whole sign-off run.
