# LAYOUT TOOL HOOKS
# The flow's scripts call these procedures where the layout tool takes options of its own beyond
# OpenROAD's. Another tool gives an empty list.

# Hold repair
# laypnr aims ends that miss the hold margin past it and pads ends that meet it narrowly. These
# options aim at the margin alone, which roughly halved the hold cells on one placement.
proc hold_repair_options {} {
  return {-hold_beyond 0 -hold_missed_only}
}
