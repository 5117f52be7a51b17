# M8 AND M9
# The platform gives the two top layers no resistance, which stops the drop analysis of the
# final report. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# BUMPS
# The final report's own drop analysis places its bumps on a grid: ours is one 50 um array
# shared by both rails, so every second site feeds the rail analysed.
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16 -bump_interval 2
