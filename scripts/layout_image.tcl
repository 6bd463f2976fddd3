set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$::env(LEVEL) eq {rdo_lane}} {
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_lef $platform/lef/fakeram_256x64.lef
} else {
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $::env(VIEWS)/rdo_lane.lef
}
read_def $::env(BUILD)/$::env(STAGE).def

# hidden layers by stage
set hidden {Nets/Power Nets/Ground Instances/Physical/Fill\ cell}
# cells only: the placed stage, or an overview of the routed one
if {$::env(STAGE) eq {place} || [info exists ::env(IMAGE_CELLS_ONLY)]} {
  lappend hidden Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9
} else {
  lappend hidden Layers/M1 Layers/M8 Layers/M9
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
set resolution 0.2
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
# a window in um, such as the band in front of the lane's pins
if {[info exists ::env(IMAGE_AREA)]} {
  lappend options -area $::env(IMAGE_AREA)
}
save_image -resolution $resolution {*}$options $::env(IMAGE)
