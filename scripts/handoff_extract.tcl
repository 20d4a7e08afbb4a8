# Hand-off: parasitics and netlists of one level's final database

set name $::env(DESIGN_NAME)
set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $name} {
  utl::error FLW 970 "$::env(HANDOFF_ODB) holds [$block getName], not $name"
}

# The rules file has no via resistance, so the extractor takes it from the cut layers of the
# database, where the platform's setRC.tcl left it during the flow. Without it every via
# would count as a short.
foreach via {V1 V2 V3 V4 V5 V6 V7} {
  if {[[[ord::get_db_tech] findLayer $via] getResistance] <= 0} {
    utl::error FLW 971 "$via has no resistance in $::env(HANDOFF_ODB)"
  }
}

# Extraction, as the sign-off does it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$name.spef.raw

# The rules hold a single process corner, so SS, TT and FF get the same parasitics. The
# layout is flat, so a slash in a name is part of the name and not a hierarchy divider.
set file [open $out/$name.spef.raw]
set text [read $file]
close $file
file delete $out/$name.spef.raw
set head [string range $text 0 [string first "\n*D_NET" $text]]
if {[regexp -line {^\*[0-9]+ \S*[^\\\s]/} $head]} {
  regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} text
}
foreach corner {SS TT FF} {
  set file [open $out/${name}_$corner.spef w]
  puts -nonewline $file $text
  close $file
}

# Netlists, without and with supply pins. Fill, decap and tap cells carry no signal and
# are left out of both.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  set signals 0
  foreach pin [[[ord::get_db] findMaster $master] getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $out/$name.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/$name.pg.v
utl::info FLW 972 "$name: parasitics at SS, TT and FF, netlists without [llength $physical] physical-only masters"
