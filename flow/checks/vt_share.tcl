# ============================================================================
# vt_share.tcl  Share of SLVT cells in the final block
# ============================================================================
# Counts the standard cells of CHECK_ODB by threshold flavour, leaving out
# taps, fillers and decaps, and holds the SLVT share to 28%.

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL setup: CHECK_ODB is not set or does not exist"
  exit 1
}
read_db $::env(CHECK_ODB)

set counts {L 0 SL 0 R 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
    puts "FAIL vt_share: cell [$master getName] has no known flavour"
    exit 1
  }
  dict incr counts $flavour
  incr cells
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
set detail [format "%d cells: %d LVT, %d SLVT (%.1f%%), %d RVT" $cells [dict get $counts L] [dict get $counts SL] $share [dict get $counts R]]
if {$share <= 28.0} {
  puts "PASS vt_share: $detail"
} else {
  puts "FAIL vt_share: $detail"
  exit 1
}
