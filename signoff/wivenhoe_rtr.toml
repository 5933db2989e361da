include = "signoff/wivenhoe_rtr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/wivenhoe_rtr/synth/synth.v"
def = "build/wivenhoe_rtr/final/wivenhoe_rtr.def"
gds = "build/wivenhoe_rtr/final/wivenhoe_rtr.gds"

[[mode]]
name = "func"
sdc = ["constraints/wivenhoe_rtr.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/wivenhoe_rtr.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# hardened slice, from its own layout
[[macro]]
name = "rtr_slice"
lef = "build/rtr_slice/abstract/rtr_slice.lef"
gds = "build/rtr_slice/final/rtr_slice.gds"
lib = { SS = "build/rtr_slice/abstract/rtr_slice_ss.lib", TT = "build/rtr_slice/abstract/rtr_slice_tt.lib", FF = "build/rtr_slice/abstract/rtr_slice_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "thermal_sensor"
lef = "macros/thermal_sensor.lef"
lib = { SS = "macros/thermal_sensor_ss.lib", TT = "macros/thermal_sensor_tt.lib", FF = "macros/thermal_sensor_ff.lib" }
model = ["macros/thermal_sensor.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after the floorplan"
