slack-3: slack by path group and the rotation's worst paths at two lanes
========================================================================

``make slack`` timed the two-lane layout of release 2.0 with the extracted parasitics and the figures of run release-2.0, once for each mode, ``func`` and ``shift``, at each corner, SS, TT and FF.
The layout is the DEF that the release run exported from ``eco.def`` (sha256 3277ae02, the layout of runs flow-6 and signoff-7) and extracted (sha256 df2d0ceb), and the work tree stood at commit d63daab with the ``rotation-paths`` target added.
The groups and the way each path is placed in one of them are those of run slack-1.
The six sessions took 20 minutes (1,199 s), beside two DRC runs of three jobs each (run drc-3) and the rotation paths below.
``make slack`` ran a second time once the script also wrote each endpoint under 10 ps with its group and startpoint (``near.tsv``), with nothing else heavy running, in 18 minutes (1,094 s); every one of the 492 figures of the tables below came out the same.
The settings set eight threads over the command line's count, so ``make slack THREADS=4`` ran under ``taskset -c 0-3`` to hold it to four cores.

Every session gave sign-off's own worst slack to 0.001 ps.

::

  func SS setup: 19.497 ps here, 19.497 ps at sign-off, +0.000 ps apart
  func FF hold: 7.794 ps here, 7.794 ps at sign-off, +0.000 ps apart
  shift SS setup: 6668.257 ps here, 6668.257 ps at sign-off, +0.000 ps apart
  shift FF hold: 7.794 ps here, 7.794 ps at sign-off, +0.000 ps apart

Where the margin is thinnest
----------------------------

Setup is tightest in the lanes at SS in ``func``.
The worst path, from the array's operand register ``u_update.gen_lane[0].u_lane.u_array.b_1[128]`` to the product register ``product_ri_2[3][34]`` of the same lane, has +19.5 ps and is the block's worst.
That is the path type of release 1.0 (+10.2 ps, run slack-2), and the block's setup slack of release 1.1 was +11.7 ps (run signoff-6).
Next come ``out_ready`` into the egress output register ``u_egress.out_u[102]`` (+25.2 ps, against +31.4 ps into the credit counter in run slack-2), the ingress inputs (+66.9 ps, against +75.8 ps) and the rest of the block (+83.5 ps, against +42.9 ps).
No endpoint has less than 10 ps of setup slack in any mode or corner.
At TT and FF the egress input ``out_ready`` gives the block's worst setup (+115.8 and +163.6 ps), as in release 1.

Hold is tightest at FF, with 38 endpoints under 10 ps in both modes, against 28 in run slack-2.
Nineteen lie inside the lanes, down to +7.8 ps (3 in run slack-2), and 19 in the rest of the block, down to +9.0 ps.
The block's hold slack is +7.8 ps, against +7.7 ps in release 1.0 and +9.8 ps in release 1.1.
The worst of both groups are scan paths from one flip-flop of a chain to the next, ``vector_u[25]`` into the SI pin of ``vector_v_a[25]`` in lane 0 and ``u_banks.u_v2.pin_wdata[127]`` into ``u_banks.u_s.pin_addr[3]``.
The list of near endpoints shows that all 38 are SI pins, each fed from the QN of the flip-flop before it in its chain, from +7.8 to +10.0 ps, and the same 38 in ``shift``; no other endpoint has less than 10 ps of hold at FF.
The register port inputs follow at +10.0 ps, the scan input ports at +10.7 ps, the SRAM inputs at +19.2 ps and the ingress inputs at +21.2 ps (+7.7 ps in run slack-2).

The outputs keep at least +91.6 ps of setup and +43.8 ps of hold at every corner, about 21 ps less setup than in release 1.0 (egress outputs at SS).
The SRAMs keep at least +278.1 ps of setup and +19.2 ps of hold, as estimates from their typical-only views derated by 10%.
The crossings use at most 154 ps of their bounded 714 ps at SS.
In ``shift`` every setup slack exceeds 6.6 ns, and hold is that of ``func`` in every group at every corner.

