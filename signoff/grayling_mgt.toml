include = ["signoff/grayling_mgt.limits.toml", "signoff/grayling_mgt_layout.toml"]
design = "design.json"
# The constraint audit of the functional mode at SS ran past an hour on the closed layout, and the
# default time-out stopped it, so every time-out is doubled.
patience = 6

# MODES

[[mode]]
name = "func"
sdc = ["constraints/grayling_mgt_func.sdc"]
vars = { SPEED_GRADE = "1125" }

[[mode]]
name = "shift"
sdc = ["constraints/grayling_mgt_shift.sdc"]
