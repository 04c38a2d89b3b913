include = "signoff/iolite_svd.limits.toml"
design = "design.json"

[files]
def = "build/metal_trial/trial.def"
gds = "build/metal_trial/trial.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/model/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/model/fakeram_256x64.v"]

# A metal-only change may rewire M1 to M7 and the vias between them. The
# layers listed here must stay as in the base, with every cell in place.
[frozen]
start = "build/metal_trial/base/eco.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a trial change built from the spares beside the register file, by wires and vias on M1 to M7 alone"
