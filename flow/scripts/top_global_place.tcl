# Global placement hook of the top: scan chains, then the held cells set free
source [file join [file dirname [info script]] scan_stitch.tcl]

# The clamps were FIRM only so that global placement built around them.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match *u_clamp* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM" } {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "top_global_place: $released clamps released for legalization"

foreach register $::branch_held {
  $register setPlacementStatus PLACED
}
puts "top_global_place: [llength $::branch_held] branch registers released for legalization"
