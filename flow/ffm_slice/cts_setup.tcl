# Clock wire estimate and bank clock pins, before the tree is built

# The platform estimates clock wires at 51 ohm/um, while the tree routes on M4 to M6 at 12 to 20.
set_wire_rc -clock -layer M5

# The tree builder would put the banks on a macro tree of their own, clocked apart from the
# registers. Their clock pins come off here, and cts_timing.tcl hangs them on the register
# tree once it is built.
set banks 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    incr banks
  }
}
utl::info FLW 965 "Clock tree: $banks bank clock pins taken off"
