# Extraction of a routed database in a session of its own
#
# extract_parasitics drops the routing patches (the minimum-area pieces of detailed
# route) from the wires that it reads, and a database written after it breaks the
# M2 to M5 area and corner rules in thousands of places. A repair loop that routes,
# extracts and routes again therefore extracts a written copy in another OpenROAD
# session and reads the SPEF back, so that its own wires keep their patches.

proc extract_copy {odb spef} {
  write_db $odb
  set stem [file rootname $spef]
  set script [open ${stem}_extract.tcl w]
  puts $script [list read_db $odb]
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
  puts $script [list write_spef $spef]
  close $script
  if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        ${stem}_extract.tcl >& ${stem}_extract.log} message]} {
    utl::error FLW 1230 "Extraction of $odb failed ($message); see ${stem}_extract.log"
  }
  if {![file exists $spef]} {
    utl::error FLW 1231 "Extraction of $odb wrote no $spef; see ${stem}_extract.log"
  }
  file delete $odb
}
