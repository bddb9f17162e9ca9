# ============================================================================
# report_timing.tcl  --  placed timing of one sign-off mode
# ============================================================================

source flow/libraries.tcl

read_db $::env(IN_DB)
read_views 0
read_sdc constraints/$::env(MODE).sdc
source $platform/setRC.tcl

# Slow corner, ideal clocks before the tree
estimate_parasitics -placement
set report $::env(OUT_DIR)/timing_$::env(MODE).txt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay max -digits 3 >> $report
