# Olkhon-PRE weight engine, one flat level on ASAP7: the 1.1 GHz speed grade after power recovery.
# Same outline, pins, ports, modes, scan clock, port budgets, IR limit, layers, clocks and cycle goals as
# the 1.1 GHz grade; added: goals on the power of the locked workload at TT.
# Limits from the specification; the implementation's paths and lists stay in the project's configuration.
kind = "block"
kit = "asap7"
cells = 104000                 # ceiling: twice the planned 52,000 standard cells

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # signal and clock routing M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
workload = "test=workload"           # four slots back to back, each with four re-solves and the back-off
macro_mw.fakeram7_256x256 = 3.3      # 3.0 mW at 1.0 GHz
macro_mw.fakeram_256x128 = 1.98      # 1.8 mW at 1.0 GHz
macro_mw.fakeregfile_64x64 = 0.66    # 0.6 mW at 1.0 GHz

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909               # 1.1 GHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# CLOCKS, SCAN SHIFT MODE
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = "s_axis_*"              # ingest, adjacent beam-weight neighbor
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "m_axis_*"              # egress, distant precoding array
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "slot_start"
modes = ["func"]
input_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# PORT BUDGETS, SCAN SHIFT MODE
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# THROUGHPUT, in cycles as at 1.0 GHz (71,000 cycles is 64.5 us at 1.1 GHz)
[[goal]]
figure = "bench_max_update_cycles"   # last channel word accepted to last weight beat sent
max = 71000

[[goal]]
figure = "resolve_lane_cycles"       # solve array issue window of one re-solve, times the lane count
value = "bench_max_resolve_cycles * bench_lanes"
max = 32770                          # ceil(32768 / LANES) * LANES for LANES = 3, 4, 5; exactly 32768 at 4

# OUTLINE, FIXED AT RTL FREEZE
[[goal]]
figure = "die_area_um2"              # die 302.3 x 217.1 um: core 298.0 x 212.8 um at 53% and 1.4:1, 2.16 um margins
min = 65620
max = 65640

# POWER AT TT ON THE WORKLOAD, after recovery (the 1.1 GHz grade of release 1.2 read 139.1 mW, of which
# 57.4 mW in the macros and 81.7 mW in standard cells)
[[goal]]
figure = "power_mw"                  # the whole block, macro_mw of each macro included
max = 100

[[goal]]
figure = "cell_power_mw"             # standard cells alone: clock tree, registers, logic
value = "power_mw - macro_power_mw"
max = 70
