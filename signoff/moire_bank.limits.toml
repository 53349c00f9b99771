# Moire-L1D data-bank partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 40000                  # twice the planned 20,000

[[corner]]
name = "SS"                    # setup and hold, 0.63 V, 100 C
[[corner]]
name = "TT"
[[corner]]
name = "FF"                    # hold

[limits]
ir_drop_pct = 1.5              # half of the 3% rail budget; the top takes the other half

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.111              # core clock, 900 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.030]

[power.macro_mw]
fakeram_256x128 = 5.0

[[goal]]
figure = "die_area_um2"                # outline frozen with the RTL: 56% at start, 260.55 x 108.27 um
max = 28240
