set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

# technology, cells and srams
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$sram.lef
}

# slow corner for setup, fast corner for hold
define_corners ss ff
foreach corner {ss ff} process {SS FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {family date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_$date
    }
  }
  foreach sram {fakeram_256x64 fakeram_256x128} {
    read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
  }
}
