# Final figures with the extracted parasitics read at each corner
#
# The stock report reads the SPEF once, which leaves fast-corner hold a few
# ps off sign-off's. Each corner reads it on its own here.

set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  error "final report: no parasitics in $spef"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# A fault in these records stops neither the GDS nor sign-off, which judge
# the design themselves. It is printed and written into the records instead.
proc write_final_records {} {
  source flow/route_figures.tcl
  report_all_figures $::env(REPORTS_DIR)/6_final_figures.rpt

  # Worst setup path of each clock at the slow corner and hold at the fast one
  set paths_file $::env(REPORTS_DIR)/6_final_paths.rpt
  file delete -force $paths_file
  foreach clock [all_clocks] {
    report_checks -path_delay max -scenes slow -to $clock -group_path_count 1 \
      -format full_clock -fields {fanout cap slew} -digits 1 >> $paths_file
    report_checks -path_delay min -scenes fast -to $clock -group_path_count 1 \
      -format full_clock -fields {fanout cap slew} -digits 1 >> $paths_file
  }
}

if {[catch write_final_records message]} {
  puts "FINAL RECORDS FAILED: $message"
  set channel [open $::env(REPORTS_DIR)/6_final_figures.rpt a]
  puts $channel "FINAL RECORDS FAILED: $message"
  close $channel
}
