include = ["signoff/fdlm.limits.toml", "signoff/fdlm.design.toml"]

# The top's routed database, as the flow writes it (release 1.0.1's layout); the ECO on it is signed off by
# signoff/fdlm_eco.toml
[files]
synth = "build/fdlm/results/1_synth.v"
odb = "build/fdlm/results/6_final.odb"
gds = "build/fdlm/results/6_final.gds"

# Kit's rule decks
# The merged top leaves out the kit's extra rules, as a release of over 10,000 cells does: three of their six decks
# held 42.6 GB after 39 minutes on run 17's GDS and never ran to the end. The partition's own run takes them in full,
# and the main rules still check the whole merged GDS.
[decks]
extra_rules = false
