# ============================================================================
# cts_post.tcl  Memory clocks, timing repair and legalization
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Channel group whose region borders an instance
proc channel_group {inst} {
  set box [$inst getBBox]
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL" || ![string match channel_* [$group getName]]} {
      continue
    }
    set area [lindex [$region getBoundaries] 0]
    if {[$area xMin] <= [$box xMax] && [$box xMin] <= [$area xMax] &&
        [$area yMin] <= [$box yMax] && [$box yMin] <= [$area yMax]} {
      return $group
    }
  }
  return "NULL"
}

# ----------------------------------------------------------------------------
# Clock transition
# ----------------------------------------------------------------------------

# The tree builder leaves spread nets around the memory row at up to
# 120 ps. A slow net's loads are regrouped behind buffers of the tree's own
# type, with one more half way to a distant group. A weak clock gate is
# upsized instead, and a clock port gets one buffer under its pin. Each pass
# takes the slow nets nearest the root, and no net is split twice.
source [file join [file dirname [info script]] clusters.tcl]

set clock_master [$db findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set gate_master  [$db findMaster ICGx4_ASAP7_75t_L]
set target       42.0
set span         [expr {30 * [$block getDbUnitsPerMicron]}]
set reach        [expr {50 * [$block getDbUnitsPerMicron]}]
set repeaters    0

proc clock_buffer {master x y} {
  set block  [ord::get_db_block]
  set index  [incr ::clock_repeater_index]
  set buffer [odb::dbInst_create $block $master "clock_repeater_$index"]
  set net    [odb::dbNet_create $block "clock_repeater_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] $net]
}

# Buffer stages between a clock net and its port
proc clock_depth {net} {
  set depth 0
  while {[set driver [$net getFirstOutput]] ne "NULL" && $depth < 64} {
    set inst  [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
    incr depth
  }
  return $depth
}

# Centre of the pin that drives a net, a port or an instance pin
proc driver_point {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
    return [list $x $y]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc load_slew {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
}

set ::clock_repeater_index 0
set split_nets {}
set_propagated_clock [all_clocks]
for {set pass 0} {$pass < 16} {incr pass} {
  estimate_parasitics -placement
  set slow_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $split_nets [$net getName]]} {
      continue
    }
    set worst 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set worst [expr {max($worst, [load_slew $iterm])}]
      }
    }
    if {$worst > $target} {
      lappend slow_nets [list $net [clock_depth $net]]
    }
  }
  if {![llength $slow_nets]} {
    break
  }
  set slow_nets [lsort -integer -index 1 $slow_nets]
  set depth     [lindex $slow_nets 0 1]
  set split     0
  foreach entry $slow_nets {
    lassign $entry net net_depth
    if {$net_depth > $depth} {
      break
    }
    incr split

    # A weak clock gate is upsized first, and its net looked at again
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^ICGx[12]_} [[[$driver getInst] getMaster] getName]]} {
      [$driver getInst] swapMaster $gate_master
      continue
    }
    dict set split_nets [$net getName] 1
    lassign [driver_point $net] driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {[$net getFirstOutput] eq "NULL"} {
      set core   [$block getCoreArea]
      set height [$clock_master getHeight]
      set driver_y [expr {min(max($driver_y, [$core yMin]), [$core yMax] - $height)}]
      lassign [clock_buffer $clock_master $driver_x $driver_y] input output
      foreach load $loads {
        [lindex $load 2] disconnect
        [lindex $load 2] connect $output
      }
      $input connect $net
      incr repeaters
      continue
    }
    set groups [split_groups $loads 12 $span]
    if {[llength $groups] == 1} {
      set groups [split_groups $loads [expr {max(1, [llength $loads] / 2)}] $span]
    }
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set far [expr {abs($x - $driver_x) + abs($y - $driver_y) > $reach}]
      if {[llength $loads] == 1 && !$far} {
        continue
      }
      lassign [clock_buffer $clock_master $x $y] input output
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $output
      }
      incr repeaters
      if {$far} {
        lassign [clock_buffer $clock_master [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]] \
          middle_input middle_output
        $input connect $middle_output
        set input $middle_input
        incr repeaters
      }
      $input connect $net
    }
  }
  utl::report "cts_post: pass $pass split $split of [llength $slow_nets] clock nets over $target ps, depth $depth"
}
utl::report "cts_post: $repeaters clock repeaters added"

# ----------------------------------------------------------------------------
# Memory clock buffers
# ----------------------------------------------------------------------------

# Each memory's clock pin gets a leaf buffer in its channel, fed from the
# net that clocks the gate of its read registers. The memory then sees the
# ungated clock at about the latency of those registers and of the address
# registers, and the feeding net stays a net above the leaf level.
foreach name $::memory_clock_pins {
  set memory [$block findInst $name]

  # Gate of the read registers
  set register ""
  foreach iterm [$memory getITerms] {
    if {[string match rd_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      foreach sink [[$iterm getNet] getITerms] {
        if {[[[$sink getInst] getMaster] isSequential]} {
          set register [$sink getInst]
          break
        }
      }
    }
    if {$register ne ""} {
      break
    }
  }
  if {$register eq ""} {
    utl::error FLW 941 "cts_post: $name drives no read register"
  }
  set net [[$register findITerm CLK] getNet]
  set gate ""
  for {set depth 0} {$depth < 16 && $gate eq ""} {incr depth} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gate $driver
    } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$gate eq ""} {
    utl::error FLW 942 "cts_post: no clock gate above the read registers of $name"
  }
  set feed [[$gate findITerm CLK] getNet]

  # Leaf buffer beside the clock pin, inside the channel
  set pin     [$memory findITerm clk]
  set buffer  [odb::dbInst_create $block $clock_master "[$memory getName]_clock_buffer"]
  set leaf    [odb::dbNet_create $block "[$memory getName]_clock"]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $leaf
  $pin connect $leaf
  $leaf setSigType CLOCK

  set group [channel_group $memory]
  if {$group eq "NULL"} {
    utl::error FLW 943 "cts_post: $name borders no channel"
  }
  set area [lindex [[$group getRegion] getBoundaries] 0]
  lassign [$pin getAvgXY] found x y
  set x [expr {min(max($x, [$area xMin]), [$area xMax] - [$clock_master getWidth])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $group addInst $buffer
  utl::report "cts_post: $name clocked from [$feed getName] by [$buffer getName]"
}

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(PCU_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}

# The delay cells are barred with the other fractional drives, but give
# the same hold delay as a string of buffers in one cell.
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]

repair_timing_helper

# Hold buffers of the memory inputs join the memory's channel, where the
# pins are.
set joined 0
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} {
    continue
  }
  set group [channel_group $memory]
  foreach pin [$memory getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[dict exists $existing [$inst getName]] || [$inst getGroup] ne "NULL"} {
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        break
      }
      $group addInst $inst
      incr joined
      set net [$input getNet]
    }
  }
}
utl::report "cts_post: $joined repair buffers of memory inputs moved into the channels"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect
