include = ["signoff/acq.limits.toml", "signoff/acq_common.toml"]
design = "design.json"

# 90 MHz grade: the functional constraints take the grade's figures from these
# variables, each the specification's value itself.
[[mode]]
name = "func"
sdc = ["constraints/acq_func.sdc"]
vars = { CORE_PERIOD_NS = "11.111", CORE_BOUND_NS = "11.1", FE_DELAY_NS = "7.2", CTL_DELAY_NS = "5.0" }

[[mode]]
name = "shift"
sdc = ["constraints/acq_shift.sdc"]
