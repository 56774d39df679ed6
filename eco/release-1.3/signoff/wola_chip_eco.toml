include = ["signoff/wola_chip.limits.toml", "signoff/wola_chip_common.toml"]

# release 1.3: rtl/ with eco/padres.patch, its synthesis, and the metal-only
# ECO on release 1.2's final database
design = "build/eco/design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/wola_chip/eco_rtl/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/wola_chip/padres/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/wola_chip/padres/6_final_sealed.gds"

# Only Metal3 may change, on the eight nets of the four microphone pads.
[frozen]
start = "build/flow/results/ihp-sg13g2/wola_chip/eco/6_final.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Metal2", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
except = ["mic0_p", "mic0_n", "mic1_p", "mic1_n", "u_afe",
  "u_pad_mic0_p", "u_pad_mic0_n", "u_pad_mic1_p", "u_pad_mic1_n",
  "IO_BOND_u_pad_mic0_p", "IO_BOND_u_pad_mic0_n", "IO_BOND_u_pad_mic1_p", "IO_BOND_u_pad_mic1_n"]
reason = "each microphone pad keeps its port on pad, and the converter's input moves to padres by a new net"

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

[[goal]]
figure = "nets_rerouted"
max = 8
