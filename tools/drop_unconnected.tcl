lassign $argv source target

# Fill cells and taps are written as instances with no connection and have no Liberty view, so both
# sides of a proof go without them.
set channel [open $source]
set text [read $channel]
close $channel
set dropped [regsub -all -line {^\s*[A-Za-z_][A-Za-z0-9_]*\s+\S+\s*\(\s*\);\n} $text {} text]

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "drop_unconnected: $dropped instances left out of $source"
