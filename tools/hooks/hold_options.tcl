# Options of every hold repair at both levels. Hold repair keeps nothing in hand at ends that already
# meet the hold margin: on partition layout run 15 it padded 886 scan inputs where 458 were under the
# margin.
set ::hold_repair_options {-hold_missed_only}
