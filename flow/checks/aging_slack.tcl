# ============================================================================
# aging_slack.tcl  Setup slack at SS with and without the aging derate
# ============================================================================
# The constraints put 4% of end-of-life aging on late cell delays at SS. The
# same session then takes it off and reports the slack again. Only the
# figure with aging is held to zero.

source [file dirname [info script]]/timing_session.tcl

set with_aging [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns_aging  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(CHECK_REPORT)

# Fresh cells: 5% OCV alone, 10% on the typical-only macros
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]
set without_aging [sta::time_sta_ui [sta::worst_slack_cmd max]]

puts [format "setup WNS at %s in %s: %.1f ps with aging (TNS %.1f ps), %.1f ps without" \
  $corner $mode $with_aging $tns_aging $without_aging]
if {$with_aging >= 0.0} {
  puts "PASS aging_slack/$corner/$mode: [format %.1f $with_aging] ps with aging, [format %.1f $without_aging] ps without"
} else {
  puts "FAIL aging_slack/$corner/$mode: [format %.1f $with_aging] ps with aging, [format %.1f $without_aging] ps without"
  exit 1
}
