# ============================================================================
# pin_access_wire_loss.tcl  Wire lost in the incremental global route after a detailed route
# ============================================================================
# Not a flow step. Reads PROBE_ODB (a routed block), with PROBE_ROUTE=1 runs
# one round of the detailed router on it in the same session (as the filler
# stage's repair does from its second pass on), then opens the incremental
# global route (global_route -start_incremental), gives cell PROBE_CELL the
# master PROBE_MASTER (same width, so nothing moves), closes it
# (global_route -end_incremental) and names the nets, other than the
# cell's own, that had wire before and have none after. With PROBE_HOLD=1
# the wire of every such net is detached while the global route is open
# and attached again after it, as route_size_eco.tcl does for the upper
# clock nets (size_eco_hold_upper). A last step takes the wire off one net
# on purpose and prints FAIL unless the probe's count names it. Uses
# PROBE_THREADS threads (4 if unset).

source [file join [file dirname [info script]] common.tcl]
probe_require {PROBE_ODB PROBE_CELL PROBE_MASTER}
foreach name {PROBE_ROUTE PROBE_HOLD} {
  set ::probe([string tolower [string range $name 6 end]]) \
    [expr {[info exists ::env($name)] && $::env($name) eq "1"}]
}
set_thread_count [expr {[info exists ::env(PROBE_THREADS)] ? $::env(PROBE_THREADS) : 4}]
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]

proc probe_wired {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Names in before that are not in after, nor in skip
proc probe_lost {before after skip} {
  set now [dict create]
  foreach name [concat $after $skip] {
    dict set now $name 1
  }
  return [lmap name $before {expr {[dict exists $now $name] ? [continue] : $name}}]
}

if {$::probe(route)} {
  detailed_route -droute_end_iter 1 -verbose 0
  puts "probe: detailed route in this session"
}

set inst   [$block findInst $::env(PROBE_CELL)]
set master [[ord::get_db] findMaster $::env(PROBE_MASTER)]
if {$inst eq "NULL" || $master eq "NULL"} {
  puts "FAIL probe: no cell $::env(PROBE_CELL) or master $::env(PROBE_MASTER)"
  exit 1
}
if {[$master getWidth] != [[$inst getMaster] getWidth]} {
  puts "FAIL probe: $::env(PROBE_MASTER) is not as wide as [[$inst getMaster] getName]"
  exit 1
}
set own {}
foreach iterm [$inst getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    lappend own [[$iterm getNet] getName]
  }
}
set before [probe_wired]
set held {}
if {$::probe(hold)} {
  foreach name [probe_lost $before {} $own] {
    set wire [[$block findNet $name] getWire]
    lappend held [list $name [$wire getId]]
    $wire detach
  }
}
global_route -start_incremental
$inst swapMaster $master
global_route -end_incremental
foreach entry $held {
  lassign $entry name id
  set wire [odb::dbWire_getWire $block $id]
  if {$wire eq "NULL" || [$wire getNet] ne "NULL"} {
    puts "FAIL probe: the wire of $name cannot be attached again"
    exit 1
  }
  $wire attach [$block findNet $name]
}
set lost [probe_lost $before [probe_wired] $own]
puts "probe: [$inst getName] to [$master getName], route $::probe(route), hold $::probe(hold):\
  [llength $before] nets with wire before; [llength $lost] others without wire after"
foreach name $lost {
  set cells [lmap iterm [[$block findNet $name] getITerms] {
    set cell [$iterm getInst]
    format "%s %s %s" [$cell getName] [[$cell getMaster] getName] [$cell getLocation]
  }]
  puts "  lost $name: [join $cells {; }]"
}

# Bad input: a net's wire taken off must be named
set before [probe_wired]
set victim [lindex [probe_lost $before {} $own] 0]
odb::dbWire_destroy [[$block findNet $victim] getWire]
if {[probe_lost $before [probe_wired] $own] ne [list $victim]} {
  puts "FAIL probe: the wire taken off $victim was not named alone"
  exit 1
}
puts "probe: the bad input was named ($victim)"
