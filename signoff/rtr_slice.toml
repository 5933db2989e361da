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
name = ["tag_req_valid", "tag_req_owner*", "tag_req_index*", "tag_req_domain*"]
modes = ["func"]
output_ns = [0.0, 0.719]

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
name = ["tag_wr_*", "tag_free_*", "cfg_done", "cfg_rd_data*"]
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
sources.VDD = [["M6", 118.611, 62.457], ["M6", 118.611, 57.057], ["M6", 118.611, 51.657], ["M6", 118.611, 46.257], ["M6", 118.611, 40.857], ["M6", 118.611, 35.457], ["M6", 118.611, 30.057], ["M6", 118.611, 24.657], ["M6", 118.611, 19.257], ["M6", 118.611, 13.857], ["M6", 118.611, 8.457], ["M6", 118.611, 3.057], ["M6", 108.010, 62.457], ["M6", 108.010, 57.057], ["M6", 108.010, 51.657], ["M6", 108.010, 46.257], ["M6", 108.010, 40.857], ["M6", 108.010, 35.457], ["M6", 108.010, 30.057], ["M6", 108.010, 24.657], ["M6", 108.010, 19.257], ["M6", 108.010, 13.857], ["M6", 108.010, 8.457], ["M6", 108.010, 3.057], ["M6", 97.409, 62.457], ["M6", 97.409, 57.057], ["M6", 97.409, 51.657], ["M6", 97.409, 46.257], ["M6", 97.409, 40.857], ["M6", 97.409, 35.457], ["M6", 97.409, 30.057], ["M6", 97.409, 24.657], ["M6", 97.409, 19.257], ["M6", 97.409, 13.857], ["M6", 97.409, 8.457], ["M6", 97.409, 3.057], ["M6", 86.808, 62.457], ["M6", 86.808, 57.057], ["M6", 86.808, 51.657], ["M6", 86.808, 46.257], ["M6", 86.808, 40.857], ["M6", 86.808, 35.457], ["M6", 86.808, 30.057], ["M6", 86.808, 24.657], ["M6", 86.808, 19.257], ["M6", 86.808, 13.857], ["M6", 86.808, 8.457], ["M6", 86.808, 3.057], ["M6", 76.207, 62.457], ["M6", 76.207, 57.057], ["M6", 76.207, 51.657], ["M6", 76.207, 46.257], ["M6", 76.207, 40.857], ["M6", 76.207, 35.457], ["M6", 76.207, 30.057], ["M6", 76.207, 24.657], ["M6", 76.207, 19.257], ["M6", 76.207, 13.857], ["M6", 76.207, 8.457], ["M6", 76.207, 3.057], ["M6", 65.606, 62.457], ["M6", 65.606, 57.057], ["M6", 65.606, 51.657], ["M6", 65.606, 46.257], ["M6", 65.606, 40.857], ["M6", 65.606, 35.457], ["M6", 65.606, 30.057], ["M6", 65.606, 24.657], ["M6", 65.606, 19.257], ["M6", 65.606, 13.857], ["M6", 65.606, 8.457], ["M6", 65.606, 3.057], ["M6", 55.005, 62.457], ["M6", 55.005, 57.057], ["M6", 55.005, 51.657], ["M6", 55.005, 46.257], ["M6", 55.005, 40.857], ["M6", 55.005, 35.457], ["M6", 55.005, 30.057], ["M6", 55.005, 24.657], ["M6", 55.005, 19.257], ["M6", 55.005, 13.857], ["M6", 55.005, 8.457], ["M6", 55.005, 3.057], ["M6", 44.404, 62.457], ["M6", 44.404, 57.057], ["M6", 44.404, 51.657], ["M6", 44.404, 46.257], ["M6", 44.404, 40.857], ["M6", 44.404, 35.457], ["M6", 44.404, 30.057], ["M6", 44.404, 24.657], ["M6", 44.404, 19.257], ["M6", 44.404, 13.857], ["M6", 44.404, 8.457], ["M6", 44.404, 3.057], ["M6", 33.803, 62.457], ["M6", 33.803, 57.057], ["M6", 33.803, 51.657], ["M6", 33.803, 46.257], ["M6", 33.803, 40.857], ["M6", 33.803, 35.457], ["M6", 33.803, 30.057], ["M6", 33.803, 24.657], ["M6", 33.803, 19.257], ["M6", 33.803, 13.857], ["M6", 33.803, 8.457], ["M6", 33.803, 3.057], ["M6", 23.202, 62.457], ["M6", 23.202, 57.057], ["M6", 23.202, 51.657], ["M6", 23.202, 46.257], ["M6", 23.202, 40.857], ["M6", 23.202, 35.457], ["M6", 23.202, 30.057], ["M6", 23.202, 24.657], ["M6", 23.202, 19.257], ["M6", 23.202, 13.857], ["M6", 23.202, 8.457], ["M6", 23.202, 3.057], ["M6", 12.601, 62.457], ["M6", 12.601, 57.057], ["M6", 12.601, 51.657], ["M6", 12.601, 46.257], ["M6", 12.601, 40.857], ["M6", 12.601, 35.457], ["M6", 12.601, 30.057], ["M6", 12.601, 24.657], ["M6", 12.601, 19.257], ["M6", 12.601, 13.857], ["M6", 12.601, 8.457], ["M6", 12.601, 3.057], ["M6", 2.000, 62.457], ["M6", 2.000, 57.057], ["M6", 2.000, 51.657], ["M6", 2.000, 46.257], ["M6", 2.000, 40.857], ["M6", 2.000, 35.457], ["M6", 2.000, 30.057], ["M6", 2.000, 24.657], ["M6", 2.000, 19.257], ["M6", 2.000, 13.857], ["M6", 2.000, 8.457], ["M6", 2.000, 3.057]]
sources.VSS = [["M6", 119.635, 62.073], ["M6", 119.635, 56.673], ["M6", 119.635, 51.273], ["M6", 119.635, 45.873], ["M6", 119.635, 40.473], ["M6", 119.635, 35.073], ["M6", 119.635, 29.673], ["M6", 119.635, 24.273], ["M6", 119.635, 18.873], ["M6", 119.635, 13.473], ["M6", 119.635, 8.073], ["M6", 119.635, 2.673], ["M6", 109.034, 62.073], ["M6", 109.034, 56.673], ["M6", 109.034, 51.273], ["M6", 109.034, 45.873], ["M6", 109.034, 40.473], ["M6", 109.034, 35.073], ["M6", 109.034, 29.673], ["M6", 109.034, 24.273], ["M6", 109.034, 18.873], ["M6", 109.034, 13.473], ["M6", 109.034, 8.073], ["M6", 109.034, 2.673], ["M6", 98.433, 62.073], ["M6", 98.433, 56.673], ["M6", 98.433, 51.273], ["M6", 98.433, 45.873], ["M6", 98.433, 40.473], ["M6", 98.433, 35.073], ["M6", 98.433, 29.673], ["M6", 98.433, 24.273], ["M6", 98.433, 18.873], ["M6", 98.433, 13.473], ["M6", 98.433, 8.073], ["M6", 98.433, 2.673], ["M6", 87.832, 62.073], ["M6", 87.832, 56.673], ["M6", 87.832, 51.273], ["M6", 87.832, 45.873], ["M6", 87.832, 40.473], ["M6", 87.832, 35.073], ["M6", 87.832, 29.673], ["M6", 87.832, 24.273], ["M6", 87.832, 18.873], ["M6", 87.832, 13.473], ["M6", 87.832, 8.073], ["M6", 87.832, 2.673], ["M6", 77.231, 62.073], ["M6", 77.231, 56.673], ["M6", 77.231, 51.273], ["M6", 77.231, 45.873], ["M6", 77.231, 40.473], ["M6", 77.231, 35.073], ["M6", 77.231, 29.673], ["M6", 77.231, 24.273], ["M6", 77.231, 18.873], ["M6", 77.231, 13.473], ["M6", 77.231, 8.073], ["M6", 77.231, 2.673], ["M6", 66.630, 62.073], ["M6", 66.630, 56.673], ["M6", 66.630, 51.273], ["M6", 66.630, 45.873], ["M6", 66.630, 40.473], ["M6", 66.630, 35.073], ["M6", 66.630, 29.673], ["M6", 66.630, 24.273], ["M6", 66.630, 18.873], ["M6", 66.630, 13.473], ["M6", 66.630, 8.073], ["M6", 66.630, 2.673], ["M6", 56.029, 62.073], ["M6", 56.029, 56.673], ["M6", 56.029, 51.273], ["M6", 56.029, 45.873], ["M6", 56.029, 40.473], ["M6", 56.029, 35.073], ["M6", 56.029, 29.673], ["M6", 56.029, 24.273], ["M6", 56.029, 18.873], ["M6", 56.029, 13.473], ["M6", 56.029, 8.073], ["M6", 56.029, 2.673], ["M6", 45.428, 62.073], ["M6", 45.428, 56.673], ["M6", 45.428, 51.273], ["M6", 45.428, 45.873], ["M6", 45.428, 40.473], ["M6", 45.428, 35.073], ["M6", 45.428, 29.673], ["M6", 45.428, 24.273], ["M6", 45.428, 18.873], ["M6", 45.428, 13.473], ["M6", 45.428, 8.073], ["M6", 45.428, 2.673], ["M6", 34.827, 62.073], ["M6", 34.827, 56.673], ["M6", 34.827, 51.273], ["M6", 34.827, 45.873], ["M6", 34.827, 40.473], ["M6", 34.827, 35.073], ["M6", 34.827, 29.673], ["M6", 34.827, 24.273], ["M6", 34.827, 18.873], ["M6", 34.827, 13.473], ["M6", 34.827, 8.073], ["M6", 34.827, 2.673], ["M6", 24.226, 62.073], ["M6", 24.226, 56.673], ["M6", 24.226, 51.273], ["M6", 24.226, 45.873], ["M6", 24.226, 40.473], ["M6", 24.226, 35.073], ["M6", 24.226, 29.673], ["M6", 24.226, 24.273], ["M6", 24.226, 18.873], ["M6", 24.226, 13.473], ["M6", 24.226, 8.073], ["M6", 24.226, 2.673], ["M6", 13.625, 62.073], ["M6", 13.625, 56.673], ["M6", 13.625, 51.273], ["M6", 13.625, 45.873], ["M6", 13.625, 40.473], ["M6", 13.625, 35.073], ["M6", 13.625, 29.673], ["M6", 13.625, 24.273], ["M6", 13.625, 18.873], ["M6", 13.625, 13.473], ["M6", 13.625, 8.073], ["M6", 13.625, 2.673], ["M6", 3.024, 62.073], ["M6", 3.024, 56.673], ["M6", 3.024, 51.273], ["M6", 3.024, 45.873], ["M6", 3.024, 40.473], ["M6", 3.024, 35.073], ["M6", 3.024, 29.673], ["M6", 3.024, 24.273], ["M6", 3.024, 18.873], ["M6", 3.024, 13.473], ["M6", 3.024, 8.073], ["M6", 3.024, 2.673]]
