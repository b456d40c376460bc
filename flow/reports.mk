# PROJECT REPORTS
# Measured on the routed database and its netlist unless REPORT_DB and REPORT_NETLIST name others. scripts/stage_slack
# finds the RVT Liberty itself, and the others get it from ALL_VT_LIBS_ENV (flow/views.mk).
REPORT_DB ?= $(RDCH_BUILD)/results/6_final.odb
REPORT_NETLIST ?= $(RDCH_BUILD)/results/6_final.v
REPORT_DIR ?= build/reports
REPORT_THREADS ?= 2
DETECTOR_LATENCY_BUILD ?= build/detector_latency

.PHONY: reports stage-slack clock-report cell-report latency-netlist detector-latency

stage-slack:
	scripts/stage_slack --db $(REPORT_DB) --report $(REPORT_DIR)/stage_slack.txt --threads $(REPORT_THREADS)

clock-report:
	$(ALL_VT_LIBS_ENV) scripts/clock_report --db $(REPORT_DB) --report $(REPORT_DIR)/clock_report.txt --threads $(REPORT_THREADS)

cell-report:
	scripts/cell_report --db $(REPORT_DB) --report $(REPORT_DIR)/cell_report.txt

latency-netlist:
	$(ALL_VT_LIBS_ENV) python3 scripts/loop_latency.py --netlist $(REPORT_NETLIST) --report $(REPORT_DIR)/loop_latency.txt

detector-latency:
	scripts/detector_latency --netlist $(REPORT_NETLIST) --report $(REPORT_DIR)/detector_latency.txt \
	  --build $(DETECTOR_LATENCY_BUILD)

# Every report runs, and the target fails at the end if any of them failed
reports:
	@failed=""; \
	for report in stage-slack clock-report cell-report latency-netlist detector-latency; do \
	  $(MAKE) --no-print-directory $$report || failed="$$failed $$report"; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "REPORTS FAIL:$$failed"; \
	  exit 1; \
	fi; \
	echo "REPORTS PASS: stage-slack clock-report cell-report latency-netlist detector-latency"
