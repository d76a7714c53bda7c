include = "signoff/enc_lane.limits.toml"
design = "design.json"

[files]
synth = "build/enc_lane/results/1_synth.v"
odb = "build/enc_lane/results/6_final.odb"
gds = "build/enc_lane/results/6_final.gds"
