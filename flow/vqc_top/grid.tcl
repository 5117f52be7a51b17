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
# M7 pairs every 5.4 um carry the slices' current from M8 down to their M6 pins. The offset
# leaves one whole pair inside the north-south arm and only the edges of the two beside it, so
# that the arm keeps its M7 tracks for the cut.
set ::m7_strap_width 0.544
set ::m7_strap_spacing 0.2
set ::m7_strap_pitch 5.4
set ::m7_strap_offset 1.3

# M8 and M9 carry power alone, so their pairs stand as close as the spacing of 2 um straps
# allows. Each 16 um bump then lands on two or three straps of its rail.
set ::m8_strap_width 2.0
set ::m8_strap_spacing 1.0
set ::m8_strap_pitch 6.25
set ::m8_strap_offset 1.0
set ::m9_strap_width 2.0
set ::m9_strap_spacing 1.0
set ::m9_strap_pitch 6.25
set ::m9_strap_offset 1.0

# One bump array at 50 um over the whole top, shared by both rails in a checkerboard: the
# site in column i and row j is VDD when i + j is even, so each bump's four neighbours are of
# the other rail. The array is centred on the outline.
set ::bump_pitch 50.0
set ::bump_size 16.0
