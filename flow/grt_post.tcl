# After global routing: repair with the global router's parasitics
#
# The stage's own repair is skipped (SKIP_INCREMENTAL_REPAIR), since its hold
# repair stalled on run r11's placement: one buffer a pass on a WCB scan-in
# pin (u_wcb/g_entry[8].mask_field[11] in the first run, g_entry[26] in run
# r11m), the slack never changing, 230 buffers in three minutes with no end
# in sight. Here the repair is the stage's own sequence with setup alone;
# hold was repaired after the tree with placement parasitics, and is
# repaired again on the routed block by the ECO rounds, with extracted
# parasitics in each mode.

repair_design_helper
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

puts "Repair setup violations..."
log_cmd estimate_parasitics -global_routing
repair_timing_helper -setup
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

log_cmd estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
# The guides were written before this hook: again, for the repaired nets
write_guides $::env(RESULTS_DIR)/route.guide
