kind = "block"
kit = "asap7"
cells = 136000

[limits]
ir_drop_pct = 0.8

[timing]
max_delay_ns = 0.6667

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.6667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.020]

[power]
macro_mw = { fakeram7_64x256 = 6.0, fakeregfile_64x64 = 2.0, fakeram7_64x21 = 1.0 }

[routing]
top_layer = "M6"
top_supply_layer = "M7"

[[goal]]
figure = "die_area_um2"
max = 35832
