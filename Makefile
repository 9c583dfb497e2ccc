export FLOW_HOME ?= /opt/orfs/flow
BUILD := build
OPENROAD := openroad -threads 8 -exit

.PHONY: synth cell-count synth-timing floorplan place cts route final
.DELETE_ON_ERROR:

# The checkout is laid anew every session, so stages key on a hash of their
# inputs' content instead of file dates. A stamp changes only with that hash.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum | cmp -s - $@ || sha256sum $(1) | sha256sum > $@
endef

# synthesis
SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) constraints/func.sdc $(sort $(wildcard flow/synth/*))
SYNTH_WORK := $(abspath $(BUILD)/synth/orfs)
SYNTH_RESULTS := $(SYNTH_WORK)/results/asap7/interference_scanner/base
NETLIST := $(BUILD)/synth/interference_scanner.v
SYNTH_ODB := $(BUILD)/synth/interference_scanner.odb

$(BUILD)/synth/inputs.sha256: FORCE
	$(call stamp,$(SYNTH_INPUTS))

synth: $(NETLIST)

$(NETLIST) $(SYNTH_ODB) &: $(BUILD)/synth/inputs.sha256
	rm -rf $(SYNTH_WORK)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/synth/config.mk \
	  WORK_HOME=$(SYNTH_WORK) NUM_CORES=8 synth
	cp $(SYNTH_RESULTS)/1_synth.v $(NETLIST)
	cp $(SYNTH_RESULTS)/1_synth.odb $(SYNTH_ODB)

cell-count: $(BUILD)/synth/cell_count.txt
	cat $<

$(BUILD)/synth/cell_count.txt: $(NETLIST)
	ODB=$(SYNTH_ODB) $(OPENROAD) -no_splash flow/scripts/cell_count.tcl > $@

synth-timing: $(SYNTH_ODB)
	ODB=$(SYNTH_ODB) SDC=constraints/func.sdc $(OPENROAD) -no_splash flow/scripts/synth_timing.tcl \
	  | tee $(BUILD)/synth/timing.txt

# floorplan
# Reads $(SYNTH_ODB), constraints/flow.sdc and the slow and fast libraries.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOORPLAN_INPUTS := $(addprefix flow/scripts/,floorplan.tcl scan_swap.tcl pdn.tcl)
FLOORPLAN_ODB := $(BUILD)/floorplan/interference_scanner.odb

# Runs one OpenROAD script into a log and shows the log's end when it fails.
define openroad
	$(OPENROAD) -no_splash $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

$(BUILD)/floorplan/inputs.sha256: FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

floorplan: $(FLOORPLAN_ODB)

# taps follow the flops' threshold voltage, the first in synthesis
$(FLOORPLAN_ODB): export PLATFORM_DIR := $(PLATFORM_DIR)
$(FLOORPLAN_ODB): export TAP_CELL := TAPCELL_ASAP7_75t_L
$(FLOORPLAN_ODB): $(SYNTH_ODB) $(BUILD)/floorplan/inputs.sha256
	INPUT_DB=$(SYNTH_ODB) OUTPUT_DB=$(@D)/macros.odb \
	  $(call openroad,flow/scripts/floorplan.tcl,$(@D)/floorplan.log)
	INPUT_DB=$(@D)/macros.odb OUTPUT_DB=$(@D)/scan.odb \
	  $(call openroad,flow/scripts/scan_swap.tcl,$(@D)/scan_swap.log)
	INPUT_DB=$(@D)/scan.odb OUTPUT_DB=$@ \
	  $(call openroad,flow/scripts/pdn.tcl,$(@D)/pdn.log)
	grep -E "^(cells|core|taps)" $(@D)/floorplan.log

# placement
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
RAM_LIBS := $(foreach ram,fakeram_256x64 fakeram7_256x32 fakeram7_64x28,$(LIB_DIR)/$(ram).lib)
corner_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
FLOW_SDC := constraints/flow.sdc
PLACE_INPUTS := flow/scripts/place.tcl $(sort $(wildcard constraints/*))
PLACE_ODB := $(BUILD)/place/interference_scanner.odb

$(BUILD)/place/inputs.sha256: FORCE
	$(call stamp,$(PLACE_INPUTS))

place: $(PLACE_ODB)

$(PLACE_ODB): export PLATFORM_DIR := $(PLATFORM_DIR)
$(PLACE_ODB): export SLOW_LIB_FILES := $(call corner_libs,SS) $(RAM_LIBS)
$(PLACE_ODB): export FAST_LIB_FILES := $(call corner_libs,FF) $(RAM_LIBS)
$(PLACE_ODB): export QT_QPA_PLATFORM := offscreen
$(PLACE_ODB): $(FLOORPLAN_ODB) $(BUILD)/place/inputs.sha256
	INPUT_DB=$(FLOORPLAN_ODB) OUTPUT_DB=$@ SDC_FILE=$(FLOW_SDC) REPORTS_DIR=$(@D) \
	  $(call openroad,flow/scripts/place.tcl,$(@D)/place.log)
	grep -E "^(Design area|slow corner|fast corner|Total +[0-9])" $(@D)/place.log

.PHONY: floorplan-check
floorplan-check: $(PLACE_ODB)
	FLOORPLAN_DB=$(FLOORPLAN_ODB) PLACED_DB=$(PLACE_ODB) $(OPENROAD) -no_splash flow/scripts/floorplan_check.tcl

# scan chains, clock tree, routing, final database and views
-include flow/backend.mk

# the project's own checks
include flow/own_checks.mk

.PHONY: FORCE
FORCE:

# full sign-off
# Builds every result to the GDS and the views, then runs the command with every check
# on both modes and the project's own checks side by side in three streams: the
# command, the idle-power check (the longest), and the other own checks in turn. Each
# writes its log under build/signoff_logs, and the logs are printed in the order of the
# list when all are done. An own check that misses is open while signoff/pending has a
# row under its target's name, and a failure otherwise. The last line says which.
OWN_CHECKS := check-reset-xcheck check-slvt check-hold-buffers check-layout check-clock \
  check-scan-shift check-idle-power check-views
SERIAL_CHECKS := $(filter-out check-idle-power,$(OWN_CHECKS))
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_LOGS := $(BUILD)/signoff_logs

.PHONY: signoff signoff-command
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=

signoff-command: $(FINAL_GDS) $(FINAL_ODB) $(NETLIST)
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_DIR) -j 8 $(SIGNOFF_FLAGS)

# Runs the target $(1) into its log and writes its exit status beside it.
define logged_target
( $(MAKE) --no-print-directory $(1) > $(SIGNOFF_LOGS)/$(1).log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$(1).rc )
endef

signoff: views
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); \
	$(call logged_target,signoff-command) & \
	$(call logged_target,check-idle-power) & \
	( for check in $(SERIAL_CHECKS); do $(call logged_target,$$check); done ) & \
	wait; \
	status=0; failed=""; open=""; \
	cat $(SIGNOFF_LOGS)/signoff-command.log; \
	[ "$$(cat $(SIGNOFF_LOGS)/signoff-command.rc 2>/dev/null)" = 0 ] || { status=1; failed="signoff"; }; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  cat $(SIGNOFF_LOGS)/$$check.log; \
	  if [ "$$(cat $(SIGNOFF_LOGS)/$$check.rc 2>/dev/null)" = 0 ]; then :; \
	  elif grep -q "^$$check " signoff/pending 2>/dev/null; then open="$$open $$check"; \
	  else status=1; failed="$$failed $$check"; fi; \
	done; \
	echo "own checks open:$${open:- none}; failed:$${failed:- none}"; \
	exit $$status

# continuous integration
# Each step runs even when an earlier one fails, and the last line counts them. The flow
# in CI ends with global placement. Detailed placement and its repair run in make place.
SIGNOFF_CONFIG := signoff/interference_scanner.toml
CI_STEPS := model bank-map idle-gate function global-place floorplan-check early
CI_JOBS ?= 8

.PHONY: ci ci-model ci-bank-map ci-idle-gate idle-gate-check ci-function ci-global-place ci-floorplan-check ci-early model-test \
  bank-map-check global-place

model-test:
	python3 model/test_model.py

bank-map-check:
	python3 tests/bank_map_check/bank_map_check.py rtl/transform_control.sv

idle-gate-check:
	yosys -q -c tests/idle_gate/idle_gate.tcl

# global placement
GLOBAL_PLACE_ODB := $(BUILD)/global_place/interference_scanner.odb

$(BUILD)/global_place/inputs.sha256: FORCE
	$(call stamp,flow/scripts/global_place.tcl $(sort $(wildcard constraints/*)))

global-place: $(GLOBAL_PLACE_ODB)

$(GLOBAL_PLACE_ODB): export PLATFORM_DIR := $(PLATFORM_DIR)
$(GLOBAL_PLACE_ODB): export SLOW_LIB_FILES := $(call corner_libs,SS) $(RAM_LIBS)
$(GLOBAL_PLACE_ODB): export FAST_LIB_FILES := $(call corner_libs,FF) $(RAM_LIBS)
$(GLOBAL_PLACE_ODB): $(FLOORPLAN_ODB) $(BUILD)/global_place/inputs.sha256
	INPUT_DB=$(FLOORPLAN_ODB) OUTPUT_DB=$@ SDC_FILE=$(FLOW_SDC) REPORTS_DIR=$(@D) \
	  $(call openroad,flow/scripts/global_place.tcl,$(@D)/global_place.log)
	grep -E "^([0-9]+ macros|every supply|Design area)" $(@D)/global_place.log

ci-model: model-test
ci-bank-map: bank-map-check
ci-idle-gate: idle-gate-check
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci -j $(CI_JOBS)
ci-global-place: global-place
ci-floorplan-check: $(GLOBAL_PLACE_ODB)
	FLOORPLAN_DB=$(FLOORPLAN_ODB) PLACED_DB=$(GLOBAL_PLACE_ODB) $(OPENROAD) -no_splash flow/scripts/floorplan_check.tcl
ci-early: $(GLOBAL_PLACE_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(GLOBAL_PLACE_ODB) --out $(BUILD)/signoff-early -j $(CI_JOBS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory ci-$$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
