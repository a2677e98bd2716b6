lassign $argv job top findings wall threads
set libraries [lrange $argv 5 end]

proc quoted {items} {
    return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}

# An x, an undriven net or a full_case in the RTL leaves the value free, so the netlist may take any value there.
set golden_x free
set channel [open $findings]
foreach line [split [read $channel] \n] {
    set kind [lindex [split $line] 0]
    if {$kind in {x undriven full_case parallel_case z}} {
        puts "eqcheck job: the reference holds $line"
    }
    if {$kind in {x undriven full_case parallel_case}} {
        set golden_x dont_care
    }
}
close $channel

set channel [open $job w]
puts $channel "input_paths:"
puts $channel {  - ['inputs/reference.v', 'inputs/reference.v.boxes']}
puts $channel {  - ['inputs/netlist.v', 'inputs/reference.v.boxes']}
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: [quoted $libraries]"
puts $channel "mode: replace"
puts $channel "golden_x: $golden_x"
puts $channel "coarse_cells: true"
puts $channel {clock: ['clk']}

# Scan is compared in functional mode, with scan_en held low and the scan outputs taken off both designs.
puts $channel {constants: {scan_en: 0}}
puts $channel {hints: ['inputs/stages']}
puts $channel "budget_wall_s: $wall"
puts $channel "threads: $threads"
puts $channel "report_json: report.json"
puts $channel "log_file: eqcheck.log"
close $channel
