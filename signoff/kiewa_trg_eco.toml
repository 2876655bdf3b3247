include = ["signoff/kiewa_trg.toml"]
name = "kiewa_trg-eco"

# A metal-only change of the released layout. Run it with -D results=build/eco/NAME (make
# signoff-eco ECO_NAME=NAME), because without it the release is judged against itself.
# The start is the release's DEF, since the sign-off's OpenROAD cannot read the router's database.
# The nets that the change list rewires are listed under except, as the stage's report gives
# them, and every other wire and via must stay as released.
[frozen]
start = "build/kiewa_trg/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["net13365", "eco_trial_inverted", "eco_trial_restored", "spare_c29_low"]
reason = "the trial takes the functional loads of cfg_pt_coinc_window[2] through two spare inverters of cluster c29, so only the net behind the register's hold buffer, the two new nets and the cluster's tie net are routed again; the cells, the fill and every other wire keep the release's layout"
