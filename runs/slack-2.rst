slack-2: slack by path group of the release candidate
=====================================================

``make slack`` timed the layout of flow-4 with the extracted parasitics and the figures of run signoff-5, once for each mode, ``func`` and ``shift``, at each corner, SS, TT and FF.
The layout is the DEF that signoff-5 exported from ``eco.def`` (sha256 106903a2) and extracted.
The groups and the way each path is placed in one of them are those of run slack-1.
The six sessions took 26 minutes at four threads, partly beside a CI run.

Every session gave sign-off's own worst slack to 0.001 ps.

::

  func SS setup: 10.237 ps here, 10.237 ps at sign-off, -0.000 ps apart
  func FF hold: 7.706 ps here, 7.706 ps at sign-off, -0.000 ps apart
  shift SS setup: 6571.312 ps here, 6571.311 ps at sign-off, +0.001 ps apart
  shift FF hold: 7.722 ps here, 7.722 ps at sign-off, -0.000 ps apart

Where the margin is thinnest
----------------------------

Setup is tight only in the lane at SS in ``func``.
Its worst path, from the array's operand register ``u_array.a_1[113]`` to the product register ``u_array.product_ri_2[3][34]``, has +10.2 ps and is the block's worst, against +12.9 ps on flow-3 (run slack-1).
Next come ``out_ready`` into the egress credit counter (+31.4 ps), the rest of the block outside the lane (+42.9 ps) and the ingress inputs (+75.8 ps).
No endpoint has less than 10 ps of setup slack in any mode or corner.
The port budgets are fixed in ps, so at TT and FF the egress input ``out_ready`` gives the block's worst setup (+114.8 and +154.1 ps).

Hold is tightest at FF, with 28 endpoints under 10 ps in both modes, against 30 on flow-3.
One is the ingress data input ``in_data[92]`` into ``u_ingress.beat_data[92]``, at +7.7 ps the block's worst.
Three lie inside the lane, down to +9.1 ps, and 24 in the rest of the block, down to +7.8 ps. On flow-3 the paths of the rest under 10 ps were all scan paths from one flip-flop of a chain to the next, and this run did not list them one by one.
The register port inputs follow at +10.1 ps, the SRAM inputs at +11.1 ps and the scan input ports at +12.6 ps.

The outputs keep at least +112.8 ps of setup and +38.4 ps of hold at every corner, about 9 ps less setup than on flow-3, since each now passes a buffer of its own.
The SRAMs keep at least +275.4 ps of setup and +11.1 ps of hold, as estimates from their typical-only views derated by 10%.
The crossings use at most 219 ps of their bounded 714 ps at SS.
In ``shift`` every setup slack exceeds 6.5 ns, and hold is that of ``func`` to 0.02 ps.

Slack by group
--------------

Slack is in ps, and the counts are of endpoints, so an endpoint that paths of two groups reach counts in both.
The tables are the rows of ``build/iolite_svd/slack/slack.tsv``, which ``make slack`` writes, set as tables.
The crossings are timed for setup only, because the constraints declare their hold false.

``func`` at SS
~~~~~~~~~~~~~~

===========================  ==========  ===========  =========  =========  ===========  =========
Group                        Setup (ps)  Under 10 ps  Endpoints  Hold (ps)  Under 10 ps  Endpoints
===========================  ==========  ===========  =========  =========  ===========  =========
lane, register to register        +10.2            0     10,289      +29.9            0     10,289
into the SRAMs (estimate)        +276.4            0      1,602      +81.6            0      1,602
out of the SRAMs (estimate)      +275.4            0      1,600     +166.8            0      1,600
ingress inputs                    +75.8            0        206      +31.9            0        206
ingress outputs                  +177.7            0          1     +151.5            0          1
egress inputs                     +31.4            0        294      +69.7            0        294
egress outputs                   +112.8            0        283      +81.9            0        283
register port inputs            +2844.9            0         50      +32.2            0         50
register port outputs           +2782.6            0         33      +93.9            0         33
scan inputs                      +250.9            0         16      +39.2            0         16
scan outputs                     +255.4            0         16     +104.7            0         16
register-port crossings          +495.5            0         83      false
other                             +42.9            0     17,263      +27.2            0     17,260
whole block                       +10.2            0     29,142      +27.2            0     29,139
===========================  ==========  ===========  =========  =========  ===========  =========

``func`` at TT
~~~~~~~~~~~~~~

===========================  ==========  ===========  =========  =========  ===========  =========
Group                        Setup (ps)  Under 10 ps  Endpoints  Hold (ps)  Under 10 ps  Endpoints
===========================  ==========  ===========  =========  =========  ===========  =========
lane, register to register       +195.3            0     10,289      +16.9            0     10,289
into the SRAMs (estimate)        +392.7            0      1,602      +36.1            0      1,602
out of the SRAMs (estimate)      +298.5            0      1,600     +171.5            0      1,600
ingress inputs                   +159.6            0        206      +16.4            0        206
ingress outputs                  +235.6            0          1     +105.9            0          1
egress inputs                    +114.8            0        294      +45.2            0        294
egress outputs                   +184.3            0        283      +54.2            0        283
register port inputs            +2885.0            0         50      +19.6            0         50
register port outputs           +2845.3            0         33      +63.7            0         33
scan inputs                      +323.8            0         16      +23.9            0         16
scan outputs                     +327.1            0         16      +71.5            0         16
register-port crossings          +565.0            0         83      false
other                            +234.7            0     17,263      +16.6            0     17,260
whole block                      +114.8            0     29,142      +16.4            0     29,139
===========================  ==========  ===========  =========  =========  ===========  =========

