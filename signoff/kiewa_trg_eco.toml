include = ["signoff/kiewa_trg.toml", "$results/frozen_except.toml"]
name = "kiewa_trg-eco"

# A metal-only change of the released layout. Run it with -D results=build/eco/NAME (make
# signoff-eco ECO_NAME=NAME), because without it the release is judged against itself.
# The start is the release's DEF, since the sign-off's OpenROAD cannot read the router's database.
# The nets that the change list rewires, and any neighbour that the router moved aside, stand
# under except in frozen_except.toml in the change's folder. make writes it from the stage's
# report, because those nets take their names from the base's synthesis and layout. Every other
# wire and via must stay as released.
[frozen]
start = "build/kiewa_trg/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the trial takes the functional loads of cfg_pt_coinc_window[2] through two spare inverters, so only the net that carries those loads, the two new nets, the tie net of the spares' cluster and any wire that the router moved aside are routed again; the cells, the fill and every other wire keep the release's layout"
