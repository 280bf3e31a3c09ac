# ============================================================================
# port_offsets.tcl  The tree stage's port-register offsets on any stage's block
# ============================================================================
# Not a flow step and not a sign-off check: it repeats, outside the flow,
# the measure that the tree stage acts on (cts_post.tcl, "Port registers"),
# to follow it through the later stages. It reads PROBE_ODB with the flow's
# libraries and PROBE_SDC, and takes parasitics from PROBE_SPEF at each
# corner when that is set, from the flow's extraction (RCX_RULES) when
# PROBE_EXTRACT is 1, and from the placement estimate otherwise, with the
# tree stage's clock wire setting. The
# procedures come from cts_post.tcl itself, so that the probe and the stage
# measure alike. It prints, for each clock, the mean register arrival at
# SS, the port register furthest from it, and how many lie over 2.5% and
# over 5% of the period.

source [file join [file dirname [info script]] common.tcl]
probe_require {PROBE_ODB PROBE_SDC}
source [file join $::env(SCRIPTS_DIR) util.tcl]
source [file join $::env(SCRIPTS_DIR) read_liberty.tcl]
read_db $::env(PROBE_ODB)
set script [file join [file dirname [info script]] .. .. flow scripts cts_post.tcl]
source [file join [file dirname $script] net_names.tcl]
pcu_unique_net_names
read_sdc $::env(PROBE_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(PROBE_SPEF)]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(PROBE_SPEF)
  }
  set source "SPEF $::env(PROBE_SPEF)"
} elseif {[info exists ::env(PROBE_EXTRACT)] && $::env(PROBE_EXTRACT) eq "1"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] port_offsets.spef]
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set source "flow extraction"
} else {
  # Clock wires as the tree stage estimates them (cts_pre.tcl)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
  set source "placement estimate"
}

set handle [open $script]
set text   [read $handle]
close $handle
foreach name {late_arrival_ps tree_clock register_means port_register_names} {
  set start [string first "\nproc $name " $text]
  set end    [string first "\n\x7d\n" $text $start]
  if {$start < 0 || $end < 0} {
    puts "FAIL probe: no procedure $name in $script"
    exit 1
  }
  eval [string range $text $start [expr {$end + 2}]]
}

set block [ord::get_db_block]
set means [register_means]
set names [port_register_names]
if {![llength $names]} {
  puts "FAIL probe: no port register"
  exit 1
}
set worst [dict create]
set over  [dict create]
foreach name $names {
  set inst   [$block findInst $name]
  set clock  [tree_clock [[$inst findITerm CLK] getNet]]
  set period [get_property [get_clocks $clock] period]
  set offset [expr {[late_arrival_ps [get_pins "$name/CLK"]] - [dict get $means $clock]}]
  if {![dict exists $worst $clock] || abs($offset) > abs([lindex [dict get $worst $clock] 0])} {
    dict set worst $clock [list $offset $name]
  }
  foreach share {2.5 5} {
    dict incr over "$clock $share" 0
    if {abs($offset) > $period * $share / 100.0} {
      dict incr over "$clock $share"
    }
  }
}
puts "port_offsets: [llength $names] port registers, $source"
dict for {clock entry} $worst {
  puts [format "port_offsets: %s mean %.1f ps, furthest %+.1f ps at %s, %d over 2.5%%, %d over 5%%" \
    $clock [dict get $means $clock] {*}$entry [dict get $over "$clock 2.5"] [dict get $over "$clock 5"]]
}
