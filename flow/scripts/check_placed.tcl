# Placed database checks and timing summary
# Every failed check prints a line starting with "CHECK FAIL", which
# check_logs.sh turns into a failed stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(FLOW_CHECK_ODB)] 1_2_yosys.sdc
estimate_parasitics -placement

# bad case for the check itself
if { [info exists ::env(FLOW_CHECK_SDC_EDIT)] } {
  source $::env(FLOW_CHECK_SDC_EDIT)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc verdict { name failures } {
  if { $failures == 0 } {
    puts "CHECK PASS: $name"
  } else {
    puts "CHECK FAIL: $name ($failures)"
  }
}

# constraints
# Unmatched SDC objects are warned about while the SDC is read above.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_text [sta::redirect_string_end]
puts $setup_text
# OpenSTA words these by count ("There is 1 unconstrained endpoint.").
set unconstrained 0
set loops 0
foreach { line count noun } [regexp -all -inline {There (?:is|are) ([0-9]+) (unconstrained endpoints?|unclocked register/latch pins?|combinational loops?)} $setup_text] {
  if { [string match combinational* $noun] } {
    incr loops $count
  } else {
    incr unconstrained $count
  }
}
verdict "constrained endpoints and clocked registers" $unconstrained
verdict "no combinational loops" $loops

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  if { $status ni {FIRM LOCKED COVER} && ![string match FIXED* $status] } {
    puts "macro [$inst getName] is $status"
    incr illegal
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    puts "macro [$inst getName] lies outside the core"
    incr illegal
  }
  foreach other $macros {
    if { $other == $inst || [string compare [$other getName] [$inst getName]] < 0 } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      puts "macros [$inst getName] and [$other getName] overlap"
      incr illegal
    }
  }
}
verdict "macro placement ([llength $macros] macros)" $illegal

# The global placer's database is not legalised yet.
if { [env_var_equals FLOW_CHECK_LEGAL 0] } {
  puts "CHECK SKIP: legal cell placement (global placement only)"
} elseif { [catch { check_placement -verbose } message] } {
  puts $message
  verdict "legal cell placement" 1
} else {
  verdict "legal cell placement" 0
}

# supplies
# Cells that the global placer and the scan stitch add join their rails only
# at the next global_connect, which is run here first at that stage.
set global_only [env_var_equals FLOW_CHECK_LEGAL 0]
if { $global_only } {
  global_connect
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr floating
    }
  }
}
verdict "supply pins connected" $floating

# A rail listed in FLOW_GRID_ISLANDS is split by design into islands that
# each have bumps of their own (VDD_TX and VSS over every slice of the top).
# check_power_grid needs one connected grid, so these are only reported.
set islands [expr { [info exists ::env(FLOW_GRID_ISLANDS)] ? $::env(FLOW_GRID_ISLANDS) : {} }]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  if { $global_only } {
    puts "CHECK SKIP: grid of [$net getName] (cells are not on their rows before legalization)"
    continue
  }
  if { [$net getName] in $islands } {
    puts "CHECK NOTE: grid of [$net getName] is checked by its bump islands in sign-off only"
    continue
  }
  # The top's rails have no pins: bumps feed them from M9 in sign-off.
  set options {}
  if { [llength [$net getBTerms]] == 0 } {
    set options -dont_require_terminals
  }
  if { [catch { check_power_grid -net [$net getName] {*}$options } message] } {
    puts $message
    verdict "grid of [$net getName]" 1
  } else {
    verdict "grid of [$net getName]" 0
  }
}

report_design_area
puts "CHECK DONE"
