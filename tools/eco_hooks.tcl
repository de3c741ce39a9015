# Layout tool options of a functional ECO. The frozen flow's hooks stay in layout_hooks.tcl, so
# that its stages keep their inputs.

# Setup repair of the cells that an ECO copies in. Start cells keep their places and their logic,
# so the repair neither moves cells nor rebuilds or removes them. At the default price of area
# (1.2 % for 1 % of period) the 1.1 timing ECO stage took back every step on the 1.2 cone, which
# missed setup at SS by 208 ps, and the block has room.
proc eco_setup_repair {margin} {
  set_opt_config -area_per_period 20
  repair_timing -setup -setup_margin $margin -skip_cell_moves -skip_remap -skip_buffer_removal
}
