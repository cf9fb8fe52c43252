set top $::env(DESIGN_NAME)
set work [file normalize $::env(EQUIV_DIR)]
set netlist [file normalize $::env(EQUIV_NETLIST)]
set stages [file normalize $::env(EQUIV_STAGES)]
set rtl [lmap name $::env(EQUIV_RTL) {file normalize $name}]
set libs [lmap lib $::env(SLOW_LIB_FILES) {file normalize $lib}]
set removed $::env(EQUIV_REMOVE_PORTS)
set held $::env(EQUIV_HOLD_LOW)

# eqcheck refuses a path through a link and inputs in its working folder. Normalizing resolves
# the links of the parent folders.
file delete -force $work
file mkdir $work/in
cd $work

# REFERENCE
# Scan outputs leave both designs and the test inputs are held at 0, so the chains and the reset
# bypass of test mode are not compared.
set command [list gatesyn ref --top $top --threads $::env(NUM_CORES) -o in/ref.v --findings in/findings.txt]
foreach lib $libs {
    lappend command --lib $lib
}
foreach port $removed {
    lappend command --remove-port $port
}
exec {*}$command {*}$rtl >@ stdout 2>@ stderr

# CANDIDATE
# The removed outputs become plain wires of the netlist.
set text [read [set file [open $netlist]]]
close $file
foreach port $removed {
    regsub -all "\n *$port,\n" $text "\n" text
    regsub -all ",\n *$port\\);" $text ");" text
    regsub -all "\n *output (\\\[\[0-9:\]+\\\] )?$port;" $text "\n wire \\1$port;" text
}
set file [open in/net.v w]
puts -nonewline $file $text
close $file
file copy $stages in/stages

# JOB
set job [open job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib $libs {string cat ' $lib '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "constants: {[join [lmap port $held {string cat "$port: 0"}] {, }]}"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $::env(NUM_CORES)"
puts $job "budget_wall_s: 1800"
puts $job "report_json: report.json"
close $job

exec eqcheck --config job.yaml >@ stdout 2>@ stderr
