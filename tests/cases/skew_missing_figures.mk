# Bad inputs: no figures from the partition run

override SKEW_PART_FIGURES = $(REPORTS_BUILD)/missing/fdlm_part.txt
