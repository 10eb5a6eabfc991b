# Goldcrest-DBE: limits from the specification, for the four-channel derivative goldcrest_dbe4

kind  = "block"
kit   = "ihp-sg13g2"
cells = 176000                     # twice the plan's four-channel estimate of 88,000, a ceiling on synthesis

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer        = "Metal5"        # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"     # grid on Metal5, TopMetal1 and TopMetal2

# Clocks by mode

[[timing.clock]]
name           = ["clk_mod"]
modes          = ["func"]
period_ns      = 6.666             # 150 MHz from the modulators' divide-by-8
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = ["clk_bb"]
modes          = ["func"]
period_ns      = 10.0              # 100 MHz from the baseband fabric
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = ["clk_scan"]
modes          = ["shift"]
period_ns      = 20.0              # 50 MHz test clock on both trees
uncertainty_ns = [0.05, 0.3]

# Port budgets by interface and mode

[[timing.port]]
name      = ["mod_*"]              # modulator interface, timed at the pin
modes     = ["func"]
input_ns  = [0.5, 2.4]
output_ns = [-0.4, 2.4]
against   = "pin"

[[timing.port]]
name      = ["bb_*"]               # baseband link, relative to clk_bb
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["scan_*"]             # scan ports in shift
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name      = ["*"]                  # other ports in shift, driven by the tester
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Drivers and loads in every mode

[[timing.port]]
name    = ["mod_*"]
driver  = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20

# Throughput of the sustained workload

[[goal]]
figure = "bench_channel_msps"      # FIGURE channel_msps, per channel, from the workload run
min    = 74.99

# Outline: 62% utilization at 1.5:1 over an estimated 1.489 mm2 of cells
# (release 1.2's synthesis scaled to four channels by the plan's trial
# synthesis, and 1% for spare cells) and 0.795 mm2 of macros gives a die of
# 2,399.52 x 1,602.72 um at four channels

[[goal]]
figure = "die_area_um2"
max    = 3846000