Paths between the rotation and the lanes
----------------------------------------

``make rotation-paths`` (``flow/rotation_paths.tcl``) timed the same layout and parasitics in ``func``, setup at SS and hold at FF, in one session for each corner, and took 6 minutes (343 s) at four threads under ``taskset -c 4-7``.
The rotation's registers are found by name in the netlist: the read registers beside the 13 macros (``u_banks.u_*.rdata``, 1,600), the read rotation (``u_update.u_read_rotation``, 214) and the write rotation (``u_update.u_write_rotation``, 605).
Each lane has 5,398 registers (``u_update.gen_lane[0]`` and ``gen_lane[1]``).
The read registers reach a lane only through the read rotation's channel registers (``pair_bus``, ``obs_bus`` and ``sigma_bus``), so every data path into a lane starts at one of those, and every data path out of a lane ends at a word of the write rotation.
The scan chains also hop between rotation and lane registers that stand side by side, and the functional mode times those SI pins too, so they are given apart from the data paths below.

The distance is the sum of the x and y distances between the centers of the two registers in the DEF.
The data delay runs from the launching register's clock pin to the endpoint, so it includes the clock-to-output delay of about 120 ps at SS.
The names in the tables leave out the prefix ``u_update.`` and the suffix that synthesis gave each flip-flop.
No endpoint of these paths has less than 10 ps of slack.

.. list-table:: Worst data path of each lane and direction, run slack-3
   :header-rows: 1

   * - Check
     - Lane
     - Direction
     - Slack (ps)
     - Endpoints
     - Startpoint
     - Endpoint
     - Distance (um)
     - Data delay (ps)
   * - setup, SS
     - 0
     - rotation to lane
     - +139.9
     - 608
     - ``u_read_rotation.sigma_bus[3]/QN``
     - ``gen_lane[0].u_lane.vector_sigma_b[3]/D``
     - 206.0
     - 504.0
   * - setup, SS
     - 0
     - lane to rotation
     - +114.6
     - 581
     - ``gen_lane[0].u_lane.write_beat[7]/QN``
     - ``u_write_rotation.pair_word[487]/D``
     - 276.6
     - 482.6
   * - setup, SS
     - 1
     - rotation to lane
     - +152.6
     - 608
     - ``u_read_rotation.obs_bus[29]/QN``
     - ``gen_lane[1].u_lane.vector_obs[29]/D``
     - 210.2
     - 486.8
   * - setup, SS
     - 1
     - lane to rotation
     - +138.6
     - 581
     - ``gen_lane[1].u_lane.write_beat[14]/QN``
     - ``u_write_rotation.pair_word[78]/D``
     - 188.0
     - 475.5
   * - hold, FF
     - 0
     - rotation to lane
     - +46.0
     - 608
     - ``u_read_rotation.obs_bus[1]/QN``
     - ``gen_lane[0].u_lane.vector_obs[65]/D``
     - 60.3
     - 90.4
   * - hold, FF
     - 0
     - lane to rotation
     - +81.9
     - 581
     - ``gen_lane[0].u_lane.write_beat[1]/QN``
     - ``u_write_rotation.pair_word[225]/D``
     - 113.1
     - 109.4
   * - hold, FF
     - 1
     - rotation to lane
     - +50.5
     - 608
     - ``u_read_rotation.sigma_bus[31]/QN``
     - ``gen_lane[1].u_lane.vector_sigma_b[63]/D``
     - 60.5
     - 92.0
   * - hold, FF
     - 1
     - lane to rotation
     - +52.5
     - 581
     - ``gen_lane[1].u_lane.write_beat[8]/QN``
     - ``u_write_rotation.sigma_word[40]/D``
     - 78.6
     - 88.3

