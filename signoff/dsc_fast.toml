# Die-shift compensator sign-off, 1.2 GHz grade

include = ["signoff/dsc_fast.limits.toml", "signoff/dsc.bumps.toml", "signoff/dsc_common.toml"]

# The build folder, which a trial layout may replace, and the core period in ns, which make passes
# from the grade table of the constraints (-D core_period_ns=0.833), so that the period stands in one
# place. Left empty, the workload's period is unreadable and the power check fails.
[vars]
build = "build/dsc_fast"
core_period_ns = ""

[[mode]]
name = "func"
sdc = ["constraints/dsc_func.sdc"]
vars = { DSC_GRADE = "dsc_fast" }

[[mode]]
name = "shift"
sdc = ["constraints/dsc_shift.sdc"]
vars = { DSC_GRADE = "dsc_fast" }

# The bump sites come from the included file, the SRAMs' power from the limits, and the activity
# from the bench's workload run at the grade's period, which the bench takes ahead of the one that
# the sign-off command adds
[power]
workload = "test=workload +period_ns=$core_period_ns"

# Views for chip integration, made again by make views from the final layout, one entry a file
[[rebuilt]]
committed = "views/dsc.lef"
built = "build/dsc_fast/views/dsc.lef"

[[rebuilt]]
committed = "views/fast/dsc_SS.lib"
built = "build/dsc_fast/views/dsc_SS.lib"

[[rebuilt]]
committed = "views/fast/dsc_FF.lib"
built = "build/dsc_fast/views/dsc_FF.lib"

[[rebuilt]]
committed = "views/fast/dsc_shift_SS.lib"
built = "build/dsc_fast/views/dsc_shift_SS.lib"

[[rebuilt]]
committed = "views/fast/dsc_shift_FF.lib"
built = "build/dsc_fast/views/dsc_shift_FF.lib"

[[rebuilt]]
committed = "views/fast/dsc_func_SS.sdc"
built = "build/dsc_fast/views/dsc_func_SS.sdc"

[[rebuilt]]
committed = "views/fast/dsc_func_FF.sdc"
built = "build/dsc_fast/views/dsc_func_FF.sdc"

[[rebuilt]]
committed = "views/fast/dsc_shift_SS.sdc"
built = "build/dsc_fast/views/dsc_shift_SS.sdc"

[[rebuilt]]
committed = "views/fast/dsc_shift_FF.sdc"
built = "build/dsc_fast/views/dsc_shift_FF.sdc"

[[rebuilt]]
committed = "views/fast/dsc_spares.txt"
built = "build/dsc_fast/views/dsc_spares.txt"

# The 1.2 GHz grade's targets: placed cells, datapath setup at SS and hold at FF in both modes
[[goal]]
figure = "placed_cells"
max = 56000

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

[[goal]]
figure = "cell_leakage_mw"
value = "leakage_power_mw - 9 * 0.1289"
