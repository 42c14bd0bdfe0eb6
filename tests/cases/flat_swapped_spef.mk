# Bad parasitics: the top's SPEF read into each partition

override FLAT_PART_SPEF_slow = $(FLAT_TOP_SPEF_slow)
