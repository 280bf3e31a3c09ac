# ============================================================================
# check_place.tcl  Constraint, macro and supply checks after placement
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

set block    [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The constraints as written, so that a name which matches nothing shows.
# They are read as sign-off reads its functional mode, with scan enable held
# low, since the flow's own view times nothing from it.
set ::env(SIGNOFF_MODE) func
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set text [utl::teeStringEnd]
foreach line [split $text "\n"] {
  if {[regexp {^\[(WARNING|ERROR)} $line]} {
    lappend failures "constraints: $line"
  }
}

utl::teeStringBegin
check_setup -verbose
set text [utl::teeStringEnd]
foreach line [split [string trim $text] "\n"] {
  if {$line ne ""} {
    lappend failures "timing setup: $line"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name: status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name: outside the core"
  }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    lappend failures "macro $name: off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name: overlaps $other"
    }
  }
  lappend boxes $name $box
}
if {![llength $boxes]} {
  lappend failures "macros: none placed"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr open] <= 20} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open > 20} {
  lappend failures "supply: [expr {$open - 20}] more supply pins unconnected"
}

# Cells are not yet in rows, so only the grid, the macros and the taps are
# traced.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} connected] || !$connected} {
    lappend failures "supply: grid of $net is not in one piece"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 921 "check_place: [llength $failures] failures"
}
set marker [open $::env(RESULTS_DIR)/3_3_place_gp.checked w]
close $marker
utl::report "check_place: constraints, macros and supplies clean"
