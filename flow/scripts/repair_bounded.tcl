# Bounded repair after the top's tree
# A full setup pass over the top made no progress in 40 minutes (top-cts-4),
# so setup works on the worst tenth of the failing endpoints in the
# functional mode, and hold is held to 25% more instances. Hold repair stops
# with an error at that count (RSZ-0060), which is caught. What is left is
# written out and goes to the ECO stage after routing.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -repair_tns 10 -skip_last_gasp -verbose
unset_case_analysis [get_ports scan_en]
if { [catch { repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 25 -verbose } message] } {
  puts "repair_bounded: hold repair stopped: $message"
}

report_checks -path_delay min -group_path_count 20 -format end > $::env(REPORTS_DIR)/4_cts_hold.txt
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORTS_DIR)/4_cts_setup.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  >> $::env(REPORTS_DIR)/4_cts_hold.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  >> $::env(REPORTS_DIR)/4_cts_setup.txt
