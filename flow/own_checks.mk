# own sign-off checks and scan stitching
# Every check reads the final database unless CHECK_DB names another, and runs
# in tools of at most four threads.
CHECK_DIR = $(BUILD)/checks
CHECK_DB ?= $(BUILD)/final/interference_scanner.odb
CHECK_SPEF ?= $(BUILD)/final/interference_scanner.spef
CHECK_OPENROAD = openroad -threads 4 -exit -no_splash
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHECK_LIBS = $(CHECK_PLATFORM)/lib/NLDM
CHECK_RAM_LIBS = $(foreach ram,fakeram_256x64 fakeram7_256x32 fakeram7_64x28,$(CHECK_LIBS)/$(ram).lib)
check_corner_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(CHECK_LIBS)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
  $(CHECK_RAM_LIBS)

.PHONY: scan-stitch check-clock check-hold-buffers check-idle-power check-slvt check-layout \
  check-scan-shift check-reset-xcheck own-checks

# scan stitching
# Runs on the placed database and writes the stitched one, with its chain
# report, to STITCH_DIR. The script takes them as INPUT_DB and OUTPUT_DB.
STITCH_INPUT ?= $(BUILD)/place/interference_scanner.odb
STITCH_DIR ?= $(BUILD)/stitch
STITCH_ODB = $(STITCH_DIR)/interference_scanner.odb
SCAN_CHAINS ?= $(STITCH_DIR)/scan_chains.rpt

scan-stitch: $(STITCH_ODB)

$(STITCH_DIR)/inputs.sha256: FORCE
	$(call stamp,flow/scripts/scan_stitch.tcl constraints/flow.sdc constraints/func.sdc constraints/scan_ports.tcl)

$(STITCH_ODB): export PLATFORM_DIR = $(CHECK_PLATFORM)
$(STITCH_ODB): export SLOW_LIB_FILES = $(call check_corner_libs,SS)
$(STITCH_ODB): export FAST_LIB_FILES = $(call check_corner_libs,FF)
$(STITCH_ODB): $(STITCH_INPUT) $(STITCH_DIR)/inputs.sha256
	@mkdir -p $(@D)
	INPUT_DB=$(STITCH_INPUT) OUTPUT_DB=$@ SDC_FILE=constraints/flow.sdc REPORTS_DIR=$(@D) \
	  $(CHECK_OPENROAD) flow/scripts/scan_stitch.tcl > $(@D)/scan_stitch.log 2>&1 \
	  || { tail -n 30 $(@D)/scan_stitch.log; exit 1; }
	grep -E "^(chain|crossing)" $(@D)/scan_stitch.log

# clock arrivals
# One session for each mode and corner, so that no corner's latency leaks into
# another's. The reports make the start of the integration clock report.
check-clock: export PLATFORM_DIR = $(CHECK_PLATFORM)
check-clock: export SLOW_LIB_FILES = $(call check_corner_libs,SS)
check-clock: export FAST_LIB_FILES = $(call check_corner_libs,FF)
check-clock:
	@mkdir -p $(CHECK_DIR)/clock
	@status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) \
	    CHECK_WORK=$(CHECK_DIR)/clock CHECK_REPORT=$(CHECK_DIR)/clock/$${mode}_$$corner.rst \
	    $(CHECK_OPENROAD) signoff/scripts/clock_report.tcl > $(CHECK_DIR)/clock/$${mode}_$$corner.log 2>&1 \
	    || status=1; \
	  grep -E "^FIGURE|ERROR" $(CHECK_DIR)/clock/$${mode}_$$corner.log; \
	done; done; \
	cat $(CHECK_DIR)/clock/func_slow.rst $(CHECK_DIR)/clock/func_fast.rst \
	  $(CHECK_DIR)/clock/shift_slow.rst $(CHECK_DIR)/clock/shift_fast.rst \
	  > $(CHECK_DIR)/clock_report.rst 2>/dev/null || status=1; \
	exit $$status

