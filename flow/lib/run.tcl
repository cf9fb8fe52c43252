source flow/lib/flow.tcl
source flow/$design/setup.tcl

set script flow/$design/$stage.tcl
if {![file exists $script]} {
    set script flow/lib/$stage.tcl
}
source $script
