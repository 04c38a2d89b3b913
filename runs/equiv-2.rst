equiv-2: release 2.3's changed netlist proved equal to the patched RTL
======================================================================

Release 2.3's reference (``files.synth`` of ``signoff/iolite_svd_eco.toml``) is the RTL with patches 1 to 6 synthesized whole and spliced into release 2.1's synthesized netlist (``scripts/eco_netlist.py``), as for release 2.2.
The splice found 3 registers added and 17 changed: ``u_reg_port.read_data[8]`` of release 2.2 and bit 8 of the 16 sigma accumulator slices (groups a and b, modes 0 to 3, lanes 0 and 1), and no other.
It copied 95 gates, swept 37 released gates that nothing read any more, and agreed with the patched RTL's synthesis on all 19,072 registers and 607 ports in 512 random vectors.

What was run
------------

At commit a2443ed, on the checkout's build of release 2.1 and of the change (run change-2), at 8 threads:

.. list-table::
   :header-rows: 1

   * - Proof
     - Result
     - Compare points
     - Wall time, memory
   * - ``make eco-equiv``: the changed layout's netlist against the reference, guided by release 2.1's synthesis stages
     - EQUIVALENT, its certificate checked
     - 40,230 (317 outputs, 38,170 register inputs, 1,743 macro pins)
     - 98 s, 2.6 GB
   * - ``make eco-equiv-synth``: the reference against the patched RTL, guided by release 2.1's stages with the 20 spliced registers and their cones taken from the patched RTL's stages
     - EQUIVALENT, its certificate checked
     - 2,232 (333 outputs, 156 register inputs, 1,743 macro pins)
     - 28 s of proof, 1 min 41 s with the stages, 3.2 GB
   * - the layout's netlist against release 2.2's reference, as ``make eco-equiv`` with that file
     - INCONCLUSIVE (exit 2), no relation found between the registers, so no proof
     -
     - 2 min 12 s
   * - the layout's netlist against a copy of the reference with ``eco__172314_``, the D gate of lane 0's ``accumulator_sigma_a[8]``, changed from OAI22 to AOI22
     - INCONCLUSIVE (exit 2), as above
     -
     - 2 min 22 s
   * - the same copy against the patched RTL, as ``make eco-equiv-synth`` with that file
     - INCONCLUSIVE (exit 2), as above
     -
     - 12 min 24 s

``make eco-equiv-rtl THREADS=4``, the changed layout's netlist with its scan chains straight against the patched RTL, ended INCONCLUSIVE (exit 2) after 13 min 32 s, with no relation found between the registers, as for release 2.2; it stays a listed miss, and the two proofs above cover the same link.
It ran at commit 3c712ff beside the release run of release 2.3.

Both proofs of the chain are complete, with the claims of release 2.2's (run equiv-1): ``scan_en`` held at 0 in the layout's proof, registers free, an x of the RTL taken as any value, the 13 SRAMs compared at their pins, and pulses on clocks and resets not looked for.
The three proofs against a wrong reference end without a proof and fail the target, but they name no differing point, unlike release 2.2's test of a changed gate against the patched RTL, which ended NOT EQUIVALENT at ``reg_rdata[8]``.
