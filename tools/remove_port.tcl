lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

# The port list of the first module ends at the first ");".
set head_end [string first ");" $text]
set head [string range $text 0 $head_end]
set body [string range $text $head_end+1 end]

foreach port $ports {
    set found [regsub -all "(\[(,\]\\s*)\\\\?[string map {[ \\[ ] \\]} $port](\\s*)(,|\\))" $head {\1\3} head]
    regsub -all {,\s*,} $head {,} head
    regsub -all {\(\s*,} $head {(} head
    regsub -all {,(\s*)\)} $head {\1)} head
    set declared [regsub "(\n\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]*\\\]\\s*)?)$port\\s*;" $body "\\1wire\\2$port;" body]
    if {!$found || !$declared} {
        puts stderr "remove_port: $port is not an output of the first module in $source"
        exit 1
    }
}

set channel [open $target w]
puts -nonewline $channel "$head$body"
close $channel
