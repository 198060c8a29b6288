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
set moved 0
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
  incr moved
}
detailed_placement
puts "top_cts_prepare: $moved register-group gates at the mean place of their registers"

if { [env_var_exists_and_non_empty CTS_TRUNK_STEP] } {
  source [file join [file dirname [info script]] top_clock_trunks.tcl]
}
