# Hand-off: one mode's constraints written out as plain SDC

set name $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)

# All three corners are loaded here, so the port budgets count from the register that is
# nearest the mean clock arrival at every corner.
define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HANDOFF_ODB)
foreach {corner spef} {slow SS typ TT fast FF} {
  read_spef -corner $corner $out/${name}_$spef.spef
}

set ::clock_tree_built 1
read_sdc constraints/$name/$mode.sdc
write_sdc -no_timestamp $out/${name}_$mode.sdc.raw

# Each corner's copy of a library repeats the commands that name its cells, so each command
# is kept once. A command may run over several lines.
set file [open $out/${name}_$mode.sdc.raw]
set lines [split [read -nonewline $file] "\n"]
close $file
file delete $out/${name}_$mode.sdc.raw
set file [open $out/${name}_$mode.sdc w]
puts $file "# $name, mode $mode, written by write_sdc from constraints/$name/$mode.sdc on the routed database"
puts $file "# Units are those of the ASAP7 Liberty files: ps and fF."
set seen {}
set kept 0
set command ""
foreach line $lines {
  append command $line
  if {[string index $line end] eq "\\"} {
    append command "\n"
    continue
  }
  if {[string match "#*" $command]} {
    puts $file $command
  } elseif {![dict exists $seen $command]} {
    puts $file $command
    incr kept
  }
  dict set seen $command 1
  set command ""
}
close $file
utl::info FLW 973 "$name: $mode constraints in $kept commands"
