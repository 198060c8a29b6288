# Extraction for timing in the same session
# extract_parasitics fills the database only, and the timer goes on without
# wire parasitics until they are read back: the ECO stage of slice-route-2
# read +79 ps of setup where sign-off, on the same layout, read -77 ps.
proc extract_for_timing { spef } {
  if { ![info exists ::rcx_corner_defined] } {
    define_process_corner -ext_model_index 0 X
    set ::rcx_corner_defined 1
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}
