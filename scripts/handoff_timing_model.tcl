# Hand-off: timing view of the routed top at one corner, in a session of its own

set name $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

# With several corners loaded, every view would get the slow clock-to-output.
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(HANDOFF_ODB)
read_spef $out/${name}_[dict get {slow SS typ TT fast FF} $corner].spef

# The chip drives the pins with its own cells. The driver that the block's constraints
# assume would be counted into every input arc of the view, so it is left out here.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/$name/func.sdc

write_timing_model -scene $corner -library_name ${name}_$corner -cell_name $name $out/${name}_$corner.lib

# Insertion delay of each clock: the mean arrival at the top's own registers, from which the
# port budgets count. The slices' registers sit level with them.
set file [open $out/${name}_clock_insertion.txt a]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set insertion [mean_clock_arrival $clock]
  puts $file [format "%-5s %-5s %.4f" $corner $clock [expr {$insertion / 1000.0}]]
  utl::info FLW 974 [format "Clock insertion delay of %s at %s: %.1f ps" $clock $corner $insertion]
}
close $file
