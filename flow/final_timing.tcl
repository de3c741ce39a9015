# FINAL TIMING, ONE MODE AND ONE CORNER A SESSION
# The port budgets count from the register nearest the mean clock arrival, and that register is
# chosen when the constraints are read. Sign-off times each mode and corner in a session of its
# own with the parasitics read first; this session does the same on the final layout. The layout
# tool's timer, with every corner in one session, read func FF setup 25 ps under sign-off, since
# it counts the reference register at its early arrival where OpenROAD counts the late one. In
# shift mode the kit's clock gate views drop every falling clock edge at a clock gate, which the
# copies of flow/gate_arcs.py mend.
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set names {slow SS typical TT fast FF}
if {![dict exists $names $corner] || $mode ni {func shift}} {
  error "final timing: mode '$mode' and corner '$corner' are not among func, shift and slow, typical, fast"
}
# The sequential cells are read from copies in which the clock gates' falling arc holds no
# condition (flow/gate_arcs.py gives the reason).
foreach lib $::env([string toupper $corner]_LIBS) {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set lib $::env(TIMING_LIB_DIR)/[string map {.gz {}} [file tail $lib]]
    if {![file exists $lib]} {
      error "final timing: $lib was not written"
    }
  }
  read_liberty $lib
}
read_db $::env(TIMING_DB)
read_spef $::env(LAYOUT_DIR)/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_[string toupper $mode])
# The analysis that sign-off applies: on-chip variation, with recovery, removal and clock gating
# checks. The parasitics are read again, since nets whose arrival the constraints asked for keep
# the load that they had then.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(LAYOUT_DIR)/final.spef

# A path end gives its slack in seconds. It is read by its own method at once, since the next
# search frees it, and get_property on a path end stops this OpenROAD.
set table [open $::env(TIMING_TABLE).new w]
puts $table [join {mode corner check worst_ps total_ps failing_ends} "\t"]
foreach {side check} {max setup min hold} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -sort_by_slack] {
    lappend worst [expr {[$end slack] * 1e12}]
  }
  if {![llength $worst]} {
    error "final timing: no $check path in $mode at $corner"
  }
  set total 0.0
  set failing 0
  foreach end [find_timing_paths -path_delay $side -sort_by_slack -slack_max 0 -group_path_count 100000 \
      -endpoint_path_count 1] {
    set total [expr {$total + [$end slack] * 1e12}]
    incr failing
  }
  puts $table [join [list $mode [dict get $names $corner] $check [format %.1f [tcl::mathfunc::min {*}$worst]] \
    [format %.1f $total] $failing] "\t"]
}
close $table
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(TIMING_PATHS)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  >> $::env(TIMING_PATHS)
file rename -force $::env(TIMING_TABLE).new $::env(TIMING_TABLE)
