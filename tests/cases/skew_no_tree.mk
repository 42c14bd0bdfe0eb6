# Bad database: the partition before its clock tree

override SKEW_PART_ODB = $(part)/results/3_place.odb
