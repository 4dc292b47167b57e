# ------------------------------------------------------------------------------
# tracks.tcl: routing tracks aligned to the core's origin
# ------------------------------------------------------------------------------

# The platform's tracks count from the die's origin. The core starts one row
# above it, so that no rail sticks out of the die, and the horizontal tracks
# move with it: the slices' M4 pins and the cells' M2 pins then lie on them.
set block [ord::get_db_block]
set rise  [ord::dbu_to_microns [[$block getCoreArea] yMin]]

proc track_offset {offset pitch rise} {
  format %.3f [expr {fmod($offset + $rise, $pitch)}]
}

make_tracks Pad -x_offset 0.116 -x_pitch 0.080 -y_offset [track_offset 0.116 0.080 $rise] -y_pitch 0.080
make_tracks M9  -x_offset 0.116 -x_pitch 0.080 -y_offset [track_offset 0.116 0.080 $rise] -y_pitch 0.080
make_tracks M8  -x_offset 0.116 -x_pitch 0.080 -y_offset [track_offset 0.116 0.080 $rise] -y_pitch 0.080
make_tracks M7  -x_offset 0.016 -x_pitch 0.064 -y_offset [track_offset 0.016 0.064 $rise] -y_pitch 0.064
make_tracks M6  -x_offset 0.012 -x_pitch 0.048 -y_offset [track_offset 0.016 0.064 $rise] -y_pitch 0.064
make_tracks M5  -x_offset 0.012 -x_pitch 0.048 -y_offset [track_offset 0.012 0.048 $rise] -y_pitch 0.048
make_tracks M4  -x_offset 0.009 -x_pitch 0.036 -y_offset [track_offset 0.012 0.048 $rise] -y_pitch 0.048
make_tracks M3  -x_offset 0.009 -x_pitch 0.036 -y_offset [track_offset 0.009 0.036 $rise] -y_pitch 0.036

# M2 has seven tracks in each row.
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset [track_offset $offset 0.270 $rise] -y_pitch 0.270
}

make_tracks M1  -x_offset 0.009 -x_pitch 0.036 -y_offset [track_offset 0.009 0.036 $rise] -y_pitch 0.036