At setup, each lane's worst data path in either direction crosses the lane seam (x = 155.0 um), because the rotation's registers are spread along the whole band.
The observation channel lies in the west (x = 69 um), the S channel in the east (x = 308 um), and the words of each pair beside that pair's macros.
Lane 0 is worst at +114.6 ps, on the 276.6 um from ``write_beat[7]`` to the word of the east pair U3 and V3 beside its macros.
Lane 1's worst paths run west, from the observation channel (+152.6 ps over 210.2 um) and to the words of pair U0 and V0 (+138.6 ps over 188.0 um).
Lane 1's rotation paths are therefore no worse than lane 0's: its worst setup slack is 24.0 ps larger, and at hold its data paths keep +50.5 and +52.5 ps against lane 0's +46.0 and +81.9 ps.
The worst path of lane 1 into the lane passes three inverters and an AO32 gate on its way west:

::

     3   14.66  143.51  131.82  449.95 v u_update.u_read_rotation.obs_bus[29]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     4   10.88  163.03  110.55  560.51 ^ rebuffer1002/Y (INVx1_ASAP7_75t_L)
     1   27.21   80.67   40.13  600.64 v rebuffer1003/Y (INVx8_ASAP7_75t_L)
     3   12.74  175.58  144.33  744.97 ^ rebuffer1004/Y (INVx1_ASAP7_75t_L)
     1    0.85   23.94   59.87  804.84 ^ _155377_/Y (AO32x1_ASAP7_75t_L)
                 23.94    0.09  804.93 ^ u_update.gen_lane[1].u_lane.vector_obs[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)

The scan paths between the rotation and the lanes are the closest to the hold limit, at +11.9 ps in lane 0 and +15.9 ps in lane 1, between registers at most 6 um apart.

.. list-table:: Worst scan path of each lane and direction, run slack-3
   :header-rows: 1

   * - Check
     - Lane
     - Direction
     - Slack (ps)
     - Endpoints
     - Startpoint
     - Endpoint
     - Distance (um)
     - Data delay (ps)
   * - setup, SS
     - 0
     - rotation to lane
     - +476.3
     - 13
     - ``u_read_rotation.obs_bus[10]/QN``
     - ``gen_lane[0].u_lane.u_array.product_ir_2[2][15]/SI``
     - 46.5
     - 168.5
   * - setup, SS
     - 0
     - lane to rotation
     - +430.0
     - 14
     - ``gen_lane[0].u_lane.u_control.control[9]/QN``
     - ``u_read_rotation.pair_load[1]/SI``
     - 1.2
     - 209.0
   * - setup, SS
     - 1
     - rotation to lane
     - +393.7
     - 9
     - ``u_write_rotation.pair_word[124]/QN``
     - ``gen_lane[1].u_lane.u_pair.x_1[21]/SI``
     - 105.4
     - 237.5
   * - setup, SS
     - 1
     - lane to rotation
     - +421.8
     - 7
     - ``gen_lane[1].u_lane.u_control.control[10]/QN``
     - ``u_read_rotation.pair_bus[61]/SI``
     - 0.9
     - 225.1
   * - hold, FF
     - 0
     - rotation to lane
     - +11.9
     - 13
     - ``u_read_rotation.pair_bus[36]/QN``
     - ``gen_lane[0].u_lane.u_control.control[10]/SI``
     - 1.3
     - 49.5
   * - hold, FF
     - 0
     - lane to rotation
     - +27.9
     - 14
     - ``gen_lane[0].u_lane.u_array.product_ir_2[2][32]/QN``
     - ``u_banks.u_tr0.rdata[35]/SI``
     - 1.3
     - 58.4
   * - hold, FF
     - 1
     - rotation to lane
     - +15.9
     - 9
     - ``u_banks.u_u0.rdata[97]/QN``
     - ``gen_lane[1].u_lane.u_pair.product_im_2[48]/SI``
     - 5.9
     - 51.6
   * - hold, FF
     - 1
     - lane to rotation
     - +32.0
     - 7
     - ``gen_lane[1].u_lane.u_control.control[3]/QN``
     - ``u_write_rotation.sigma_take/SI``
     - 2.2
     - 70.5

