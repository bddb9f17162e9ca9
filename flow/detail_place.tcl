# ============================================================================
# detail_place.tcl  --  design repair, legal placement and timing report
# ============================================================================

source flow/libraries.tcl
source flow/settings.tcl

read_db $::env(IN_DB)
read_views 0
read_constraints
set_routing_layers -signal $signal_layers

# Slew, capacitance and fanout of 8, then rows. The scan outputs' kept
# buffers name the chain ends that the equivalence check holds at 0.
set_dont_touch [get_cells u_scan_tie*]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

check_power_grid -net VDD
check_power_grid -net VSS

# Slow corner, functional clocks, ideal clocks before the tree
estimate_parasitics -placement
set report $::env(OUT_DIR)/timing.txt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay max -digits 3 >> $report
report_design_area >> $report

save_stage place
