# Synthesis of the patched RTL only. The copied cone is placed into the finished 1.1 layout without
# the flow's timing-driven placement, and its counters' adders, synthesised at the block's own
# margin, were 72 ps short at SS after repair. The cone is therefore synthesised against a tighter
# core clock.
set_clock_uncertainty -setup 150 [get_clocks clk]
