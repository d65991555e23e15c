# =============================================================================
# layer_rc.tcl : M8 and M9 resistance for the top's IR report
# =============================================================================
# The platform gives M8 and M9 no resistance, which stops the grid analysis,
# so they take the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
