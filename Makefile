FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD := build/flow
WORK_HOME := $(CURDIR)/$(BUILD)
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/kokum_cp/base
STAMPS := $(BUILD)/stamps
OPENROAD ?= openroad

VERILOG_FILES ?= $(sort $(wildcard rtl/*.v))
SDC_FILE ?= constraints/flow.sdc

# The flow's stages run with address-space randomization off. The detailed
# router's result follows the addresses of its objects, so two builds at the
# same thread count gave different routes from the same global route until
# both ran so (run r015). The addresses still move with the length of the
# checkout's path, and builds repeat only from paths of the same length
# (run r021).
ORFS = setarch $(shell uname -m) --addr-no-randomize $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(WORK_HOME) \
  NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(abspath $(VERILOG_FILES))" SDC_FILE=$(abspath $(SDC_FILE))

.PHONY: synth floorplan globalplace place cts grt route eco ecopins final ci ci-flow check-floorplan test-check-floorplan image pictures test-pictures ir-estimate congestion clean-flow FORCE
.DELETE_ON_ERROR:

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
globalplace: $(STAMPS)/globalplace.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
grt: $(STAMPS)/grt.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
ecopins: $(STAMPS)/ecopins.done
final: $(STAMPS)/final.done

# input stamps
# A stage runs again when the content of its inputs changes, and never for a
# newer date alone. Each stamp holds one hash of the stage's files, of the
# settings up to its own section of config.mk and of the previous stage's
# results, and the file is rewritten only when that hash changes. The
# files' paths stay out of the hash, so that a build copied to a checkout at
# another path keeps its stages.
settings = awk '/^\# (synthesis|floorplan|placement|clock tree|routing|detailed routing|ECO on the routed database|finishing)$$/ { section = $$0 } \
  section == "" || index("$(1)", section) { print }' flow/config.mk

define stamp
	@mkdir -p $(@D)
	@{ $(call settings,$(2)); sha256sum $(1) $(FLOW_HOME)/Makefile | cut -d " " -f 1; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

FLOORPLAN_HOOKS = $(addprefix flow/,core.tcl pads.tcl tracks.tcl fastroute.tcl scan_insert.tcl macros.tcl pdn.tcl)

$(STAMPS)/synth.inputs: FORCE
	$(call stamp,$(VERILOG_FILES),# synthesis)

$(STAMPS)/floorplan.inputs: $(STAMPS)/synth.done FORCE
	$(call stamp,$(RESULTS)/1_2_yosys.v $(SDC_FILE) constraints/func.sdc $(FLOORPLAN_HOOKS),# synthesis# floorplan)

$(STAMPS)/globalplace.inputs: $(STAMPS)/floorplan.done FORCE
	$(call stamp,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc flow/scan_stitch.tcl flow/register_placement.tcl flow/tie_merge.tcl,# synthesis# floorplan# placement)

$(STAMPS)/place.inputs: $(STAMPS)/globalplace.done FORCE
	$(call stamp,$(RESULTS)/3_3_place_gp.odb $(RESULTS)/2_floorplan.sdc flow/place_repair.tcl flow/layer_rc.tcl,# synthesis# floorplan# placement)

$(STAMPS)/cts.inputs: $(STAMPS)/place.done FORCE
	$(call stamp,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc flow/backend.mk $(wildcard flow/cts*.tcl),# synthesis# floorplan# placement# clock tree)

$(STAMPS)/grt.inputs: $(STAMPS)/cts.done FORCE
	$(call stamp,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc flow/backend.mk flow/route_prepare.tcl flow/route_antennas.tcl,# synthesis# floorplan# placement# clock tree# routing)

$(STAMPS)/route.inputs: $(STAMPS)/grt.done FORCE
	$(call stamp,$(RESULTS)/5_1_grt.odb flow/backend.mk flow/route_fill.tcl flow/route_repair.tcl,# synthesis# floorplan# placement# clock tree# routing# detailed routing)

$(STAMPS)/eco.inputs: $(STAMPS)/route.done FORCE
	$(call stamp,$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc flow/eco.tcl flow/eco_extract.tcl flow/layer_rc.tcl,# synthesis# floorplan# placement# clock tree# routing# detailed routing# ECO on the routed database)

$(STAMPS)/ecopins.inputs: $(STAMPS)/eco.done FORCE
	$(call stamp,$(RESULTS)/5_4_eco.odb $(RESULTS)/5_4_eco.sdc flow/eco_pins.tcl flow/eco_extract.tcl flow/layer_rc.tcl,# synthesis# floorplan# placement# clock tree# routing# detailed routing# ECO on the routed database)

$(STAMPS)/final.inputs: $(STAMPS)/ecopins.done FORCE
	$(call stamp,$(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_fill.sdc flow/backend.mk flow/signoff.mk,# synthesis# floorplan# placement# clock tree# routing# detailed routing# ECO on the routed database# finishing)

# stages
$(STAMPS)/synth.done: $(STAMPS)/synth.inputs
	$(ORFS) clean_synth
	$(ORFS) synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.inputs
	$(ORFS) do-2_1_floorplan
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_insert.tcl RUN_LOG_NAME_STEM=2_1_scan_insert
	$(ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
	  do-2_floorplan do-2_floorplan.sdc
	touch $@

$(STAMPS)/globalplace.done: $(STAMPS)/globalplace.inputs
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.inputs
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/cts.inputs
	$(ORFS) do-cts
	touch $@

$(STAMPS)/grt.done: $(STAMPS)/grt.inputs
	$(ORFS) do-5_1_grt
	touch $@

# Detailed routing starts from the global route, whose settings are judged
# on their own first.
$(STAMPS)/route.done: $(STAMPS)/route.inputs
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# ECO on the routed database
# Each round of the ECO extracts the layout as sign-off does, so that the
# repair and sign-off read the same parasitics (eco.tcl). The ECO ends with
# the fillers and the metal fill, in place of the flow's fill step. The run
# target pipes its log through tee, so the database is the proof that the
# script finished. Its database is kept as 5_4_eco for the macro-pin stage.
$(STAMPS)/eco.done: $(STAMPS)/eco.inputs
	rm -f $(RESULTS)/6_1_fill.odb $(RESULTS)/5_4_eco.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	mv $(RESULTS)/6_1_fill.odb $(RESULTS)/5_4_eco.odb
	mv $(RESULTS)/6_1_fill.sdc $(RESULTS)/5_4_eco.sdc
	touch $@

# The ECO's last setup and hold misses are repaired, macro inputs that the
# ECO's last extraction still finds slow get their weak buffers sized up,
# and slow delay cells a buffer after them (eco_pins.tcl), and the stage
# lays the fillers and metal fill again. It runs ECO_PINS_PASSES times
# (config.mk), each pass on a fresh extraction of the last; the last pass
# writes 6_1_fill.
ECO_PINS_PASSES := $(shell awk '$$1 == "export" && $$2 == "ECO_PINS_PASSES" { print $$4 }' flow/config.mk)
$(STAMPS)/ecopins.done: $(STAMPS)/ecopins.inputs
	rm -f $(RESULTS)/6_1_fill.odb $(RESULTS)/5_5_eco_pins_*.odb
	test -n "$(ECO_PINS_PASSES)"
	for pass in $$(seq 1 $(ECO_PINS_PASSES)); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_pins.tcl RUN_LOG_NAME_STEM=5_5_eco_pins_$$pass \
	    ECO_PINS_PASS=$$pass || exit 1; \
	done
	test -f $(RESULTS)/6_1_fill.odb
	touch $@

$(STAMPS)/final.done: $(STAMPS)/final.inputs
	$(ORFS) do-6_final.sdc do-6_report elapsed
	touch $@

# continuous integration
# The flow runs to global placement, then the placed database is held to
# its constraints, its macros and its supplies.
ci-flow: $(STAMPS)/globalplace.done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=3_3_checks \
	  CHECK_ODB=$(RESULTS)/3_3_place_gp.odb

# the whole of continuous integration
# Every step runs, and the target fails at the end if any of them failed.
# The project's netlist and layout check scripts need a clock tree and take
# longer than CI allows, so they and their tests run in the full sign-off.
CI_OUT := build/ci
CI_ODB := $(RESULTS)/3_3_place_gp.odb
ci:
	@mkdir -p $(CI_OUT); passed=0; failed=0; \
	step() { \
	  name=$$1; shift; \
	  if "$$@" > $(CI_OUT)/$$name.log 2>&1 && ! grep -q "^SIGNOFF \(FAIL\|ERROR\)" $(CI_OUT)/$$name.log; then \
	    passed=$$((passed + 1)); echo "ci: $$name passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$name FAILED, see $(CI_OUT)/$$name.log"; tail -5 $(CI_OUT)/$$name.log; \
	  fi; \
	}; \
	step signoff signoff run signoff/kokum_cp.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/signoff; \
	step flow $(MAKE) --no-print-directory ci-flow; \
	step early signoff run signoff/kokum_cp.toml --early $(CI_ODB) --out $(CI_OUT)/early; \
	step check-floorplan $(MAKE) --no-print-directory check-floorplan ODB=$(CI_ODB) STAGE=global; \
	step test-check-floorplan $(MAKE) --no-print-directory test-check-floorplan ODB=$(CI_ODB) STAGE=global; \
	step prove-mutants $(MAKE) --no-print-directory prove-mutants; \
	step test-prove-mutants $(MAKE) --no-print-directory test-prove-mutants; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ODB ?= $(RESULTS)/3_place.odb
STAGE ?= placed
check-floorplan:
	$(OPENROAD) -no_init -exit -python scripts/check_floorplan.py \
	  --odb $(ODB) --config flow/config.mk --stage $(STAGE)

# the checker must reject a settings file that breaks the plan, for its R1
# pins, and a database whose ring bank 2 corner has no keep-out
test-check-floorplan:
	@if $(OPENROAD) -no_init -exit -python scripts/check_floorplan.py --odb $(ODB) \
	  --config flow/config.mk --config tests/cases/floorplan_r1_pins_south.mk --stage $(STAGE) \
	  > $(BUILD)/test-check-floorplan.log 2>&1; then \
	  echo "check_floorplan accepted a bad floorplan"; exit 1; fi
	@grep "R1 orientation R0 turns its pins south" $(BUILD)/test-check-floorplan.log
	CASE_ODB=$(ODB) CASE_OUT=$(BUILD)/floorplan_corner_open.odb \
	  $(OPENROAD) -no_init -exit -python tests/cases/floorplan_corner_open.py
	@if $(OPENROAD) -no_init -exit -python scripts/check_floorplan.py --odb $(BUILD)/floorplan_corner_open.odb \
	  --config flow/config.mk --stage $(STAGE) > $(BUILD)/test-check-floorplan-corner.log 2>&1; then \
	  echo "check_floorplan accepted an open macro corner"; exit 1; fi
	@grep "bank 2: no hard keep-out of 2.50 um at its south edge or corners" $(BUILD)/test-check-floorplan-corner.log

# static IR drop at the virus load, estimated on a placed database
# The power of each instance is the sign-off power check's, which needs a
# routed database, so it is taken from the last one of the same netlist.
# Sources and resistances are those of sign-off (see flow/ir_estimate.tcl).
# With IR_GRID=1 the grid of flow/pdn.tcl first replaces the database's own,
# so that a grid change is judged without placing again.
IR_ODB ?= $(RESULTS)/3_place.odb
IR_FLOORPLAN ?= $(RESULTS)/2_3_floorplan_tapcell.odb
IR_GRID ?= 0
IR_POWER_STAGE ?= 5_route
IR_POWER_OUT ?= build/ir/power
IR_POWER ?= $(IR_POWER_OUT)/power/instances.tsv
IR_OUT ?= build/ir/estimate
IR_NETS ?= VDD VSS
IR_DATABASE = $(if $(filter 1,$(IR_GRID)),$(IR_OUT)/grid.odb,$(IR_ODB))

$(IR_POWER_OUT)/power/instances.tsv:
	signoff run signoff/kokum_cp.toml --only power -D stage=$(IR_POWER_STAGE) -j $(NUM_CORES) --out $(IR_POWER_OUT)
	test -f $@

ir-estimate: $(IR_POWER)
	@mkdir -p $(IR_OUT)
	if [ "$(IR_GRID)" = 1 ]; then \
	  FLOORPLAN_ODB=$(IR_FLOORPLAN) PDN_TCL=flow/pdn.tcl PDN_REPLACE_ODB=$(IR_ODB) PDN_REPLACE_OUT=$(IR_OUT)/grid.odb \
	    $(OPENROAD) -no_init -no_splash -exit -threads 1 flow/pdn_replace.tcl > $(IR_OUT)/pdn_replace.log 2>&1 \
	    || { tail -5 $(IR_OUT)/pdn_replace.log; exit 1; }; \
	fi
	IR_ODB=$(IR_DATABASE) IR_POWER=$(IR_POWER) IR_OUT=$(IR_OUT) IR_NETS="$(IR_NETS)" IR_SUPPLY=1.2 IR_LIMIT_PCT=1.6 \
	  IR_TECH_LEF=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
	  $(OPENROAD) -no_init -no_splash -exit -threads 1 flow/ir_estimate.tcl > $(IR_OUT)/ir_estimate.log 2>&1 \
	  || { tail -5 $(IR_OUT)/ir_estimate.log; exit 1; }
	cat $(IR_OUT)/ir_estimate.txt

# global-route usage by region, for a grid change against the signal layers
CONGESTION_ODB ?= $(RESULTS)/5_1_grt.odb
CONGESTION_OUT ?= build/congestion
routing_layer = $(shell awk '/^export $(1)_ROUTING_LAYER/ { print $$4 }' flow/config.mk)

congestion:
	@mkdir -p $(CONGESTION_OUT)
	QT_QPA_PLATFORM=offscreen CONGESTION_ODB=$(CONGESTION_ODB) CONGESTION_OUT=$(CONGESTION_OUT) \
	  FASTROUTE_TCL=flow/fastroute.tcl MIN_ROUTING_LAYER=$(call routing_layer,MIN) MAX_ROUTING_LAYER=$(call routing_layer,MAX) \
	  $(OPENROAD) -no_init -no_splash -exit -gui -threads $(NUM_CORES) flow/congestion.tcl > $(CONGESTION_OUT)/congestion.log 2>&1 \
	  || { tail -5 $(CONGESTION_OUT)/congestion.log; exit 1; }
	cat $(CONGESTION_OUT)/congestion.txt

# a small picture of the placed design
IMAGE ?= $(BUILD)/kokum_cp.png
image:
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(ODB) IMAGE_PNG=$(IMAGE) \
	  $(OPENROAD) -no_init -no_splash -exit -gui flow/image.tcl

# pictures for the run records and the README: the cells coloured by unit, and
# the signal wires of each routing layer (the second needs a routed database)
PICTURES ?= build/pictures
PICTURE_KINDS ?= placement routing
pictures:
	@mkdir -p $(PICTURES)
	$(OPENROAD) -no_init -exit -python scripts/layout_pictures.py --odb $(ODB) --out $(PICTURES) \
	  $(addprefix --kind ,$(PICTURE_KINDS)) $(addprefix --start ,$(PICTURES_START)) --min-layer $(call routing_layer,MIN) --max-layer $(call routing_layer,MAX)

# the pictures must reject a cell of a unit that has no colour, and a
# database without signal wires
PICTURES_CASE_ODB ?= $(RESULTS)/3_3_place_gp.odb
PICTURES_TEST ?= $(BUILD)/test-pictures
test-pictures:
	@mkdir -p $(PICTURES_TEST)
	CASE_ODB=$(PICTURES_CASE_ODB) CASE_OUT=$(PICTURES_TEST)/unknown_unit.odb \
	  $(OPENROAD) -no_init -exit -python tests/cases/pictures_unknown_unit.py
	@if $(MAKE) --no-print-directory pictures ODB=$(PICTURES_TEST)/unknown_unit.odb PICTURES=$(PICTURES_TEST) \
	  PICTURE_KINDS=placement > $(PICTURES_TEST)/unknown_unit.log 2>&1; then \
	  echo "the placement picture accepted a cell of no known unit"; exit 1; fi
	@grep "PICTURES FAIL: 1 standard cell belongs to no known unit" $(PICTURES_TEST)/unknown_unit.log
	@if $(MAKE) --no-print-directory pictures ODB=$(PICTURES_CASE_ODB) PICTURES=$(PICTURES_TEST) \
	  PICTURE_KINDS=routing > $(PICTURES_TEST)/no_wires.log 2>&1; then \
	  echo "the routing picture accepted a database without wires"; exit 1; fi
	@grep "PICTURES FAIL: .* has no signal wires" $(PICTURES_TEST)/no_wires.log

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(STAMPS)

# back end, hand-off views and sign-off
-include flow/signoff.mk
-include scripts/checks.mk
-include tests/mutants/proofs.mk