The figures are the rows of ``build/iolite_svd/rotation/rotation.tsv``, and the full paths are in ``func_SS_paths.rpt`` and ``func_FF_paths.rpt`` beside it.
The script stops when a corner other than SS or FF is asked for, when an input is missing (seen with a parasitics folder that does not exist), when the parasitics do not fit the layout, and when a lane or direction has no data path.
Setup at FF, hold at SS and the ``shift`` mode were not timed for these paths.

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
lane, register to register        +19.5            0     21,267      +29.4            0     21,267
into the SRAMs (estimate)        +278.1            0      1,602      +77.8            0      1,602
out of the SRAMs (estimate)      +371.3            0      1,600     +144.2            0      1,600
ingress inputs                    +66.9            0        206      +56.1            0        206
ingress outputs                  +123.8            0          1     +209.5            0          1
egress inputs                     +25.2            0        294      +57.0            0        294
egress outputs                    +91.6            0        283     +117.2            0        283
register port inputs            +2856.8            0         50      +32.7            0         50
register port outputs           +2755.3            0         33      +92.1            0         33
scan inputs                      +237.3            0         16      +38.1            0         16
scan outputs                     +246.4            0         16     +109.1            0         16
register-port crossings          +559.8            0         83  false
other                             +83.5            0     16,135      +22.8            0     16,132
whole block                       +19.5            0     39,981      +22.8            0     39,978
===========================  ==========  ===========  =========  =========  ===========  =========

``func`` at TT
~~~~~~~~~~~~~~

===========================  ==========  ===========  =========  =========  ===========  =========
Group                        Setup (ps)  Under 10 ps  Endpoints  Hold (ps)  Under 10 ps  Endpoints
===========================  ==========  ===========  =========  =========  ===========  =========
lane, register to register       +204.6            0     21,267      +17.1            0     21,267
into the SRAMs (estimate)        +391.4            0      1,602      +41.0            0      1,602
out of the SRAMs (estimate)      +386.0            0      1,600     +156.1            0      1,600
ingress inputs                   +157.7            0        206      +32.8            0        206
ingress outputs                  +196.7            0          1     +148.5            0          1
egress inputs                    +115.8            0        294      +38.2            0        294
egress outputs                   +168.4            0        283      +80.4            0        283
register port inputs            +2893.3            0         50      +19.3            0         50
register port outputs           +2828.6            0         33      +62.0            0         33
scan inputs                      +309.9            0         16      +18.8            0         16
scan outputs                     +324.8            0         16      +72.8            0         16
register-port crossings          +608.8            0         83  false
other                            +257.8            0     16,135      +15.0            0     16,132
whole block                      +115.8            0     39,981      +15.0            0     39,978
===========================  ==========  ===========  =========  =========  ===========  =========

``func`` at FF
~~~~~~~~~~~~~~

===========================  ==========  ===========  =========  =========  ===========  =========
Group                        Setup (ps)  Under 10 ps  Endpoints  Hold (ps)  Under 10 ps  Endpoints
===========================  ==========  ===========  =========  =========  ===========  =========
lane, register to register       +301.5            0     21,267       +7.8           19     21,267
into the SRAMs (estimate)        +453.3            0      1,602      +19.2            0      1,602
out of the SRAMs (estimate)      +393.6            0      1,600     +160.8            0      1,600
ingress inputs                   +206.1            0        206      +21.2            0        206
ingress outputs                  +237.8            0          1     +110.8            0          1
egress inputs                    +163.6            0        294      +28.9            0        294
egress outputs                   +209.1            0        283      +56.9            0        283
register port inputs            +2912.5            0         50      +10.0            0         50
register port outputs           +2870.3            0         33      +43.8            0         33
scan inputs                      +349.7            0         16      +10.7            0         16
scan outputs                     +365.3            0         16      +50.6            0         16
register-port crossings          +633.6            0         83  false
other                            +351.7            0     16,135       +9.0           19     16,132
whole block                      +163.6            0     39,981       +7.8           38     39,978
===========================  ==========  ===========  =========  =========  ===========  =========

