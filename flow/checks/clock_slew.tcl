# ============================================================================
# clock_slew.tcl  Transition at every pin of the clock trees
# ============================================================================
# Every pin in a clock network (tree buffers, clock gates, register, latch
# and macro clock pins) is read at one corner and mode and held to 50 ps.

source [file dirname [info script]]/timing_session.tcl

set limit 50.0
set pins {}
foreach pin [get_pins -hierarchical *] {
  if {[llength [get_property $pin clocks]] > 0} {
    lappend pins [list [get_property $pin slew_max] [get_full_name $pin]]
  }
}
if {[llength $pins] < 8000} {
  puts "FAIL clock_slew/$corner/$mode: only [llength $pins] clock pins found"
  exit 1
}

set sorted [lsort -real -decreasing -index 0 $pins]
set over 0
foreach entry $sorted {
  if {[lindex $entry 0] > $limit} {
    incr over
  }
}

puts "Worst clock pins at $corner in $mode"
foreach entry [lrange $sorted 0 9] {
  puts [format "  %7.1f ps  %s" {*}[lrange $entry 0 1]]
}
puts "Macro clock pins at $corner in $mode"
foreach entry $sorted {
  if {[string match *u_macro/clk [lindex $entry 1]]} {
    puts [format "  %7.1f ps  %s" {*}[lrange $entry 0 1]]
  }
}

set worst [lindex $sorted 0]
set detail [format "%d clock pins, worst %.1f ps at %s, %d over %.0f ps" [llength $pins] {*}[lrange $worst 0 1] $over $limit]
if {$over == 0} {
  puts "PASS clock_slew/$corner/$mode: $detail"
} else {
  puts "FAIL clock_slew/$corner/$mode: $detail"
  exit 1
}
