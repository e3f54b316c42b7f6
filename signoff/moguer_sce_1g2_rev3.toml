# ----------------------------------------------------------------------------
# moguer_sce_1g2_rev3.toml  Sign-off of revision 3, 1.2 GHz grade
# ----------------------------------------------------------------------------

include = "signoff/moguer_sce.limits.toml"
name    = "moguer_sce_1g2_rev3"
design  = "design_1g2_rev3.json"

# The grade's core clock: 1.2 GHz at SS in function. The limits above
# allow 943 ps; this entry tightens clk in func to the grade's period.
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.028]

[files]
synth = "build/1g2/rev3/synth/moguer_sce.synth.v"
def   = "build/1g2/rev3/flow/final.def"
gds   = "build/1g2/rev3/flow/final.gds"

# ----------------------------------------------------------------------------
# Revision 3 on revision 2's layout
# ----------------------------------------------------------------------------

# The patch adds 20 cells by the ECO script, three of them scan flops on
# the pclk tree, and the repair may add a few buffers. Fill is taken out of
# the whole layout for the patch and placed again, and returns cell for cell
# except next to the new cells; the placement item counts no fill.
[frozen]
start  = "build/1g2/rev2/flow/final.def"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_cmd_handshake.release_wait[0]$_SDFF_PP0_", "u_cmd_handshake.release_wait[1]$_SDFF_PP0_",
          "u_cmd_handshake.release_wait[2]$_SDFF_PP0_"]
reason = "the three release_wait flops of revision 3 are new registers: each is hung on the pclk leaf of the register it sits by, and adds a sink to the clock tree, whose cells, places and other sinks are unchanged"

# Goals from the plan: 20 patch cells, up to 10 repair buffers and up to
# 80 fill cells cut anew around them; no start cell moves; 45 nets touched
# by the patch, up to 20 by the repair, and up to 70 neighbours that the
# router rips up.
[[goal]]
figure = "cells_added"
max    = 120

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 135

# The revision's model of the 256x128 macro counts the reads of the entry
# store and the fold buffers for the bench's latency measurement.
[[macro]]
name  = "fakeram_256x128"
model = ["build/1g2/rev3/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func_1g2.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Port drivers and loads, every mode
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "pk_*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# ----------------------------------------------------------------------------
# Port budgets in scan shift, where the functional ports keep their budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "pk_*"
modes     = ["shift"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = "tr_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports carry no data in function, and keep 40% of the core period
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.333]
output_ns = [0.0, 0.333]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched into eight chains after the floorplan; scan_out is tied low in the RTL"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["pk_data[31]", "pk_data[63]", "pk_data[95]", "pk_data[127]",
          "tr_in_data[31]", "tr_in_data[63]", "tr_in_data[95]", "tr_in_data[127]"]
reason = "bit 31 of every received field lane is ignored, as the interface specifies"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]",
          "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[27]", "apb_pwdata[28]",
          "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register field lies in these bits; they are ignored on write"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.u_sync.first_stage"]
modes  = ["func"]
reason = "the core reset pin is asynchronous and goes only into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset_sync.u_sync.first_stage"]
modes  = ["func"]
reason = "the APB reset pin is asynchronous and goes only into its two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "in scan shift both reset synchronizers run on clk and the resets are held inactive"

[[crossing]]
scheme = "reset"
from   = ["u_apb_reset_sync.u_sync.second_stage", "u_core_reset_sync.u_sync.second_stage"]
reason = "each domain's synchronized reset is passed to the other domain through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cmd_handshake.request", "u_cmd_handshake.acknowledge"]
reason = "four-phase command handshake: request and acknowledge each cross through two flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sequencer.busy_status", "u_load_unit.load_active", "u_load_unit.offset_error", "u_load_unit.target_valid"]
reason = "single-bit status from core flops into the APB side's synchronizers"

[[crossing]]
scheme = "other"
from   = ["u_apb_regs.*", "u_cmd_handshake.*"]
to     = ["scan_out"]
modes  = ["func"]
reason = "a scan chain may end on an APB-domain register, held command fields included; scan_out carries data only in shift, where every chain runs on clk. Listed ahead of the qualified entries so that it takes the scan_out ends"

[[crossing]]
scheme = "qualified"
from   = ["u_cmd_handshake.held_op", "u_cmd_handshake.held_target", "u_cmd_handshake.held_beats", "u_cmd_handshake.held_columns"]
reason = "command fields held from the request's rise until the acknowledge; sampled after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cmd_handshake.answer_verdict", "u_cmd_handshake.answer_latency", "u_cmd_handshake.answer_cycles", "u_cmd_handshake.answer_dropped"]
reason = "verdict and snapshot held from the acknowledge's rise; sampled after the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

[[fault]]
name    = "unapproved_cell"
build   = "python3 tests/faults/unapproved_cell.py build/1g2/rev3/flow/final.v"
command = "make check-list GRADE=1g2 ECO=rev3 NETLIST=build/1g2/rev3/flow/final.v"
says    = "instances outside the approved list"
needs   = ["build/1g2/rev3/flow/final.v"]

[[fault]]
name    = "broken_scan_hop"
build   = "python3 tests/faults/broken_scan_hop.py build/1g2/rev3/flow/final.v"
command = "make check-scan-shift GRADE=1g2 ECO=rev3 SCAN_NETLIST=build/1g2/rev3/flow/final.v"
says    = "no scan input or scan output follows"
needs   = ["build/1g2/rev3/flow/final.v"]

[[fault]]
name    = "unreset_valid"
build   = "python3 tests/faults/unreset_valid.py build/1g2/rev3/flow/final.v"
command = "make check-reset-x GRADE=1g2 ECO=rev3 RESET_NETLIST=build/1g2/rev3/flow/final.v"
says    = "tr_out_valid is x"
needs   = ["build/1g2/rev3/flow/final.v"]

[[fault]]
name    = "moved_macro"
build   = "python3 tests/faults/moved_macro.py build/1g2/rev3/flow/final.def"
command = "make check-floorplan GRADE=1g2 ECO=rev3 FLOORPLAN_DEF=build/1g2/rev3/flow/final.def FLOW_THREADS=4"
says    = "is not flush with the south core edge"
needs   = ["build/1g2/rev3/flow/final.def"]

# ----------------------------------------------------------------------------
# Committed hand-off views, equal to the ones just built
# ----------------------------------------------------------------------------

# The grade's abstract must be release 1.1's, so that the chip can take
# either grade into the same place: the built LEF is held to the committed
# one of release 1.1.
[[rebuilt]]
committed = "views/moguer_sce.lef"
built     = "build/1g2/rev3/views/moguer_sce.lef"

[[rebuilt]]
committed = "views/1g2_rev3/moguer_sce_SS.lib"
built     = "build/1g2/rev3/views/moguer_sce_SS.lib"

[[rebuilt]]
committed = "views/1g2_rev3/moguer_sce_TT.lib"
built     = "build/1g2/rev3/views/moguer_sce_TT.lib"

[[rebuilt]]
committed = "views/1g2_rev3/moguer_sce_FF.lib"
built     = "build/1g2/rev3/views/moguer_sce_FF.lib"
