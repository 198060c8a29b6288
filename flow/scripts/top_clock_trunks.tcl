# Clock trunks of the top
# The tree builder nested a full tree under each gate, so the result buffer
# slots sat 20 cells and about 1,000 ps below the port (top-cts-t6). Here the
# upper levels are built by hand: one buffer at the port feeds the four slice
# root gates, a trunk to the centre's registers and trunks to the centre's
# gates, and each root gate feeds a trunk to its slice's clock pin, one to its
# branch's registers and trunks to its branch's gates. The tree builder then
# builds only the trees under the trunk ends and under the gates, and
# top_clock_levels.tcl balances them afterwards.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ::trunk_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set ::trunk_step [expr { round($::env(CTS_TRUNK_STEP) * $micron) }]
set ::trunk_buffers 0

proc trunk_buffer { x y } {
  set block [ord::get_db_block]
  set name clktrunk_[incr ::trunk_buffers]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# A chain from the driver's net towards a point, a buffer every trunk step and
# the last one at the point. Returns the last buffer.
proc trunk_to { net from_x from_y to_x to_y } {
  set distance [expr { abs($to_x - $from_x) + abs($to_y - $from_y) }]
  set count [expr { max(1, int(ceil(double($distance) / $::trunk_step))) }]
  for { set index 1 } { $index <= $count } { incr index } {
    set x [expr { $from_x + ($to_x - $from_x) * $index / $count }]
    set y [expr { $from_y + ($to_y - $from_y) * $index / $count }]
    set buffer [trunk_buffer $x $y]
    [$buffer findITerm A] connect $net
    set net [[$buffer findITerm Y] getNet]
  }
  return $buffer
}

proc mean_place { pins } {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr { $sum_x / [llength $pins] }] [expr { $sum_y / [llength $pins] }]]
}

proc move_loads { pins net } {
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
}

proc loads_of { net } {
  set loads {}
  foreach pin [$net getITerms] {
    if { [$pin isInputSignal] } {
      lappend loads $pin
    }
  }
  return $loads
}

# At a trunk's end the registers take the end buffer's net, and the gates
# stand in a block beside it on a net of their own from a second buffer, so
# that every group's tree starts at the trunk's end. With the gates at their
# registers the latest group came 837.1 ps after the port at SS, against
# 728.1 ps from the block (top-cts-t14 and t13).
proc split_loads { end loads } {
  set registers {}
  set gates {}
  foreach pin $loads {
    if { [string match ICG* [[[$pin getInst] getMaster] getName]] } {
      lappend gates $pin
    } else {
      lappend registers $pin
    }
  }
  if { [llength $registers] > 0 } {
    lappend ::hub_nets [[$end findITerm Y] getNet]
    move_loads $registers [lindex $::hub_nets end]
  }
  if { [llength $gates] > 0 } {
    lassign [$end getLocation] x y
    set gate_end $end
    if { [llength $registers] > 0 } {
      set gate_end [trunk_buffer $x $y]
      [$gate_end findITerm A] connect [[$end findITerm A] getNet]
    }
    move_loads $gates [[$gate_end findITerm Y] getNet]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set index 0
    foreach pin $gates {
      set column [expr { $index % 6 - 3 }]
      set row [expr { $index / 6 + 1 }]
      [$pin getInst] setLocation [expr { $x + round($column * 1.62 * $micron) }] [expr { $y + round($row * 0.27 * $micron) }]
      [$pin getInst] setPlacementStatus PLACED
      incr index
    }
  }
}

# Gates stand in blocks at the mean place of their registers, where
# top_cts_prepare.tcl put them, one block for each square of one trunk step
# that holds gates, each block at the end of its own trunk from the driver.
# One block for the whole centre left the L2 response registers at the east
# edge 404 ps below their gate, and one block for a whole branch left the
# slots of bank 3 345 ps below theirs (top-cts-t16 and t15).
proc gate_blocks { net from_x from_y gates label } {
  set squares {}
  foreach pin $gates {
    lassign [[$pin getInst] getLocation] x y
    dict lappend squares "[expr { $x / $::trunk_step }] [expr { $y / $::trunk_step }]" $pin
  }
  dict for {square pins} $squares {
    lassign [mean_place $pins] x y
    set end [trunk_to $net $from_x $from_y $x $y]
    lappend ::trunk_ends "$label [join $square ,]" $end
    split_loads $end $pins
  }
  return [dict size $squares]
}

# port buffer and root
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set core_box [$block getCoreArea]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
set root_y [expr { [$core_box yMax] - round(2.16 * $micron) }]

set root_gates {}
foreach {pin net} $::slice_clock_pins {
  lappend root_gates [[$net getFirstOutput] getInst]
}
set centre_loads {}
set gate_pins {}
foreach pin [loads_of $port_net] {
  if { [lsearch -exact $root_gates [$pin getInst]] >= 0 } {
    lappend gate_pins $pin
  } else {
    lappend centre_loads $pin
  }
}
set root [trunk_buffer $port_x $root_y]
[$root findITerm A] connect $port_net
set root_net [[$root findITerm Y] getNet]
move_loads $gate_pins $root_net

