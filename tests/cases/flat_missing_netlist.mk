# Bad inputs: no partition netlist

override FLAT_PART_NETLIST = $(REPORTS_BUILD)/missing/fdlm_part.v
