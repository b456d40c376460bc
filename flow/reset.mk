# FOUR-STATE RESET SIMULATION
# The RTL run is quick, but its flops take an unknown gated clock as a real edge. The netlist run uses the kit's
# cell models, which turn such an edge into an unknown state, so only that run holds the reset terms of the gates.
RESET_SIM_BUILD ?= build/reset

.PHONY: reset-sim reset-sim-rtl reset-sim-netlist reset-vectors

reset-sim: reset-sim-rtl reset-sim-netlist

reset-sim-rtl:
	scripts/reset_sim --build $(RESET_SIM_BUILD)

reset-sim-netlist: synth
	scripts/reset_sim --build $(RESET_SIM_BUILD) --netlist $(RDCH_BUILD)/results/1_synth.v

# The stimulus comes from the model, so it is written again whenever the model changes
reset-vectors:
	python3 tests/reset/generate.py
