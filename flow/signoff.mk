.PHONY: gds signoff views

# seal ring and stream
# The seal ring is drawn by the kit's own generator over the whole die and
# merged into the top cell when the layout is streamed. The stream is
# written beside the DEF, because the KLayout technology file finds its LEF
# files relative to that folder.
KLAYOUT_TECH = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SEAL_RING = $(WORK_HOME)/objects/ihp-sg13g2/kokum_cp/base/sealring.gds

$(SEAL_RING): $(STAMPS)/final.done
	@mkdir -p $(@D)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz \
	  -r $(KLAYOUT_TECH)/tech/scripts/sealring.py \
	  -rd width=$$(awk '/^DIEAREA/ { print $$7 / 1000 }' $(RESULTS)/6_final.def) \
	  -rd height=$$(awk '/^DIEAREA/ { print $$8 / 1000 }' $(RESULTS)/6_final.def) \
	  -rd output=$@

# The kit's SRAM layouts hold four empty cells, which the streamer counts as
# errors unless they are named. Front-end fill and metal fill on every layer
# go into the streamed top cell (fill.py). The flow's own fill covers the
# core's metal only and leaves the windows over the wired core too sparse.
$(RESULTS)/6_final.gds: $(STAMPS)/final.done $(SEAL_RING) flow/fill.py
	$(ORFS) do-gds SEAL_GDS=$(SEAL_RING) GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_16x2_.*'
	klayout -b -r flow/fill.py -rd input=$@ -rd output=$(RESULTS)/6_final_filled.gds -rd threads=$(NUM_CORES)
	mv $(RESULTS)/6_final_filled.gds $@

gds: $(RESULTS)/6_final.gds

# sign-off
# Every stage is rebuilt as its inputs require, then the sign-off command
# and the project's own checks run on the final database. The checks that
# read only the final database and its netlist, with their bad-input cases,
# run beside the command, their output kept in a log that is printed when
# the command ends; the checks that read sign-off's extraction (clk_sys
# insertion and the window-close loop's slack) and the cases of the IR maps
# and port slacks, which read sign-off's folders, run after it.
SIGNOFF_LAYOUT_CHECKS = check-reset4state check-scan check-mbist-netlist check-utilization \
  check-mbist-drop check-signal-layers test-checks-layout
SIGNOFF_PARASITIC_CHECKS = check-clk-sys check-close-loop test-checks-parasitics
SIGNOFF_CHECKS_LOG = build/checks/layout_checks.log

# The checks run whatever the command's verdict, and the target fails if
# either the command or any check failed. The command takes --record or
# --release, not both; a release run compares its figures with the record
# that a recorded run wrote, so it follows one: make signoff SIGNOFF_FLAGS=--release.
SIGNOFF_FLAGS ?= --record
signoff: gds
	@mkdir -p $(dir $(SIGNOFF_CHECKS_LOG)); status=0; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_LAYOUT_CHECKS) > $(SIGNOFF_CHECKS_LOG) 2>&1 & checks=$$!; \
	signoff run signoff/kokum_cp.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out build/signoff/kokum_cp || status=1; \
	wait $$checks || { status=1; echo "own checks of the layout and netlist FAILED"; }; \
	echo "own checks of the layout and netlist, run beside the sign-off command ($(SIGNOFF_CHECKS_LOG)):"; \
	cat $(SIGNOFF_CHECKS_LOG); \
	$(MAKE) --no-print-directory -k $(SIGNOFF_PARASITIC_CHECKS) || status=1; \
	exit $$status

# hand-off views
# Each view is built from the routed database or taken from the run that
# judged it: the streamed layout of the flow, the parasitics that sign-off
# extracted and the mode constraints that sign-off read. The views follow
# make signoff, which leaves the final database and sign-off's parasitics.
VIEWS ?= build/views
VIEWS_ODB ?= $(RESULTS)/6_final.odb
VIEWS_GDS ?= $(RESULTS)/6_final.gds
VIEWS_PARASITICS ?= build/signoff/kokum_cp/parasitics
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES = func mbist shift capture
VIEW_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES)

VIEW_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
VIEW_LIBERTY_slow_1p08V_125C = $(VIEW_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(VIEW_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach sram,256x64 256x32,$(VIEW_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(sram)_c2_bm_bist_slow_1p08V_125C.lib)
VIEW_LIBERTY_typ_1p20V_25C = $(VIEW_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(VIEW_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach sram,256x64 256x32,$(VIEW_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(sram)_c2_bm_bist_typ_1p20V_25C.lib)
VIEW_LIBERTY_fast_1p32V_m40C = $(VIEW_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(VIEW_KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach sram,256x64 256x32,$(VIEW_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(sram)_c2_bm_bist_fast_1p32V_m55C.lib)

VIEW_FILES = $(VIEWS)/kokum_cp.gds $(VIEWS)/kokum_cp.lef $(VIEWS)/kokum_cp.v $(VIEWS)/kokum_cp_supplies.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/kokum_cp_$(corner).lib $(VIEWS)/kokum_cp_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/kokum_cp_$(mode).sdc)

views: $(VIEW_FILES)

$(VIEWS_PARASITICS)/%.spef:
	@echo "no $@: run make signoff, or signoff run signoff/kokum_cp.toml --only parasitics"; exit 1

$(VIEWS)/kokum_cp.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/kokum_cp.lef: $(VIEWS_ODB) flow/view_lef.tcl
	@mkdir -p $(VIEWS)/logs
	VIEW_ODB=$< VIEW_OUT=$@ $(VIEW_OPENROAD) flow/view_lef.tcl > $(VIEWS)/logs/lef.log 2>&1 \
	  || { tail -20 $(VIEWS)/logs/lef.log; exit 1; }

$(VIEWS)/kokum_cp_supplies.v: $(VIEWS)/kokum_cp.v ;

$(VIEWS)/kokum_cp.v: $(VIEWS_ODB) flow/view_netlist.tcl
	@mkdir -p $(VIEWS)/logs
	VIEW_ODB=$< VIEW_OUT=$@ VIEW_SUPPLY_OUT=$(VIEWS)/kokum_cp_supplies.v \
	  $(VIEW_OPENROAD) flow/view_netlist.tcl > $(VIEWS)/logs/netlist.log 2>&1 \
	  || { tail -20 $(VIEWS)/logs/netlist.log; exit 1; }

$(VIEWS)/kokum_cp_%.lib: $(VIEWS_ODB) $(VIEWS_PARASITICS)/%.spef constraints/func.sdc flow/view_liberty.tcl
	@mkdir -p $(VIEWS)/logs
	VIEW_ODB=$< VIEW_SPEF=$(VIEWS_PARASITICS)/$*.spef VIEW_SDC=constraints/func.sdc VIEW_CORNER=$* \
	  VIEW_LIBERTY="$(VIEW_LIBERTY_$*)" VIEW_OUT=$@ \
	  $(VIEW_OPENROAD) flow/view_liberty.tcl > $(VIEWS)/logs/$*.log 2>&1 \
	  || { tail -20 $(VIEWS)/logs/$*.log; exit 1; }

$(VIEWS)/kokum_cp_%.spef: $(VIEWS_PARASITICS)/%.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/kokum_cp_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@