``shift`` at SS
~~~~~~~~~~~~~~~

===========================  ==========  ===========  =========  =========  ===========  =========
Group                        Setup (ps)  Under 10 ps  Endpoints  Hold (ps)  Under 10 ps  Endpoints
===========================  ==========  ===========  =========  =========  ===========  =========
lane, register to register      +9305.5            0     21,267      +29.4            0     21,267
into the SRAMs (estimate)       +9564.1            0      1,602      +77.8            0      1,602
out of the SRAMs (estimate)     +9657.3            0      1,600     +144.2            0      1,600
ingress inputs                  +6672.9            0        206      +56.1            0        206
ingress outputs                 +6729.8            0          1     +209.5            0          1
egress inputs                   +6671.2            0        294      +57.0            0        294
egress outputs                  +6737.6            0        283     +117.2            0        283
register port inputs            +6856.8            0         50      +32.7            0         50
register port outputs           +6755.3            0         33      +92.1            0         33
scan inputs                     +6678.7            0         16      +38.1            0         16
scan outputs                    +6668.3            0         16     +109.1            0         16
register-port crossings         +9845.8            0         83  false
other                           +9369.5            0     16,135      +22.8            0     16,132
whole block                     +6668.3            0     39,981      +22.8            0     39,978
===========================  ==========  ===========  =========  =========  ===========  =========

``shift`` at TT
~~~~~~~~~~~~~~~

===========================  ==========  ===========  =========  =========  ===========  =========
Group                        Setup (ps)  Under 10 ps  Endpoints  Hold (ps)  Under 10 ps  Endpoints
===========================  ==========  ===========  =========  =========  ===========  =========
lane, register to register      +9490.6            0     21,267      +17.1            0     21,267
into the SRAMs (estimate)       +9677.4            0      1,602      +41.0            0      1,602
out of the SRAMs (estimate)     +9672.0            0      1,600     +156.1            0      1,600
ingress inputs                  +6763.7            0        206      +32.8            0        206
ingress outputs                 +6802.7            0          1     +148.5            0          1
egress inputs                   +6761.8            0        294      +38.2            0        294
egress outputs                  +6814.4            0        283      +80.4            0        283
register port inputs            +6893.3            0         50      +19.3            0         50
register port outputs           +6828.6            0         33      +62.0            0         33
scan inputs                     +6771.7            0         16      +18.8            0         16
scan outputs                    +6747.2            0         16      +72.8            0         16
register-port crossings         +9894.8            0         83  false
other                           +9543.8            0     16,135      +15.0            0     16,132
whole block                     +6747.2            0     39,981      +15.0            0     39,978
===========================  ==========  ===========  =========  =========  ===========  =========

``shift`` at FF
~~~~~~~~~~~~~~~

===========================  ==========  ===========  =========  =========  ===========  =========
Group                        Setup (ps)  Under 10 ps  Endpoints  Hold (ps)  Under 10 ps  Endpoints
===========================  ==========  ===========  =========  =========  ===========  =========
lane, register to register      +9587.5            0     21,267       +7.8           19     21,267
into the SRAMs (estimate)       +9739.3            0      1,602      +19.2            0      1,602
out of the SRAMs (estimate)     +9679.6            0      1,600     +160.8            0      1,600
ingress inputs                  +6812.1            0        206      +21.2            0        206
ingress outputs                 +6843.8            0          1     +110.8            0          1
egress inputs                   +6809.6            0        294      +28.9            0        294
egress outputs                  +6855.1            0        283      +56.9            0        283
register port inputs            +6912.5            0         50      +10.0            0         50
register port outputs           +6870.3            0         33      +43.8            0         33
scan inputs                     +6824.9            0         16      +10.7            0         16
scan outputs                    +6790.3            0         16      +50.6            0         16
register-port crossings         +9919.6            0         83  false
other                           +9637.7            0     16,135       +9.0           19     16,132
whole block                     +6790.3            0     39,981       +7.8           38     39,978
===========================  ==========  ===========  =========  =========  ===========  =========
