source flow/lib/flow.tcl
source flow/$design/setup.tcl
if {[info exists ::env(LEVEL_SETUP)]} {
    source $::env(LEVEL_SETUP)
}

set script flow/$design/$stage.tcl
if {![file exists $script]} {
    set script flow/lib/$stage.tcl
}
source $script
