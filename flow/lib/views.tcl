# Each corner is written in a session of its own, because with several corners loaded every
# view gets the slow corner's clock-to-output.
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set final $::env(RESULTS_DIR)/final
set_thread_count $::env(NUM_CORES)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $final/$design.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $final/$design.spef

# A driver on an input would be counted into every arc of the model, and the parent level times
# its own driver into the pin, so the inputs are ideal here.
set_drive 0 [all_inputs]

write_timing_model -library_name ${design}_$corner $final/${design}_$corner.lib
