# M8 and M9 carry only the bump mesh, and the platform gives them no resistance, which the drop analysis
# needs; the values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
