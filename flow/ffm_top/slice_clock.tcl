# Slice clock pins, before the tree is built

# Each slice's registers sit its own insertion delay behind its clk pin, so the
# tree must reach that pin early by the same amount. The tree builder takes a
# macro's insertion delay from the clock-tree-path arcs of its Liberty view;
# a view without them leaves the slice clk pins as plain sinks.
set view [open $::env(TOP_SLICE_SLOW_LIB)]
set arcs [regexp -all {timing_type\s*:\s*"?(min|max)_clock_tree_path} [read $view]]
close $view
if {$arcs == 0} {
  utl::warn FLW 940 "$::env(TOP_SLICE_SLOW_LIB) gives no slice insertion delay; slice clk pins are balanced with the top's registers"
} else {
  utl::info FLW 941 "slice view gives its insertion delay in $arcs clock-tree-path arcs"
}
