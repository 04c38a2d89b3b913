handoff-6: the hand-off views and checks of release 2.2
========================================================

``make eco-release`` wrote release 2.2's views from the changed layout of run change-1 (``eco.def`` sha256 e1239e86) into ``build/iolite_svd_eco/handoff`` and copied the SS and FF timing models to ``release/2.2`` (commit a5e8418, signed off by run signoff-9).
It runs the hand-off rules with the change's folder as the build, each timing model in a session of its own, and then the abstract's checks:

::

  PASS plain SDC: func_ss.sdc, 0 faults
  PASS plain SDC: shift_ff.sdc, 0 faults
  PASS footprint: 3 OVERLAP rectangles over 59843.0 um2
  PASS pins: 203 west, 284 east, 35 south, 85 north
  PASS LEF pins: 609 pins with 646 shapes and the size 330.534 x 184.68 um are those of build/iolite_svd_eco/base_release.lef
  PASS eco-handoff: the LEF of the change is release 2.1's

The LEF of the changed layout is ``release/iolite_svd.lef`` byte for byte, so release 2.2 keeps the abstract of releases 2.0 and 2.1.
A first try wrote the pins in another order, because the change stage had read its base from DEF, which orders the pins as the DEF lists them; the stage reads the database since (run change-1).
The timing models differ from release 2.1's by fractions of a picosecond in some table indices, as the changed clock leaves and nets give.

``make handoff-check handoff-model``, with the change's folder as the build and a check folder of its own, then passed on these views (at four threads beside the release run): the hand-off SDC of each mode and corner against the flow's SDC, each session reading its 20 files, and the timing models against the netlist at SS and FF with 0 faults.
As in release 2.1, only the resets lie more than 5 ps from the netlist, within their insertion delays (``rst_n`` +281.2 ps at SS and +176.4 ps at FF).
The placement scripts of the hand-off are release 2.1's; ``make check-columns-handoff`` was not run again, since the change moves no cell.
