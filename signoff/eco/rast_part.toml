# Partition after the functional ECO (specification, "Functional ECO")
include = "signoff/rast_part.limits.toml"
design = "eco/rast_part.json"

[files]
synth = "build/eco/part/synth/rast_part.v"
def = "build/eco/part/final/rast_part.def"
gds = "build/eco/part/final/rast_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/rast_part_func.sdc", "eco/rast_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_part_shift.sdc", "eco/rast_part_shift.sdc"]

# SRAM timing views without internal power, made at build time
[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/kit/fakeram_256x128_nopower.lib", typical = "build/kit/fakeram_256x128_nopower.lib", fast = "build/kit/fakeram_256x128_nopower.lib" }
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
lib = { slow = "build/kit/fakeregfile_64x64_nopower.lib", typical = "build/kit/fakeregfile_64x64_nopower.lib", fast = "build/kit/fakeregfile_64x64_nopower.lib" }
model = ["sim/fakeregfile_64x64.sv"]

# Port budgets of the partition
[[timing.port]]
name = "tri_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The lane leads the partition's mean clock arrival by 130 to 300 ps on its own
# ungated branch (specification, "Lane clock and coverage budgets").
[[timing.port]]
name = "cov_ready"
modes = ["func"]
input_ns = [-0.19, 0.01]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cov_*"
modes = ["func"]
output_ns = [0.09, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched in the layout flow"

[power]
workload = "test=full_load"

# The ECO against release 1.1's routed partition (runs/release-1.1-base.sha256)
[frozen]
start = "build/part/final/rast_part.def"
keep = ["outline", "placement", "pins", "clock_tree"]
except = ["bist_fail_sram*", "u_mbist.bist_fail_sram*"]
reason = "the ECO adds the four per-SRAM fail flags of u_mbist on bist_fail's leaf clock and their four output pins on the spine edge"

# The ECO's own targets: no start cell moved or removed
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
