set block [ord::get_db_block]
foreach layer {M4 M6} {
  odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  make_tracks $layer -x_offset 0.012 -x_pitch 1.0 -y_offset 0.012 -y_pitch 1.0
}
