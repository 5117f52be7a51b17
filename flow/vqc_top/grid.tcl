# Strap plan shared by the power grid, the pin placement and the bumps, in microns.
set ::row_height 0.27
set ::m5_strap_width 0.12
set ::m5_strap_spacing 0.072
set ::m5_strap_pitch 5.4
set ::m5_strap_offset 0.3
set ::m6_strap_width 0.288
set ::m6_strap_spacing 0.096
set ::m6_strap_pitch 5.4
set ::m6_strap_offset 0.513
set ::m7_strap_width 0.544
set ::m7_strap_spacing 0.2
set ::m7_strap_pitch 10.8
set ::m7_strap_offset 2.0
set ::m8_strap_width 1.6
set ::m8_strap_spacing 1.6
set ::m8_strap_pitch 25.0
set ::m8_strap_offset 5.0
set ::m9_strap_width 1.6
set ::m9_strap_spacing 1.6
set ::m9_strap_pitch 25.0
set ::m9_strap_offset 13.4

# Bumps of each rail at 50 um in both directions, VSS's offset from VDD's by half that both
# ways. A VDD and VSS pair of M9 straps runs under every column of bumps, centred on it.
set ::bump_pitch 50.0
set ::bump_size 16.0
set ::bump_first {VDD {15.0 10.0} VSS {40.0 35.0}}
