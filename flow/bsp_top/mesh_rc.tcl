# Mesh layers for the final report
# The platform gives M8 and M9 no resistance, and the drop analysis stops on that. These are the
# extraction rules' values. Only the mesh uses these layers.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
