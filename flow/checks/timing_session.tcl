# ============================================================================
# timing_session.tcl  One corner and mode of the routed block in OpenSTA
# ============================================================================
# Sourced by the clock and slack checks. Reads CHECK_ODB and CHECK_SPEF at
# CHECK_CORNER (SS, TT or FF) in CHECK_MODE (func or shift), with the
# constraints as sign-off reads them and the clocks propagated.

foreach name {CHECK_ODB CHECK_SPEF CHECK_CORNER CHECK_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  if {$name in {CHECK_ODB CHECK_SPEF} && ![file exists $::env($name)]} {
    puts "FAIL setup: $::env($name) does not exist"
    exit 1
  }
}

set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)
set role   [dict get {SS slow TT typical FF fast} $corner]
set libs   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Libraries of the corner: LVT and SLVT cells, RVT port drivers, the macro
set files [glob $libs/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_2*.lib* \
                $libs/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib.gz \
                $libs/fakeram7_128x64.lib]
foreach file $files {
  read_liberty $file
}
read_db $::env(CHECK_ODB)
read_spef $::env(CHECK_SPEF)

set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE)   $role
set ::clock_tree_built 1
set sdc flow/constraints/$mode.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
read_sdc $sdc
set_propagated_clock [all_clocks]
