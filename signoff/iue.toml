include = "signoff/iue.limits.toml"
design = "design.json"

# The workload takes about 3.6 million cycles, and its activity run on the final netlist did not end within the
# default time-out of 40 minutes.
patience = 3

[files]
synth = "build/flow/synth/iue.v"
def = "build/flow/final/iue.def"
gds = "build/flow/final/iue.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/iue_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iue_shift.sdc"]

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

# Lane-count independence
[[extra_bench]]
top = "iue_tb"
files = ["tb/iue_input_monitor.sv", "tb/iue_output_monitor.sv", "tb/iue_tb.sv"]
defines = ["IUE_LANES=8"]
plusargs = ["+test=workload"]

# Lane clock gates, probed in a bench build of its own
# The design's bench may not reach inside the design, so the probe of the gate cells runs only in this build.
[[extra_bench]]
top = "iue_tb"
files = ["tb/iue_gate_probe.sv", "tb/iue_input_monitor.sv", "tb/iue_output_monitor.sv", "tb/iue_tb.sv"]
defines = ["IUE_GATE_PROBE"]
plusargs = ["+test=registers", "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7"]

# Ports that the specification ignores
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot", "s_axil_arprot"]
reason = "the registers are word-wide, so address bits 1:0 are ignored, and the protection bits are ignored, as the interface specification says"
