# The release databases keep the router's sign-off aim, under which late data read 15% slower than the
# sign-off timer reads them on this design. The ECO times on sign-off's parasitics and constraints alone.
set_signoff_aim -off
