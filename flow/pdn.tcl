source [file join [file dirname [info script]] setup.tcl]

load_stage 2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, with straps on M9 (vertical) and M8 (horizontal) only, so that M1 to M7 stay free for signals
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

set m9_width $::env(PDN_M9_WIDTH)
set m9_pitch $::env(PDN_M9_PITCH)
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $::env(PDN_M9_OFFSET) \
  -spacing [expr { $m9_pitch / 2 - $m9_width }] -starts_with POWER

# M8 runs along the rails, so a strap over a rail would stop that rail's stacks to M9. Each M8 strap is
# therefore narrow and centred between two rails, found from a tap cell's VDD pin in the bottom row, where it
# clears the stacks' M8 pads on both sides by the layer's spacing.
set core_bottom [[$block getCoreArea] yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set vdd_rail ""
foreach inst [$block getInsts] {
  set iterm [$inst findITerm VDD]
  if { $iterm != "NULL" && [[$inst getMaster] getName] == $::env(TAP_CELL_NAME) && [[$inst getBBox] yMin] == $core_bottom } {
    set box [$iterm getBBox]
    set vdd_rail [expr { ([$box yMin] + [$box yMax]) / 2 - $core_bottom }]
    break
  }
}
if { $vdd_rail == "" } {
  error "no tap cell in the bottom row to find the VDD rail"
}
set m8_width $::env(PDN_M8_WIDTH)
set m8_pitch $::env(PDN_M8_PITCH)
set m8_offset [expr { $vdd_rail + (2 * $::env(PDN_M8_FIRST_PAIR) + 0.5) * $row_height }]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset [microns $m8_offset] \
  -spacing [expr { $m8_pitch / 2 - $m8_width }] -starts_with POWER

# The stacks from the rails to M9 keep to a few cuts, as each one blocks the vertical signal layers under the
# strap. The cut pitches keep the V6 and V8 arrays within the deck's spacing.
set cut_pitch $::env(PDN_CUT_PITCH)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns $::env(PDN_STACK_COLUMNS) -cut_pitch [list $cut_pitch $cut_pitch]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $cut_pitch $cut_pitch]

# banks: their M4 supply pins straight up to the M9 straps that cross them. The core grid's M8 straps stop
# at the halo: without one, a strap ended 25 nm from the M8 pad of a bank stack at the bank's edge, a notch
# that the deck's M8.S.5 spacing rule flagged at sign-off.
set bank_halo $::env(PDN_BANK_HALO)
define_pdn_grid -name bank -voltage_domains CORE -macro -cells $::env(BANK_MASTER) -orient {R0 MY} \
  -halo [list $bank_halo $bank_halo $bank_halo $bank_halo]
add_pdn_connect -grid bank -layers {M4 M9} -max_columns $::env(PDN_STACK_COLUMNS) -cut_pitch [list $cut_pitch $cut_pitch]

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage 3_pdn.odb
