# Power grid: rails and spine straps up to M6, M7 straps over the whole die

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The slices leave a third of their M6 open for top buses. Blocking M5 and M6
# over the slices while the grid is built keeps the spine straps out of those
# bands; pdn_cleanup.tcl removes the blockages again.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set ::slice_blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ffm_slice"} continue
  set box [$inst getBBox]
  foreach layer {M5 M6} {
    lappend ::slice_blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Standard cells in the spine and the channels
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 pairs every 2.7 um as in the slice: the ingress and merger registers at the spine's
# ends draw most of the spine's current.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 over everything, a strap of each supply every 2.7 um: the widest strap the rules allow
# is 0.544 um, and the top's signals use M7 very little. The chip feeds M7 where its M8
# straps cross, every 40 um for each supply.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 2.0 -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Vias between M6 and M7 straps at the default pitch break the V6 spacing rule.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.08

# Slices: their M6 supply straps meet the M7 straps
define_pdn_grid -name slice -macro -cells ffm_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.08

# Landing-buffer macros: supply pins on M4, reached by the M5 straps above them
define_pdn_grid -name ram -macro -cells fakeram7_64x256 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid ram -layers {M4 M5}
