# Bump strap resistance

# Set M8 and M9 resistance
# The values are the kit's extraction rules'. The platform gives these layers none,
# which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
