# ============================================================================
# clock_layers.tcl  Routed layers of the clock nets above the leaf level
# ============================================================================

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Nets above the leaf level
# ----------------------------------------------------------------------------

# As the global router sees them, a leaf net reaches the clock pin of a
# flip-flop, a latch or a memory. Clock gates and buffers are no leaves.
set upper {}
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr clock_nets
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL)} [$master getName]])} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    dict set upper [$net getName] 1
  }
}
if {![dict size $upper]} {
  utl::error FLW 951 "clock_layers: no clock net above the leaf level"
}

# ----------------------------------------------------------------------------
# Wire length by layer
# ----------------------------------------------------------------------------

# Read from the final DEF, where a routed wire is a layer and a run of
# points. A single point with a via is a via, and a RECT is a patch of the
# detailed router.
set def     [open $::env(RESULTS_DIR)/6_final.def]
set section ""
set current ""
set lengths {}
set found   0
while {[gets $def line] >= 0} {
  if {[regexp {^\s*(NETS|SPECIALNETS)\s+\d+} $line -> section]} {
    continue
  }
  if {[regexp {^\s*END\s+(NETS|SPECIALNETS)} $line]} {
    set section ""
    continue
  }
  if {$section ne "NETS"} {
    continue
  }
  if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
    set current [expr {[dict exists $upper $name] ? $name : ""}]
    if {$current ne ""} {
      incr found
    }
    continue
  }
  if {$current eq "" || ![regexp {(?:ROUTED|NEW)\s+(\S+)\s+(.*)$} $line -> layer rest]} {
    continue
  }
  if {[string match *RECT* $rest]} {
    continue
  }
  set points [regexp -all -inline {\(\s*(\S+)\s+(\S+)[^)]*\)} $rest]
  set previous_x ""
  set previous_y ""
  set length 0
  foreach {all x y} $points {
    if {$x eq "*"} {
      set x $previous_x
    }
    if {$y eq "*"} {
      set y $previous_y
    }
    if {$previous_x ne ""} {
      incr length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
    }
    set previous_x $x
    set previous_y $y
  }
  if {$length > 0} {
    dict incr lengths $layer $length
  }
}
close $def

if {$found != [dict size $upper]} {
  utl::error FLW 952 "clock_layers: $found of [dict size $upper] nets found in the DEF"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set dbu   [$block getDbUnitsPerMicron]
set wrong 0
utl::report "clock_layers: $clock_nets clock nets, [dict size $upper] above the leaf level"
dict for {layer length} $lengths {
  utl::report [format "clock_layers: %-3s %10.1f um" $layer [expr {double($length) / $dbu}]]
  if {$layer ni {M6 M7}} {
    incr wrong $length
  }
}
if {$wrong > 0} {
  utl::error FLW 953 [format "clock_layers: %.1f um of wire below M6" [expr {double($wrong) / $dbu}]]
}
utl::report "clock_layers: every clock net above the leaf level is on M6 and M7"
