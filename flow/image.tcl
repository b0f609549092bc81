# Layout picture from DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_place.def

# Draw cells, macros, pins and blockages, without supplies, wires or tracks
set image [file normalize $::env(RESULTS_DIR)/3_place.png]
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Shape Types/Routing/*} false} \
  -display_option {Tracks/* false} \
  -display_option {{Misc/Instances/Names} false} \
  $image
puts "wrote $image"