``func`` at FF
~~~~~~~~~~~~~~

===========================  ==========  ===========  =========  =========  ===========  =========
Group                        Setup (ps)  Under 10 ps  Endpoints  Hold (ps)  Under 10 ps  Endpoints
===========================  ==========  ===========  =========  =========  ===========  =========
lane, register to register       +293.3            0     10,289       +9.1            3     10,289
into the SRAMs (estimate)        +456.8            0      1,602      +11.1            0      1,602
out of the SRAMs (estimate)      +309.7            0      1,600     +174.8            0      1,600
ingress inputs                   +202.9            0        206       +7.7            1        206
ingress outputs                  +271.1            0          1      +78.7            0          1
egress inputs                    +154.1            0        294      +32.1            0        294
egress outputs                   +225.4            0        283      +38.4            0        283
register port inputs            +2906.9            0         50      +10.1            0         50
register port outputs           +2881.0            0         33      +45.3            0         33
scan inputs                      +359.9            0         16      +12.6            0         16
scan outputs                     +361.6            0         16      +50.4            0         16
register-port crossings          +602.3            0         83      false
other                            +336.5            0     17,263       +7.8           24     17,260
whole block                      +154.1            0     29,142       +7.7           28     29,139
===========================  ==========  ===========  =========  =========  ===========  =========

``shift`` at SS
~~~~~~~~~~~~~~~

===========================  ==========  ===========  =========  =========  ===========  =========
Group                        Setup (ps)  Under 10 ps  Endpoints  Hold (ps)  Under 10 ps  Endpoints
===========================  ==========  ===========  =========  =========  ===========  =========
lane, register to register      +9296.2            0     10,289      +29.9            0     10,289
into the SRAMs (estimate)       +9562.4            0      1,602      +81.6            0      1,602
out of the SRAMs (estimate)     +9561.4            0      1,600     +166.8            0      1,600
ingress inputs                  +6681.8            0        206      +31.9            0        206
ingress outputs                 +6783.7            0          1     +151.5            0          1
egress inputs                   +6677.4            0        294      +69.7            0        294
egress outputs                  +6758.8            0        283      +81.9            0        283
register port inputs            +6844.9            0         50      +32.2            0         50
register port outputs           +6782.6            0         33      +93.9            0         33
scan inputs                     +6686.5            0         16      +39.2            0         16
scan outputs                    +6571.3            0         16     +104.7            0         16
register-port crossings         +9781.5            0         83      false
other                           +9328.9            0     17,263      +27.2            0     17,260
whole block                     +6571.3            0     29,142      +27.2            0     29,139
===========================  ==========  ===========  =========  =========  ===========  =========

``shift`` at TT
~~~~~~~~~~~~~~~

===========================  ==========  ===========  =========  =========  ===========  =========
Group                        Setup (ps)  Under 10 ps  Endpoints  Hold (ps)  Under 10 ps  Endpoints
===========================  ==========  ===========  =========  =========  ===========  =========
lane, register to register      +9481.3            0     10,289      +16.9            0     10,289
into the SRAMs (estimate)       +9678.7            0      1,602      +36.1            0      1,602
out of the SRAMs (estimate)     +9584.5            0      1,600     +171.5            0      1,600
ingress inputs                  +6765.6            0        206      +16.4            0        206
ingress outputs                 +6841.6            0          1     +105.9            0          1
egress inputs                   +6760.8            0        294      +45.2            0        294
egress outputs                  +6830.3            0        283      +54.2            0        283
register port inputs            +6885.0            0         50      +19.6            0         50
register port outputs           +6845.3            0         33      +63.7            0         33
scan inputs                     +6776.5            0         16      +23.9            0         16
scan outputs                    +6693.1            0         16      +71.5            0         16
register-port crossings         +9851.0            0         83      false
other                           +9520.7            0     17,263      +16.6            0     17,260
whole block                     +6693.1            0     29,142      +16.4            0     29,139
===========================  ==========  ===========  =========  =========  ===========  =========

``shift`` at FF
~~~~~~~~~~~~~~~

===========================  ==========  ===========  =========  =========  ===========  =========
Group                        Setup (ps)  Under 10 ps  Endpoints  Hold (ps)  Under 10 ps  Endpoints
===========================  ==========  ===========  =========  =========  ===========  =========
lane, register to register      +9579.3            0     10,289       +9.1            3     10,289
into the SRAMs (estimate)       +9742.8            0      1,602      +11.1            0      1,602
out of the SRAMs (estimate)     +9595.7            0      1,600     +174.8            0      1,600
ingress inputs                  +6808.9            0        206       +7.7            1        206
ingress outputs                 +6877.1            0          1      +78.7            0          1
egress inputs                   +6800.1            0        294      +32.1            0        294
egress outputs                  +6871.4            0        283      +38.4            0        283
register port inputs            +6906.9            0         50      +10.1            0         50
register port outputs           +6881.0            0         33      +45.3            0         33
scan inputs                     +6830.1            0         16      +12.6            0         16
scan outputs                    +6763.9            0         16      +50.4            0         16
register-port crossings         +9888.3            0         83      false
other                           +9622.5            0     17,263       +7.8           24     17,260
whole block                     +6763.9            0     29,142       +7.7           28     29,139
===========================  ==========  ===========  =========  =========  ===========  =========

What was not run
----------------

The checks of the script were seen to fail on bad inputs in run slack-1, and were not repeated here.
The SRAM groups are estimates, and paths that touch the SRAMs are timed with their typical-only views at every corner.
