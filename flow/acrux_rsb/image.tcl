set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(PLACED_DEF)

# layers left out of the picture; the supply straps would hide the cells
set options {}
foreach layer $::env(HIDDEN_LAYERS) {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$options $::env(IMAGE)
