include = ["signoff/kiewa_trg.common.toml"]
design = "design.json"

# The flow's results; -D results=FOLDER judges a copy of them.
[vars]
results = "build/kiewa_trg"

[files]
synth = "$results/synth.v"
def = "$results/final.def"
gds = "$results/final.gds"
