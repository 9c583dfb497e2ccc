# clock tree, routing, final database and hand-off views
# Every stage reads INPUT_DB and writes OUTPUT_DB, with the slow and fast libraries of
# the placement stage.
.PHONY: cts route swap final views eco picture

BACKEND_CONSTRAINTS = $(sort $(wildcard constraints/*))

# clock tree
# The scan chains are stitched after global placement, so the tree starts from them.
CTS_INPUT ?= $(BUILD)/stitch/interference_scanner.odb
CTS_ODB := $(BUILD)/cts/interference_scanner.odb

$(BUILD)/cts/inputs.sha256: FORCE
	$(call stamp,flow/scripts/cts.tcl flow/scripts/clock_balance.tcl $(BACKEND_CONSTRAINTS))

cts: $(CTS_ODB)

$(CTS_ODB): $(CTS_INPUT) $(BUILD)/cts/inputs.sha256
	INPUT_DB=$(CTS_INPUT) OUTPUT_DB=$@ SDC_FILE=$(FLOW_SDC) REPORTS_DIR=$(@D) \
	  $(call openroad,flow/scripts/cts.tcl,$(@D)/cts.log)
	grep -E "^([0-9]+ root clock|built tree|clock balance on|balanced tree|[0-9]+ buffers lengthen|macros joined|repaired|Design area|slow corner|fast corner)" $(@D)/cts.log

# routing
ROUTE_ODB := $(BUILD)/route/interference_scanner.odb

$(BUILD)/route/inputs.sha256: FORCE
	$(call stamp,flow/scripts/route.tcl $(BACKEND_CONSTRAINTS))

route: $(ROUTE_ODB)

$(ROUTE_ODB): $(CTS_ODB) $(BUILD)/route/inputs.sha256
	INPUT_DB=$(CTS_ODB) OUTPUT_DB=$@ SDC_FILE=$(FLOW_SDC) REPORTS_DIR=$(@D) \
	  $(call openroad,flow/scripts/route.tcl,$(@D)/route.log)
	grep -E "^(scan enable tree|global route|repaired at|Design area|detailed route|no antenna)|GRT-0096|^Total +[0-9]" $(@D)/route.log

# threshold-voltage swaps on the routed database
# The clock branches that routing left early are lifted, and the last hold misses
# mended, by swapping cells between flavours of one footprint, which needs no new wires.
SWAP_DIR := $(BUILD)/swap
SWAP_ODB := $(SWAP_DIR)/interference_scanner.odb

$(SWAP_DIR)/inputs.sha256: FORCE
	$(call stamp,flow/scripts/eco_swap.tcl flow/scripts/apply_swaps.tcl $(BACKEND_CONSTRAINTS))

swap: $(SWAP_ODB)

$(SWAP_ODB): $(ROUTE_ODB) $(SWAP_DIR)/inputs.sha256
	INPUT_DB=$(ROUTE_ODB) SWAP_LIST=$(@D)/swaps.txt SDC_FILE=$(FLOW_SDC) REPORTS_DIR=$(@D) \
	  $(call openroad,flow/scripts/eco_swap.tcl,$(@D)/swap.log)
	grep -E "^(routed database|clock .* skew swaps|register pass|data path pass|after the (skew )?swaps|[0-9]+ (clock )?cells swapped)| to .*, hold | for skew, " $(@D)/swap.log
	INPUT_DB=$(ROUTE_ODB) SWAP_LIST=$(@D)/swaps.txt OUTPUT_DB=$@ \
	  $(call openroad,flow/scripts/apply_swaps.tcl,$(@D)/apply.log)
	grep -E "swaps applied" $(@D)/apply.log

# scripted ECO on the routed database
# The round reads the swap stage's database and the SPEF that the swap stage extracted
# from the same wires. One session a mode lists the hold endpoints under ECO_HOLD_MARGIN,
# and the next buffers them and the bare input ports, legalizes the new cells alone and
# gives new guides only to the nets at them (eco.tcl). The margin covers the new nets,
# which are timed before they have wires. eco_hide.py then hides every other routed
# signal net from the detailed router as fixed special wires, except the nets that pass
# within ECO_WINDOW um of a new cell on M1 or M2 and span at most ECO_SPAN um, and
# eco_route.tcl routes the rest, restores the hidden nets and checks that they kept
# their wires. eco_check.py then runs the router's checker near the routed wires, which
# sees the rule that the router does not hold against hidden nets (corner spacing); each
# violation becomes a block, its box grown to ECO_BLOCK_MIN um, that the next round draws
# into the hidden net's special wires so that the router moves its route off the spot,
# up to the last of ECO_ROUNDS. A round whose router cannot clear a block (status 3 of
# eco_route.tcl) has the check drop that block and leave its hidden net to the router in
# the next round instead. eco_timing.tcl extracts and times the result.
# The final stage reads the round's database (FINAL_INPUT). Run 15's rounds that freed
# the named nets instead of drawing blocks did not converge (28, 8, 4, 4 and 5
# violations; record of run 15); the blocks' rounds are in the record of run 17.
ECO_DIR := $(BUILD)/eco
ECO_ODB := $(ECO_DIR)/interference_scanner.odb
ECO_HOLD_MARGIN ?= 5
ECO_WINDOW ?= 1
ECO_SPAN ?= 10
ECO_ROUNDS := 1 2 3 4 5 6 7 8 9 10 11 12
ECO_BLOCK_MIN ?= 0.02
ECO_MODES := func shift
ECO_LISTS = NEW_CELLS=$(ECO_DIR)/new_cells.txt TOUCHED_NETS=$(ECO_DIR)/touched_nets.txt \
  HIDDEN_NETS=$(ECO_DIR)/hidden_nets.txt HIDDEN_PINS=$(ECO_DIR)/hidden_pins.txt \
  DONT_TOUCH=$(ECO_DIR)/dont_touch.txt FREED_NETS=$(ECO_DIR)/freed_nets.txt \
  ECO_BLOCKS=$(ECO_DIR)/blocks.txt EXTRA_FREED=$(ECO_DIR)/extra_freed.txt

$(ECO_DIR)/inputs.sha256: FORCE
	$(call stamp,flow/scripts/eco.tcl flow/scripts/eco_hide.py flow/scripts/eco_route.tcl \
	  flow/scripts/eco_check.py flow/scripts/eco_timing.tcl $(BACKEND_CONSTRAINTS))

eco: $(ECO_ODB)

$(ECO_ODB): $(SWAP_ODB) $(ECO_DIR)/inputs.sha256
	for mode in $(ECO_MODES); do \
	  INPUT_DB=$(SWAP_ODB) INPUT_SPEF=$(SWAP_DIR)/routed.spef SDC_FILE=constraints/$$mode.sdc \
	    ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) HOLD_LIST=$(@D)/hold_$$mode.txt REPORTS_DIR=$(@D) \
	    $(OPENROAD) -no_splash flow/scripts/eco.tcl > $(@D)/hold_$$mode.log 2>&1 \
	    || { tail -n 30 $(@D)/hold_$$mode.log; exit 1; }; \
	  grep -E "^(routed database|[0-9]+ hold endpoints)" $(@D)/hold_$$mode.log; \
	done
	INPUT_DB=$(SWAP_ODB) INPUT_SPEF=$(SWAP_DIR)/routed.spef HOLD_LISTS="$(ECO_MODES:%=$(@D)/hold_%.txt)" \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) OUTPUT_DB=$(@D)/placed.odb SDC_FILE=$(FLOW_SDC) REPORTS_DIR=$(@D) \
	  $(ECO_LISTS) $(call openroad,flow/scripts/eco.tcl,$(@D)/eco.log)
	grep -E "^([0-9]+ (hold|input|nets|slew)|hold (endpoint left|buffers )|slew buffer|buffers inserted|nothing to mend)" $(@D)/eco.log
	rm -f $(@D)/blocks.txt; : > $(@D)/extra_freed.txt
	for round in $(ECO_ROUNDS); do \
	  INPUT_DB=$(@D)/placed.odb OUTPUT_DB=$(@D)/hidden.odb ECO_WINDOW=$(ECO_WINDOW) ECO_SPAN=$(ECO_SPAN) $(ECO_LISTS) \
	    openroad -python -exit -no_splash flow/scripts/eco_hide.py > $(@D)/hide_$$round.log 2>&1 \
	    || { tail -n 30 $(@D)/hide_$$round.log; exit 1; }; \
	  grep -E "nets hidden" $(@D)/hide_$$round.log; \
	  INPUT_DB=$(@D)/hidden.odb OUTPUT_DB=$(@D)/routed.odb SDC_FILE=$(FLOW_SDC) REPORTS_DIR=$(@D) $(ECO_LISTS) \
	    $(OPENROAD) -no_splash flow/scripts/eco_route.tcl > $(@D)/route_$$round.log 2>&1; status=$$?; \
	  grep -E "^([0-9]+ nets to route|detailed route|hidden nets restored)" $(@D)/route_$$round.log; \
	  if [ $$status = 3 ]; then \
	    ECO_ROUTER_REPORT=$(@D)/eco_route_drc.rpt $(ECO_LISTS) \
	      openroad -python -exit -no_splash flow/scripts/eco_check.py > $(@D)/check_$$round.log 2>&1; status=$$?; \
	  elif [ $$status != 0 ]; then tail -n 30 $(@D)/route_$$round.log; exit 1; \
	  else \
	    INPUT_DB=$(@D)/routed.odb REPORTS_DIR=$(@D) ECO_CHECK_PARTS=4 ECO_BLOCK_MIN=$(ECO_BLOCK_MIN) $(ECO_LISTS) \
	      openroad -python -exit -no_splash flow/scripts/eco_check.py > $(@D)/check_$$round.log 2>&1; status=$$?; \
	  fi; \
	  grep -E "^(eco check|  [A-Z])|eco_check:" $(@D)/check_$$round.log; \
	  if [ $$status = 0 ]; then break; fi; \
	  if [ $$status != 3 ] || [ $$round = $(lastword $(ECO_ROUNDS)) ]; then \
	    echo "round $$round of the ECO route left violations against other nets ($(@D)/eco_check.rpt)"; exit 1; fi; \
	done
	INPUT_DB=$(@D)/routed.odb SDC_FILE=$(FLOW_SDC) REPORTS_DIR=$(@D) \
	  $(call openroad,flow/scripts/eco_timing.tcl,$(@D)/timing.log)
	grep -E "^extracted" $(@D)/timing.log
	cp $(@D)/routed.odb $@

# final database, DEF, netlist, SPEF and GDS
# The GDS keeps every cell as an instance of the kit's layout. KLayout finds the LEFs of
# its technology file relative to the DEF, so the file is made beside the DEF.
FINAL_INPUT ?= $(ECO_ODB)
FINAL_DIR := $(BUILD)/final
FINAL_ODB := $(FINAL_DIR)/interference_scanner.odb
FINAL_DEF := $(FINAL_DIR)/interference_scanner.def
FINAL_NETLIST := $(FINAL_DIR)/interference_scanner.v
FINAL_SPEF := $(FINAL_DIR)/interference_scanner.spef
FINAL_GDS := $(FINAL_DIR)/interference_scanner.gds
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
RAM_LEFS := $(foreach ram,fakeram_256x64 fakeram7_256x32 fakeram7_64x28,$(PLATFORM_DIR)/lef/$(ram).lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL_DIR)/inputs.sha256: FORCE
	$(call stamp,flow/scripts/final.tcl $(BACKEND_CONSTRAINTS))

final: $(FINAL_GDS)

$(FINAL_ODB) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF) &: $(FINAL_INPUT) $(FINAL_DIR)/inputs.sha256
	INPUT_DB=$(FINAL_INPUT) OUTPUT_DB=$(FINAL_ODB) OUTPUT_DEF=$(FINAL_DEF) \
	  OUTPUT_NETLIST=$(FINAL_NETLIST) OUTPUT_SPEF=$(FINAL_SPEF) SDC_FILE=$(FLOW_SDC) REPORTS_DIR=$(FINAL_DIR) \
	  $(call openroad,flow/scripts/final.tcl,$(FINAL_DIR)/final.log)
	grep -E "^(Design area|slow corner|fast corner)|PSM-00(6[4-9]|7[0-9])|Worstcase voltage|drop" \
	  $(FINAL_DIR)/final.log

# Streams the DEF $(1) to the GDS $(2) beside it. The fakeram macros have no layout in
# the kit, so their cells stay empty.
define stream_gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(dir $(2))klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(RAM_LEFS) \
	  --reference-dir $(dir $(2))
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=interference_scanner -rd in_def=$(1) \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(2) -rd tech_file=$(dir $(2))klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(dir $(2))gds.log 2>&1 \
	  || { tail -n 20 $(dir $(2))gds.log; rm -f $(2); exit 1; }
	@! grep -E "^\[ERROR\]|[Ww]arning.*(via|VIA)" $(dir $(2))gds.log || { rm -f $(2); exit 1; }
endef

$(FINAL_GDS): $(FINAL_DEF)
	$(call stream_gds,$(FINAL_DEF),$@)

# hand-off views
# Every view is written in a session of its own, and every timing model with one mode
# and one corner loaded, so that no model takes another corner's delays.
VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/interference_scanner_$(corner).spef)
VIEW_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
  $(VIEWS_DIR)/interference_scanner_$(mode)_$(corner).lib))
VIEW_FILES := $(VIEWS_DIR)/interference_scanner.lef $(VIEWS_DIR)/interference_scanner.v $(VIEW_SPEFS) \
  $(VIEW_MODELS) $(VIEW_MODELS:.lib=_early.lib) $(VIEW_MODELS:.lib=.sdc)

# Runs views.tcl for the view $(1) into the log $(2), with the settings $(3).
define view_session
	@mkdir -p $(VIEWS_DIR)
	$(3) VIEW=$(1) INPUT_DB=$(FINAL_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC_DIR=constraints \
	  openroad -threads 4 -exit -no_splash flow/scripts/views.tcl > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
	grep -E "^(abstract|netlist|parasitics|model|[a-z]+ (slow|typical|fast):|clk_[a-z]+ reaches)" $(2)
endef

$(VIEWS_DIR)/inputs.sha256: FORCE
	$(call stamp,flow/scripts/views.tcl flow/scripts/gate_liberty.tcl $(BACKEND_CONSTRAINTS))

views: $(VIEW_FILES) $(VIEWS_DIR)/interference_scanner.gds

$(VIEWS_DIR)/interference_scanner.lef: $(FINAL_ODB) $(VIEWS_DIR)/inputs.sha256
	$(call view_session,abstract,$(VIEWS_DIR)/views_abstract.log)

# The flat netlist goes with the SPEFs and the mode constraints as they are.
$(VIEWS_DIR)/interference_scanner.v: $(FINAL_ODB) $(VIEWS_DIR)/inputs.sha256
	$(call view_session,netlist,$(VIEWS_DIR)/views_netlist.log)
	cp constraints/func.sdc constraints/shift.sdc constraints/scan_ports.tcl $(VIEWS_DIR)/

$(VIEWS_DIR)/interference_scanner_%.spef: $(FINAL_ODB) $(VIEWS_DIR)/inputs.sha256
	$(call view_session,parasitics,$(VIEWS_DIR)/views_parasitics_$*.log,VIEW_CORNER=$*)

# Each model comes with its early twin and the constraints that time the block as that model.
$(VIEWS_DIR)/interference_scanner_%.lib $(VIEWS_DIR)/interference_scanner_%_early.lib \
    $(VIEWS_DIR)/interference_scanner_%.sdc: \
    $(FINAL_ODB) $(VIEWS_DIR)/inputs.sha256 $(VIEW_SPEFS)
	$(call view_session,model,$(VIEWS_DIR)/views_model_$*.log, \
	  VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)))

$(VIEW_FILES): export TYPICAL_LIB_FILES := $(call corner_libs,TT) $(RAM_LIBS)

$(VIEWS_DIR)/interference_scanner.gds: $(FINAL_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

BACKEND_TARGETS := $(CTS_ODB) $(ROUTE_ODB) $(SWAP_ODB) $(ECO_ODB) $(FINAL_ODB) $(FINAL_DEF) $(FINAL_NETLIST) \
  $(FINAL_SPEF) $(VIEW_FILES) $(VIEWS_DIR)/interference_scanner.lef $(VIEWS_DIR)/interference_scanner.v
$(BACKEND_TARGETS): export PLATFORM_DIR := $(PLATFORM_DIR)
$(BACKEND_TARGETS): export SLOW_LIB_FILES := $(call corner_libs,SS) $(RAM_LIBS)
$(BACKEND_TARGETS): export FAST_LIB_FILES := $(call corner_libs,FF) $(RAM_LIBS)
$(BACKEND_TARGETS): export QT_QPA_PLATFORM := offscreen

# picture of the final layout, for runs/final.png
picture: $(FINAL_DIR)/final.png

$(FINAL_DIR)/final.png: $(FINAL_ODB)
	INPUT_DB=$(FINAL_ODB) OUTPUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(call openroad,flow/scripts/picture.tcl,$(FINAL_DIR)/picture.log)
