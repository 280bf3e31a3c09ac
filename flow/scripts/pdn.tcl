# ============================================================================
# pdn.tcl  Power grid of the PCU
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails and straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8  -offset 5.4

# Mesh
# M8 is laid from the macro row, so that straps of both nets cross every
# memory whatever the height of the core. Its short pitch keeps the M5 straps
# fed near the south edge too.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set row_y     [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [lindex [$inst getLocation] 1] : "Inf"}
}]]
set m8_offset [expr {fmod(double($row_y - [[$block getCoreArea] yMin]) / $dbu + 1.6, 5.4)}]

add_pdn_stripe -grid core -layer M8 -width 1.6  -spacing 1.1   -pitch 5.4   -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6  -spacing 9.2   -pitch 21.6  -offset 4.0

# Vias
# The kit's V6 spacing is looser than the rule deck's, and V8 arrays at the
# default pitch break its wire rules, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# Each memory feeds its array from M4 stripes under its obstruction. Dense M5
# straps over it carry that current up to the M8 mesh.
define_pdn_grid -name memories -macro -cells fakeram7_128x64 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe  -grid memories -layer M5 -width 0.12 -spacing 0.888 -pitch 2.016 -offset 0.74 \
  -number_of_straps 8
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch 0.078
