# Repair on the global routes otherwise buffers every net that a switching neighbour could
# disturb, which no limit asks for: on the top that added 11,732 buffers to 12,741 nets with no
# slew, load or fanout violator, and global routing then overflowed by 288,641 tracks.
set_signoff_parts -noise_cures 0
