# Layout tool options of a functional ECO. The frozen flow's hooks stay in layout_hooks.tcl, so
# that its stages keep their inputs.

# Setup repair of the cells that an ECO copies in. Start cells keep their places, so the repair
# neither moves cells nor removes buffers. At the default price of area (1.2 % for 1 % of period)
# the 1.1 timing ECO stage took back every step on the 1.2 cone, which missed setup at SS by 208 ps,
# and the block has room. Sizing and buffers alone left the cone's carry chains 150 ps short once
# routed, so the repair may also rebuild them; a rebuilt cone holds only copied cells, since it
# stops at registers.
proc eco_setup_repair {margin} {
  set_opt_config -area_per_period 30 -effort high
  repair_timing -setup -setup_margin $margin -skip_buffer_removal
}
