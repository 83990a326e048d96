# Supply layers for the drop analysis of the final report

# The platform gives M8 and M9 no resistance, and the analysis refuses such layers. These are the
# extraction rules' values, per micron, as in the grid script.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.1
