include = ["signoff/wabash_corr.limits.toml", "signoff/wabash_corr.common.toml"]
design = "design.json"

[files]
synth = "build/synth/wabash_corr.v"
def = "build/pnr/6_final.def"
gds = "build/gds/wabash_corr.gds"
