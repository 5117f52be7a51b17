set block [ord::get_db_block]
set die [$block getDieArea]
set die_height [ord::dbu_to_microns [$die dy]]

proc master_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# SLICES
# One slice at each corner, mirrored so that every copy's port edge faces the north-south arm
# and its clock pin lies at the centre, each moved onto the top's tracks.
source [file join [file dirname [info script]] slices.tcl]
set positions [slice_positions]
set east_x [dict get $positions east_x]
set north_y [dict get $positions north_y]
set south_y [dict get $positions south_y]
place_macro -macro_name u_slice0 -location [list 0 $north_y] -orientation R0 -exact
place_macro -macro_name u_slice1 -location [list $east_x $north_y] -orientation MY -exact
place_macro -macro_name u_slice2 -location [list 0 $south_y] -orientation MX -exact
place_macro -macro_name u_slice3 -location [list $east_x $south_y] -orientation R180 -exact
puts "slices on tracks: east x $east_x, north y $north_y, south y $south_y"

# RECORD BUFFERS
# Stacked lengthwise in the north arm against its east side, pins facing the gap beside the
# north-west slice. Each buffer's write pins face the end its data come from and its read pins
# the end they go to, so its own data cross the arm through the macro. The return buffer, written
# from the port, is the upper one and ends port_room below the north edge, where the rm_* port
# registers stand; the writeback buffer, written from the slices, stands below it. Only the read
# data of each buffer then pass the other one, and the two read buses meet at the junction, where
# the BIST comparator reads both. The arm's centre end stays free for the north slices' record
# pins and the wires that pass the centre.
set port_room 10.0
set buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend buffers [$inst getName]
    }
}
set return_buffer [lsearch -inline -glob $buffers *return_buffer*]
set writeback_buffer [lsearch -inline -glob $buffers *writeback_buffer*]
if {$return_buffer eq "" || $writeback_buffer eq ""} {
    error "top macros: record buffers not found among $buffers"
}
lassign [master_size $return_buffer] buffer_width buffer_height

# The router reaches the pins along M4 from the gap. They lie on the M4 tracks only when the
# origin is a whole number of M4 pitches up, and the pin column must stay off the M5 tracks
# (0.012 um plus a whole pitch), where a via onto a pin breaks the spacing to the macro's own
# rails. Half a pitch between two M5 tracks meets both.
set m4_pitch 0.048
set buffer_x [expr {$east_x - $buffer_width}]
set buffer_x [expr {floor(($buffer_x - $m4_pitch / 2) / $m4_pitch) * $m4_pitch + $m4_pitch / 2}]
set return_y [expr {floor(($die_height - $port_room - $buffer_height) / $m4_pitch) * $m4_pitch}]

# Upright, the return buffer has its read pins at its south end and its write pins above them;
# the writeback buffer is mirrored, so that its read pins come to its north end and its clock
# pins to its south end beside the rows there. Mirrored, the pins sit on the tracks from half a
# pitch up. A band of rows between the two holds the BIST comparator where both read buses end
# (150 M4 pitches, 24 rows inside the halos).
set bist_band [expr {150 * $m4_pitch}]
set writeback_y [expr {$return_y - $bist_band - $buffer_height - $m4_pitch / 2}]
place_macro -macro_name $return_buffer -location [list $buffer_x $return_y] -orientation R0 -exact
place_macro -macro_name $writeback_buffer -location [list $buffer_x $writeback_y] -orientation MX -exact

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

source [file join [file dirname [info script]] arms.tcl]
