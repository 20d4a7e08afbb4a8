# Pin sides: ingress west and results east on the spine, AHB-Lite and hclk
# north over the channel between the north slices, clk, rst_n and scan south

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Spine and channels from the placed slices
set north {}
set south {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ffm_slice"} continue
  if {[$inst getOrient] in {R0 MY}} {
    lappend north [$inst getBBox]
  } else {
    lappend south [$inst getBBox]
  }
}
set spine_bottom [tcl::mathfunc::max {*}[lmap box $south {$box yMax}]]
set spine_top [tcl::mathfunc::min {*}[lmap box $north {$box yMin}]]
proc channel {boxes} {
  set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
  list [[lindex $boxes 0] xMax] [[lindex $boxes 1] xMin]
}
lassign [channel $north] north_left north_right
lassign [channel $south] south_left south_right

# Keep pins a little away from the slice corners.
set margin [expr {1 * $dbu}]
proc span {low high margin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  format "%.3f-%.3f" [expr {double($low + $margin) / $dbu}] [expr {double($high - $margin) / $dbu}]
}
set spine [span $spine_bottom $spine_top $margin]

set_io_pin_constraint -region left:$spine -pin_names [ports_matching {in_valid in_ready in_data*}]
set_io_pin_constraint -region right:$spine -pin_names [ports_matching {out_valid out_ready out_data*}]
set_io_pin_constraint -region top:[span $north_left $north_right $margin] \
  -pin_names [ports_matching {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata*}]
set_io_pin_constraint -region bottom:[span $south_left $south_right $margin] \
  -pin_names [ports_matching {clk rst_n scan_en scan_in* scan_out*}]

puts "Pin regions: spine $spine um, north channel [span $north_left $north_right $margin] um,\
  south channel [span $south_left $south_right $margin] um"
