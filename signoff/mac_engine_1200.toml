include = ["signoff/mac_engine.limits.toml", "signoff/mac_engine.supply.toml", "signoff/mac_engine.design.toml"]
name = "mac_engine-1200"
# The same bench and RTL with every run at the grade's period, so that the
# workload gives the power and IR drop at 1.2 GHz.
design = "designs/mac_engine_1200.json"

[[mode]]
name = "func"
sdc = ["constraints/mac_engine.sdc"]
vars = { CLOCK_PERIOD_PS = "833.3" }

[[mode]]
name = "shift"
sdc = ["constraints/mac_engine_shift.sdc"]
vars = { CLOCK_PERIOD_PS = "833.3" }

# THE 1.2 GHZ GRADE
[[goal]]
figure = "period_ns"
max = 0.8333

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# The clk to pclk crossing bounds follow the grade's period, because
# QUEUE_COUNT stays coherent only while its two bits reach the first
# synchronizer stage within one clk period of each other.
[[goal]]
figure = "max_delays_ns"
max = 0.8333
