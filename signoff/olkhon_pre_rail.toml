# The rail ECO on the released, recovered database: the patched source, its resynthesized netlist
# and the ECO stage's layout, held to the same limits.
include = "signoff/olkhon_pre.limits.toml"
name = "olkhon_pre-rail"
design = "build/eco/design.json"

[vars]
backend = "build/eco/backend"
release = "build/backend"

[files]
synth = "build/eco/flow/1_synth.v"
def = "$backend/6_1_rail.def"
gds = "$backend/olkhon_pre.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/olkhon_pre.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/olkhon_pre.sdc"]
vars = { MODE = "shift" }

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

# CODE THAT NO PORT SEQUENCE REACHES
# An exclusion takes whole lines, so where one arm of a line is reachable the reason says so.
[[coverage.exclude]]
module = "olkhon_apb_bridge"
text = ["BRIDGE_WAIT: begin", "if (!ready_sync) begin", "end else if (!ack_sync) begin", "state <= ack_sync ? BRIDGE_WAIT : BRIDGE_REQUEST;"]
reason = "BRIDGE_WAIT is entered only when an access is taken while the previous acknowledge is still high in pclk. The core drops ack three clk_core edges after req falls, which with the bench's 1 ns clk_core is before the next pclk edge, so ack_sync is low two pclk edges after pready. The input registers and the answered term keep a back-to-back access from being taken before the third edge. Only a clk_core near the 4:1 minimum ratio reaches the state. The BRIDGE_REQUEST arm of the entry line is reached in every access."

[[coverage.exclude]]
module = "olkhon_balance"
text = ["end else if (start && (slot_init || init_active)) begin", "last_resolve <= start_pending ? last_pending : last;"]
reason = "A balancing start comes after the frame's 1,280 beats and a re-solve of 8,192 cycles, while slot_init and init_active, the Leff conversion, end within 600 cycles of the capture start. A start therefore never waits for the conversion, and last_resolve always takes last, the arm that every re-solve reaches."

[[coverage.exclude]]
module = "olkhon_factor"
text = ["assign l_entry = (read_l_index < 5'd28)", "assign c_entry = (read_c_index < 5'd28)"]
reason = "read_l_index and read_c_index load only at an issue, from triangle(row) + term with term below row, or from the lower-triangle index of (row, column) with row above column. Both stay within 0 to 27, so only the store arm, which every factorization reaches, is taken."

# THE ECO AGAINST THE RELEASE
# The rail ECO adds cells and rewires released nets, so netlist, logic and the routing layers are
# left out of keep. The new flops join the clock tree through leaf buffers of their own, which the
# clock_tree item counts as changes of the tree.
[frozen]
start = "$release/5_4_recover.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_balance.u_rail.*", "clkbuf_leaf_eco_rail_*"]
reason = "the rail test's flops and their leaf buffers are new sinks and cells of the tree; every released cell keeps its place"

# No released cell moves or goes, and the released cells keep their masters. The additions are the
# rail test's 2,471 synthesized cells, 312 tap buffers, 23 leaf buffers and repair buffers; the
# bound leaves 20% for repair. Rerouted nets are the new cells' nets, the tapped and rewired
# released nets and the scan links, under 4,500.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 3400

[[goal]]
figure = "nets_rerouted"
max = 4500

# The fault moves one released cell in the ECO stage.
[[fault]]
patch = "tests/faults/eco_moves_cell.patch"
build = "make FLOW_THREADS=4 -o build/backend/5_4_recover.odb -o build/eco/eco_cells.txt eco-layout"
needs = ["build/backend/5_4_recover.odb", "build/backend/5_4_recover.spef", "build/backend/5_4_recover.def", "build/eco/eco_cells.txt"]
fails = "frozen"

# HAND-OFF VIEWS
# make views copies the text views into views/ when they change; the GDS, the netlists and the
# SPEF are given by their checksums.
[[rebuilt]]
committed = "views/rail/*.lef"
built = "$backend/views/*.lef"

[[rebuilt]]
committed = "views/rail/*.lib"
built = "$backend/views/*.lib"

[[rebuilt]]
committed = "views/rail/*.sdc"
built = "$backend/views/*.sdc"

[[rebuilt]]
committed = "views/rail/*.sha256"
built = "$backend/views/*.sha256"
