# The sign-off configuration that both speed grades share: the SRAM, the port entry of the
# shift mode, the directed bench runs, crossings, inserted ports, allowed structure and faults.
# signoff/jxl_rf.toml (1.06 GHz) and signoff/jxl_rf_fast.toml (1.15 GHz) include it beside
# their locked limits, and hold their design description, files and modes.

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.v"]

# PORTS
# rst_n sits on the south edge with the APB and scan ports. In shift mode the tester drives
# it as a timed input, so it takes the south edge's budget of the specification.
[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.0, 5.0]

# DIRECTED BENCH RUNS
# The main bench's case edges: strips of 8 and 9 rows back to back and strips closed at
# column 0 and mid-row, paced and with random gaps. They aim at the input's bank logic and
# the windows' boundary flags, and run beside the twelve runs of design.json.
[[extra_bench]]
top = "jxl_rf_tb"
files = ["tb/jxl_rf_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=edges", "+test=edges +pace=random"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "Each reset asserts asynchronously and is released through the two-flop reset synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "Test mode bypasses both reset synchronizers, and the tester drives each reset as a timed input of the clock whose registers it reaches (input delays with setup and hold in the shift SDC)"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.request", "u_cfg_cdc.acknowledge"]
gated_by = ["u_control.hold_done"]
reason = "Four-phase apply request to clk and its acknowledge back to pclk, each through rf_sync. The core side clears its synchronizer with the internal core reset, which hold_done extends"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.shadow_valid", "u_control.protocol_error", "u_control.busy"]
reason = "Status bits shadow_valid, protocol_error and busy cross to pclk one bit each through rf_sync, each from a flop"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.clear_request", "u_cfg_cdc.u_sync_clear_request.q"]
gated_by = ["u_control.hold_done"]
reason = "Four-phase clear of protocol_error: the request to clk and, as its acknowledge, the synchronized request back to pclk, each through rf_sync. The core side clears its synchronizer with the internal core reset, which hold_done extends"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.transfer"]
reason = "The transfer copy is written only by an apply and held until the handshake ends, and the shadow loads it only on the synchronized request"

# INSERTED
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_en", "scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the plain ones at the floorplan, and the chains and their test_mode gates on scan_out are stitched after global placement"

# ALLOWED STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "Byte address bits 1:0 are ignored, and no register has a field above bit 25"

[[allow]]
what = "constant_output"
names = ["apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "No register has a field above bit 25, and bits that are not listed read as zero"

# FAULTS
# The defects that the reset path check and the protocol_error run were written for
[[fault]]
patch = "tests/faults/copy_enable_through_reset.patch"
command = "make reset-paths"
says = "VIOLATION u_cfg_cdc.transfer"

[[fault]]
patch = "tests/faults/error_cleared_by_apply.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/status_before_sync.patch"
fails = "bench"
