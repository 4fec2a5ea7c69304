foreach library $::env(CLOSE_LOOP_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(CLOSE_LOOP_NETLIST)
link_design kokum_cp

# decision registers and what their data inputs see, through logic only
set registers [get_cells $::env(CLOSE_LOOP_REGISTERS)]
if {[llength $registers] == 0} {
  puts "CLOSE LOOP FAIL: no register matches $::env(CLOSE_LOOP_REGISTERS)"
  exit 1
}
set failed 0
foreach register $registers {
  set name [get_full_name $register]
  set data [get_pins -of_objects $register -filter "direction == input && name == D"]
  set sources {}
  foreach pin [get_fanin -to $data -startpoints_only -flat] {
    lappend sources [get_full_name [get_cells -of_objects $pin]]
  }
  set sources [lsort -unique $sources]
  if {$name in $sources} {
    puts "$name: closes on itself in one stage, [llength $sources] registers and inputs feed it"
  } else {
    puts "$name: its own output reaches its input only through another register"
    set failed 1
  }
}
if {$failed} {
  puts "CLOSE LOOP FAIL"
  exit 1
}
