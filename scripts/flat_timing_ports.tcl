# The top's constraints as its own session reads them, written out for a flat session
#
# The SDC sets each port budget from the register nearest the mean clock arrival. In a flat
# session that mean would take in the slices' registers too, so the reference register
# would move whenever a slice's insertion delay changes. The block sign-off and the
# delivered SDC take it from the top's own registers, with the slices as blocks, and so
# does this session.

set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)

source scripts/flat_timing_libraries.tcl
read_liberty $::env(FLAT_SLICE_LIB)
read_db $::env(FLAT_TOP_ODB)
read_spef $::env(FLAT_TOP_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
write_sdc -no_timestamp $out/${corner}_top.sdc
