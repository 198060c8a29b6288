# Slice output clamps at their slice's pins
# A slice output reaches its clamp through the slice's own output driver,
# which no repair in the top can size, so the wire to the clamp must stay
# short. Each clamp is put just outside the edge that holds its pin and kept
# FIRM through global placement, so that its loads are placed against it.
# The top's global placement hook releases the clamps for legalization.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Rows stop 1.5 um beside a slice and 1 um above and below it.
set clearance_x [expr { round(2.0 * $micron) }]
set clearance_y [expr { round(1.5 * $micron) }]

set ::slice_clamps {}
foreach slice [$block getInsts] {
  if { [[$slice getMaster] getName] ne "vtc_slice" } {
    continue
  }
  set box [$slice getBBox]
  foreach pin [$slice getITerms] {
    set net [$pin getNet]
    if { [$pin getIoType] ne "OUTPUT" || $net eq "NULL" } {
      continue
    }
    set pin_box [$pin getBBox]
    set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    set edges [list \
      [list [expr { $x - [$box xMin] }] [expr { [$box xMin] - $clearance_x }] $y] \
      [list [expr { [$box xMax] - $x }] [expr { [$box xMax] + $clearance_x }] $y] \
      [list [expr { $y - [$box yMin] }] $x [expr { [$box yMin] - $clearance_y }]] \
      [list [expr { [$box yMax] - $y }] $x [expr { [$box yMax] + $clearance_y }]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance clamp_x clamp_y

    foreach load [$net getITerms] {
      set clamp [$load getInst]
      if { ![string match *u_clamp* [$clamp getName]] } {
        continue
      }
      $clamp setLocation $clamp_x $clamp_y
      $clamp setPlacementStatus FIRM
      lappend ::slice_clamps $clamp
    }
  }
}
puts "top_clamps: [llength $::slice_clamps] clamps placed at their slice pins"

source [file join [file dirname [info script]] top_branch_registers.tcl]
