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

[[timing.offset]]
name = ["u_wake.gate_open*", "u_wake.vertex_wake*"]
reason = "wake registers on the ungated wake and vertex taps, clocked ahead of the mean arrival so that a vertex and the gate-open flag reach the gate's falling-edge stage and vtx_ready within the cycle (specification, Wake path timing)"

[[timing.analog_port]]
name = ["ser_p*", "ser_n*"]
reason = "serial lane outputs go straight from the lane macro to the die edge"

# Crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_command.ack", "u_apb_regs.u_command.req", "u_apb_regs.u_refresh.ack", "u_apb_regs.u_refresh.req"]
reason = "request and acknowledge of the command and refresh handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_perf.snapshot_stale"]
reason = "the core's snapshot-stale flag, read by the APB side through a two-flop synchronizer to start a refresh"

[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
to = ["u_apb_reset_seen.stages"]
reason = "the core sees the APB reset through a synchronizer of its own"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stages"]
reason = "presetn asserts the APB reset synchronizer asynchronously"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.stages[1]", "u_core_reset.stages[1]"]
reason = "each domain's synchronized reset reaches the other domain only through that domain's synchronizer"

[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["rst_n"]
to = ["u_apb_regs.u_core_reset_catch.stages"]
reason = "in test mode the core reset synchronizer's bypass passes rst_n to the pclk side's reset catcher, which it asserts asynchronously"

[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["rst_n"]
to = ["u_apb_regs.u_core_up_sync.stages"]
reason = "in test mode the reset catcher's bypass passes rst_n on to the two-flop synchronizer that brings the core's reset state into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.command_clear", "u_apb_regs.command_commit", "u_apb_regs.command_bist"]
reason = "command payload, held by the APB side while its request is up and taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.shadow_cos", "u_apb_regs.shadow_ox", "u_apb_regs.shadow_oy", "u_apb_regs.shadow_sin"]
reason = "die table shadow, written by APB only while no commit is pending and captured on the commit's synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_perf.hold_status", "u_perf.hold_part", "u_perf.hold_error", "u_perf.hold_drop", "u_perf.hold_fail_sram"]
reason = "hold copy of the counters, loaded by the core on a refresh and held until its acknowledge, taken by the APB snapshot on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctl.command_refused"]
reason = "command reply, held by the core while its acknowledge is up and taken by the APB side on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["presetn"]
reason = "the APB reset synchronizer's test-mode bypass: test_mode = 0 holds presetn off the APB registers in func mode, but synthesis merged the bypass mux into gates that case analysis cannot cut"

[[allow]]
what = "unread_input"
names = ["vtx_data[48]", "vtx_data[49]", "vtx_data[50]", "vtx_data[51]", "vtx_data[52]", "vtx_data[53]",
    "vtx_data[54]", "vtx_data[55]", "vtx_data[56]", "vtx_data[57]", "vtx_data[58]"]
reason = "no beat kind has a field in vertex link bits 58 to 48 (interface specification, Vertex link beats)"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no APB register holds bits above 27 (interface specification, APB registers)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched in the layout flow"

[power]
workload = "test=full_load"
