FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
NUM_CORES = 8
include flow/stages.mk

export RDCH_BUILD = build/flow
ORFS_WORK = build/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/rdch/base
RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC = $(RDCH_SDC) constraints/rdch_func.sdc constraints/rdch_common.sdc /opt/signoff/sdc.tcl
OPENROAD = openroad -exit -no_init -no_splash -threads $(NUM_CORES)
STAGE_VARS = RDCH_LIBS RDCH_FAST_LIBS RDCH_SDC RDCH_DONT_USE RDCH_UTILIZATION RDCH_ASPECT RDCH_CORE_MARGIN RDCH_DIE_WIDTH RDCH_DIE_HEIGHT RDCH_MACRO_HALO \
  RDCH_PIN_CHANNEL RDCH_DENSITY_MARGIN RDCH_MIN_ROUTING_LAYER RDCH_MAX_ROUTING_LAYER RDCH_HOLD_MARGIN RDCH_SETUP_MARGIN

# Detailed routing is most of the run and scales with threads, so it takes more of them, pinned as for the rest
ROUTE_CORES = 12
OPENROAD_ROUTE = openroad -exit -no_init -no_splash -threads $(ROUTE_CORES)

# The stages after Vt recovery also read the RVT Liberty (flow/open_stage.tcl). Only their commands name it, so that
# no earlier stage can choose an RVT cell.
RVT_ENV = env RDCH_RVT_LIBS="$(RDCH_RVT_LIBS)" RDCH_RVT_FAST_LIBS="$(RDCH_RVT_FAST_LIBS)"

# Runs flow/SCRIPT.tcl on the previous stage's database unless nothing that it reads has changed. The fifth argument
# goes ahead of the command (an environment), and the sixth replaces the openroad command.
define stage
	@mkdir -p $(RDCH_BUILD)/reports
	scripts/run_stage --name $(1) --output $(RDCH_BUILD)/results/$(1).odb --log $(RDCH_BUILD)/logs/$(1).log \
	  --inputs flow/$(2).tcl flow/open_stage.tcl $(SDC) $(RDCH_BUILD)/results/$(3).odb $(4) --vars $(STAGE_VARS) \
	  -- $(5) $(if $(6),$(6),$(OPENROAD)) flow/$(2).tcl
endef

.PHONY: synth floorplan place cts route final signoff scan-shift ci-flow ci-place check-floorplan early orfs-synth

# SYNTHESIS
synth:
	@mkdir -p $(RDCH_BUILD)/results $(RDCH_BUILD)/reports
	scripts/run_stage --name 1_synth --output $(RDCH_BUILD)/results/1_synth.odb --log $(RDCH_BUILD)/logs/1_synth.log \
	  --inputs $(RTL) design.json flow/config.mk --vars SYNTH_DONT_USE \
	  -- $(MAKE) --no-print-directory orfs-synth

orfs-synth:
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" clean_synth synth
	cp $(ORFS_RESULTS)/1_synth.odb $(RDCH_BUILD)/results/1_synth.odb
	cp $(ORFS_RESULTS)/1_2_yosys.v $(RDCH_BUILD)/results/1_synth.v
	cp $(ORFS_WORK)/reports/asap7/rdch/base/synth_stat.txt $(RDCH_BUILD)/reports/1_synth_stat.txt

# FLOORPLAN
floorplan: synth
	$(call stage,2_1_floorplan,floorplan,1_synth)
	$(call stage,2_2_macro_place,macro_place,2_1_floorplan)
	$(call stage,2_3_pins,pins,2_2_macro_place)
	$(call stage,2_4_tapcell,tapcell,2_3_pins)
	$(call stage,2_5_pdn,pdn,2_4_tapcell)

# PLACEMENT
# Chains are stitched by location once global placement has spread the flops, ahead of repair.
place: floorplan
	$(call stage,3_1_global_place,global_place,2_5_pdn,flow/scan_stitch.tcl)
	$(call stage,3_2_resize,resize,3_1_global_place)
	$(call stage,3_3_detail_place,detail_place,3_2_resize)

# CLOCK TREE
cts: place
	$(call stage,4_1_cts,cts,3_3_detail_place)
	$(call stage,4_2_cts_repair,cts_repair,4_1_cts)

