# The routed layout as a database for the final timing sessions, read from the final DEF once.
# The layout tool writes its database in a newer schema than OpenROAD reads.
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DIR)/final.def
write_db $::env(TIMING_DB)
