# Layout tool options beyond OpenROAD's

# Bound the clock tree's skew, which the tree builder otherwise trades for data-path slack
set tree_options {-max_skew 25}

# Pad only the ends that miss the hold margin, and aim those 2 ps past it. Without the first option
# the tool's repair_timing also pads ends that meet the margin narrowly: on the finished layout of
# sign-off run 4 it added 2,061 cells where 74 brought every end to the margin. Sign-off read the
# padded SRAM write-data ends of a trial layout up to 0.7 ps below the flow, hence the second.
set hold_repair_options {-hold_missed_only -hold_beyond 2}

# Time each input of a gate alone on the routed layout, as sign-off's timer does. By default the tool
# adds a delay where several inputs of a gate carry one signal: 7.6 ps on an OA332 of release 1.1's
# worst path at SS, which left the flow's setup 6.2 ps below sign-off's.
set routed_timing_commands {{set_joint_inputs 0}}
