include = ["signoff/fdlm.limits.toml", "signoff/fdlm.design.toml"]

# The top's routed database, as the flow writes it; from release 1.1 the top is rebuilt on the partition with the
# channel's VSS straps and the TopMetal2 fill drawn for the kit's rules, and no ECO follows it
[files]
synth = "build/fdlm/results/1_synth.v"
odb = "build/fdlm/results/6_final.odb"
gds = "build/fdlm/results/6_final.gds"

# Kit's rule decks: the main and the extra rules on the merged top, the partitions taken as black boxes signed off by
# their own run. The extra rules are run because the tapeout checklist asks for the deck that the foundry runs; on
# run 26's ECO of the top they took 2,384 s of its drc (runs/26-release-1.0.3.rst).
[decks]
extra_rules = true

# Release 1.1's power target for the block, four partitions and the top's own cells (125.59 mW at release 1.0.2)
[[goal]]
figure = "power_mw"
max = 110.0
