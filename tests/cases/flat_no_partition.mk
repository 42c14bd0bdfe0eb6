# Bad inputs: the top's netlist in place of the partition's, so the partitions stay unresolved

override FLAT_PART_NETLIST = $(FLAT_TOP_NETLIST)