# ROUTING
route: cts
	$(call stage,5_1_global_route,global_route,4_2_cts_repair)
	$(call stage,5_2_detail_route,detail_route,5_1_global_route,,,$(OPENROAD_ROUTE))

# Vt recovery swaps cells to the RVT flavour of the same footprint on the routed database, which leaves every wire
final: route
	$(call stage,5_2_vt_recovery,vt_recovery,5_2_detail_route)
	$(call stage,5_3_fill,fill,5_2_vt_recovery,,$(RVT_ENV))
	$(call stage,6_final,final,5_3_fill,,$(RVT_ENV))

# SIGN-OFF
# Every stage to GDS, the views, the sign-off command (its figures recorded in runs/signoff.csv) and the project's
# own reports. Each step runs even when one
# before it failed, and the target fails at the end if any did.
signoff: final
	@failed=""; \
	for step in gds views; do $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	signoff run signoff/rdch.toml -j $(NUM_CORES) --record || failed="$$failed signoff"; \
	for step in reports model-compare scan-shift reset-sim; do $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# SCAN SHIFT
scan-shift:
	scripts/scan_shift $(RDCH_BUILD)/results/6_final.v $(RDCH_BUILD)/reports/scan_chains.txt

# CHECKS
ci-flow: ci-place
	$(MAKE) --no-print-directory check-floorplan PLACED=$(RDCH_BUILD)/results/3_1_global_place.odb LEGALIZED=0

ci-place: floorplan
	$(call stage,3_1_global_place,global_place,2_5_pdn,flow/scan_stitch.tcl)

PLACED ?= $(RDCH_BUILD)/results/3_3_detail_place.odb
LEGALIZED ?= 1
check-floorplan:
	RDCH_FLOORPLAN_DB=$(RDCH_BUILD)/results/2_1_floorplan.odb RDCH_PLACED_DB=$(PLACED) RDCH_LEGALIZED=$(LEGALIZED) \
	  $(OPENROAD) scripts/check_floorplan

early:
	@test -f signoff/rdch.toml || { echo "signoff/rdch.toml does not exist"; exit 1; }
	signoff run signoff/rdch.toml -j $(NUM_CORES) --early $(PLACED) --out build/signoff/early

# PROJECT CHECKS
.PHONY: ci latency vectors unit-picture

latency:
	python3 scripts/loop_latency.py

vectors:
	python3 -m model.generate --jobs 4

# The README's floorplan picture, with the standard cells coloured by unit
unit-picture:
	scripts/unit_picture --db $(RDCH_BUILD)/results/6_final.odb --out runs/floorplan_units.png

# What CI runs: the function checks, the loop latency, the flow through global placement, then the floorplan and scan
# check and the early sign-off run on that database.
# The function checks and the latency report read only the RTL, so they run beside synthesis, which is one thread for
# most of its time. The last two only read the placed database and also run side by side. Each step's output is held
# in build/ci and printed at the end. Every step runs even when one before it failed, and the target fails at the end
# if any did.
CI_LOGS = build/ci
CI_PLACED = $(RDCH_BUILD)/results/3_1_global_place.odb

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@failed=""; \
	signoff run signoff/rdch.toml -j $(NUM_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/ci \
	  > $(CI_LOGS)/function.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory latency > $(CI_LOGS)/latency.log 2>&1 & latency=$$!; \
	if $(MAKE) --no-print-directory ci-place; then \
	  $(MAKE) --no-print-directory check-floorplan PLACED=$(CI_PLACED) LEGALIZED=0 > $(CI_LOGS)/floorplan.log 2>&1 & floorplan=$$!; \
	  $(MAKE) --no-print-directory early PLACED=$(CI_PLACED) > $(CI_LOGS)/early.log 2>&1 || failed="$$failed early"; \
	  wait $$floorplan || failed="$$failed check-floorplan"; \
	else \
	  failed="$$failed ci-place"; \
	fi; \
	wait $$checks || failed="$$failed function"; \
	wait $$latency || failed="$$failed latency"; \
	for step in function latency floorplan early; do \
	  test -f $(CI_LOGS)/$$step.log && { echo "== $$step"; cat $(CI_LOGS)/$$step.log; }; \
	done; \
	if [ -n "$$failed" ]; then echo "make ci: failed:$$failed"; exit 1; fi; \
	echo "make ci: every step passed"

include flow/views.mk
include flow/reports.mk
include flow/reset.mk
