equiv-1: release 2.2's reference proved equal to the patched RTL
=================================================================

Release 2.2's equivalence reference (``files.synth`` of ``signoff/iolite_svd_eco.toml``) is the patched RTL's synthesis spliced into release 2.1's synthesized netlist (``scripts/eco_netlist.py``).
``make eco-equiv`` proves the changed layout's netlist equal to it.
This run closes the other link: the reference against the patched RTL itself.

What was run
------------

``make eco-equiv-synth THREADS=4`` at commit d5cce32, on the checkout's build of release 2.1 and of the change; the script change of that commit rebuilt the reference, and it is byte for byte the file that it replaced.
The proof is guided by ``build/iolite_svd_eco/stages``, which ``scripts/eco_stages.py`` writes from release 2.1's 21 synthesis stages: each stage again, with the four registers that the splice took (``u_ingress.held_off``, ``u_ingress.started``, ``u_reg_file.stalled``, ``u_reg_port.read_data[8]``) and their fan-in cones copied from the patched RTL's stage of the same name, and release 2.1's ``read_data`` register of that stage replaced.
The guide is not taken as true by the proof: a fault in it can leave the proof open, but can't make it pass.

.. list-table::
   :header-rows: 1

   * - Proof
     - Result
     - Compare points
     - Time, memory
   * - ``make eco-equiv-synth``: the reference against the patched RTL
     - EQUIVALENT, a complete proof with its certificate checked; the chain of stages decided every point
     - 2,232 (333 outputs, 156 register inputs, 1,743 macro pins)
     - 36.4 s, 2.9 GB, 4 threads
   * - the same, on a copy of the reference with the gate ``eco__151728_`` (in the cone of ``read_data[8]``) changed from OA332 to AO332
     - NOT EQUIVALENT, at ``reg_rdata[8]``
     - 
     - 2 min 14 s

Both proofs of the chain are complete: the layout's netlist equals the reference (``make eco-equiv``, in CI since run ci-8), and the reference equals the patched RTL (this run, a CI step from commit d5cce32 on), with the same claim as release 2.1's proofs: ``scan_en`` held at 0 in the layout's proof, registers free, an x of the RTL taken as any value, the 13 SRAMs compared at their pins, and pulses on clocks and resets not looked for.

Attempts that did not decide it
-------------------------------

.. list-table::
   :header-rows: 1

   * - Guide or reference
     - Result
     - Why
   * - release 2.1's own stages (run signoff-9's build)
     - 24 to 32 compare points of lane 0's dot products undecided after 30 minutes; a two-hour run stopped at 72 minutes
     - the stages lack the change's registers, so the chain guided nothing, and the direct search can't close the products
   * - the patched RTL's own stages
     - stopped after 26 minutes without a verdict
     - they lead to the patched RTL's netlist, whose products are built otherwise than those of release 2.1's netlist, which the reference keeps
   * - the stages of a synthesis of the patched RTL that follows release 2.1's choice of operator structures (169 of 212 operators)
     - 1,641 points undecided after 60 minutes; the chain left 303
     - lane 0's products, on the critical path, were built anew
   * - a word-level reference of the patched RTL whose registers pair by name
     - 12,067 points undecided after 60 minutes
     - no chain; the products stay word operators against gates
   * - release 2.1's stages, with the patched reference's numbered names renamed after release 2.1's
     - 62 points undecided after 30 minutes; the chain was left out
     - as in the first row: the stages lack the change's registers
   * - ``make eco-equiv-rtl``: the layout's netlist, with scan, against the patched RTL, guided by the spliced stages
     - INCONCLUSIVE after 13 minutes: the chain left one point (``read_data[8]``), and no relation between the registers was found
     - not found; the change's registers are spare flip-flops under other names in that netlist. The two proofs above cover the same link
