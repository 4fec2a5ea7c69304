export DESIGN_NAME = kokum_cp
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow

# sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/flow.sdc
export FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc

# memories: the two SRAM macros of the kit that the chip uses
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# timing is closed at the slow corner and held at the fast one
# The flow reads the kit's own Liberty, the view that sign-off times with,
# rather than the platform's older copy.
KIT_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export SLOW_LIB_FILES = $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIB)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_LIB)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT_LIB)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
# Every module keeps its hierarchy, so that equal registers of separate
# lanes are never merged and instances keep readable names.
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*
export REMOVE_ABC_BUFFERS = 1

# floorplan
# Release 1.1 outline: a square core at 53% of run r014's as-built cells and
# macros, (1,237,276 + 701,752) / 0.53 = 3,658,600 um2, which is 3,985 sites
# by 506 rows (1,912.80 x 1,912.68 um). The core starts on the row grid at
# y = 378.0 and on the 0.48 um site and track grid at x = 377.76, so that
# each side keeps the 375 um of seal-ring offset, bond pad, pad cell and
# core-ring band, and the die is 2,666 um on the 1 um I/O site. The four
# macro rows and the well gap take 477.62 um of the height; the channels
# share the 1,435.06 um left, the scoring channel keeping release 1.0's
# area (434.70 x 1,728.96 um) on whole rows. core.tcl holds the outline
# whatever synthesis gives and reports the utilization in it.
export DIE_AREA = 0 0 2666 2666
export CORE_AREA = 377.76 378.0 2290.56 2290.68
export SPINE_WIDTH = 343.84
export SCORING_CHANNEL = 393.12
export WINDOW_CHANNEL = 1041.94
export CORE_UTILIZATION_TARGET = 53
export CORE_UTILIZATION_TOLERANCE = 3
# Growth to run r014's final standard-cell area of 1,237,276 um2: 1.31 from
# the synthesized cells with scan flops (941,411 um2), 1.29 from the
# unbuffered cells of global placement (956,637 um2), where CI judges it.
export CORE_CELL_GROWTH = 1.31
export PLACED_CELL_GROWTH = 1.29
# Unrotated SRAMs have their pins on the south edge. R1 and R3 are mirrored
# so that theirs face north into the channels, and the calibration table is
# turned to face east.
export MACRO_ROW_ORIENTS = MX R0 MX R0
export CALIBRATION_ORIENT = R90
export MACRO_HALO = 40
export MACRO_EDGE_HALO = 10
# R2 and R3 stand apart by MACRO_WELL_SPACE, and every macro edge without a
# halo keeps cells as far off. The SRAM NWell reaches the macro edges (0.225
# um past the pin edge) and a cell's NWell 0.39 um past its own, so 2.5 um
# clears NW.b1 (1.8 um) for both.
export MACRO_WELL_SPACE = 2.5
# Signals stay on Metal1 to Metal5, so that TopMetal1 and TopMetal2 carry
# only the grid. Placement reads the layers too, so they are set here.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/core.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pads.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# The flow's final report would feed the grid at every TopMetal2 strap pin,
# where the pads alone feed it, so its drop is left out and make ir-estimate
# gives the flow's figure.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# placement
# Scan chains enter on rx0_data[0:7] and leave on pair_data[0:7], and are
# stitched by location once the cells are placed.
export SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
# A register whose macro pins spread further than this in y serves two macro
# rows and stays where global placement put it. Pins across the scoring
# channel lie 305 um apart outside their halos.
export REGISTER_ROW_SPAN = 270
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.60
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# wire parasitics
# Every stage estimates its wires with layer_rc.tcl, whose values are fitted
# to sign-off's extraction of the routed chip, in place of the platform's
# setRC.tcl. On the routed database of run r007 the extraction reads
# -0.860 ns of setup slack. The platform's values read +0.004 ns on the
# placement estimate and -0.517 ns on a global route of the same design,
# the fitted ones -0.474 and -0.984 ns.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# repair margins
# Slew and capacitance are repaired 10% inside their limits. Even with the
# fitted values, the estimated capacitance of one net in five longer than
# 100 um is 10% or more below the extracted one (run r007), mostly nets
# that detour around the macros or run over them on Metal5. The global
# route works to wider margins (backend.mk), and placement sets its setup
# margin in place_repair.tcl.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# clock tree, routing and finishing settings
-include $(FLOW_DIR)/backend.mk

# routing
# The pair FIFO and transmitter lie on both sides of ring bank 1, whose east
# end meets the core edge beside the pair port's pads, so nets that cross
# the macro row there have only the core ring's gcells to pass. Run r030
# cleared its overflow in 27 of the flow's 30 extra iterations, and run
# r031's netlist, with the sorting queues' floors, kept 14 after 30; with
# 100 allowed it reached none after about 52.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose

# detailed routing
# Fillers fill the rows before detailed routing, so the flow's own antenna
# repair after it finds no room for diodes (DPL-0036). route_repair.tcl
# takes the fillers out for each round and puts them back.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl
# ECO on the routed database
# Each round extracts the layout as sign-off does (eco_extract.tcl), and the
# ECO stops once setup at the slow corner and hold at the fast corner keep
# ECO_STOP_MARGIN with no slew, capacitance or fanout violation, or after
# ECO_ROUNDS rounds of repair. The extraction is the one that sign-off
# times, so the stop margin only covers the modes that the flow's
# constraints merge. The repair margins cover the nets that a round
# creates, which are timed on the placement estimate until the next
# extraction. A path timed wholly on that estimate reads 0.03 ns
# optimistic at the median and 0.28 ns at the upper quartile at setup, and
# 0.05 ns at hold for one endpoint in a hundred (run r007). The setup margin
# is that upper quartile: at 0.1 ns, run r009's first round left its worst
# path as it stood, because the repair read the path's nets that it had
# touched on the estimate (+0.11 ns) where the next extraction read -0.117 ns.
# A second round of repair stops with EST-0104 (inconsistent parasitics
# state) as it reads the slews of the macro pins (run r009), so the ECO
# repairs once and extracts once more to judge the result.
export ECO_ROUNDS = 1
export ECO_STOP_MARGIN = 0.02
export ECO_SETUP_MARGIN = 0.3
export ECO_HOLD_MARGIN = 0.05
export ECO_EXTRACT_TCL = $(FLOW_DIR)/eco_extract.tcl
# The macro-pin stage (eco_pins.tcl) repairs the ECO's last misses on a
# fresh extraction of its database, and a second pass repairs on a fresh
# extraction of the first's, since a pass times the nets that it changes on
# the placement estimate (run r038, one pass: +0.015 ns of setup on the
# estimate, -0.0104 ns at sign-off; trial r040, a second pass on r038's
# database: +0.150 ns in sign-off's timing group).
export ECO_PINS_PASSES = 2
