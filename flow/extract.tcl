foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cut layers no resistance, so extraction would count every via as
# free. Each cut gets the resistance that the kit's RC file gives it, there in kilohms.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {1000.0 * $kilohms}]
    incr cuts
  }
}
close $rc_file
if {$cuts == 0} {
  error "no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}

# The kit's rules hold one model, which serves every corner.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
