# Release 1.0.2: metal-only ECO on release 1.0.1's routed top
# The frozen flow builds the top's final database as release 1.0.1 did (build/fdlm). This stage reads it, changes
# TopMetal1 and TopMetal2 shapes only (eco/fdlm_metal.py) and writes the ECO's database into build/fdlm_eco, whose
# final report, extraction and merged GDS come from the flow's own steps, as for the top's final stage.

metal_eco := $(BUILD)/fdlm_eco

$(metal_eco)/stamps/eco.digest: FORCE $(top)/stamps/final.digest $(part)/stamps/final.digest
	$(call digest,$(top)/stamps/final.digest $(part)/stamps/final.digest eco/fdlm_metal.py,$(top_gds_fill_layers) \
		$(top_gds_fill_maximum) $(tools))

$(metal_eco)/stamps/eco.done: $(metal_eco)/stamps/eco.digest $(top)/stamps/final.done $(part)/stamps/final.done
	@echo "== fdlm: metal-only ECO on the routed top"
	@rm -rf $(metal_eco)/results $(metal_eco)/logs $(metal_eco)/reports $(metal_eco)/objects
	@mkdir -p $(metal_eco)/results $(metal_eco)/logs $(metal_eco)/reports
	cp $(top)/outline.mk $(metal_eco)/outline.mk
	openroad -python -no_splash -exit eco/fdlm_metal.py --odb $(top)/results/6_final.odb \
		--partition-odb $(part)/results/6_final.odb --report $(metal_eco)/reports/eco.txt \
		--out $(metal_eco)/results/6_1_fill.odb 2>&1 | tee $(metal_eco)/logs/6_0_metal_eco.log
	cp $(top)/results/6_final.sdc $(metal_eco)/results/6_1_fill.sdc
	cp $(top)/results/6_final.sdc $(metal_eco)/results/6_final.sdc
	$(call orfs,fdlm,fdlm_eco) do-6_report do-gds
	$(FILL_PYTHON) flow/lib/fill_gds.py $(metal_eco)/results/6_1_merged.gds $(metal_eco)/results/6_final.gds \
		--layers $(top_gds_fill_layers) --keep-out fdlm_part --maximum $(top_gds_fill_maximum) --threads 3
	touch $@

.PHONY: eco eco-cases
eco: $(metal_eco)/stamps/eco.done

# The ECO's own checks on release 1.0.1's database as it is: it must fail on both faults and write nothing
eco-cases: $(top)/stamps/final.done $(part)/stamps/final.done
	@mkdir -p $(metal_eco)/cases
	@if openroad -python -no_splash -exit eco/fdlm_metal.py --odb $(top)/results/6_final.odb \
		--partition-odb $(part)/results/6_final.odb --report $(metal_eco)/cases/release.txt --check-only \
		> $(metal_eco)/cases/release.log 2>&1; then \
		echo "eco-cases: the ECO's checks passed release 1.0.1's database"; exit 1; fi
	@grep -q "^FAIL eco: TopMetal1 .* covers a" $(metal_eco)/cases/release.txt || \
		{ echo "eco-cases: no wide TopMetal1 found"; exit 1; }
	@grep -q "^FAIL eco: TopMetal2: .* fill pairs closer than" $(metal_eco)/cases/release.txt || \
		{ echo "eco-cases: no close TopMetal2 fill found"; exit 1; }
	@grep "^FAIL" $(metal_eco)/cases/release.txt | grep -v " fill at " 
	@echo "eco-cases: release 1.0.1's database was rejected on both rules"

# The ECO's sign-off, with the kit's extra rules on the merged top and the frozen check against release 1.0.1's
# routed top
.PHONY: signoff-eco
signoff-eco: $(metal_eco)/stamps/eco.done signoff-part
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/fdlm_eco.toml -j $(NUM_CORES) --record > $(BUILD)/signoff/fdlm_eco.log 2>&1 || true
	tail -3 $(BUILD)/signoff/fdlm_eco.log
