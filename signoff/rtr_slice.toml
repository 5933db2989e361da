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
name = ["tag_req_valid", "tag_req_owner*", "tag_req_index*", "tag_req_domain*", "tag_req_last"]
modes = ["func"]
output_ns = [0.0, 0.719]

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
input_ns = [0.0, 0.455]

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
