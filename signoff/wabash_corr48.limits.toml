kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"

[decks]
density = true

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.433
uncertainty_ns = [0.05, 0.283]

[[timing.clock]]
name = "fe_clk"
modes = ["func"]
period_ns = 61.09
uncertainty_ns = [0.05, 1.833]

[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "fe_i*"
modes = ["func"]
input_ns = [3.0, 27.0]
against = "pin"

[[timing.port]]
name = "fe_q*"
modes = ["func"]
input_ns = [3.0, 27.0]
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [2.0, 16.0]
against = "pin"

[[timing.port]]
name = "spi_io*"
modes = ["func"]
input_ns = [2.0, 16.0]
output_ns = [0.0, 8.0]
load_ff = 10000
against = "pin"

[[goal]]
figure = "bench_pass_cycles"
max = 16368

[[goal]]
figure = "bench_reload_cycles"
max = 120

# Outline at RTL freeze: 53% starting utilization gives a core of 2,090.40 x 2,090.34 um and,
# with the pad ring, a die of 2,817 x 2,817 um
[[goal]]
figure = "die_area_um2"
max = 7935500

# Power recovery: at least 10% below the 41.01 mW of release 1.1 on the same workload run at the
# typical corner, with no more cell area than release 1.1's 1,284,588 um2
[power]
workload = "test=workload"

[[goal]]
figure = "power_mw"
max = 36.9

[[goal]]
figure = "cell_area_um2"
max = 1284600
