include = ["signoff/acq_100.limits.toml", "signoff/acq_common.toml"]
design = "designs/acq_100.json"

# 100 MHz grade: the functional constraints take the grade's figures from these
# variables, each the specification's value itself.
[[mode]]
name = "func"
sdc = ["constraints/acq_func.sdc"]
vars = { CORE_PERIOD_NS = "10.0", CORE_BOUND_NS = "10.0", FE_DELAY_NS = "6.5", CTL_DELAY_NS = "4.5" }

[[mode]]
name = "shift"
sdc = ["constraints/acq_shift.sdc"]
