# M8 AND M9
# The platform gives the top two layers no resistance, which stops the drop analysis of the final report
# (PSM-0021). They get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
