# memories and tiles at the view's corner, ahead of the shared view script
foreach lib $::env(VIEW_EXTRA_LIBS) {
  read_liberty $lib
}
source flow/write_views.tcl
