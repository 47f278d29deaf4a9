# donkey_chk sign-off for the 1.05 GHz speed grade

include = ["signoff/donkey_chk_1050.limits.toml", "signoff/donkey_chk_shared.toml"]
design = "design.json"
patience = 4

# One layout serves both grades, and each mode reads the clk period.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "952" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "952" }

# The bench runs clk at 1.0 ns unless told, and power is taken at the
# signed-off period.
[power]
workload = "test=workload +period_ns=0.952"
