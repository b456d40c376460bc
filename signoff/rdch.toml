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

# CROSSINGS
# clk and pclk are unrelated, and both resets are asynchronous at the pins
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.acc_req", "u_apb.cfg_req", "u_cdc.acc_ack", "u_cdc.cfg_ack", "u_cdc.cfg_needed"]
reason = "request and acknowledge levels of the two register handshakes, and the configuration-needed flag, each through two flops"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_clk.first_stage"]
modes = ["func"]
reason = "rst_n is asserted and released asynchronously at the pin and reaches only the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_pclk.first_stage"]
modes = ["func"]
reason = "presetn is asserted and released asynchronously at the pin and reaches only the pclk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_rst_pclk.rst"]
modes = ["func"]
reason = "the pclk reset enters clk through its own two-flop synchronizer, which has no reset, so that a clk reset can neither hide nor stretch it"

# scan_en is free in shift, so that mode's search reaches the reset pins too
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_clk.first_stage"]
modes = ["shift"]
reason = "the tester holds rst_n released through shift, and it reaches only the clk reset synchronizer as in func"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_pclk.first_stage"]
modes = ["shift"]
reason = "the tester holds presetn released through shift, and it reaches only the pclk reset synchronizer as in func"

[[crossing]]
scheme = "reset"
from = ["u_rst_pclk.rst"]
modes = ["shift"]
reason = "the pclk reset enters clk through its own two-flop synchronizer in shift as in func"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_held", "u_apb.coef_held"]
to = ["u_cdc.cfg", "u_cdc.cfg_coef"]
reason = "configuration and coefficients are held in pclk from the request's rise to the acknowledge, and clk loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.acc_addr", "u_apb.acc_write", "u_apb.acc_wdata"]
to = ["u_cdc.acc_rdata", "u_cdc.clear_sticky", "u_cdc.replay_cmd", "u_cdc.u_snapshot_gate.u_icg.ENA"]
reason = "a clk-side access's address, direction and data are held in pclk for the whole handshake, and clk acts on them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.acc_rdata"]
to = ["u_apb.apb_prdata"]
reason = "read data is held in clk from the access until the request falls, and pclk takes it only on the synchronized acknowledge"
