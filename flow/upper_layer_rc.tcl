# Resistance of M8 and M9

# Give M8 and M9 the extraction rules' resistance, which the platform leaves
# out; the grid checks and the drop analysis stop without it.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
