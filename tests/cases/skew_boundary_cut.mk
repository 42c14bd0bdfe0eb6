# Bad constraints: every path through the partitions' pins cut, so no path crosses the boundary

override SKEW_BOUNDARY_SDC = tests/cases/boundary_cut.sdc
