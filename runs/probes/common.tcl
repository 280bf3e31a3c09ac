# ============================================================================
# common.tcl  Shared setup of the OpenROAD probes
# ============================================================================

proc probe_require {names} {
  foreach name $names {
    if {![info exists ::env($name)]} {
      puts "FAIL probe: $name is not set"
      exit 1
    }
  }
}
