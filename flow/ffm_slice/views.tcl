# Timing view of the routed slice at one corner, in a session of its own

set corner $::env(SLICE_VIEW_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# With several corners loaded, every view would get the slow clock-to-output.
set ::clock_tree_built 1
read_sdc constraints/ffm_slice/views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

set results $::env(RESULTS_DIR)
write_timing_model -scene $corner -library_name ffm_slice_$corner -cell_name ffm_slice $results/ffm_slice_$corner.lib

# Insertion delay for the top's tree: the mean clock arrival at the registers, from which
# the port budgets count
set insertion [mean_clock_arrival clk]
set file [open $results/clock_insertion.txt a]
puts $file [format "%-5s %.4f" $corner [expr {$insertion / 1000.0}]]
close $file
utl::info FLW 990 [format "Clock insertion delay at %s: %.1f ps" $corner $insertion]
