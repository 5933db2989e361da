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

# Port budgets of the partition, from the block's budgets and the crossings of the band
# (derived in the budget document). Every port is driven by a BUFx2 and loads 10 fF.
[[timing.port]]
name = ["west_valid", "west_header*"]
modes = ["func"]
input_ns = [0.0, 0.660]

[[timing.port]]
name = ["west_ready", "west_np_ready"]
modes = ["func"]
output_ns = [0.0, 0.630]

[[timing.port]]
name = ["east_valid", "east_decision*"]
modes = ["func"]
output_ns = [0.0, 0.635]

[[timing.port]]
name = ["east_ready", "east_np_space"]
modes = ["func"]
input_ns = [0.0, 0.565]

[[timing.port]]
name = ["tag_req_valid", "tag_req_owner*", "tag_req_index*", "tag_req_domain*", "tag_req_early",
        "tag_early_owner*", "tag_early_index*", "tag_early_domain*"]
modes = ["func"]
output_ns = [0.0, 0.719]

[[timing.port]]
name = ["tag_early_valid"]
modes = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["tag_req_last"]
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["tag_req_grant"]
modes = ["func"]
input_ns = [0.0, 0.540]

[[timing.port]]
name = ["tag_rsp_entry*", "tag_rsp_hit"]
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["free_in_valid*", "free_in_index*"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["tag_wr_*", "tag_alloc_*", "cfg_done", "cfg_rd_data*"]
modes = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["cfg_valid", "cfg_op*", "cfg_index*", "cfg_select*", "cfg_data*"]
modes = ["func"]
input_ns = [0.0, 0.520]

[[timing.port]]
name = ["slice_id*"]
modes = ["func"]
input_ns = [0.0, 0.100]

[[timing.port]]
name = ["rst_n", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.485]
output_ns = [0.0, 0.485]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

# Feed points where the block's M7 straps stack onto the slice's M6 supply pins, in the slice's
# frame. flow/slice/check_sources.tcl holds them to the routed grid.
[power]
sources.VDD = [["M6", 36.562, 62.457], ["M6", 36.562, 57.057], ["M6", 36.562, 51.657], ["M6", 36.562, 46.257], ["M6", 36.562, 40.857], ["M6", 36.562, 35.457], ["M6", 36.562, 30.057], ["M6", 36.562, 24.657], ["M6", 36.562, 19.257], ["M6", 36.562, 13.857], ["M6", 36.562, 8.457], ["M6", 36.562, 3.057], ["M6", 117.067, 62.457], ["M6", 117.067, 57.057], ["M6", 117.067, 51.657], ["M6", 117.067, 46.257], ["M6", 117.067, 40.857], ["M6", 117.067, 35.457], ["M6", 117.067, 30.057], ["M6", 117.067, 24.657], ["M6", 117.067, 19.257], ["M6", 117.067, 13.857], ["M6", 117.067, 8.457], ["M6", 117.067, 3.057], ["M6", 106.333, 62.457], ["M6", 106.333, 57.057], ["M6", 106.333, 51.657], ["M6", 106.333, 46.257], ["M6", 106.333, 40.857], ["M6", 106.333, 35.457], ["M6", 106.333, 30.057], ["M6", 106.333, 24.657], ["M6", 106.333, 19.257], ["M6", 106.333, 13.857], ["M6", 106.333, 8.457], ["M6", 106.333, 3.057], ["M6", 95.599, 62.457], ["M6", 95.599, 57.057], ["M6", 95.599, 51.657], ["M6", 95.599, 46.257], ["M6", 95.599, 40.857], ["M6", 95.599, 35.457], ["M6", 95.599, 30.057], ["M6", 95.599, 24.657], ["M6", 95.599, 19.257], ["M6", 95.599, 13.857], ["M6", 95.599, 8.457], ["M6", 95.599, 3.057], ["M6", 84.865, 62.457], ["M6", 84.865, 57.057], ["M6", 84.865, 51.657], ["M6", 84.865, 46.257], ["M6", 84.865, 40.857], ["M6", 84.865, 35.457], ["M6", 84.865, 30.057], ["M6", 84.865, 24.657], ["M6", 84.865, 19.257], ["M6", 84.865, 13.857], ["M6", 84.865, 8.457], ["M6", 84.865, 3.057], ["M6", 74.131, 62.457], ["M6", 74.131, 57.057], ["M6", 74.131, 51.657], ["M6", 74.131, 46.257], ["M6", 74.131, 40.857], ["M6", 74.131, 35.457], ["M6", 74.131, 30.057], ["M6", 74.131, 24.657], ["M6", 74.131, 19.257], ["M6", 74.131, 13.857], ["M6", 74.131, 8.457], ["M6", 74.131, 3.057], ["M6", 63.397, 62.457], ["M6", 63.397, 57.057], ["M6", 63.397, 51.657], ["M6", 63.397, 46.257], ["M6", 63.397, 40.857], ["M6", 63.397, 35.457], ["M6", 63.397, 30.057], ["M6", 63.397, 24.657], ["M6", 63.397, 19.257], ["M6", 63.397, 13.857], ["M6", 63.397, 8.457], ["M6", 63.397, 3.057], ["M6", 52.663, 62.457], ["M6", 52.663, 57.057], ["M6", 52.663, 51.657], ["M6", 52.663, 46.257], ["M6", 52.663, 40.857], ["M6", 52.663, 35.457], ["M6", 52.663, 30.057], ["M6", 52.663, 24.657], ["M6", 52.663, 19.257], ["M6", 52.663, 13.857], ["M6", 52.663, 8.457], ["M6", 52.663, 3.057], ["M6", 41.929, 62.457], ["M6", 41.929, 57.057], ["M6", 41.929, 51.657], ["M6", 41.929, 46.257], ["M6", 41.929, 40.857], ["M6", 41.929, 35.457], ["M6", 41.929, 30.057], ["M6", 41.929, 24.657], ["M6", 41.929, 19.257], ["M6", 41.929, 13.857], ["M6", 41.929, 8.457], ["M6", 41.929, 3.057], ["M6", 31.195, 62.457], ["M6", 31.195, 57.057], ["M6", 31.195, 51.657], ["M6", 31.195, 46.257], ["M6", 31.195, 40.857], ["M6", 31.195, 35.457], ["M6", 31.195, 30.057], ["M6", 31.195, 24.657], ["M6", 31.195, 19.257], ["M6", 31.195, 13.857], ["M6", 31.195, 8.457], ["M6", 31.195, 3.057], ["M6", 20.461, 62.457], ["M6", 20.461, 57.057], ["M6", 20.461, 51.657], ["M6", 20.461, 46.257], ["M6", 20.461, 40.857], ["M6", 20.461, 35.457], ["M6", 20.461, 30.057], ["M6", 20.461, 24.657], ["M6", 20.461, 19.257], ["M6", 20.461, 13.857], ["M6", 20.461, 8.457], ["M6", 20.461, 3.057], ["M6", 9.727, 62.457], ["M6", 9.727, 57.057], ["M6", 9.727, 51.657], ["M6", 9.727, 46.257], ["M6", 9.727, 40.857], ["M6", 9.727, 35.457], ["M6", 9.727, 30.057], ["M6", 9.727, 24.657], ["M6", 9.727, 19.257], ["M6", 9.727, 13.857], ["M6", 9.727, 8.457], ["M6", 9.727, 3.057]]
sources.VSS = [["M6", 37.586, 62.073], ["M6", 37.586, 56.673], ["M6", 37.586, 51.273], ["M6", 37.586, 45.873], ["M6", 37.586, 40.473], ["M6", 37.586, 35.073], ["M6", 37.586, 29.673], ["M6", 37.586, 24.273], ["M6", 37.586, 18.873], ["M6", 37.586, 13.473], ["M6", 37.586, 8.073], ["M6", 37.586, 2.673], ["M6", 118.091, 62.073], ["M6", 118.091, 56.673], ["M6", 118.091, 51.273], ["M6", 118.091, 45.873], ["M6", 118.091, 40.473], ["M6", 118.091, 35.073], ["M6", 118.091, 29.673], ["M6", 118.091, 24.273], ["M6", 118.091, 18.873], ["M6", 118.091, 13.473], ["M6", 118.091, 8.073], ["M6", 118.091, 2.673], ["M6", 107.357, 62.073], ["M6", 107.357, 56.673], ["M6", 107.357, 51.273], ["M6", 107.357, 45.873], ["M6", 107.357, 40.473], ["M6", 107.357, 35.073], ["M6", 107.357, 29.673], ["M6", 107.357, 24.273], ["M6", 107.357, 18.873], ["M6", 107.357, 13.473], ["M6", 107.357, 8.073], ["M6", 107.357, 2.673], ["M6", 96.623, 62.073], ["M6", 96.623, 56.673], ["M6", 96.623, 51.273], ["M6", 96.623, 45.873], ["M6", 96.623, 40.473], ["M6", 96.623, 35.073], ["M6", 96.623, 29.673], ["M6", 96.623, 24.273], ["M6", 96.623, 18.873], ["M6", 96.623, 13.473], ["M6", 96.623, 8.073], ["M6", 96.623, 2.673], ["M6", 85.889, 62.073], ["M6", 85.889, 56.673], ["M6", 85.889, 51.273], ["M6", 85.889, 45.873], ["M6", 85.889, 40.473], ["M6", 85.889, 35.073], ["M6", 85.889, 29.673], ["M6", 85.889, 24.273], ["M6", 85.889, 18.873], ["M6", 85.889, 13.473], ["M6", 85.889, 8.073], ["M6", 85.889, 2.673], ["M6", 75.155, 62.073], ["M6", 75.155, 56.673], ["M6", 75.155, 51.273], ["M6", 75.155, 45.873], ["M6", 75.155, 40.473], ["M6", 75.155, 35.073], ["M6", 75.155, 29.673], ["M6", 75.155, 24.273], ["M6", 75.155, 18.873], ["M6", 75.155, 13.473], ["M6", 75.155, 8.073], ["M6", 75.155, 2.673], ["M6", 64.421, 62.073], ["M6", 64.421, 56.673], ["M6", 64.421, 51.273], ["M6", 64.421, 45.873], ["M6", 64.421, 40.473], ["M6", 64.421, 35.073], ["M6", 64.421, 29.673], ["M6", 64.421, 24.273], ["M6", 64.421, 18.873], ["M6", 64.421, 13.473], ["M6", 64.421, 8.073], ["M6", 64.421, 2.673], ["M6", 53.687, 62.073], ["M6", 53.687, 56.673], ["M6", 53.687, 51.273], ["M6", 53.687, 45.873], ["M6", 53.687, 40.473], ["M6", 53.687, 35.073], ["M6", 53.687, 29.673], ["M6", 53.687, 24.273], ["M6", 53.687, 18.873], ["M6", 53.687, 13.473], ["M6", 53.687, 8.073], ["M6", 53.687, 2.673], ["M6", 42.953, 62.073], ["M6", 42.953, 56.673], ["M6", 42.953, 51.273], ["M6", 42.953, 45.873], ["M6", 42.953, 40.473], ["M6", 42.953, 35.073], ["M6", 42.953, 29.673], ["M6", 42.953, 24.273], ["M6", 42.953, 18.873], ["M6", 42.953, 13.473], ["M6", 42.953, 8.073], ["M6", 42.953, 2.673], ["M6", 32.219, 62.073], ["M6", 32.219, 56.673], ["M6", 32.219, 51.273], ["M6", 32.219, 45.873], ["M6", 32.219, 40.473], ["M6", 32.219, 35.073], ["M6", 32.219, 29.673], ["M6", 32.219, 24.273], ["M6", 32.219, 18.873], ["M6", 32.219, 13.473], ["M6", 32.219, 8.073], ["M6", 32.219, 2.673], ["M6", 21.485, 62.073], ["M6", 21.485, 56.673], ["M6", 21.485, 51.273], ["M6", 21.485, 45.873], ["M6", 21.485, 40.473], ["M6", 21.485, 35.073], ["M6", 21.485, 29.673], ["M6", 21.485, 24.273], ["M6", 21.485, 18.873], ["M6", 21.485, 13.473], ["M6", 21.485, 8.073], ["M6", 21.485, 2.673], ["M6", 10.751, 62.073], ["M6", 10.751, 56.673], ["M6", 10.751, 51.273], ["M6", 10.751, 45.873], ["M6", 10.751, 40.473], ["M6", 10.751, 35.073], ["M6", 10.751, 29.673], ["M6", 10.751, 24.273], ["M6", 10.751, 18.873], ["M6", 10.751, 13.473], ["M6", 10.751, 8.073], ["M6", 10.751, 2.673]]
