include = "signoff/rtr_slice.limits.toml"
design = "designs/rtr_slice.json"
patience = 2

[files]
synth = "build/rtr_slice/synth/synth.v"
def = "build/rtr_slice/final/rtr_slice.def"
gds = "build/rtr_slice/final/rtr_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtr_slice.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rtr_slice.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after the floorplan"
