# ======================================================================
#  fpr.toml
#  Sign-off configuration of the resolver top level
# ======================================================================

include = ["signoff/fpr.limits.toml", "signoff/fpr_bumps.toml"]
design  = "design.json"

[files]
synth = "build/fpr/synth.v"
def   = "build/fpr/final.def"
gds   = "build/fpr/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fpr/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fpr/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/fpr/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/fpr/mbist.sdc"]

# ----------------------------------------------------------------------
# Port drivers, loads and budgets outside the specification's modes
# ----------------------------------------------------------------------

# The router beside the west edge drives the input stream with a BUFx4.
[[timing.port]]
name   = ["host_in_data*", "host_in_valid"]
driver = "BUFx4_ASAP7_75t_R"

# The output ready and the clock come from strong chip-level buffers.
[[timing.port]]
name   = ["host_out_ready", "clk"]
driver = "BUFx8_ASAP7_75t_R"

# Test pins come from the chip's test controller over short wires.
[[timing.port]]
name   = ["tck", "tms", "tdi", "trst_n", "rst_n", "scan_en", "scan_in*"]
driver = "BUFx2_ASAP7_75t_R"

# The input ready returns to the adjacent router.
[[timing.port]]
name    = "host_in_ready"
load_ff = 3.0

# The output stream crosses a channel to the router on the far side.
[[timing.port]]
name    = ["host_out_data*", "host_out_valid"]
load_ff = 12.0

[[timing.port]]
name    = ["tdo", "scan_out*"]
load_ff = 10.0

# In shift the host stream keeps its functional budget.
[[timing.port]]
name      = "host_*"
modes     = ["shift"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.445]

# Outside shift the scan ports are held to the host stream's budget.
[[timing.port]]
name      = "scan_*"
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.445]

# ----------------------------------------------------------------------
# Runs beyond the bench's twelve
# ----------------------------------------------------------------------

# design.json lists twelve runs, the most that a bench may have, so the
# oscillation run of the same bench stands here. Coverage and mutants take
# it, but the bench check and a release run leave it out, so make
# top-oscillation-test still runs it on its own.
[[extra_bench]]
top       = "fpr_tb"
files     = ["tb/fpr_sram_faults_pkg.sv", "tb/fakeregfile_64x64.sv", "tb/fakeram7_64x256.sv",
             "tb/fakeram7_128x64.sv", "model/fpr_model_pkg.sv", "tb/fpr_tb_pkg.sv", "tb/fpr_tb.sv"]
plusargs  = ["+test=oscillation"]
timescale = "1ns/1ps"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/fpr_sram_faults_pkg.sv", "tb/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/fpr_sram_faults_pkg.sv", "tb/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/fpr_sram_faults_pkg.sv", "tb/fakeram7_64x256.sv"]

[[macro]]
name = "fpr_tile"
lef  = "build/fpr_tile/views/fpr_tile.lef"
gds  = "build/fpr_tile/final.gds"
lib  = { slow = "build/fpr_tile/views/fpr_tile_ss.lib", typical = "build/fpr_tile/views/fpr_tile_tt.lib", fast = "build/fpr_tile/views/fpr_tile_ff.lib" }

# ----------------------------------------------------------------------
# Metal-only ECO
# ----------------------------------------------------------------------

# Release 1.4 is release 1.3's routed top with the new output arbitration
# and IDCODE made in metal through the spare cells (make eco-patch). The
# start is rebuilt from release 1.3's committed netlist and equals the
# routed DEF of run R025. Only wires and vias from M2 to M7 change, so the
# base layers, ports, pins, outline and the clock tree's cells stay, and
# so do the power mesh's layers above the signals.
[frozen]
start  = "build/fpr_start/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = ["spare_g29_dff", "spare_g38_dff"]
reason = "The spare flip-flops that hold the new registers u_output.last_status (spare_g29_dff) and u_output.result_waited (spare_g38_dff) are new sinks of the clock tree, each on the leaf net of the nearest register clocked by clk without a gate (build/fpr/eco/assign.rpt)."

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "fpr_tile/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and lockup latches are added after the floorplan and stitched by placement, which also drives the tiles' scan inputs"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches join each tile's chain to the top's, so that shift data crosses the clock skew between the levels"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "the core reset pin, asserted asynchronously and released through the synchronizer u_reset"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["capture"]
reason = "in capture the test-mode bypass hands the core reset to the pin, so that the tester controls it directly; the tester changes rst_n only while the clock is stopped"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1 resets the TAP asynchronously, and tck may be stopped, so no synchronizer can serve; tms is held high across the release, which keeps the TAP in Test-Logic-Reset and its registers still"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.bist_start", "u_mbist.bist_done"]
reason = "the BIST start enters clk through u_mbist.u_start_sync, and the BIST done enters tck through u_tap.u_done_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.first_fail_address", "u_mbist.macro_fail", "u_mbist.run_finished"]
to     = ["u_tap.data_shift"]
reason = "the BIST status is held from the end of a run, and the TAP captures it only while its synchronized done is 1"

# ----------------------------------------------------------------------
# Bars tightened by the project
# ----------------------------------------------------------------------

# The top's static drop keeps 10% of margin under its 1.8% share of the
# supply, so that an ECO, a changed SRAM estimate or workload leaves it
# within the share (release 1.1). The figure is the worse of VDD and VSS.
# The bar stands as a goal: the sign-off refuses ir_drop_pct in [limits]
# here, since the included limits file sets it ("limits.ir_drop_pct is
# already set, to another value, by an included file").
[[goal]]
figure = "ir_drop_pct"
max    = 1.62

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "workload_from_ns"
to_ns    = "workload_to_ns"

# ----------------------------------------------------------------------
# Hand-off documents
# ----------------------------------------------------------------------

# make handoff-docs writes them from the routed layouts and the RTL, and
# make handoff-docs-renew copies them into handoff/.
[[rebuilt]]
committed = "handoff/fpr.pins.csv"
built     = "build/handoff/fpr.pins.csv"

[[rebuilt]]
committed = "handoff/fpr.chains.rst"
built     = "build/handoff/fpr.chains.rst"

[[rebuilt]]
committed = "handoff/fpr.tap.rst"
built     = "build/handoff/fpr.tap.rst"

[[rebuilt]]
committed = "handoff/fpr.spares.csv"
built     = "build/handoff/fpr.spares.csv"

# The use list of the spares, which the spare check and the hand-off list
# read, must be the one that the ECO's assignment writes.
[[rebuilt]]
committed = "eco/spares_used.csv"
built     = "build/fpr/eco/spares_used.csv"

# ----------------------------------------------------------------------
# Hand-off constraints
# ----------------------------------------------------------------------

# The committed standalone SDC, one a mode and corner, must equal the ones
# that flow/handoff/constraints.tcl writes from the routed top.
[[rebuilt]]
committed = "handoff/sdc/fpr/*.sdc"
built     = "build/handoff/fpr/sdc/*.sdc"
