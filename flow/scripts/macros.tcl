# ============================================================================
# macros.tcl  Configuration memory row and read-register channels
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Memories by role
# ----------------------------------------------------------------------------

# Pairs from west to east, each as {west east}
set pairs {
  {key_a_layout0 key_a_layout1}
  {key_b_layout0 key_b_layout1}
  {table_a       table_b}
  {microcode0    microcode1}
}

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
if {[llength $memories] != 8} {
  utl::error FLW 911 "macros: [llength $memories] macros found, 8 expected"
}

proc find_memory {memories role} {
  set found [lsearch -all -inline -glob [lmap inst $memories {$inst getName}] "*${role}.*"]
  if {[llength $found] != 1} {
    utl::error FLW 912 "macros: [llength $found] macros named like $role"
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}

# ----------------------------------------------------------------------------
# Row against the north edge
# ----------------------------------------------------------------------------

set master [[lindex $memories 0] getMaster]
set width  [$master getWidth]
set height [$master getHeight]

# The two outer pairs stand against the core's west and east edges, and the
# second and third pairs leave what remains of the width to the ring agent.
# Neighbouring pairs abut back to back. Every row segment ends in the kit's
# tap cell, so the rows in a narrow gap keep their taps.
set channel    [expr {12 * $dbu}]
set pair_width [expr {2 * $width + $channel}]
set gap        [expr {[$core dx] - 4 * $pair_width}]
if {$gap < 0} {
  utl::error FLW 913 "macros: the row is [expr {double(-$gap) / $dbu}] um wider than the core"
}
utl::report [format "macros: ring agent gap of %.3f um" [expr {double($gap) / $dbu}]]

# The macro's M4 pins land on tracks where its origin is a multiple of the
# M4 pitch, so the row drops to that grid below the core's top.
set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set y     [expr {(([$core yMax] - $height) / $pitch) * $pitch}]

set channels {}
for {set p 0} {$p < 4} {incr p} {
  lassign [lindex $pairs $p] west_role east_role
  set x [expr {[$core xMin] + $p * $pair_width + ($p >= 2 ? $gap : 0)}]

  set west [find_memory $memories $west_role]
  set east [find_memory $memories $east_role]
  place_macro -macro_name [$west getName] -orientation MY \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  place_macro -macro_name [$east getName] -orientation R0 \
    -location [list [expr {double($x + $width + $channel) / $dbu}] [expr {double($y) / $dbu}]]

  lappend channels [list $west $east]
}

# Placement halos
# One micron all round, as the rows are cut, so that no cell abuts a
# memory's pins or obstruction.
set halo [expr {1 * $dbu}]
foreach inst $memories {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# ----------------------------------------------------------------------------
# Read-register channels
# ----------------------------------------------------------------------------

# Each pair's channel is an exclusive region that holds the read registers
# of both macros and their clock gates. Other logic stays out, so that the
# hold buffers of the macro inputs find room beside the pins.
set index 0
foreach pair $channels {
  lassign $pair west east
  set west_box [$west getBBox]
  set east_box [$east getBBox]

  set members {}
  foreach memory $pair {
    set registers 0
    foreach iterm [$memory getITerms] {
      if {![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        set inst [$sink getInst]
        if {$inst eq $memory || ![[$inst getMaster] isSequential]} {
          continue
        }
        lappend members $inst
        incr registers
        set gate [[[$inst findITerm CLK] getNet] getFirstOutput]
        if {$gate ne "NULL" && [string match ICG* [[[$gate getInst] getMaster] getName]]} {
          lappend members [$gate getInst]
        }
      }
    }
    if {$registers != 64} {
      utl::error FLW 914 "macros: [$memory getName] drives $registers read registers"
    }
  }

  set region [odb::dbRegion_create $block "channel_$index"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$west_box xMax] [$west_box yMin] [$east_box xMin] [$east_box yMax]
  set group [odb::dbGroup_create $region "channel_$index"]
  # By instance name, so that the group's order, and the placement after
  # it, is the same in every session (object handles are addresses).
  set names [lsort -unique [lmap inst $members {$inst getName}]]
  foreach name $names {
    $group addInst [$block findInst $name]
  }
  utl::report "macros: channel_$index holds [llength $names] cells"
  incr index
}
