include = ["signoff/kiewa_trg.common.toml"]
name = "kiewa_trg-1.3"
design = "build/change/force/design.json"

# Release 1.3: the forced candidate, made in metal on the base layout of release 1.2. The design
# description and the synthesis netlist are those of the patched RTL (make CHANGE=force).
[vars]
results = "build/change/force"

[files]
synth = "$results/synth.v"
def = "$results/final.def"
gds = "$results/final.gds"
