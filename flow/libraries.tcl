set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64}

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
if {$design ne "ldm_engine"} {
  read_lef $engine_views/ldm_engine.lef
}

# timing views, slow corner first so that it sets the units; a session may ask for one corner alone
set corners {slow fast}
if {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  set kit_corner [dict get {slow SS fast FF typical TT} $corner]
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  }
  # the kit's SRAM views are typical only and serve both corners
  foreach master $sram_masters {
    read_liberty -corner $corner $nldm/$master.lib
  }
  if {$design ne "ldm_engine"} {
    read_liberty -corner $corner $engine_views/ldm_engine_$corner.lib
  }
}

# the timing hook gives the router's own commands that the constraints call in the flow (TIMING_HOOK)
if {[info exists ::env(TIMING_HOOK)]} {
  source $::env(TIMING_HOOK)
}

# width and height of a library master in microns
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
