include = "signoff/fdlm_part.limits.toml"
design = "designs/fdlm_part.json"

[files]
synth = "build/fdlm_part/results/1_synth.v"
odb = "build/fdlm_part/results/6_final.odb"
gds = "build/fdlm_part/results/6_final.gds"
