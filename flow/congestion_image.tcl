# Congestion picture from DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(IMAGE_STAGE).def

# Route globally on the level's layers, in two rounds only, since the picture needs the demand
# and not a finished route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
global_route -allow_congestion -congestion_iterations 2
puts "routed $::env(IMAGE_STAGE) globally"

# Draw the use of one layer's tracks, without cells, wires or tracks
gui::set_heatmap Routing ShowNumbers 0
gui::set_heatmap Routing Layer $::env(IMAGE_LAYER)
gui::set_heatmap Routing rebuild
set image [file normalize $::env(IMAGE_FILE)]
set area {}
if {$::env(IMAGE_AREA) ne ""} {
  set area [list -area $::env(IMAGE_AREA)]
}
save_image {*}$area -width $::env(IMAGE_WIDTH) \
  -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {Instances/* false} \
  -display_option {Nets/* false} \
  -display_option {{Shape Types/Routing/*} false} \
  -display_option {Tracks/* false} \
  $image
puts "wrote $image"
