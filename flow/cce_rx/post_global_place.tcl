# READ SELECT COLUMNS AND ESCAPE LANES
# Released, so that legalization and repair may move the cells.
foreach inst $::read_column_cells {
  $inst setPlacementStatus PLACED
}
foreach blockage $::escape_blockages {
  odb::dbBlockage_destroy $blockage
}

source $::env(PROJECT_ROOT)/flow/scan/stitch.tcl
