# Die-shift compensator sign-off, 1.0 GHz grade in the portrait outline

include = ["signoff/dsc_tall.limits.toml", "signoff/dsc_tall.bumps.toml", "signoff/dsc_common.toml"]

# The build folder, which a trial layout may replace
[vars]
build = "build/dsc_tall"

[[mode]]
name = "func"
sdc = ["constraints/dsc_func.sdc"]
vars = { DSC_GRADE = "dsc" }

[[mode]]
name = "shift"
sdc = ["constraints/dsc_shift.sdc"]
vars = { DSC_GRADE = "dsc" }

# The bump sites come from the included file, the SRAMs' power from the limits, and the activity
# from the bench's workload run
[power]
workload = "test=workload"

# Views for chip integration, made again by make views from the final layout, one entry a file
[[rebuilt]]
committed = "views/tall/dsc.lef"
built = "build/dsc_tall/views/dsc.lef"

[[rebuilt]]
committed = "views/tall/dsc_SS.lib"
built = "build/dsc_tall/views/dsc_SS.lib"

[[rebuilt]]
committed = "views/tall/dsc_FF.lib"
built = "build/dsc_tall/views/dsc_FF.lib"

[[rebuilt]]
committed = "views/tall/dsc_shift_SS.lib"
built = "build/dsc_tall/views/dsc_shift_SS.lib"

[[rebuilt]]
committed = "views/tall/dsc_shift_FF.lib"
built = "build/dsc_tall/views/dsc_shift_FF.lib"

[[rebuilt]]
committed = "views/tall/dsc_func_SS.sdc"
built = "build/dsc_tall/views/dsc_func_SS.sdc"

[[rebuilt]]
committed = "views/tall/dsc_func_FF.sdc"
built = "build/dsc_tall/views/dsc_func_FF.sdc"

[[rebuilt]]
committed = "views/tall/dsc_shift_SS.sdc"
built = "build/dsc_tall/views/dsc_shift_SS.sdc"

[[rebuilt]]
committed = "views/tall/dsc_shift_FF.sdc"
built = "build/dsc_tall/views/dsc_shift_FF.sdc"

[[rebuilt]]
committed = "views/tall/dsc_spares.txt"
built = "build/dsc_tall/views/dsc_spares.txt"

# The portrait layout's targets against sign-off run 10 of the 1.0 GHz grade: placed cells at most
# 3% more, datapath setup at SS and hold at FF in both modes as that grade's, and standard-cell
# leakage at the power corner, which is the whole leakage less the nine SRAMs' 128.9 uW each from
# their Liberty
[[goal]]
figure = "placed_cells"
max = 54150

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

[[goal]]
figure = "cell_leakage_mw"
value = "leakage_power_mw - 9 * 0.1289"
max = 0.603
