include = "signoff/iue.limits.toml"
name = "iue-iteration-irq"
design = "build/eco/design.json"

# The workload takes about 3.6 million cycles, and its activity run on the final netlist did not end within the
# default time-out of 40 minutes.
patience = 3

# The patched RTL resynthesized, and the base's layout after the metal-only change
[files]
synth = "build/eco/synth/iue.v"
def = "build/eco/final/iue.def"
gds = "build/eco/final/iue.gds"

# Base layout, frozen
# Only spare cells are rewired, so every cell, its place and the fill stay as they were, and no clock net changes.
# The start is the base's DEF, since sign-off's reader takes an older database revision than the router writes.
[frozen]
start = "build/flow/final/iue.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "ECO 1 is a metal-only change: spare cells take the new logic, and only the nets that it touches are rerouted"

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
model = ["build/eco/src/tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco/src/tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/tb/macros/fakeram7_256x32.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

# Lane-count independence
[[extra_bench]]
top = "iue_tb"
files = ["build/eco/src/tb/iue_input_monitor.sv", "build/eco/src/tb/iue_output_monitor.sv", "build/eco/src/tb/iue_tb.sv"]
defines = ["IUE_LANES=8"]
plusargs = ["+test=workload"]

# Lane clock gates, probed in a bench build of its own
# The design's bench may not reach inside the design, so the probe of the gate cells runs only in this build.
[[extra_bench]]
top = "iue_tb"
files = ["build/eco/src/tb/iue_gate_probe.sv", "build/eco/src/tb/iue_input_monitor.sv", "build/eco/src/tb/iue_output_monitor.sv", "build/eco/src/tb/iue_tb.sv"]
defines = ["IUE_GATE_PROBE"]
plusargs = ["+test=registers", "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7"]

# Ports that the specification ignores
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot", "s_axil_arprot"]
reason = "the registers are word-wide, so address bits 1:0 are ignored, and the protection bits are ignored, as the interface specification says"

# Targets of the ECO on the frozen figures
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The ECO script touches 74 nets, and the router redraws 21 neighbours with them
[[goal]]
figure = "nets_rerouted"
max = 95
