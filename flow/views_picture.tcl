foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Signal wiring covers the whole core at this scale, so the picture shows the
# cells, the macros and the clock wiring from M5 up.
set hidden {
  Nets/Signal Nets/Power Nets/Ground {Instances/Physical/Fill cell}
  Layers/M2 Layers/M3 Layers/M4 Layers/V1 Layers/V2 Layers/V3 Layers/V4
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 1600 {*}$options $::env(PICTURE_FILE)
