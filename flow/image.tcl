# Layout picture from DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set stage $::env(IMAGE_STAGE)
read_def $::env(RESULTS_DIR)/$stage.def

# Draw cells, macros, pins and blockages, and the signal wires of a routed stage, without supplies
# or tracks
set wires [expr {$stage eq "6_final"}]
set image [file normalize $::env(RESULTS_DIR)/$stage.png]
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list {Shape Types/Routing/*} $wires] \
  -display_option {Tracks/* false} \
  -display_option {{Misc/Instances/Names} false} \
  $image
puts "wrote $image"
