# ------------------------------------------------------------------------------
# zoomraster.toml : sign-off configuration of the ZoomRaster block
# ------------------------------------------------------------------------------

include = "signoff/zoomraster.limits.toml"
name    = "zoomraster-$variant"
design  = "design.json"

# Every tool gets twice its time, for 70,000 cells and ten SRAMs on a
# 3 x 1.7 mm die.
patience = 2

[vars]
variant = "base"
stage   = "6_final"

[files]
synth = "build/flow/results/sky130hd/zoomraster/synth/1_2_yosys.v"
odb   = "build/flow/results/sky130hd/zoomraster/$variant/$stage.odb"
gds   = "build/flow/results/sky130hd/zoomraster/$variant/6_final.gds"

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Ports beyond the specification's budgets
# ------------------------------------------------------------------------------

# The scan ports carry no functional budget. Their functional-mode delays are
# those of the shift paths they share, a third of the shift period.
[[timing.port]]
name      = ["scan_in", "scan_out", "scan_en"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port in shift mode, a quarter of the 40 ns period outside the block.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# Drivers and loads at the block boundary in the functional mode.
[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# ------------------------------------------------------------------------------
# SRAM pins
# ------------------------------------------------------------------------------

# The SRAM view limits the slew at its address and mask pins to 0.04 ns, which
# no cell of the kit meets. The SDC's 0.75 ns applies there instead.
[[timing.macro_pin]]
name   = ["*/macro/addr0", "*/macro/addr1", "*/macro/wmask0"]
reason = "the SRAM view's 0.04 ns limit lies below every kit cell's output slew"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The scan flops replace the registers at floorplan and are stitched after
# global placement. The RTL ties scan_out low.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out"]
stage  = "layout"
reason = "scan chains are inserted in the layout flow"

# ------------------------------------------------------------------------------
# Unread inputs
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["pprot", "paddr[1]", "paddr[0]", "rec_tdata[15]", "rec_tdata[14]", "rec_tdata[13]", "rec_tdata[12]"]
reason = "APB protection and byte address bits carry no meaning here, and the record word holds a 12-bit sample"

# ------------------------------------------------------------------------------
# Crossings between clk_core and pclk
# ------------------------------------------------------------------------------

# In capture and shift, test_mode bypasses the reset synchronizers.
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "presetn"]
modes  = ["shift"]
reason = "test_mode selects the raw resets around their synchronizers for scan"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["core_reset_sync.data_out", "core_reset_sync.first_stage"]
modes  = ["func"]
reason = "asserted asynchronously, released through a two-stage synchronizer in clk_core"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["register_reset_sync.data_out", "register_reset_sync.first_stage"]
modes  = ["func"]
reason = "asserted asynchronously, released through a two-stage synchronizer in pclk"

# Four-phase request and acknowledge levels, one sync_bit each at the receiver.
[[crossing]]
scheme = "synchroniser"
from   = ["control.command_acknowledge", "control.command_running", "control.core_ready", "control.fetch_request",
          "control.record_done_request", "control.record_running", "registers.command_request",
          "registers.fetch_acknowledge", "registers.record_done_acknowledge"]
reason = "handshake levels, each held until the other side answers"

# The settings are held in pclk from the fetch answer until the core withdraws
# its request, and a setting write set up at the answer's edge waits too. A
# presetn during the copy drops the answer, and the core then discards the
# copy. The command code changes only as a request is raised and takes no
# reset, so presetn leaves it as written while the core may still act on it.
[[crossing]]
scheme = "qualified"
from   = ["registers.setting_enables", "registers.setting_main_decimation", "registers.setting_zoom_decimation",
          "registers.setting_zoom_frequency", "registers.setting_main_level", "registers.setting_zoom_level"]
reason = "settings words held from the fetch answer until the request is withdrawn, copied on the synchronized answer and used only if it stayed high for four more cycles"

[[crossing]]
scheme = "qualified"
from   = ["registers.command_code"]
reason = "command code loaded only as the request rises and never reset, so it is stable for as long as the synchronized request can lead to a copy"

# ------------------------------------------------------------------------------
# Committed hand-off views
# ------------------------------------------------------------------------------

# make handoff builds these views of each revision from its final layout, and
# make handoff-commit copies them into handoff/.
[[rebuilt]]
committed = "handoff/$variant/*.lef"
built     = "build/handoff/$variant/*.lef"

[[rebuilt]]
committed = "handoff/$variant/*.lib"
built     = "build/handoff/$variant/*.lib"
