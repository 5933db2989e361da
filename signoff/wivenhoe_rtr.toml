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
# build/wivenhoe_rtr/power_sources.toml. Each bump's 20 um pad feeds every M9 strap of its net
# that lies under it, at points one strap width apart. VDDA has its own bump over the sensor.
[power]
sources.VDD = [["M9", 19.104, 11.865], ["M9", 19.104, 15.865], ["M9", 19.104, 19.865], ["M9", 19.104, 23.865], ["M9", 19.104, 27.865], ["M9", 19.104, 51.865], ["M9", 19.104, 55.865], ["M9", 19.104, 59.865], ["M9", 19.104, 63.865], ["M9", 19.104, 67.865], ["M9", 19.104, 91.865], ["M9", 19.104, 95.865], ["M9", 19.104, 99.865], ["M9", 19.104, 103.865], ["M9", 19.104, 107.865], ["M9", 19.104, 131.865], ["M9", 19.104, 135.865], ["M9", 19.104, 139.865], ["M9", 19.104, 143.865], ["M9", 19.104, 147.865], ["M9", 19.104, 171.865], ["M9", 19.104, 175.865], ["M9", 19.104, 179.865], ["M9", 19.104, 183.865], ["M9", 19.104, 187.865], ["M9", 59.104, 11.865], ["M9", 59.104, 15.865], ["M9", 59.104, 19.865], ["M9", 59.104, 23.865], ["M9", 59.104, 27.865], ["M9", 59.104, 51.865], ["M9", 59.104, 55.865], ["M9", 59.104, 59.865], ["M9", 59.104, 63.865], ["M9", 59.104, 67.865], ["M9", 59.104, 91.865], ["M9", 59.104, 95.865], ["M9", 59.104, 99.865], ["M9", 59.104, 103.865], ["M9", 59.104, 107.865], ["M9", 59.104, 131.865], ["M9", 59.104, 135.865], ["M9", 59.104, 139.865], ["M9", 59.104, 143.865], ["M9", 59.104, 147.865], ["M9", 59.104, 171.865], ["M9", 59.104, 175.865], ["M9", 59.104, 179.865], ["M9", 59.104, 183.865], ["M9", 59.104, 187.865], ["M9", 99.104, 11.865], ["M9", 99.104, 15.865], ["M9", 99.104, 19.865], ["M9", 99.104, 23.865], ["M9", 99.104, 27.865], ["M9", 99.104, 51.865], ["M9", 99.104, 55.865], ["M9", 99.104, 59.865], ["M9", 99.104, 63.865], ["M9", 99.104, 67.865], ["M9", 99.104, 91.865], ["M9", 99.104, 95.865], ["M9", 99.104, 99.865], ["M9", 99.104, 103.865], ["M9", 99.104, 107.865], ["M9", 99.104, 131.865], ["M9", 99.104, 135.865], ["M9", 99.104, 139.865], ["M9", 99.104, 143.865], ["M9", 99.104, 147.865], ["M9", 99.104, 171.865], ["M9", 99.104, 175.865], ["M9", 99.104, 179.865], ["M9", 99.104, 183.865], ["M9", 99.104, 187.865], ["M9", 139.104, 11.865], ["M9", 139.104, 15.865], ["M9", 139.104, 19.865], ["M9", 139.104, 23.865], ["M9", 139.104, 27.865], ["M9", 139.104, 51.865], ["M9", 139.104, 55.865], ["M9", 139.104, 59.865], ["M9", 139.104, 63.865], ["M9", 139.104, 67.865], ["M9", 139.104, 131.865], ["M9", 139.104, 135.865], ["M9", 139.104, 139.865], ["M9", 139.104, 143.865], ["M9", 139.104, 147.865], ["M9", 139.104, 171.865], ["M9", 139.104, 175.865], ["M9", 139.104, 179.865], ["M9", 139.104, 183.865], ["M9", 139.104, 187.865], ["M9", 179.104, 11.865], ["M9", 179.104, 15.865], ["M9", 179.104, 19.865], ["M9", 179.104, 23.865], ["M9", 179.104, 27.865], ["M9", 179.104, 51.865], ["M9", 179.104, 55.865], ["M9", 179.104, 59.865], ["M9", 179.104, 63.865], ["M9", 179.104, 67.865], ["M9", 179.104, 91.865], ["M9", 179.104, 95.865], ["M9", 179.104, 99.865], ["M9", 179.104, 103.865], ["M9", 179.104, 107.865], ["M9", 179.104, 131.865], ["M9", 179.104, 135.865], ["M9", 179.104, 139.865], ["M9", 179.104, 143.865], ["M9", 179.104, 147.865], ["M9", 179.104, 171.865], ["M9", 179.104, 175.865], ["M9", 179.104, 179.865], ["M9", 179.104, 183.865], ["M9", 179.104, 187.865], ["M9", 219.104, 11.865], ["M9", 219.104, 15.865], ["M9", 219.104, 19.865], ["M9", 219.104, 23.865], ["M9", 219.104, 27.865], ["M9", 219.104, 51.865], ["M9", 219.104, 55.865], ["M9", 219.104, 59.865], ["M9", 219.104, 63.865], ["M9", 219.104, 67.865], ["M9", 219.104, 91.865], ["M9", 219.104, 95.865], ["M9", 219.104, 99.865], ["M9", 219.104, 103.865], ["M9", 219.104, 107.865], ["M9", 219.104, 131.865], ["M9", 219.104, 135.865], ["M9", 219.104, 139.865], ["M9", 219.104, 143.865], ["M9", 219.104, 147.865], ["M9", 219.104, 171.865], ["M9", 219.104, 175.865], ["M9", 219.104, 179.865], ["M9", 219.104, 183.865], ["M9", 219.104, 187.865], ["M9", 259.104, 11.865], ["M9", 259.104, 15.865], ["M9", 259.104, 19.865], ["M9", 259.104, 23.865], ["M9", 259.104, 27.865], ["M9", 259.104, 51.865], ["M9", 259.104, 55.865], ["M9", 259.104, 59.865], ["M9", 259.104, 63.865], ["M9", 259.104, 67.865], ["M9", 259.104, 91.865], ["M9", 259.104, 95.865], ["M9", 259.104, 99.865], ["M9", 259.104, 103.865], ["M9", 259.104, 107.865], ["M9", 259.104, 131.865], ["M9", 259.104, 135.865], ["M9", 259.104, 139.865], ["M9", 259.104, 143.865], ["M9", 259.104, 147.865], ["M9", 259.104, 171.865], ["M9", 259.104, 175.865], ["M9", 259.104, 179.865], ["M9", 259.104, 183.865], ["M9", 259.104, 187.865]]
sources.VSS = [["M9", 44.104, 31.865], ["M9", 44.104, 35.865], ["M9", 44.104, 39.865], ["M9", 44.104, 43.865], ["M9", 44.104, 47.865], ["M9", 34.104, 31.865], ["M9", 34.104, 35.865], ["M9", 34.104, 39.865], ["M9", 34.104, 43.865], ["M9", 34.104, 47.865], ["M9", 44.104, 71.865], ["M9", 44.104, 75.865], ["M9", 44.104, 79.865], ["M9", 44.104, 83.865], ["M9", 44.104, 87.865], ["M9", 34.104, 71.865], ["M9", 34.104, 75.865], ["M9", 34.104, 79.865], ["M9", 34.104, 83.865], ["M9", 34.104, 87.865], ["M9", 44.104, 111.865], ["M9", 44.104, 115.865], ["M9", 44.104, 119.865], ["M9", 44.104, 123.865], ["M9", 44.104, 127.865], ["M9", 34.104, 111.865], ["M9", 34.104, 115.865], ["M9", 34.104, 119.865], ["M9", 34.104, 123.865], ["M9", 34.104, 127.865], ["M9", 44.104, 151.865], ["M9", 44.104, 155.865], ["M9", 44.104, 159.865], ["M9", 44.104, 163.865], ["M9", 44.104, 167.865], ["M9", 34.104, 151.865], ["M9", 34.104, 155.865], ["M9", 34.104, 159.865], ["M9", 34.104, 163.865], ["M9", 34.104, 167.865], ["M9", 84.104, 31.865], ["M9", 84.104, 35.865], ["M9", 84.104, 39.865], ["M9", 84.104, 43.865], ["M9", 84.104, 47.865], ["M9", 74.104, 31.865], ["M9", 74.104, 35.865], ["M9", 74.104, 39.865], ["M9", 74.104, 43.865], ["M9", 74.104, 47.865], ["M9", 84.104, 71.865], ["M9", 84.104, 75.865], ["M9", 84.104, 79.865], ["M9", 84.104, 83.865], ["M9", 84.104, 87.865], ["M9", 74.104, 71.865], ["M9", 74.104, 75.865], ["M9", 74.104, 79.865], ["M9", 74.104, 83.865], ["M9", 74.104, 87.865], ["M9", 84.104, 111.865], ["M9", 84.104, 115.865], ["M9", 84.104, 119.865], ["M9", 84.104, 123.865], ["M9", 84.104, 127.865], ["M9", 74.104, 111.865], ["M9", 74.104, 115.865], ["M9", 74.104, 119.865], ["M9", 74.104, 123.865], ["M9", 74.104, 127.865], ["M9", 84.104, 151.865], ["M9", 84.104, 155.865], ["M9", 84.104, 159.865], ["M9", 84.104, 163.865], ["M9", 84.104, 167.865], ["M9", 74.104, 151.865], ["M9", 74.104, 155.865], ["M9", 74.104, 159.865], ["M9", 74.104, 163.865], ["M9", 74.104, 167.865], ["M9", 124.104, 31.865], ["M9", 124.104, 35.865], ["M9", 124.104, 39.865], ["M9", 124.104, 43.865], ["M9", 124.104, 47.865], ["M9", 114.104, 31.865], ["M9", 114.104, 35.865], ["M9", 114.104, 39.865], ["M9", 114.104, 43.865], ["M9", 114.104, 47.865], ["M9", 124.104, 71.865], ["M9", 124.104, 75.865], ["M9", 124.104, 79.865], ["M9", 124.104, 83.865], ["M9", 124.104, 87.865], ["M9", 114.104, 71.865], ["M9", 114.104, 75.865], ["M9", 114.104, 79.865], ["M9", 114.104, 83.865], ["M9", 114.104, 87.865], ["M9", 124.104, 111.865], ["M9", 124.104, 115.865], ["M9", 124.104, 119.865], ["M9", 124.104, 123.865], ["M9", 124.104, 127.865], ["M9", 114.104, 111.865], ["M9", 114.104, 115.865], ["M9", 114.104, 119.865], ["M9", 114.104, 123.865], ["M9", 114.104, 127.865], ["M9", 124.104, 151.865], ["M9", 124.104, 155.865], ["M9", 124.104, 159.865], ["M9", 124.104, 163.865], ["M9", 124.104, 167.865], ["M9", 114.104, 151.865], ["M9", 114.104, 155.865], ["M9", 114.104, 159.865], ["M9", 114.104, 163.865], ["M9", 114.104, 167.865], ["M9", 164.104, 31.865], ["M9", 164.104, 35.865], ["M9", 164.104, 39.865], ["M9", 164.104, 43.865], ["M9", 164.104, 47.865], ["M9", 154.104, 31.865], ["M9", 154.104, 35.865], ["M9", 154.104, 39.865], ["M9", 154.104, 43.865], ["M9", 154.104, 47.865], ["M9", 164.104, 71.865], ["M9", 164.104, 75.865], ["M9", 164.104, 79.865], ["M9", 164.104, 83.865], ["M9", 164.104, 87.865], ["M9", 154.104, 71.865], ["M9", 154.104, 75.865], ["M9", 154.104, 79.865], ["M9", 154.104, 83.865], ["M9", 154.104, 87.865], ["M9", 164.104, 111.865], ["M9", 164.104, 115.865], ["M9", 164.104, 119.865], ["M9", 164.104, 123.865], ["M9", 164.104, 127.865], ["M9", 154.104, 111.865], ["M9", 154.104, 115.865], ["M9", 154.104, 119.865], ["M9", 154.104, 123.865], ["M9", 154.104, 127.865], ["M9", 164.104, 151.865], ["M9", 164.104, 155.865], ["M9", 164.104, 159.865], ["M9", 164.104, 163.865], ["M9", 164.104, 167.865], ["M9", 154.104, 151.865], ["M9", 154.104, 155.865], ["M9", 154.104, 159.865], ["M9", 154.104, 163.865], ["M9", 154.104, 167.865], ["M9", 204.104, 31.865], ["M9", 204.104, 35.865], ["M9", 204.104, 39.865], ["M9", 204.104, 43.865], ["M9", 204.104, 47.865], ["M9", 194.104, 31.865], ["M9", 194.104, 35.865], ["M9", 194.104, 39.865], ["M9", 194.104, 43.865], ["M9", 194.104, 47.865], ["M9", 204.104, 71.865], ["M9", 204.104, 75.865], ["M9", 204.104, 79.865], ["M9", 204.104, 83.865], ["M9", 204.104, 87.865], ["M9", 194.104, 71.865], ["M9", 194.104, 75.865], ["M9", 194.104, 79.865], ["M9", 194.104, 83.865], ["M9", 194.104, 87.865], ["M9", 204.104, 111.865], ["M9", 204.104, 115.865], ["M9", 204.104, 119.865], ["M9", 204.104, 123.865], ["M9", 204.104, 127.865], ["M9", 194.104, 111.865], ["M9", 194.104, 115.865], ["M9", 194.104, 119.865], ["M9", 194.104, 123.865], ["M9", 194.104, 127.865], ["M9", 204.104, 151.865], ["M9", 204.104, 155.865], ["M9", 204.104, 159.865], ["M9", 204.104, 163.865], ["M9", 204.104, 167.865], ["M9", 194.104, 151.865], ["M9", 194.104, 155.865], ["M9", 194.104, 159.865], ["M9", 194.104, 163.865], ["M9", 194.104, 167.865], ["M9", 244.104, 31.865], ["M9", 244.104, 35.865], ["M9", 244.104, 39.865], ["M9", 244.104, 43.865], ["M9", 244.104, 47.865], ["M9", 234.104, 31.865], ["M9", 234.104, 35.865], ["M9", 234.104, 39.865], ["M9", 234.104, 43.865], ["M9", 234.104, 47.865], ["M9", 244.104, 71.865], ["M9", 244.104, 75.865], ["M9", 244.104, 79.865], ["M9", 244.104, 83.865], ["M9", 244.104, 87.865], ["M9", 234.104, 71.865], ["M9", 234.104, 75.865], ["M9", 234.104, 79.865], ["M9", 234.104, 83.865], ["M9", 234.104, 87.865], ["M9", 244.104, 111.865], ["M9", 244.104, 115.865], ["M9", 244.104, 119.865], ["M9", 244.104, 123.865], ["M9", 244.104, 127.865], ["M9", 234.104, 111.865], ["M9", 234.104, 115.865], ["M9", 234.104, 119.865], ["M9", 234.104, 123.865], ["M9", 234.104, 127.865], ["M9", 244.104, 151.865], ["M9", 244.104, 155.865], ["M9", 244.104, 159.865], ["M9", 244.104, 163.865], ["M9", 244.104, 167.865], ["M9", 234.104, 151.865], ["M9", 234.104, 155.865], ["M9", 234.104, 159.865], ["M9", 234.104, 163.865], ["M9", 234.104, 167.865]]
sources.VDDA = [["M9", 139.104, 96.565], ["M9", 139.104, 97.965], ["M9", 139.104, 99.365], ["M9", 139.104, 100.765], ["M9", 139.104, 102.165]]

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
