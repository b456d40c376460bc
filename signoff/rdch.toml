include = "signoff/rdch.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

# MACROS
[[macro]]
name = "fakeram7_256x32"

# The kit ships only an empty stub of this macro
[[macro]]
name = "fakeram7_128x64"
model = ["tb/fakeram7_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rdch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdch_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# PORT BUDGETS OF THE TEST MODE
# Shift runs at 100 MHz, so the scan and other ports get 40% of its period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The scan ports in func mode carry the samples' and decisions' budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]
