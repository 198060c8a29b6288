# Abstract of a level: LEF, netlist, parasitics and the Liberty view of one corner
# The views are written from an SDC without driving cells, because
# write_timing_model counts the clock port's driver into every arc. One corner
# is loaded a session, so that the fast view keeps its own clock-to-output.
set corner $::env(ABSTRACT_CORNER)
set dir $::env(ABSTRACT_DIR)
set design $::env(DESIGN_NAME)

read_db $::env(ABSTRACT_ODB)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_sdc $dir/$design.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Once the level has its clock tree, the arcs must carry the tree's insertion
# delay. With ideal clocks the top saw the slice's registers clocked at its
# clock pin, 259 ps early at the slow corner.
if { $::env(ABSTRACT_CLOCKS) == "propagated" } {
  set_propagated_clock [all_clocks]
}
if { $::env(ABSTRACT_PARASITICS) == "extract" } {
  source [file join [file dirname [info script]] rcx.tcl]
  extract_for_timing $dir/$design.spef
} else {
  estimate_parasitics -placement
}

# The top balances its tree against the mean insertion delay of the level's
# registers, which the views' clock tree path arcs, shortest and longest
# only, don't give.
if { $::env(ABSTRACT_CLOCKS) == "propagated" } {
  source /opt/signoff/sdc.tcl
  set insertion [open $dir/${design}_$corner.insertion w]
  dict for {scene time} [lindex [::clock_arrival::measure clk] 2] {
    puts $insertion [format "%.2f" [expr { $time * 1e12 }]]
  }
  close $insertion
}

# write_timing_model folds source latency into the arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $dir/${design}_$corner.lib

if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $dir/$design.lef
  write_verilog $dir/$design.v
}
puts "abstract: $corner view written"
