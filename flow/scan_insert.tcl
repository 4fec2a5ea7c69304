# Flops become mux-D scan flops between the floorplan and the macro steps,
# before the power grid exists, because scan_replace fails on this kit once
# the grid is built. The session reads the constraints only after the swap:
# scan_replace makes new instances, and constraints read before it lose
# every exception on the old ones when they are written out.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/2_1_floorplan.odb
scan_replace

# scan enable from the scan_en pad
set block [ord::get_db_block]
set port [$block findBTerm scan_en]
set pad {}
foreach iterm [[$port getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_IOPadIn"} {
    set pad [$iterm getInst]
  }
}
if {$pad eq ""} {
  utl::error FLW 967 "scan_en reaches no input pad"
}
set scan_enable [[$pad findITerm p2c] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_enable]
  [$pad findITerm p2c] connect $scan_enable
}

set count 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    [$inst findITerm SCE] connect $scan_enable
    incr count
  }
}
utl::info FLW 968 "$count scan flops enabled by [$scan_enable getName]"

# constraints of the scan netlist
read_sdc $::env(SDC_FILE)
write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/2_1_floorplan.sdc
