# Placement picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_IN)

# Draw cell and macro outlines only: no layer shapes, no supply wires
save_image -width 1200 \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  $::env(IMAGE_OUT)
puts "Wrote $::env(IMAGE_OUT)"
