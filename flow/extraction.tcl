# The layout tool's own extraction read hold at the fast corner 4 ps better than sign-off's on the
# same layout, so the routed layout is extracted by OpenROAD, as in sign-off, from a DEF of it.
proc extract_layout {def spef} {
  write_def $def
  set log [file rootname $spef].extract.log
  if {[catch {exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef $::env(OPENROAD) -no_init -no_splash -exit \
      $::env(FLOW_DIR)/extract.tcl > $log 2>@1} message]} {
    error "extraction of $def failed, see $log: $message"
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    error "extraction of $def wrote no $spef, see $log"
  }
}
