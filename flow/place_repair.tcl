# Setup repair on the placed cells, ahead of legalization, so that the tree
# and later repairs start from paths that fit the period
estimate_parasitics -placement
repair_timing_helper -setup
