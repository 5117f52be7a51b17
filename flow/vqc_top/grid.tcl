# Strap plan shared by the power grid and the pin placement, in microns.
set ::m7_strap_width 0.544
set ::m7_strap_spacing 0.2
set ::m7_strap_pitch 10.8
set ::m7_strap_offset 2.0
set ::m8_strap_width 1.6
set ::m8_strap_pitch 25.0
set ::m9_strap_width 1.6
set ::m9_strap_pitch 25.0
