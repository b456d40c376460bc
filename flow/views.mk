# HAND-OFF VIEWS
RDCH_BUILD ?= build/flow
RDCH_FINAL ?= $(RDCH_BUILD)/results/6_final
RDCH_VIEWS ?= build/views

# The kit ships no layout for either SRAM, so both stay empty cells in the GDS and are black boxes at sign-off
VIEW_BLACK_BOXES = fakeram7_256x32 fakeram7_128x64
VIEW_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(VIEW_BLACK_BOXES),$(PLATFORM_DIR)/lef/$(macro).lef)
VIEW_CELL_GDS = $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Sessions that time the final database read the RVT Liberty of Vt recovery beside the flow's own
ALL_VT_LIBS_ENV = RDCH_LIBS="$(RDCH_LIBS) $(RDCH_RVT_LIBS)" RDCH_FAST_LIBS="$(RDCH_FAST_LIBS) $(RDCH_RVT_FAST_LIBS)"

# Runs flow/SCRIPT.tcl in a session of its own unless nothing that it reads has changed. The output named is the last
# one that the session writes.
define view_session
	scripts/run_stage --name views_$(1) --output $(RDCH_VIEWS)/$(2) --log $(RDCH_BUILD)/logs/views_$(1).log \
	  --inputs flow/$(3).tcl $(RDCH_FINAL).odb $(4) --vars RDCH_LIBS RDCH_FAST_LIBS PLATFORM_DIR \
	  -- env RDCH_FINAL_DB=$(RDCH_FINAL).odb RDCH_VIEWS=$(RDCH_VIEWS) $(ALL_VT_LIBS_ENV) $(5) $(OPENROAD) flow/$(3).tcl
endef

.PHONY: gds views

# GDS
gds: final
	@mkdir -p $(RDCH_BUILD)/logs
	scripts/run_stage --name 6_gds --output $(RDCH_FINAL).gds --log $(RDCH_BUILD)/logs/6_gds.log \
	  --inputs scripts/gds $(RDCH_FINAL).def $(VIEW_LEFS) $(VIEW_CELL_GDS) \
	  -- scripts/gds --def $(RDCH_FINAL).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(VIEW_LEFS) \
	  --gds $(VIEW_CELL_GDS) --black-box $(VIEW_BLACK_BOXES) --top rdch --out $(RDCH_FINAL).gds

# ABSTRACT, NETLIST, PARASITICS, TIMING MODELS AND CONSTRAINTS
# Each corner's two Liberty models, max and min, are written in a session with only that corner loaded
VIEW_SPEF = $(RDCH_VIEWS)/rdch_slow.spef $(RDCH_VIEWS)/rdch_fast.spef
VIEW_FUNC_SDC = constraints/rdch_func.sdc constraints/rdch_common.sdc
VIEW_SHIFT_SDC = constraints/rdch_shift.sdc constraints/rdch_common.sdc

views: final
	@mkdir -p $(RDCH_VIEWS) $(RDCH_BUILD)/logs
	$(call view_session,abstract,rdch.v,abstract)
	$(call view_session,parasitics,rdch_fast.spef,parasitics)
	$(call view_session,lib_ss,rdch_ss_min.lib,timing_model,$(VIEW_SPEF) $(VIEW_FUNC_SDC),RDCH_VIEW_CORNER=slow)
	$(call view_session,lib_ff,rdch_ff_min.lib,timing_model,$(VIEW_SPEF) $(VIEW_FUNC_SDC),RDCH_VIEW_CORNER=fast)
	$(call view_session,sdc_func,rdch_func.sdc,mode_sdc,$(VIEW_SPEF) $(VIEW_FUNC_SDC),RDCH_VIEW_MODE=func)
	$(call view_session,sdc_shift,rdch_shift.sdc,mode_sdc,$(VIEW_SPEF) $(VIEW_SHIFT_SDC),RDCH_VIEW_MODE=shift)

# MODEL COMPARISON
# Port slack of the timing models against that of the routed block, at SS and FF
.PHONY: model-compare

model-compare:
	scripts/model_compare --views $(RDCH_VIEWS) --db $(RDCH_FINAL).odb --report $(REPORT_DIR)/model_compare.txt \
	  --threads $(REPORT_THREADS)
