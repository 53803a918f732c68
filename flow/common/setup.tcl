# Kit views for every stage

set platform $env(FLOW_HOME)/platforms/asap7
set library_folder $platform/lib/NLDM

# Read the technology, the three threshold flavours and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}

# Read the slow corner, where setup is closed
foreach flavour {RVT LVT SLVT} {
  read_liberty $library_folder/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $library_folder/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  read_liberty $library_folder/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $library_folder/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $library_folder/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}

# Read the macros' only view, which is typical
foreach master $macro_masters {
  read_liberty $library_folder/$master.lib
}
