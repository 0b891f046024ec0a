# Picture of a placed or routed DEF

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# Hide the supply and signal wiring, so that cells, SRAMs and the keep-out show
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.15 {*}$options $::env(STAGE_IMAGE)
