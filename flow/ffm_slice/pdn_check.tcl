# Every supply pin on its net, and both grids whole

set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  utl::error FLW 945 "$floating supply pins are on no net"
}
check_power_grid -net VDD -error_file $::env(REPORTS_DIR)/2_pdn_vdd.rpt
check_power_grid -net VSS -error_file $::env(REPORTS_DIR)/2_pdn_vss.rpt
