# Clock tree setup for the top
source [file join [file dirname [info script]] cts_prepare.tcl]

# gates at their registers
# Every register-group gate goes to the mean place of the registers below it,
# so that each group's tree is local and the tree builder's trunks run from
# the root to the gates. Gates at the mean place of a whole branch (trial
# top-cts-t4) left the result buffer slots of bank 0 at 990 ps at SS, since a
# branch's registers lie both beside its slice and in the centre column.
proc registers_below { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      if { ![$pin isInputSignal] } {
        continue
      }
      set inst [$pin getInst]
      set master [$inst getMaster]
      if { [string match ICG* [$master getName]] } {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif { [$pin getMTerm] eq [$master findMTerm CLK] } {
        lappend found $inst
      }
    }
  }
  return $found
}

set block [ord::get_db_block]
set root_gates {}
foreach {pin net} $::slice_clock_pins {
  dict set root_gates [[[$net getFirstOutput] getInst] getName] 1
}
set moved {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] || [dict exists $root_gates [$inst getName]] } {
    continue
  }
  set registers [registers_below [[$inst findITerm GCLK] getNet]]
  if { [llength $registers] == 0 } {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach register $registers {
    lassign [$register getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr { $sum_x / [llength $registers] }] [expr { $sum_y / [llength $registers] }]
  $inst setPlacementStatus PLACED
  lappend moved $inst
}

# Placement buffered each enable net for its gate's old place, so a gate
# moved to the east edge kept a 326 ps wire from the last buffer to its
# enable (top-cts-t17), and a repair on top of those buffers sent the enable
# to the centre and back (t18). The buffers in front of each moved gate go,
# and the repair buffers those nets again.
set enable_buffers {}
foreach inst $moved {
  set net [[$inst findITerm ENA] getNet]
  while { $net ne "NULL" && [$net getFirstOutput] ne "NULL" } {
    set driver [[$net getFirstOutput] getInst]
    if { ![string match BUF* [[$driver getMaster] getName]] } {
      break
    }
    dict set enable_buffers [$driver getName] 1
    set net [[$driver findITerm A] getNet]
  }
}
# The resizer's remove_buffers reported 7,056 buffers removed when given
# these 27 (top-cts-t19, first try), so each one is taken out here.
set removed 0
foreach name [dict keys $enable_buffers] {
  set buffer [$block findInst $name]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  if { [llength [$output getBTerms]] > 0 } {
    continue
  }
  foreach pin [$output getITerms] {
    if { [$pin getInst] ne $buffer } {
      $pin disconnect
      $pin connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  incr removed
}
puts "top_cts_prepare: $removed buffers taken off the gates' enable nets"
estimate_parasitics -placement
repair_design -max_wire_length $::env(PLACE_WIRE_LENGTH) -slew_margin $::env(PLACE_SLEW_MARGIN) \
  -cap_margin $::env(PLACE_CAP_MARGIN)
detailed_placement
puts "top_cts_prepare: [llength $moved] register-group gates at the mean place of their registers"

if { [env_var_exists_and_non_empty CTS_TRUNK_STEP] } {
  source [file join [file dirname [info script]] top_clock_trunks.tcl]
}