# cell shares
check-hold-buffers:
	CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) signoff/scripts/hold_buffer_share.tcl

check-slvt:
	CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) signoff/scripts/slvt_share.tcl

# outline, utilization, macros and pins
CHECK_FLOORPLAN_DB ?= $(BUILD)/floorplan/interference_scanner.odb

check-layout:
	CHECK_DB=$(CHECK_DB) FLOORPLAN_DB=$(CHECK_FLOORPLAN_DB) \
	  $(CHECK_OPENROAD) signoff/scripts/layout_check.tcl

# idle power
# The final netlist runs the bench's idle and workload runs in Verilator with
# cell models from the typical Liberty. The idle run goes first without a trace,
# to check it and to learn its idle interval, and again with a trace of that
# interval only. The trace declarations are compiled without optimization,
# which takes them from hours to minutes.
POWER_DIR = $(CHECK_DIR)/power
POWER_LIBS = $(call check_corner_libs,TT)
POWER_SIM = $(POWER_DIR)/obj/power_sim

check-idle-power: export PLATFORM_DIR = $(CHECK_PLATFORM)
check-idle-power: export TYPICAL_LIB_FILES = $(POWER_LIBS)
check-idle-power:
	@mkdir -p $(POWER_DIR)
	CHECK_DB=$(CHECK_DB) NETLIST=$(POWER_DIR)/netlist.v $(CHECK_OPENROAD) signoff/scripts/netlist.tcl \
	  > $(POWER_DIR)/netlist.log 2>&1 || { tail -n 5 $(POWER_DIR)/netlist.log; exit 1; }
	MODELS=$(POWER_DIR)/cells.v yosys -q -c signoff/scripts/liberty_models.tcl > $(POWER_DIR)/models.log 2>&1 \
	  || { tail -n 5 $(POWER_DIR)/models.log; exit 1; }
	verilator --binary --timing --timescale 1ns/1ps --trace-saif --trace-underscore \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --top-module power_trace \
	  --output-split 20000 --output-split-cfuncs 1000 --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
	  -Mdir $(POWER_DIR)/obj -o power_sim signoff/scripts/power_trace.sv tb/interference_scanner_tb.sv \
	  $(POWER_DIR)/netlist.v $(POWER_DIR)/cells.v \
	  tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/fakeram7_64x28.sv \
	  > $(POWER_DIR)/build.log 2>&1 || { tail -n 20 $(POWER_DIR)/build.log; exit 1; }
	$(POWER_SIM) +test=idle > $(POWER_DIR)/idle.log 2>&1 || { tail -n 20 $(POWER_DIR)/idle.log; exit 1; }
	grep -qx "BENCH PASS" $(POWER_DIR)/idle.log || { echo "the idle run fails on the final netlist"; exit 1; }
	@start=$$(sed -n 's/^FIGURE idle_start_ns \([0-9]*\)$$/\1/p' $(POWER_DIR)/idle.log); \
	end=$$(sed -n 's/^FIGURE idle_end_ns \([0-9]*\)$$/\1/p' $(POWER_DIR)/idle.log); \
	if [ -z "$$start" ] || [ -z "$$end" ]; then echo "the idle run prints no idle interval"; exit 1; fi; \
	echo "idle interval $$start to $$end ns"; \
	$(POWER_SIM) +test=idle +trace=$(POWER_DIR)/idle.saif +trace_from_ns=$$start +trace_to_ns=$$end \
	  > $(POWER_DIR)/idle_trace.log 2>&1 || { tail -n 20 $(POWER_DIR)/idle_trace.log; exit 1; }; \
	grep -qx "FIGURE idle_start_ns $$start" $(POWER_DIR)/idle_trace.log \
	  || { echo "the traced idle run starts its idle interval elsewhere"; exit 1; }; \
	$(POWER_SIM) +test=workload +trace=$(POWER_DIR)/workload.saif > $(POWER_DIR)/workload.log 2>&1 \
	  || { tail -n 20 $(POWER_DIR)/workload.log; exit 1; }; \
	grep -qx "BENCH PASS" $(POWER_DIR)/workload.log || { echo "the workload run fails on the final netlist"; exit 1; }; \
	CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_WORK=$(POWER_DIR) \
	  IDLE_SAIF=$(POWER_DIR)/idle.saif IDLE_FROM_NS=$$start WORKLOAD_SAIF=$(POWER_DIR)/workload.saif \
	  $(CHECK_OPENROAD) signoff/scripts/idle_power.tcl > $(POWER_DIR)/power.log 2>&1; status=$$?; \
	grep -E "^FIGURE|ERROR|standard cells|note:" $(POWER_DIR)/power.log; exit $$status

