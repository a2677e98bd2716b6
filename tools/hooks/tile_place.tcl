# Timing of every later step of the tile foretells sign-off's reading.
set_signoff_aim
set_effort normal
