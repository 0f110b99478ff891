# Piapiac-ROB slice (rob_slice), one of six hardened copies.
# Limits from the block requirements; the slice's port budgets are derived
# by the design from the top's and are not held here.
kind = "block"
kit = "asap7"

# Ceiling: twice the estimate of 47,000 cells a slice.
cells = 94000

# Core clock at SS 0.63 V 100 C: 1.1 GHz, setup uncertainty 25 ps, hold 8 ps.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.025]

# Scan shift at 100 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Slices route M1 to M6; M7 and above belong to the top.
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Static IR drop is 3% a rail for the hierarchy: 1% here, 2% at the top.
[limits]
ir_drop_pct = 1.0

# SRAM power for the drop analysis: 2.0 mW a 256x64, 1.2 mW a 256x32.
[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_256x32 = 1.2 }

# Outline at RTL freeze: the SRAMs and cells of the frozen slice at 62%
# utilization give 190.08 x 169.02 um (32,127 um2); the ceiling leaves
# room for about five cell rows more.
[[goal]]
figure = "die_area_um2"
max = 32400
