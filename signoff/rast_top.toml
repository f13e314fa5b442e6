include = ["signoff/rast_top.limits.toml", "signoff/rast_top.bumps.toml"]
design = "designs/rast_top.json"
patience = 3

[files]
synth = "build/top/synth/rast_top.v"
def = "build/top/final/rast_top.def"
gds = "build/top/final/rast_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/rast_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_top_shift.sdc"]

# Hardened partition, placed eight times
[[macro]]
name = "rast_part"
lef = "build/part/views/rast_part.lef"
gds = "build/part/final/rast_part.gds"
lib = { slow = "build/part/views/rast_part_ss.lib", typical = "build/part/views/rast_part_tt.lib", fast = "build/part/views/rast_part_ff.lib" }

# Serializer lane black box
[[macro]]
name = "ser_lane"
lef = "views/ser_lane.lef"
lib = { slow = "views/ser_lane_ss.lib", typical = "views/ser_lane_tt.lib", fast = "views/ser_lane_ff.lib" }
model = ["sim/ser_lane_model.sv"]

[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/kit/fakeram_256x128_nopower.lib", typical = "build/kit/fakeram_256x128_nopower.lib", fast = "build/kit/fakeram_256x128_nopower.lib" }
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
lib = { slow = "build/kit/fakeregfile_64x64_nopower.lib", typical = "build/kit/fakeregfile_64x64_nopower.lib", fast = "build/kit/fakeregfile_64x64_nopower.lib" }
model = ["sim/fakeregfile_64x64.sv"]

[[timing.analog_port]]
name = ["ser_p*", "ser_n*"]
reason = "serial lane outputs go straight from the lane macro to the die edge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched in the layout flow"

[power]
workload = "test=full_load"
