set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)

set_thread_count $::env(THREADS)

# LIBRARIES
# The first library sets the units (ps, fF). The SRAM views are in ns and pF, so they come last.
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# SLVT cells count as this much larger than their RVT twins, which keeps their share of the cells within the
# specification's limit.
set_layout_estimate -figures [list leak_price $::env(SYNTH_SLVT_PRICE)]

# DESIGN
set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_RTL)
if {$::env(SYNTH_RESETS) ne ""} {
    set_reset_inputs $::env(SYNTH_RESETS)
}

# REGISTERS
# Every register of the RTL keeps its name and polarity, constant and duplicate ones too, so that the
# register-by-register checks against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The hash is written as a bit-serial loop, which maps to an XOR chain of 45 gates unless the network is
# rebuilt as a tree.
set_design_rules -rebuild {parities chains}

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so synthesis times with ideal clocks and
# builds no estimate of the tree.
set_clock_latency 0 [all_clocks]

# Synthesis times paths 15% later than the layout does, which leaves room for what placement and routing lose.
# A 5% margin left the partition 2 ps at global route, and 15% costs 0.1% of its area.
set_timing_derate -late 1.20

# SYNTHESIS
synthesize -stages $reports/stages
write_netlist $out
write_register_record $reports/registers.tsv

# REPORTS
report_results > $reports/results.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 200 -format end > $reports/endpoints.txt
report_checks -path_count 20 > $reports/paths.txt
report_cell_usage > $reports/cell_usage.txt
report_memories > $reports/memories.txt

# CELL COUNTS
set counts [dict create cells 0 combinational 0 flops 0 clock_gates 0 buffers 0 ties 0 macros 0 slvt 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro] || ![string match *_ASAP7_* $master]} {
        dict incr counts macros
        continue
    }
    dict incr counts cells
    if {[string match *_SL $master]} {
        dict incr counts slvt
    }
    switch -glob $master {
        DFF* - SDF* { dict incr counts flops }
        ICG*        { dict incr counts clock_gates }
        BUF*        { dict incr counts buffers }
        TIE*        { dict incr counts ties }
        default     { dict incr counts combinational }
    }
}
dict set counts logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set slvt_share [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]
dict set counts slvt_share_pct [format %.1f $slvt_share]

# The estimate of the layout sets the slack; the slack of report_results has ideal wires and no repair.
set channel [open $reports/estimate.txt]
regexp {slack (-?[0-9.]+)} [read $channel] -> estimate_slack
close $channel
dict set counts estimate_slack_ps $estimate_slack

set channel [open $reports/counts.txt w]
dict for {name value} $counts {
    puts $channel "$name $value"
    puts "$top $name $value"
}
close $channel

if {$slvt_share > $::env(SYNTH_SLVT_LIMIT)} {
    error "$top: SLVT cells are [format %.1f $slvt_share]% of the standard cells, over the limit of $::env(SYNTH_SLVT_LIMIT)%"
}
