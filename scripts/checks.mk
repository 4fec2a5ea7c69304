FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
STA ?= sta
YOSYS ?= yosys
VERILATOR ?= verilator
IVERILOG ?= iverilog
VVP ?= vvp
CHECK_THREADS ?= 4

CHECK_DIR ?= build/checks
FLOW_RESULTS ?= build/flow/results/ihp-sg13g2/kokum_cp/base
SIGNOFF_OUT ?= build/signoff/kokum_cp
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS)

# databases
# The netlist checks take the final database, or the latest stitched one
# until it exists. The clock check needs a tree, so it never falls back
# past 4_cts.
LATEST_ODB = $(firstword $(wildcard $(FLOW_RESULTS)/6_final.odb) $(FLOW_RESULTS)/3_place.odb)
TREE_ODB = $(firstword $(wildcard $(addprefix $(FLOW_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb)) $(FLOW_RESULTS)/6_final.odb)
SYNTH_NETLIST = $(firstword $(wildcard $(FLOW_RESULTS)/1_2_yosys.v) $(FLOW_RESULTS)/1_synth.v)

# kit views
SLOW_LIBERTY = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
SRAM_TYP_LIBERTY = $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
SRAM_MODELS = $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
SIGNOFF_SPEF = $(firstword $(wildcard $(SIGNOFF_OUT)/parasitics/slow*.spef))
PARASITICS = CHECK_SPEF="$(SIGNOFF_SPEF)" CHECK_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  CHECK_SET_RC=$(PLATFORM_DIR)/setRC.tcl

.PHONY: check-reset4state check-scan check-mbist-netlist check-clk-sys check-utilization \
  check-close-loop first-grid-ir ir-maps check-signal-layers check-mbist-drop test-checks \
  test-checks-layout test-checks-parasitics cell-area test-cell-area compare-builds test-compare-builds \
  check-antenna-strict test-antenna-strict

# four-state reset simulation of the RTL
RESET4STATE_RTL ?= $(sort $(wildcard rtl/*.v))
RESET4STATE_WORK ?= $(CHECK_DIR)/reset4state
check-reset4state:
	@mkdir -p $(RESET4STATE_WORK)
	$(IVERILOG) -g2005 -DFUNCTIONAL -s reset4state_tb -o $(RESET4STATE_WORK)/sim scripts/reset4state_tb.v \
	  scripts/models/pads.v scripts/models/mux2.v scripts/models/latches.v $(RESET4STATE_RTL) $(SRAM_MODELS)
	$(VVP) -n $(RESET4STATE_WORK)/sim | tee $(RESET4STATE_WORK)/run.log
	@grep -q "^RESET4STATE PASS" $(RESET4STATE_WORK)/run.log

# cell models for netlist simulation
# read_liberty leaves out the clock gate, and its latch models are replaced
# by the hand-written ones beside it.
NETLIST_MODELS = $(CHECK_DIR)/models/cells.v scripts/models/latches.v scripts/models/pads.v
VERILATE = $(VERILATOR) --binary --timing -O1 -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL

$(CHECK_DIR)/models/cells.v:
	@mkdir -p $(@D)
	$(YOSYS) -q -p "read_liberty -ignore_miss_func $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	  delete sg13g2_dlh* sg13g2_dll*; write_verilog -noattr $@"

# scan shift through every chain
SCAN_ODB ?= $(LATEST_ODB)
SCAN_WORK ?= $(CHECK_DIR)/scan

$(SCAN_WORK)/netlist.v: $(SCAN_ODB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_OUT=$@ $(CHECK_OPENROAD) scripts/write_netlist.tcl

$(SCAN_WORK)/obj/scan_sim: scripts/scan_tb.sv $(SCAN_WORK)/netlist.v $(NETLIST_MODELS)
	$(VERILATE) --top-module scan_tb -Mdir $(@D) -o scan_sim $^ $(SRAM_MODELS) > $(SCAN_WORK)/build.log 2>&1 \
	  || { tail -20 $(SCAN_WORK)/build.log; exit 1; }

# The expected capture is computed from the database and the Liberty
# functions, apart from the simulation.
check-scan: $(SCAN_WORK)/obj/scan_sim
	SCAN_ODB=$(SCAN_ODB) SCAN_CHAINS_OUT=$(SCAN_WORK)/chains.txt SCAN_ORDER_OUT=$(SCAN_WORK)/order.txt \
	  $(CHECK_OPENROAD) scripts/scan_chains.tcl
	$(OPENROAD) -no_init -exit -python scripts/scan_capture.py --odb $(SCAN_ODB) --order $(SCAN_WORK)/order.txt \
	  --liberty $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib --out $(SCAN_WORK)
	$(SCAN_WORK)/obj/scan_sim +chains=$(SCAN_WORK)/chains.txt +capture=$(SCAN_WORK)/capture.txt | tee $(SCAN_WORK)/run.log
	@grep -q "^SCAN SHIFT PASS" $(SCAN_WORK)/run.log
	@grep -q "^SCAN CAPTURE PASS" $(SCAN_WORK)/run.log

# memory BIST through the pads
MBIST_ODB ?= $(LATEST_ODB)
MBIST_WORK ?= $(CHECK_DIR)/mbist

$(MBIST_WORK)/netlist.v: $(MBIST_ODB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_OUT=$@ $(CHECK_OPENROAD) scripts/write_netlist.tcl

$(MBIST_WORK)/obj/mbist_sim: scripts/mbist_tb.sv $(MBIST_WORK)/netlist.v $(NETLIST_MODELS)
	$(VERILATE) --top-module mbist_tb -Mdir $(@D) -o mbist_sim $^ $(SRAM_MODELS) > $(MBIST_WORK)/build.log 2>&1 \
	  || { tail -20 $(MBIST_WORK)/build.log; exit 1; }

# the identifier that the netlist must read
MBIST_ID ?= 4B435032
check-mbist-netlist: $(MBIST_WORK)/obj/mbist_sim
	$(MBIST_WORK)/obj/mbist_sim +verilator+rand+reset+2 +id=$(MBIST_ID) | tee $(MBIST_WORK)/run.log
	@grep -q "^MBIST PASS" $(MBIST_WORK)/run.log

# clk_sys insertion delay and skew
CLK_SYS_ODB ?= $(TREE_ODB)
CLK_SYS_SDC ?= constraints/func.sdc
CLK_SYS_WORK ?= $(CHECK_DIR)/clk_sys
check-clk-sys:
	@mkdir -p $(CLK_SYS_WORK)
	CHECK_LIBERTY="$(SLOW_LIBERTY)" CHECK_ODB=$(CLK_SYS_ODB) CHECK_SDC=$(CLK_SYS_SDC) CHECK_WORK=$(CLK_SYS_WORK) \
	  $(PARASITICS) $(CHECK_OPENROAD) scripts/clk_sys_insertion.tcl | tee $(CLK_SYS_WORK)/run.log
	@grep -q "^CLK_SYS PASS" $(CLK_SYS_WORK)/run.log

# core utilization against the flow's target and tolerance
UTILIZATION_ODB ?= $(LATEST_ODB)
UTILIZATION_CONFIG ?= flow/config.mk
check-utilization:
	UTILIZATION_ODB=$(UTILIZATION_ODB) UTILIZATION_CONFIG="$(UTILIZATION_CONFIG)" \
	  $(CHECK_OPENROAD) scripts/utilization.tcl

# standard-cell area by class, for the run records
# Each cell counts to the stage that added it and each change of size to the
# stage that made it, so the report reads every earlier stage of the run.
# It takes the latest stage by default.
CELL_AREA_STAGES = 1_synth 2_1_floorplan 3_3_place_gp 3_place 4_cts 5_1_grt 5_route 5_4_eco 6_1_fill 6_final
CELL_AREA_ODB ?= $(lastword $(FLOW_RESULTS)/1_synth.odb \
  $(foreach stage,$(CELL_AREA_STAGES),$(wildcard $(FLOW_RESULTS)/$(stage).odb)))
CELL_AREA_STAGE ?= $(basename $(notdir $(CELL_AREA_ODB)))
CELL_AREA_OUT ?= $(CHECK_DIR)/cell_area.csv
cell-area:
	$(OPENROAD) -no_init -exit -python scripts/cell_area.py --odb $(CELL_AREA_ODB) --stage $(CELL_AREA_STAGE) \
	  --results $(FLOW_RESULTS) --csv $(CELL_AREA_OUT)

# window-close loop: structure in the synthesized netlist, slack in the database
CLOSE_LOOP_NETLIST ?= $(SYNTH_NETLIST)
CLOSE_LOOP_ODB ?= $(LATEST_ODB)
CLOSE_LOOP_SDC ?= constraints/func.sdc
CLOSE_LOOP_WORK ?= $(CHECK_DIR)/close_loop
CLOSE_LOOP_REGISTERS ?= u_core/u_window_former/window_open* \
  u_core/u_window_former/open_count*
check-close-loop:
	@mkdir -p $(CLOSE_LOOP_WORK)
	CLOSE_LOOP_LIBERTY="$(SLOW_LIBERTY)" CLOSE_LOOP_NETLIST=$(CLOSE_LOOP_NETLIST) \
	  CLOSE_LOOP_REGISTERS="$(CLOSE_LOOP_REGISTERS)" $(STA) -no_init -no_splash -exit scripts/close_loop_netlist.tcl
	CHECK_LIBERTY="$(SLOW_LIBERTY)" CHECK_ODB=$(CLOSE_LOOP_ODB) CHECK_SDC=$(CLOSE_LOOP_SDC) CHECK_WORK=$(CLOSE_LOOP_WORK) \
	  CLOSE_LOOP_REGISTERS="$(CLOSE_LOOP_REGISTERS)" $(PARASITICS) $(CHECK_OPENROAD) scripts/close_loop_timing.tcl

# maps of sign-off's static IR drop, before and after the grid fix
# The first grid's folder comes from a run of the ir check alone on a copy of
# the final database in which the first grid (flow/pdn_first_grid.tcl, run
# r007's) replaces the final one, so that both maps carry the same cells,
# activity and power. The copy is for this analysis only: the first grid's
# Metal5 straps over the scoring channel overlap signal wires of the final
# routing, which the IR check does not read.
FIRST_GRID_STAGE = 6_final_first_grid
FIRST_GRID_ODB = $(FLOW_RESULTS)/$(FIRST_GRID_STAGE).odb
IR_BEFORE ?= build/signoff/first_grid
$(FIRST_GRID_ODB): $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb flow/pdn_first_grid.tcl flow/pdn_replace.tcl
	@mkdir -p $(CHECK_DIR)
	FLOORPLAN_ODB=$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb PDN_TCL=flow/pdn_first_grid.tcl \
	  PDN_REPLACE_ODB=$(FLOW_RESULTS)/6_final.odb PDN_REPLACE_OUT=$@ \
	  $(OPENROAD) -no_init -no_splash -exit -threads 1 flow/pdn_replace.tcl > $(CHECK_DIR)/first_grid.log 2>&1 \
	  || { tail -5 $(CHECK_DIR)/first_grid.log; rm -f $@; exit 1; }
	grep "FLW-0966" $(CHECK_DIR)/first_grid.log
first-grid-ir: $(FIRST_GRID_ODB)
	signoff run signoff/kokum_cp.toml --only ir -D stage=$(FIRST_GRID_STAGE) -j $(CHECK_THREADS) --out $(IR_BEFORE)
IR_AFTER ?= $(SIGNOFF_OUT)
IR_BEFORE_LABEL ?= first grid
IR_AFTER_LABEL ?= final grid
IR_MAP_DIR ?= $(CHECK_DIR)/ir
ir-maps:
	@mkdir -p $(IR_MAP_DIR)
	$(OPENROAD) -no_init -exit -python scripts/ir_map.py --before $(IR_BEFORE) --after $(IR_AFTER) \
	  --before-label "$(IR_BEFORE_LABEL)" --after-label "$(IR_AFTER_LABEL)" --out $(IR_MAP_DIR) \
	  --limit-pct 2.0 --load 1.25 | tee $(IR_MAP_DIR).log
	@grep -q "^IR MAPS PASS" $(IR_MAP_DIR).log

# worst setup and hold slack of each port group, from sign-off's timing (a report for the
# integration notes, section Port timing; it fails when a group was not timed)
PORT_SLACKS_FOLDER ?= $(SIGNOFF_OUT)
PORT_SLACKS_LOG ?= $(CHECK_DIR)/port_slacks.log
port-slacks:
	@mkdir -p $(dir $(PORT_SLACKS_LOG))
	python3 scripts/port_slacks.py $(PORT_SLACKS_FOLDER) func | tee $(PORT_SLACKS_LOG)
	@grep -q "^PORT SLACKS DONE" $(PORT_SLACKS_LOG)

# no signal or clock shape above Metal5 outside the pad cells
SIGNAL_LAYERS_ODB ?= $(LATEST_ODB)
check-signal-layers:
	$(OPENROAD) -no_init -exit -python scripts/signal_layers.py --odb $(SIGNAL_LAYERS_ODB) --top-layer Metal5

# static drop of one macro under MBIST, an estimate
MBIST_DROP_ODB ?= $(LATEST_ODB)
MBIST_DROP_MACROS ?= *
MBIST_DROP_WORK ?= $(CHECK_DIR)/mbist_drop
check-mbist-drop:
	@mkdir -p $(MBIST_DROP_WORK)
	CHECK_ODB=$(MBIST_DROP_ODB) CHECK_WORK=$(MBIST_DROP_WORK) MBIST_DROP_LIBERTY="$(SRAM_TYP_LIBERTY)" \
	  MBIST_DROP_MACROS="$(MBIST_DROP_MACROS)" MBIST_DROP_SUPPLY=1.2 MBIST_DROP_PERIOD_NS=7.142 \
	  MBIST_DROP_NETS="VDD VSS" $(CHECK_OPENROAD) scripts/mbist_drop.tcl | tee $(MBIST_DROP_WORK)/run.log
	@grep -q "^MBIST DROP PASS" $(MBIST_DROP_WORK)/run.log

# metal antennas without credit for diodes joined only above
# The kit's antenna deck counts a diode as protection even where only a
# higher metal joins it to the gate, so it passes most nets that cross a
# macro edge, and the sign-off command's antenna check reads the routed
# wires, not the GDS. This check runs the kit's deck, with that credit
# taken out in a copy written at run time into the work folder, on the
# final GDS. A cumulative ratio up to 220 against the rule's 200 may stand
# (the sign-off command's help, section closing, ihp-sg13g2). The deck runs
# on one core, about 41 minutes on the final GDS of run r019.
ANTENNA_GDS ?= $(FLOW_RESULTS)/6_final.gds
ANTENNA_WORK ?= $(CHECK_DIR)/antenna
ANTENNA_REPORT ?= $(ANTENNA_WORK)/antenna.lyrdb
ANTENNA_RATIO_LIMIT ?= 220
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
# The deck writes its report relative to the folder of the layout it reads, so the report is
# named by its absolute path.
$(ANTENNA_WORK)/antenna.lyrdb: $(ANTENNA_GDS)
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(@D)/antenna_no_diode.drc
	@grep -q '"d" => diode' $(@D)/antenna_no_diode.drc || { echo "ANTENNA FAIL: the kit's deck no longer takes the edit"; exit 1; }
	klayout -b -r $(@D)/antenna_no_diode.drc -rd input=$< -rd topcell=kokum_cp -rd report=$(abspath $@.new) > $(@D)/run.log 2>&1 \
	  || { tail -5 $(@D)/run.log; rm -f $@.new; exit 1; }
	mv $@.new $@

check-antenna-strict: $(ANTENNA_REPORT)
	python3 scripts/antenna_report.py --report $(ANTENNA_REPORT) --limit $(ANTENNA_RATIO_LIMIT)

# every check must fail on its bad input, and for the expected reason
CASES = $(CHECK_DIR)/cases

define expect_failure
	@echo "$(1): $(2)"
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) $(3) > $(CASES)/$(1).log 2>&1; then \
	  echo "$(1) passed on $(2)"; exit 1; fi
	@grep -q "$(4)" $(CASES)/$(1).log || { echo "$(1) failed without '$(4)', see $(CASES)/$(1).log"; exit 1; }
	@grep "$(4)" $(CASES)/$(1).log | head -3
endef

$(CASES)/pair_transmitter.v: $(filter %/pair_transmitter.v,$(RESET4STATE_RTL)) tests/cases/reset4state_x_source.sed
	@mkdir -p $(@D)
	sed -f tests/cases/reset4state_x_source.sed $< > $@
	@! cmp -s $< $@ || { echo "reset4state_x_source.sed no longer changes $<"; exit 1; }

$(CASES)/close_loop_pipelined.v: $(CLOSE_LOOP_NETLIST) tests/cases/close_loop_pipelined.sed
	@mkdir -p $(@D)
	sed -f tests/cases/close_loop_pipelined.sed $< > $@
	@grep -q "pipeline_window_open" $@ || { echo "close_loop_pipelined.sed no longer changes $<"; exit 1; }

$(CASES)/scan_enable_cut.odb: $(SCAN_ODB) tests/cases/scan_enable_cut.tcl
	@mkdir -p $(@D)
	CASE_ODB=$< CASE_OUT=$@ $(CHECK_OPENROAD) tests/cases/scan_enable_cut.tcl

$(CASES)/scan_enable_high.odb: $(SCAN_ODB) tests/cases/scan_enable_high.tcl
	@mkdir -p $(@D)
	CASE_ODB=$< CASE_OUT=$@ $(CHECK_OPENROAD) tests/cases/scan_enable_high.tcl

$(CASES)/mbist_stuck_bit.odb: $(MBIST_ODB) tests/cases/mbist_stuck_bit.tcl
	@mkdir -p $(@D)
	CASE_ODB=$< CASE_OUT=$@ $(CHECK_OPENROAD) tests/cases/mbist_stuck_bit.tcl

$(CASES)/signal_layers_topmetal1.odb: $(SIGNAL_LAYERS_ODB) tests/cases/signal_layers_topmetal1.py
	@mkdir -p $(@D)
	CASE_ODB=$< CASE_OUT=$@ $(OPENROAD) -no_init -exit -python tests/cases/signal_layers_topmetal1.py

$(CASES)/mbist_drop_cut_straps.odb: $(MBIST_DROP_ODB) tests/cases/mbist_drop_cut_straps.tcl
	@mkdir -p $(@D)
	CASE_ODB=$< CASE_OUT=$@ $(CHECK_OPENROAD) tests/cases/mbist_drop_cut_straps.tcl

$(CASES)/cell_area_spare_buffer.odb: $(CELL_AREA_ODB) tests/cases/cell_area_spare_buffer.py
	@mkdir -p $(@D)
	CASE_ODB=$< CASE_OUT=$@ $(OPENROAD) -no_init -exit -python tests/cases/cell_area_spare_buffer.py

# The cases split by what they read: those of the layout and netlist checks
# need only the final database, and those of the parasitic checks also need
# sign-off's extraction, so make signoff runs the first part beside the
# sign-off command and the second after it (flow/signoff.mk).
test-checks: test-checks-layout test-checks-parasitics
	@echo "every check failed on its bad input"

test-checks-layout: $(CASES)/pair_transmitter.v $(CASES)/scan_enable_cut.odb $(CASES)/scan_enable_high.odb \
  $(CASES)/mbist_stuck_bit.odb $(CASES)/mbist_drop_cut_straps.odb $(CASES)/signal_layers_topmetal1.odb
	$(call expect_failure,check-reset4state,pair transmitter output register reset to x,\
	  RESET4STATE_RTL="$(filter-out %/pair_transmitter.v,$(RESET4STATE_RTL)) $(CASES)/pair_transmitter.v" \
	  RESET4STATE_WORK=$(CASES)/reset4state,RESET4STATE FAIL)
	$(call expect_failure,check-scan,the first flop of chain 3 without scan enable,\
	  SCAN_ODB=$(CASES)/scan_enable_cut.odb SCAN_WORK=$(CASES)/scan,chain 3: length [0-9]*. [0-9]* bits compared after [0-9]* shifts. [1-9])
	$(call expect_failure,check-scan,32 window former flops with scan enable tied high,\
	  SCAN_ODB=$(CASES)/scan_enable_high.odb SCAN_WORK=$(CASES)/scan_capture,capture 0 on clk_core. chain [0-7]: [0-9]* bits compared. [1-9])
	$(call expect_failure,check-mbist-netlist,ring bank 2 with a read data bit stuck at 1,\
	  MBIST_ODB=$(CASES)/mbist_stuck_bit.odb MBIST_WORK=$(CASES)/mbist,MBIST FAIL: fail bits 08)
	$(call expect_failure,check-utilization,a target of 70%,\
	  UTILIZATION_CONFIG="$(UTILIZATION_CONFIG) tests/cases/utilization_target_70.mk",UTILIZATION FAIL)
	$(call expect_failure,check-signal-layers,a TopMetal1 wire on the pair_valid net,\
	  SIGNAL_LAYERS_ODB=$(CASES)/signal_layers_topmetal1.odb,SIGNAL LAYERS FAIL)
	$(call expect_failure,check-mbist-drop,no supply shapes over ring bank 2,\
	  MBIST_DROP_ODB=$(CASES)/mbist_drop_cut_straps.odb MBIST_DROP_MACROS=u_core/u_ring_bank2/u_macro \
	  MBIST_DROP_WORK=$(CASES)/mbist_drop,Unconnected instance u_core/u_ring_bank2/u_macro)
	@echo "the layout and netlist checks failed on their bad inputs"

test-checks-parasitics: $(CASES)/close_loop_pipelined.v
	$(call expect_failure,check-clk-sys,clk_sys source 4 ns late,\
	  CLK_SYS_SDC=tests/cases/clk_sys_late_source.sdc CLK_SYS_WORK=$(CASES)/clk_sys,CLK_SYS FAIL)
	$(call expect_failure,check-close-loop,the joined register behind a second register,\
	  CLOSE_LOOP_NETLIST=$(CASES)/close_loop_pipelined.v CLOSE_LOOP_WORK=$(CASES)/close_loop,CLOSE LOOP FAIL)
	$(call expect_failure,ir-maps,a voltage file with an unreadable row,\
	  IR_BEFORE=tests/cases/ir_unreadable IR_MAP_DIR=$(CASES)/ir,cannot read)
	$(call expect_failure,port-slacks,timing that names no pair_stall path,\
	  PORT_SLACKS_FOLDER=tests/cases/port_slacks_no_stall PORT_SLACKS_LOG=$(CASES)/port_slacks.log,PORT SLACKS FAIL: no max slack for pair_stall)
	@echo "the checks that read sign-off's results failed on their bad inputs"

# the area report must reject a cell that no stage of the flow adds
test-cell-area: $(CASES)/cell_area_spare_buffer.odb
	$(call expect_failure,cell-area,a buffer placed by hand,\
	  CELL_AREA_ODB=$(CASES)/cell_area_spare_buffer.odb CELL_AREA_STAGE=$(CELL_AREA_STAGE) \
	  CELL_AREA_OUT=$(CASES)/cell_area.csv,CELL AREA FAIL: spare_buffer_0)
	@echo "the area report failed on its bad input"

# the antenna check must reject a gate above the ratio that may stand
test-antenna-strict:
	@mkdir -p $(CASES)
	$(call expect_failure,check-antenna-strict,a marker database with a gate at a ratio of 230,\
	  ANTENNA_REPORT=tests/cases/antenna_ratio_230.lyrdb,ANTENNA FAIL: 1 gates above a cumulative ratio of 220)
	@echo "the antenna check failed on its bad input"

# two builds of one commit, stage by stage
# Each stage's database is written as DEF on both sides and compared by
# statement, with the pins of a net as a set. The command fails when a stage
# differs and names the first.
COMPARE_FIRST ?= $(FLOW_RESULTS)
COMPARE_SECOND ?=
COMPARE_STAGES ?= 1_synth,2_1_floorplan,2_floorplan,3_3_place_gp,3_place,4_cts,5_1_grt,5_2_route,5_route,5_4_eco,6_1_fill,6_final
compare-builds:
	@test -n "$(COMPARE_SECOND)" || { echo "COMPARE_SECOND names no results folder"; exit 1; }
	$(OPENROAD) -no_init -exit -python scripts/compare_builds.py --first $(COMPARE_FIRST) \
	  --second $(COMPARE_SECOND) --stages $(COMPARE_STAGES)

# the comparison must find a cell moved by one site
$(CASES)/compare_moved/3_3_place_gp.odb: $(FLOW_RESULTS)/3_3_place_gp.odb tests/cases/compare_builds_moved_cell.py
	@mkdir -p $(@D)
	CASE_ODB=$< CASE_OUT=$@ $(OPENROAD) -no_init -exit -python tests/cases/compare_builds_moved_cell.py

test-compare-builds: $(CASES)/compare_moved/3_3_place_gp.odb
	$(call expect_failure,compare-builds,one cell moved by a site,\
	  COMPARE_SECOND=$(CASES)/compare_moved COMPARE_STAGES=3_3_place_gp,BUILDS DIFFER from stage 3_3_place_gp)
	@echo "the build comparison failed on its bad input"
