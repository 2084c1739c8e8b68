
# M8 and M9 carry only the engine's supply mesh. The kit gives them no
# resistance, which stops the flow's drop analysis (PSM-0021), so they take
# the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
