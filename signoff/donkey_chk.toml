# donkey_chk sign-off at 1.0 GHz

include = ["signoff/donkey_chk.limits.toml", "signoff/donkey_chk_shared.toml"]
design = "design.json"
patience = 4

# One layout serves both grades, and each mode reads the clk period.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "1000" }
