# Settings of the project's own checks, read by scripts/check_floorplan.tcl after the flow's configuration

# Listed misses of the floorplan check, each a row of signoff/pending
export LISTED_MISSES = flow/listed_misses.txt
