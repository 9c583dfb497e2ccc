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

# clock pins, driven by the chip's clock buffer, and reset pins, driven and loaded as
# every other pin
[[timing.port]]
name = "clk_*"
driver = "BUFx8_ASAP7_75t_SL"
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
reason = "the core reset is sampled by a two-flop synchroniser on clk_core, and takes hold and is released two edges later"

[[crossing]]
scheme = "reset"
from = ["rst_apb_n"]
to = ["u_apb_reset.stage[*]_reg"]
modes = ["func"]
reason = "the APB reset is sampled by a two-flop synchroniser on clk_apb, and takes hold and is released two edges later"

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
# Every SRAM instance carries at least the specification's full-load power. The figure
# is added to Liberty's at the workload: 2.70 mW lifts the least-loaded 256x64
# instances (the map macros, 0.31 mW) to 3 mW and the sample macros to 4.4 mW, and
# 0.20 mW lifts the 64x28 one to 0.5 mW. The 256x32 draws 1.77 mW already. The macros
# are charged 85 mW in all, against the specification's 62 mW.
macro_mw.fakeram_256x64 = 2.70
macro_mw.fakeram7_64x28 = 0.20
# Assumed bump array, one rail each on a 50 um checkerboard. A bump lands on a 16 um
# pad, which is taken as nine points 2 um apart along the M9 strap under its middle.
sources.VDD = [
  ["M9", 29.96, 17.0], ["M9", 29.96, 19.0], ["M9", 29.96, 21.0], ["M9", 29.96, 23.0], ["M9", 29.96, 25.0], ["M9", 29.96, 27.0], ["M9", 29.96, 29.0], ["M9", 29.96, 31.0], ["M9", 29.96, 33.0],
  ["M9", 79.96, 17.0], ["M9", 79.96, 19.0], ["M9", 79.96, 21.0], ["M9", 79.96, 23.0], ["M9", 79.96, 25.0], ["M9", 79.96, 27.0], ["M9", 79.96, 29.0], ["M9", 79.96, 31.0], ["M9", 79.96, 33.0],
  ["M9", 129.96, 17.0], ["M9", 129.96, 19.0], ["M9", 129.96, 21.0], ["M9", 129.96, 23.0], ["M9", 129.96, 25.0], ["M9", 129.96, 27.0], ["M9", 129.96, 29.0], ["M9", 129.96, 31.0], ["M9", 129.96, 33.0],
  ["M9", 179.96, 17.0], ["M9", 179.96, 19.0], ["M9", 179.96, 21.0], ["M9", 179.96, 23.0], ["M9", 179.96, 25.0], ["M9", 179.96, 27.0], ["M9", 179.96, 29.0], ["M9", 179.96, 31.0], ["M9", 179.96, 33.0],
  ["M9", 229.96, 17.0], ["M9", 229.96, 19.0], ["M9", 229.96, 21.0], ["M9", 229.96, 23.0], ["M9", 229.96, 25.0], ["M9", 229.96, 27.0], ["M9", 229.96, 29.0], ["M9", 229.96, 31.0], ["M9", 229.96, 33.0],
  ["M9", 29.96, 67.0], ["M9", 29.96, 69.0], ["M9", 29.96, 71.0], ["M9", 29.96, 73.0], ["M9", 29.96, 75.0], ["M9", 29.96, 77.0], ["M9", 29.96, 79.0], ["M9", 29.96, 81.0], ["M9", 29.96, 83.0],
  ["M9", 79.96, 67.0], ["M9", 79.96, 69.0], ["M9", 79.96, 71.0], ["M9", 79.96, 73.0], ["M9", 79.96, 75.0], ["M9", 79.96, 77.0], ["M9", 79.96, 79.0], ["M9", 79.96, 81.0], ["M9", 79.96, 83.0],
  ["M9", 129.96, 67.0], ["M9", 129.96, 69.0], ["M9", 129.96, 71.0], ["M9", 129.96, 73.0], ["M9", 129.96, 75.0], ["M9", 129.96, 77.0], ["M9", 129.96, 79.0], ["M9", 129.96, 81.0], ["M9", 129.96, 83.0],
  ["M9", 179.96, 67.0], ["M9", 179.96, 69.0], ["M9", 179.96, 71.0], ["M9", 179.96, 73.0], ["M9", 179.96, 75.0], ["M9", 179.96, 77.0], ["M9", 179.96, 79.0], ["M9", 179.96, 81.0], ["M9", 179.96, 83.0],
  ["M9", 229.96, 67.0], ["M9", 229.96, 69.0], ["M9", 229.96, 71.0], ["M9", 229.96, 73.0], ["M9", 229.96, 75.0], ["M9", 229.96, 77.0], ["M9", 229.96, 79.0], ["M9", 229.96, 81.0], ["M9", 229.96, 83.0],
  ["M9", 29.96, 117.0], ["M9", 29.96, 119.0], ["M9", 29.96, 121.0], ["M9", 29.96, 123.0], ["M9", 29.96, 125.0], ["M9", 29.96, 127.0], ["M9", 29.96, 129.0], ["M9", 29.96, 131.0], ["M9", 29.96, 133.0],
  ["M9", 79.96, 117.0], ["M9", 79.96, 119.0], ["M9", 79.96, 121.0], ["M9", 79.96, 123.0], ["M9", 79.96, 125.0], ["M9", 79.96, 127.0], ["M9", 79.96, 129.0], ["M9", 79.96, 131.0], ["M9", 79.96, 133.0],
  ["M9", 129.96, 117.0], ["M9", 129.96, 119.0], ["M9", 129.96, 121.0], ["M9", 129.96, 123.0], ["M9", 129.96, 125.0], ["M9", 129.96, 127.0], ["M9", 129.96, 129.0], ["M9", 129.96, 131.0], ["M9", 129.96, 133.0],
  ["M9", 179.96, 117.0], ["M9", 179.96, 119.0], ["M9", 179.96, 121.0], ["M9", 179.96, 123.0], ["M9", 179.96, 125.0], ["M9", 179.96, 127.0], ["M9", 179.96, 129.0], ["M9", 179.96, 131.0], ["M9", 179.96, 133.0],
  ["M9", 229.96, 117.0], ["M9", 229.96, 119.0], ["M9", 229.96, 121.0], ["M9", 229.96, 123.0], ["M9", 229.96, 125.0], ["M9", 229.96, 127.0], ["M9", 229.96, 129.0], ["M9", 229.96, 131.0], ["M9", 229.96, 133.0],
  ["M9", 29.96, 167.0], ["M9", 29.96, 169.0], ["M9", 29.96, 171.0], ["M9", 29.96, 173.0], ["M9", 29.96, 175.0], ["M9", 29.96, 177.0], ["M9", 29.96, 179.0], ["M9", 29.96, 181.0], ["M9", 29.96, 183.0],
  ["M9", 79.96, 167.0], ["M9", 79.96, 169.0], ["M9", 79.96, 171.0], ["M9", 79.96, 173.0], ["M9", 79.96, 175.0], ["M9", 79.96, 177.0], ["M9", 79.96, 179.0], ["M9", 79.96, 181.0], ["M9", 79.96, 183.0],
  ["M9", 129.96, 167.0], ["M9", 129.96, 169.0], ["M9", 129.96, 171.0], ["M9", 129.96, 173.0], ["M9", 129.96, 175.0], ["M9", 129.96, 177.0], ["M9", 129.96, 179.0], ["M9", 129.96, 181.0], ["M9", 129.96, 183.0],
  ["M9", 179.96, 167.0], ["M9", 179.96, 169.0], ["M9", 179.96, 171.0], ["M9", 179.96, 173.0], ["M9", 179.96, 175.0], ["M9", 179.96, 177.0], ["M9", 179.96, 179.0], ["M9", 179.96, 181.0], ["M9", 179.96, 183.0],
  ["M9", 229.96, 167.0], ["M9", 229.96, 169.0], ["M9", 229.96, 171.0], ["M9", 229.96, 173.0], ["M9", 229.96, 175.0], ["M9", 229.96, 177.0], ["M9", 229.96, 179.0], ["M9", 229.96, 181.0], ["M9", 229.96, 183.0],
]
sources.VSS = [
  ["M9", 4.96, 42.0], ["M9", 4.96, 44.0], ["M9", 4.96, 46.0], ["M9", 4.96, 48.0], ["M9", 4.96, 50.0], ["M9", 4.96, 52.0], ["M9", 4.96, 54.0], ["M9", 4.96, 56.0], ["M9", 4.96, 58.0],
  ["M9", 54.96, 42.0], ["M9", 54.96, 44.0], ["M9", 54.96, 46.0], ["M9", 54.96, 48.0], ["M9", 54.96, 50.0], ["M9", 54.96, 52.0], ["M9", 54.96, 54.0], ["M9", 54.96, 56.0], ["M9", 54.96, 58.0],
  ["M9", 104.96, 42.0], ["M9", 104.96, 44.0], ["M9", 104.96, 46.0], ["M9", 104.96, 48.0], ["M9", 104.96, 50.0], ["M9", 104.96, 52.0], ["M9", 104.96, 54.0], ["M9", 104.96, 56.0], ["M9", 104.96, 58.0],
  ["M9", 154.96, 42.0], ["M9", 154.96, 44.0], ["M9", 154.96, 46.0], ["M9", 154.96, 48.0], ["M9", 154.96, 50.0], ["M9", 154.96, 52.0], ["M9", 154.96, 54.0], ["M9", 154.96, 56.0], ["M9", 154.96, 58.0],
  ["M9", 204.96, 42.0], ["M9", 204.96, 44.0], ["M9", 204.96, 46.0], ["M9", 204.96, 48.0], ["M9", 204.96, 50.0], ["M9", 204.96, 52.0], ["M9", 204.96, 54.0], ["M9", 204.96, 56.0], ["M9", 204.96, 58.0],
  ["M9", 4.96, 92.0], ["M9", 4.96, 94.0], ["M9", 4.96, 96.0], ["M9", 4.96, 98.0], ["M9", 4.96, 100.0], ["M9", 4.96, 102.0], ["M9", 4.96, 104.0], ["M9", 4.96, 106.0], ["M9", 4.96, 108.0],
  ["M9", 54.96, 92.0], ["M9", 54.96, 94.0], ["M9", 54.96, 96.0], ["M9", 54.96, 98.0], ["M9", 54.96, 100.0], ["M9", 54.96, 102.0], ["M9", 54.96, 104.0], ["M9", 54.96, 106.0], ["M9", 54.96, 108.0],
  ["M9", 104.96, 92.0], ["M9", 104.96, 94.0], ["M9", 104.96, 96.0], ["M9", 104.96, 98.0], ["M9", 104.96, 100.0], ["M9", 104.96, 102.0], ["M9", 104.96, 104.0], ["M9", 104.96, 106.0], ["M9", 104.96, 108.0],
  ["M9", 154.96, 92.0], ["M9", 154.96, 94.0], ["M9", 154.96, 96.0], ["M9", 154.96, 98.0], ["M9", 154.96, 100.0], ["M9", 154.96, 102.0], ["M9", 154.96, 104.0], ["M9", 154.96, 106.0], ["M9", 154.96, 108.0],
  ["M9", 204.96, 92.0], ["M9", 204.96, 94.0], ["M9", 204.96, 96.0], ["M9", 204.96, 98.0], ["M9", 204.96, 100.0], ["M9", 204.96, 102.0], ["M9", 204.96, 104.0], ["M9", 204.96, 106.0], ["M9", 204.96, 108.0],
  ["M9", 4.96, 142.0], ["M9", 4.96, 144.0], ["M9", 4.96, 146.0], ["M9", 4.96, 148.0], ["M9", 4.96, 150.0], ["M9", 4.96, 152.0], ["M9", 4.96, 154.0], ["M9", 4.96, 156.0], ["M9", 4.96, 158.0],
  ["M9", 54.96, 142.0], ["M9", 54.96, 144.0], ["M9", 54.96, 146.0], ["M9", 54.96, 148.0], ["M9", 54.96, 150.0], ["M9", 54.96, 152.0], ["M9", 54.96, 154.0], ["M9", 54.96, 156.0], ["M9", 54.96, 158.0],
  ["M9", 104.96, 142.0], ["M9", 104.96, 144.0], ["M9", 104.96, 146.0], ["M9", 104.96, 148.0], ["M9", 104.96, 150.0], ["M9", 104.96, 152.0], ["M9", 104.96, 154.0], ["M9", 104.96, 156.0], ["M9", 104.96, 158.0],
  ["M9", 154.96, 142.0], ["M9", 154.96, 144.0], ["M9", 154.96, 146.0], ["M9", 154.96, 148.0], ["M9", 154.96, 150.0], ["M9", 154.96, 152.0], ["M9", 154.96, 154.0], ["M9", 154.96, 156.0], ["M9", 154.96, 158.0],
  ["M9", 204.96, 142.0], ["M9", 204.96, 144.0], ["M9", 204.96, 146.0], ["M9", 204.96, 148.0], ["M9", 204.96, 150.0], ["M9", 204.96, 152.0], ["M9", 204.96, 154.0], ["M9", 204.96, 156.0], ["M9", 204.96, 158.0],
  ["M9", 4.96, 192.0], ["M9", 4.96, 194.0], ["M9", 4.96, 196.0], ["M9", 4.96, 198.0], ["M9", 4.96, 200.0], ["M9", 4.96, 202.0], ["M9", 4.96, 204.0], ["M9", 4.96, 206.0], ["M9", 4.96, 208.0],
  ["M9", 54.96, 192.0], ["M9", 54.96, 194.0], ["M9", 54.96, 196.0], ["M9", 54.96, 198.0], ["M9", 54.96, 200.0], ["M9", 54.96, 202.0], ["M9", 54.96, 204.0], ["M9", 54.96, 206.0], ["M9", 54.96, 208.0],
  ["M9", 104.96, 192.0], ["M9", 104.96, 194.0], ["M9", 104.96, 196.0], ["M9", 104.96, 198.0], ["M9", 104.96, 200.0], ["M9", 104.96, 202.0], ["M9", 104.96, 204.0], ["M9", 104.96, 206.0], ["M9", 104.96, 208.0],
  ["M9", 154.96, 192.0], ["M9", 154.96, 194.0], ["M9", 154.96, 196.0], ["M9", 154.96, 198.0], ["M9", 154.96, 200.0], ["M9", 154.96, 202.0], ["M9", 154.96, 204.0], ["M9", 154.96, 206.0], ["M9", 154.96, 208.0],
  ["M9", 204.96, 192.0], ["M9", 204.96, 194.0], ["M9", 204.96, 196.0], ["M9", 204.96, 198.0], ["M9", 204.96, 200.0], ["M9", 204.96, 202.0], ["M9", 204.96, 204.0], ["M9", 204.96, 206.0], ["M9", 204.96, 208.0],
]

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
