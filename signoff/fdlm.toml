include = "signoff/fdlm.limits.toml"
design = "design.json"

[files]
synth = "build/fdlm/results/1_synth.v"
odb = "build/fdlm/results/6_final.odb"
gds = "build/fdlm/results/6_final.gds"
