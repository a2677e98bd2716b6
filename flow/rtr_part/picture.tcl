# LAYOUT PICTURE
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set options {}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control $::env(PICTURE_POWER)]
}
foreach control {Nets/Signal Nets/Clock} {
  lappend options -display_option [list $control $::env(PICTURE_WIRES)]
}
foreach layer $::env(PICTURE_HIDDEN_LAYERS) {
  lappend options -display_option [list Layers/$layer false]
}

# Fill cells take every free site, so they are left out to let the placed cells show.
lappend options -display_option [list {Instances/Physical/Fill cell} false]
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_FILE)
