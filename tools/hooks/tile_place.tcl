# The tile's steps time as OpenSTA does, as sign-off does in its openroad sessions: the aim at
# sign-off (set_signoff_aim) adds crosstalk terms, which doubled the hold buffers at the tile's
# inputs.
set_effort normal
