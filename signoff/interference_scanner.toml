include = "signoff/interference_scanner.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/interference_scanner.v"
odb = "build/final/interference_scanner.odb"
gds = "build/final/interference_scanner.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# clock and reset pins, driven and loaded as every other pin
[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# in shift mode the functional pins keep their budgets
[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "agc_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "mac_*"
modes = ["shift"]
input_ns = [0.0, 0.510]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# pins that the interface leaves unused
[[allow]]
what = "constant_output"
names = ["agc_data[9]", "agc_data[10]", "agc_data[11]"]
reason = "bits 11:9 of the command are 0 by the interface document, section Command"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "apb_paddr is a byte address of word registers; bits 1 and 0 are ignored (interface document, Ports)"

[[allow]]
what = "unread_input"
names = ["mac_sb[6]", "mac_sb[7]", "mac_sb[8]", "mac_sb[9]", "mac_sb[10]"]
reason = "sideband bits 10:6 are reserved and ignored (interface document, MAC sideband)"

# clock-domain crossings between clk_apb and clk_core (interface document, Resets
# and Registers)
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage[*]_reg"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through its own synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_apb_n"]
to = ["u_apb_reset.stage[*]_reg"]
modes = ["func"]
reason = "the APB reset is asserted asynchronously and released through its own synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.apb_reset_hold_reg", "u_apb_registers.config_ack_reg",
  "u_apb_registers.config_request_reg", "u_apb_registers.core_ack_reg",
  "u_apb_registers.core_request_reg", "u_apb_registers.core_reset_hold_reg",
  "u_apb_registers.event_toggle[*]_reg", "u_apb_registers.u_apb_reset_to_core.data_out_reg",
  "u_apb_registers.u_core_reset_to_apb.data_out_reg"]
reason = "request and acknowledge toggles of the configuration, indirect-access and event handshakes, and each domain's reset state sent to the other"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.control_table_loaded_reg", "u_apb_registers.control_average_weight[*]_reg",
  "u_apb_registers.spur_threshold_apb[*]_reg", "u_apb_registers.spur_age_limit_apb[*]_reg",
  "u_apb_registers.notch_threshold_apb[*]_reg", "u_apb_registers.backoff_reference_apb[*]_reg",
  "u_apb_registers.mem_select[*]_reg", "u_apb_registers.mem_wdata[*]_reg",
  "u_apb_registers.core_index[*]_reg", "u_apb_registers.core_kind[*]_reg",
  "u_apb_registers.response_data[*]_reg", "u_apb_registers.response_error_reg"]
reason = "bundles held stable while a toggle handshake carries them: the configuration and the indirect request to the core, the response to the APB; the receiving end loads them only when its synchronised toggle changes"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# The grid is fed at an assumed bump array of the chip: each rail's bumps 50 um apart,
# VDD's and VSS's 25 um apart in a checkerboard, each on the block's M9 strap under it
# (VDD straps at x = 9.16 + 10k um, VSS at 4.16 + 10k um). Fed over every M9 strap,
# the analysis would leave out the chip grid's share of the drop (review row R14).
[power]
workload = "test=workload"
sources.VDD = [["M9", 29.16, 25.0], ["M9", 79.16, 25.0], ["M9", 129.16, 25.0], ["M9", 179.16, 25.0], ["M9", 229.16, 25.0], ["M9", 29.16, 75.0], ["M9", 79.16, 75.0], ["M9", 129.16, 75.0], ["M9", 179.16, 75.0], ["M9", 229.16, 75.0], ["M9", 29.16, 125.0], ["M9", 79.16, 125.0], ["M9", 129.16, 125.0], ["M9", 179.16, 125.0], ["M9", 229.16, 125.0], ["M9", 29.16, 175.0], ["M9", 79.16, 175.0], ["M9", 129.16, 175.0], ["M9", 179.16, 175.0], ["M9", 229.16, 175.0]]
sources.VSS = [["M9", 4.16, 50.0], ["M9", 54.16, 50.0], ["M9", 104.16, 50.0], ["M9", 154.16, 50.0], ["M9", 204.16, 50.0], ["M9", 4.16, 100.0], ["M9", 54.16, 100.0], ["M9", 104.16, 100.0], ["M9", 154.16, 100.0], ["M9", 204.16, 100.0], ["M9", 4.16, 150.0], ["M9", 54.16, 150.0], ["M9", 104.16, 150.0], ["M9", 154.16, 150.0], ["M9", 204.16, 150.0], ["M9", 4.16, 200.0], ["M9", 54.16, 200.0], ["M9", 104.16, 200.0], ["M9", 154.16, 200.0], ["M9", 204.16, 200.0]]

[[fault]]
name = "lost_reset"
patch = "tests/reset_xcheck/lost_reset.patch"
command = "make check-reset-xcheck"
says = "reset_xcheck: FAIL"

# hand-off views, committed for chip integration and written again by make views
[[rebuilt]]
committed = "views/interference_scanner.lef"
built = "build/views/interference_scanner.lef"

[[rebuilt]]
committed = "views/interference_scanner_*.lib"
built = "build/views/interference_scanner_*.lib"
