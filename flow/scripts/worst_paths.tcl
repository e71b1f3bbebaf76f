source [file join [file dirname [info script]] .. .. checks common.tcl]

set corner [need_env PATHS_CORNER]
set check [need_env PATHS_CHECK]
suppress_message STA 1212
read_corner_libs $corner
read_layout [need_env PATHS_DEF]
read_spef [need_file [need_env PATHS_SPEF]]
# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc [need_file [need_env PATHS_SDC]]
set_propagated_clock [all_clocks]

# input pins split each stage into its wire and its cell
report_checks -path_delay $check -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 4 \
  > [need_env PATHS_REPORT]
report_worst_slack -$check -digits 4
