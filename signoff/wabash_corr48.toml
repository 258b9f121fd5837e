# The eight-lane grade, on the copy of its sources that make derivative-src writes
include = ["signoff/wabash_corr48.limits.toml", "signoff/wabash_corr.common.toml"]
name = "wabash_corr48"
design = "build/wabash_corr48/src/design.json"

[files]
synth = "build/wabash_corr48/synth/wabash_corr48.v"
def = "build/wabash_corr48/pnr/6_final.def"
gds = "build/wabash_corr48/gds/wabash_corr48.gds"
