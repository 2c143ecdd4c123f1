# Final report setup

# Give M8 and M9 a resistance
# The platform leaves them without one, and the flow's drop analysis stops on
# the grid's M8 and M9 straps (PSM-0021). The resistances are the extraction
# rules' for those layers. No signal wire uses them, so M7's capacitance stands in.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
