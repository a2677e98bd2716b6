# The tile's steps time as OpenSTA does, as sign-off does in its openroad sessions: the aim at
# sign-off (set_signoff_aim) adds crosstalk terms, which doubled the hold buffers at the tile's
# inputs.
set_effort normal

# The tile's rows are mostly free, so repair may spend more area for each step of period. The
# setting is kept in the database for the later stages.
set_opt_config -area_per_period 20

# Repair keeps the synthesized logic gate for gate, so that both revisions of the tile keep the same
# register cones: it may size, buffer and clone, and rebuilds no cone.
set_opt_config -keep_logic 1
