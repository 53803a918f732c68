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

# Read each hardened block's abstract; its timing views follow the corners below
if {![info exists block_views]} {
  set block_views {}
}
foreach view $block_views {
  read_lef $view.lef
}

# Take the slow corner alone unless the stage names others. Stages that repair hold
# load the slow and the fast corner together, and the views are written one corner a session.
if {![info exists timing_corners]} {
  set timing_corners {slow}
}
set corner_tags {slow SS typical TT fast FF}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}
foreach corner $timing_corners {
  set tag [dict get $corner_tags $corner]
  set corner_option {}
  if {[llength $timing_corners] > 1} {
    set corner_option [list -corner $corner]
  }
  foreach flavour {RVT LVT SLVT} {
    read_liberty {*}$corner_option $library_folder/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $library_folder/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
    read_liberty {*}$corner_option $library_folder/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $library_folder/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $library_folder/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }

  # The macros' only view is typical, and serves every corner
  foreach master $macro_masters {
    read_liberty {*}$corner_option $library_folder/$master.lib
  }
  foreach view $block_views {
    read_liberty {*}$corner_option ${view}_${tag}.lib
  }
}

# The make include names the timer settings that every layout session takes, so that the flow
# times gates as sign-off does
if {[info exists env(TIMING_HOOK)] && $env(TIMING_HOOK) ne ""} {
  source $env(TIMING_HOOK)
}
