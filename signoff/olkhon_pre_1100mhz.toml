include = "signoff/olkhon_pre_1100mhz.limits.toml"
name = "olkhon_pre_1100mhz"
design = "design.json"

[vars]
backend = "build/backend"

[files]
synth = "build/flow/1_synth.v"
def = "$backend/5_4_recover.def"
gds = "$backend/olkhon_pre.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/olkhon_pre.sdc"]
vars = { MODE = "func", CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/olkhon_pre.sdc"]
vars = { MODE = "shift", CORE_PERIOD_PS = "909" }

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at byte addresses, so the two low address bits are ignored, as the interface specifies"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# PORTS IN MODES THAT THE LIMITS LEAVE OPEN
# The functional ports keep their budgets while scan shifts, and the scan ports keep theirs in func.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "slot_start"
modes = ["shift"]
input_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "status_*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "clk_core"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_R"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n"]
modes = ["func"]
reason = "each reset pin enters its own three-flop synchronizer, which asserts and releases on its clock; the test-mode bypass is held off in func"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req", "u_regs.ack", "u_regs.core_ready", "u_regs.irq", "u_ctrl.busy"]
reason = "four-phase request and acknowledge of the APB bridge, the core-ready flag and the status levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_addr", "u_apb_bridge.req_write", "u_apb_bridge.req_wdata"]
reason = "address and data are held in pclk while the request is high; the core loads them only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata", "u_regs.ack_error"]
reason = "read data and error are held in clk_core while the acknowledge is high; the bridge loads them only after its synchronized acknowledge rises"

# BENCHES BESIDE THE LOCKED ONE
# The locked bench runs pclk at 11 times clk_core's period; this one runs the APB path at the
# lowest ratios the specification allows, for coverage and mutants alike.
[[extra_bench]]
top = "olkhon_ratio_tb"
files = ["tests/unit/olkhon_ratio_tb.sv"]
plusargs = ["+ratio_tenths=40 +seed=1", "+ratio_tenths=49 +seed=2"]
timescale = "1ns/1ps"

# CODE THAT NO PORT SEQUENCE REACHES
# An exclusion takes whole lines, so where one arm of a line is reachable the reason says so.
[[coverage.exclude]]
module = "olkhon_balance"
text = ["end else if (start && (slot_init || init_active)) begin", "last_resolve <= start_pending ? last_pending : last;"]
reason = "A balancing start comes after the frame's 1,280 beats and a re-solve of 8,192 cycles, while slot_init and init_active, the Leff conversion, end within 600 cycles of the capture start. A start therefore never waits for the conversion, and last_resolve always takes last, the arm that every re-solve reaches."

[[coverage.exclude]]
module = "olkhon_factor"
text = ["assign l_entry = (read_l_index < 5'd28)", "assign c_entry = (read_c_index < 5'd28)"]
reason = "read_l_index and read_c_index load only at an issue, from triangle(row) + term with term below row, or from the lower-triangle index of (row, column) with row above column. Both stay within 0 to 27, so only the store arm, which every factorization reaches, is taken."

# LEAKAGE RECOVERY AS AN ECO
# The recovery only swaps cells to a higher Vt flavor of the same footprint on the closed
# database. The swap changes the master of a cell and its Vt implant, so netlist and base_layers
# are left out of keep, and logic still holds the function.
[frozen]
start = "$backend/5_3_eco.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]

# The fault remakes only the recovered database in the copy, from the closed one that it keeps.
[[fault]]
patch = "tests/faults/recover_moves_cell.patch"
build = "make FLOW_THREADS=4 BACKEND_BUILD=$backend -o $backend/5_3_eco.odb $backend/5_4_recover.odb"
needs = ["$backend/5_3_eco.odb", "$backend/5_3_eco.spef"]
fails = "frozen"

# HAND-OFF VIEWS
# make views copies the text views into views/ when they change; the GDS, the netlists and the
# SPEF are given by their checksums.
[[rebuilt]]
committed = "views/1100mhz/*.lef"
built = "$backend/views/*.lef"

[[rebuilt]]
committed = "views/1100mhz/*.lib"
built = "$backend/views/*.lib"

[[rebuilt]]
committed = "views/1100mhz/*.sdc"
built = "$backend/views/*.sdc"

[[rebuilt]]
committed = "views/1100mhz/*.sha256"
built = "$backend/views/*.sha256"
