include = ["signoff/wola_chip.limits.toml", "signoff/wola_chip_common.toml"]
design = "design.json"

# the synthesized netlist of the flow, and the finished chip after the post-route ECO
[vars]
synthesis = "build/flow/results/ihp-sg13g2/wola_chip/base"
results = "build/flow/results/ihp-sg13g2/wola_chip/eco"

[files]
synth = "$synthesis/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final_sealed.gds"
