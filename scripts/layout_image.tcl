# Layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_IN)

# Draw signal wires and cells; hide the M8 and M9 straps, which cover the die
save_image -width 1000 \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Layers/V8 false} \
  -display_option {Layers/V7 false} \
  $::env(IMAGE_OUT)
puts "Wrote $::env(IMAGE_OUT)"
