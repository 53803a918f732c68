# Slice settings with a wrong frozen width

source flow/dir_slice/settings.tcl
set frozen_core_width [expr {$frozen_core_width - 2.16}]
