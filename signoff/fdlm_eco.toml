include = ["signoff/fdlm.limits.toml", "signoff/fdlm.design.toml"]

# Release 1.0.2: the metal-only ECO on release 1.0.1's routed top (eco/fdlm_metal.py, make eco)
# The netlist is the top's synthesis, as for signoff/fdlm.toml; the ECO changes TopMetal1 and TopMetal2 shapes only.
[files]
synth = "build/fdlm/results/1_synth.v"
odb = "build/fdlm_eco/results/6_final.odb"
gds = "build/fdlm_eco/results/6_final.gds"

# Everything but the two top metals stays as release 1.0.1's routed top has it: the layers named are frozen (wires,
# vias and fill on them), and TopMetal1 and TopMetal2, which the ECO changes, are left out of the list
[frozen]
start = "build/fdlm/results/6_final.odb"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopVia2"]
reason = "metal-only ECO of release 1.0.1's top for the kit's rules Slt.c.TM1 (supply plates on TopMetal1 cut into straps) and TM2Fil.b (TopMetal2 fill trimmed apart); the base layers are frozen"

# No cell added, removed, resized or moved, and no signal net rerouted
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# nets_rerouted counts each net whose wiring differs from the start's, supply nets and the fill included: the ECO
# changes VSS (its TopMetal1 plates) and the fill (TopMetal2), so two is every net that it may touch, and a signal
# net rerouted, or VDD changed, would make it three
[[goal]]
figure = "nets_rerouted"
max = 2

# Kit's rule decks: the main and the extra rules on the merged top, the partitions taken as black boxes signed off by
# their own run. The extra rules are run here because the tapeout checklist asks for the deck that the foundry runs;
# on run 24's top they took 31 minutes and 3.2 GB (runs/24-release-1.0.1.rst).