# scan shift through every chain
# Icarus runs the kit's own cell models on the final netlist. The chain lengths
# come from the stitching report.
SCAN_SHIFT_DIR = $(CHECK_DIR)/scan_shift

check-scan-shift:
	@mkdir -p $(SCAN_SHIFT_DIR)
	@test -r $(SCAN_CHAINS) || { echo "no chain report $(SCAN_CHAINS)"; exit 1; }
	CHECK_DB=$(CHECK_DB) NETLIST=$(SCAN_SHIFT_DIR)/netlist.v $(CHECK_OPENROAD) signoff/scripts/netlist.tcl \
	  > $(SCAN_SHIFT_DIR)/netlist.log 2>&1 || { tail -n 5 $(SCAN_SHIFT_DIR)/netlist.log; exit 1; }
	tclsh tests/scan_shift/cell_models.tcl $(CHECK_PLATFORM)/verilog/stdcell $(SCAN_SHIFT_DIR)/cells.v
	iverilog -g2012 -o $(SCAN_SHIFT_DIR)/scan_shift.vvp -s scan_shift_tb tests/scan_shift/scan_shift_tb.sv \
	  $(SCAN_SHIFT_DIR)/netlist.v $(SCAN_SHIFT_DIR)/cells.v \
	  tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/fakeram7_64x28.sv \
	  > $(SCAN_SHIFT_DIR)/build.log 2>&1 || { grep -v "ifnone with an edge" $(SCAN_SHIFT_DIR)/build.log | tail -n 20; exit 1; }
	vvp -n $(SCAN_SHIFT_DIR)/scan_shift.vvp +chains=$(SCAN_CHAINS) > $(SCAN_SHIFT_DIR)/run.log 2>&1; \
	  status=$$?; grep -E "^(chain|FIGURE|scan_shift)" $(SCAN_SHIFT_DIR)/run.log; exit $$status

# control outputs after reset, four-state
RESET_XCHECK_RTL ?= rtl
RESET_XCHECK_DIR = $(CHECK_DIR)/reset_xcheck

check-reset-xcheck:
	@mkdir -p $(RESET_XCHECK_DIR)
	iverilog -g2012 -o $(RESET_XCHECK_DIR)/reset_xcheck.vvp -s reset_xcheck_tb tests/reset_xcheck/reset_xcheck_tb.sv \
	  $(sort $(wildcard $(RESET_XCHECK_RTL)/*.sv)) \
	  tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/fakeram7_64x28.sv \
	  tb/models/ICGx1_ASAP7_75t_R.sv > $(RESET_XCHECK_DIR)/build.log 2>&1 \
	  || { grep -v "constant selects in always" $(RESET_XCHECK_DIR)/build.log; exit 1; }
	vvp -n $(RESET_XCHECK_DIR)/reset_xcheck.vvp > $(RESET_XCHECK_DIR)/run.log 2>&1; \
	  status=$$?; grep -E "^(unknown|FIGURE|reset_xcheck)" $(RESET_XCHECK_DIR)/run.log; exit $$status

own-checks: check-reset-xcheck check-slvt check-hold-buffers check-layout check-clock check-scan-shift \
  check-idle-power
