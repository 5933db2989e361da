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

# Bump feed points of the block's M9 mesh, as the power grid stage writes them to
# build/wivenhoe_rtr/power_sources.toml. VDDA has its own bump over the sensor.
[power]
sources.VDD = [["M9", 16.604, 19.865], ["M9", 16.604, 59.865], ["M9", 16.604, 99.865], ["M9", 16.604, 139.865], ["M9", 16.604, 179.865], ["M9", 56.604, 19.865], ["M9", 56.604, 59.865], ["M9", 56.604, 99.865], ["M9", 56.604, 139.865], ["M9", 56.604, 179.865], ["M9", 96.604, 19.865], ["M9", 96.604, 59.865], ["M9", 96.604, 99.865], ["M9", 96.604, 139.865], ["M9", 96.604, 179.865], ["M9", 136.604, 19.865], ["M9", 136.604, 59.865], ["M9", 136.604, 139.865], ["M9", 136.604, 179.865], ["M9", 176.604, 19.865], ["M9", 176.604, 59.865], ["M9", 176.604, 99.865], ["M9", 176.604, 139.865], ["M9", 176.604, 179.865], ["M9", 216.604, 19.865], ["M9", 216.604, 59.865], ["M9", 216.604, 99.865], ["M9", 216.604, 139.865], ["M9", 216.604, 179.865], ["M9", 256.604, 19.865], ["M9", 256.604, 59.865], ["M9", 256.604, 99.865], ["M9", 256.604, 139.865], ["M9", 256.604, 179.865]]
sources.VSS = [["M9", 41.604, 39.865], ["M9", 41.604, 79.865], ["M9", 41.604, 119.865], ["M9", 41.604, 159.865], ["M9", 81.604, 39.865], ["M9", 81.604, 79.865], ["M9", 81.604, 119.865], ["M9", 81.604, 159.865], ["M9", 121.604, 39.865], ["M9", 121.604, 79.865], ["M9", 121.604, 119.865], ["M9", 121.604, 159.865], ["M9", 161.604, 39.865], ["M9", 161.604, 79.865], ["M9", 161.604, 119.865], ["M9", 161.604, 159.865], ["M9", 201.604, 39.865], ["M9", 201.604, 79.865], ["M9", 201.604, 119.865], ["M9", 201.604, 159.865], ["M9", 241.604, 39.865], ["M9", 241.604, 79.865], ["M9", 241.604, 119.865], ["M9", 241.604, 159.865]]
sources.VDDA = [["M9", 139.104, 99.865]]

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

# The sensor's trip comes at any time and passes three register stages to east_thermal_trip.
[[crossing]]
scheme = "synchroniser"
from = ["u_sensor.trip"]
stages = 3
reason = "asynchronous over-temperature trip of the sensor"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after the floorplan"
