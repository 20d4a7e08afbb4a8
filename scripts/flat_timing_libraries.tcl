# Standard-cell and SRAM libraries of one corner (slow or fast), as the platform lists them

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach threshold {LVT RVT SLVT} {
  foreach name [list \
      asap7sc7p5t_AO_${threshold}_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${threshold}_${process}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${threshold}_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${threshold}_${process}_nldm_220123.lib \
      asap7sc7p5t_SIMPLE_${threshold}_${process}_nldm_211120.lib.gz] {
    read_liberty $library_dir/$name
  }
}

# The SRAMs have a typical view only, which the SDC derates.
read_liberty $library_dir/fakeram7_256x32.lib
read_liberty $library_dir/fakeram7_64x256.lib
