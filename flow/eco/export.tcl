# Netlist and placement of a routed database, one object a line, for the cone patch

read_db $::env(ECO_EXPORT_ODB)
set block [ord::get_db_block]

set file [open $::env(ECO_EXPORT_FILE) w]
puts $file "units\t[$block getDbUnitsPerMicron]"

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  set box [$bterm getBBox]
  puts $file [join [list port [$bterm getName] [$bterm getIoType] \
    [expr {$net eq "NULL" ? "" : [$net getName]}] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] \t]
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $file [join [list inst [$inst getName] [[$inst getMaster] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [$inst getPlacementStatus]] \t]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    puts $file [join [list pin [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName] [$net getSigType]] \t]
  }
}
close $file
utl::info FLW 960 "ECO: [llength [$block getInsts]] instances of [$block getName] written to $::env(ECO_EXPORT_FILE)"
