include = ["signoff/wabash_corr.limits.toml", "signoff/wabash_corr.common.toml"]
name = "wabash_corr_eco"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/wabash_corr.v"
def = "build/eco/pnr/6_final.def"
gds = "build/eco/gds/wabash_corr.gds"
