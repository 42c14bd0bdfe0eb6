# Reproduction (run 24): see runs/24-release-1.0.1.rst, views written after timing
# Experiment: the view written after the session has been timed
source flow/fdlm_part/view_load.tcl
report_worst_slack -max
set views $::env(PARTITION_VIEWS)
file mkdir $views
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name fdlm_part_$corner $views/fdlm_part_$corner.lib
