include = ["signoff/wabash_corr.limits.toml", "signoff/wabash_corr.common.toml", "signoff/wabash_corr_eco.removed.toml"]
name = "wabash_corr_eco"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/wabash_corr.v"
def = "build/eco/pnr/6_final.def"
gds = "build/eco/gds/wabash_corr.gds"

# The late change starts from the frozen chip's routed database
[frozen]
start = "build/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the ECO may add cells and remove the dead ones, and nothing else may move"

# The change's own targets: new cells only, beside u_acc, and no frozen cell moved or resized
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_removed"
max = 400