# centre
set centre_registers {}
set centre_gates {}
foreach pin $centre_loads {
  if { [string match ICG* [[[$pin getInst] getMaster] getName]] } {
    lappend centre_gates $pin
  } else {
    lappend centre_registers $pin
  }
}
set ::hub_nets {}
set ::trunk_ends {}

# The centre's ungated registers also stand in squares of one trunk step,
# each square at the end of its own trunk. Under one trunk end their tree
# spread over 100.9 ps at SS, and the activity and texel join registers came
# 70 to 120 ps before the port budgets' reference (top-cts-12).
set squares {}
foreach pin $centre_registers {
  lassign [[$pin getInst] getLocation] x y
  dict lappend squares "[expr { $x / $::trunk_step }] [expr { $y / $::trunk_step }]" $pin
}
dict for {square pins} $squares {
  lassign [mean_place $pins] x y
  set end [trunk_to $root_net $port_x $root_y $x $y]
  lappend ::trunk_ends "centre [join $square ,]" $end
  split_loads $end $pins
}
set blocks [gate_blocks $root_net $port_x $root_y $centre_gates free]
puts "top_clock_trunks: centre trunks of $::trunk_buffers buffers to [llength $centre_registers] registers\
  in [dict size $squares] squares and [llength $centre_gates] gates in $blocks blocks"

# branches and slice pins
# A branch's registers lie beside its slice on up to three sides
# (top_branch_registers.tcl). Its ungated registers take a trunk of their
# own, and its gates stand in blocks as in the centre.
foreach {pin net} $::slice_clock_pins gate $root_gates {
  set registers {}
  set gates {}
  foreach load [loads_of $net] {
    if { [string match ICG* [[[$load getInst] getMaster] getName]] } {
      lappend gates $load
    } else {
      lappend registers $load
    }
  }
  lassign [$gate getLocation] gate_x gate_y
  set first $::trunk_buffers

  # An ICGx1 drove both trunks with a 220 ps slew (top-cts-t10), and the gate
  # cells stay as the RTL has them, so a buffer stands at its output.
  set gate_buffer [trunk_buffer $gate_x $gate_y]
  [$gate_buffer findITerm A] connect $net
  set net [[$gate_buffer findITerm Y] getNet]
  if { [llength $registers] > 0 } {
    lassign [mean_place $registers] branch_x branch_y
    set branch_end [trunk_to $net $gate_x $gate_y $branch_x $branch_y]
    lappend ::trunk_ends [$gate getName] $branch_end
    split_loads $branch_end $registers
  }
  set blocks [gate_blocks $net $gate_x $gate_y $gates [$gate getName]]

  set pin_box [$pin getBBox]
  set slice_end [trunk_to $net $gate_x $gate_y [$pin_box xMin] [$pin_box yMin]]
  $pin connect [[$slice_end findITerm Y] getNet]
  lappend ::trunk_ends [[$pin getInst] getName] $slice_end
  puts "top_clock_trunks: [[$pin getInst] getName] branch and pin trunks of [expr { $::trunk_buffers - $first }] buffers,\
    [llength $registers] registers and [llength $gates] gates in $blocks blocks"
}
set ::trunk_slice_pins $::slice_clock_pins
set ::slice_clock_pins {}

# the tree builder's nets
# Every gate's output net is named afresh, so that the list holds plain names.
set clock_nets {}
set index 0
foreach net $::hub_nets {
  $net rename clknet_hub_[incr index]
  lappend clock_nets [$net getName]
}

# Each gate drives a buffer beside it, which drives the gate's tree. An
# ICGx1 driving the wire to its tree's root took 171 ps with a 381 ps slew
# (top-cts-t12).
set index 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact $root_gates $inst] >= 0 } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set loads [loads_of $net]
  lassign [$inst getLocation] x y
  set buffer [trunk_buffer $x $y]
  [$buffer findITerm A] connect $net
  set net [[$buffer findITerm Y] getNet]
  move_loads $loads $net
  $net rename clknet_gate_[incr index]
  lappend clock_nets [$net getName]
}
set hclk_net [[$block findBTerm hclk] getNet]
lappend clock_nets [$hclk_net getName]

detailed_placement

# The tree builder clones a driver whose loads lie in groups far apart, and
# with a list of nets it builds no tree under the clone (260 registers on the
# net of clone_1_u_l2_port.u_response_gate in top-cts-t10). A clone of a
# trunk's end also misses the level buffers put in front of that end, which
# left u_l2_port.g_fill[2].filled 237 ps early (top-cts-11). It leaves fixed
# cells alone, so the gates and the trunk buffers are FIRM while it runs.
set ::trunk_fixed {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] || [string match clktrunk_* [$inst getName]] } {
    $inst setPlacementStatus FIRM
    lappend ::trunk_fixed $inst
  }
}

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $clock_nets]]
puts "top_clock_trunks: $::trunk_buffers trunk buffers; the tree builder takes [llength $clock_nets] nets"
