# ============================================================================
# route_post.tcl : remove the blocks along the macro pin edges
# ============================================================================

foreach obstruction $::pin_edge_blocks {
  odb::dbObstruction_destroy $obstruction
}
