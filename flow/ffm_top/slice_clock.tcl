# Clock tree setup of the top, before the tree is built

# Each slice's registers sit its own insertion delay behind its clk pin, so the tree
# must reach that pin early by the same amount. The tree builder reads a macro's
# insertion delay from the clock-tree-path arcs on the clock pin of its Liberty view,
# builds the slice pins a tree of their own and delays the register tree behind it
# to match. The slice's views carry those arcs (its earliest and latest register).
set view [open $::env(TOP_SLICE_SLOW_LIB)]
set arcs [regexp -all {timing_type\s*:\s*"?(min|max)_clock_tree_path} [read $view]]
close $view
if {$arcs == 0} {
  utl::error FLW 940 "$::env(TOP_SLICE_SLOW_LIB) gives no slice insertion delay; the slice clk pins would be balanced with the top's registers"
}
utl::info FLW 941 "slice view gives its insertion delay in $arcs clock-tree-path arcs"

# The platform estimates clock wires at 51 ohm/um, while the tree routes on M4 to M6 at 12 to 20.
set_wire_rc -clock -layer M5

# The tree builder would put the landing-buffer macros on the slices' early tree.
# Their clock pins come off here, and cts_timing.tcl hangs them on the register
# tree once it is built.
set rams 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "fakeram7_*" [[$inst getMaster] getName]]} {
    [$inst findITerm clk] disconnect
    incr rams
  }
}
utl::info FLW 965 "Clock tree: $rams landing-buffer clock pins taken off"
