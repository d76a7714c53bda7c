include = "signoff/enc_tile.limits.toml"
design = "designs/enc_tile.json"

[files]
synth = "build/enc_tile/results/1_synth.v"
odb = "build/enc_tile/results/6_final.odb"
gds = "build/enc_tile/results/6_final.gds"
