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

# The base is the final DEF of release 1.2, rebuilt by the flow and checked against eco/force.base.
# The change rewires spare cells only, so the cells and every base layer must stay as they are.
# Wires may change only on the nets that the change list touches, as the stage's report lists
# them: the new nets of the forced candidate and the revision bit; the signals and the clock
# leaf, scan-enable and chain nets that gain or lose a pin; the tie nets of clusters c01, c10 and
# c29, which lose the inputs of the used spares; and three neighbours whose wires the router
# moved aside (_029344_, _048163_, _052216_).
[frozen]
start = "build/kiewa_trg/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["_000093_", "_000782_", "_029344_", "_048163_", "_052216_", "_053837_", "_061784_", "candidate_d",
          "clknet_leaf_13__018876_", "clknet_leaf_340__018883_", "force_delayed_1", "force_delayed_2",
          "force_delayed_3", "force_delayed_4", "force_delayed_5", "force_request_n", "force_seen_d", "force_seen_n",
          "force_set_d", "net12706", "net13358", "net14456", "net5480", "net9834", "net9837", "revision_value",
          "spare_c01_low", "spare_c10_low", "spare_c29_low"]
reason = "a metal-only change on the base of release 1.2: only the nets that the change list rewires, and the three neighbours that the router moved aside, are routed again"
