source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The slices stand on rows of 0.27 um, so the slices' M4 tracks lie 6 nm above the kit's top-level M4 tracks in
# both rows, and the eviction pins on the slices' side edges would be off the top's grid. The top's M4 grid is
# moved onto the slices' grid.
set block [ord::get_db_block]
odb::dbTrackGrid_destroy [$block findTrackGrid [[$block getTech] findLayer M4]]
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.018 -y_pitch 0.048
