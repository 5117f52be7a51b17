# Repair on the global routes otherwise buffers every net that a switching neighbour could
# disturb, which no limit asks for: on the top that added 11,732 buffers to 12,741 nets with no
# slew, load or fanout violator, and global routing then overflowed by 288,641 tracks. After
# placement it also buffered long wires and nets over the slices, 496 buffers in 305 nets where
# 27 slew violations needed buffers, and 19.9 um2 of them stood in the north arm.
set_signoff_parts -noise_cures 0
