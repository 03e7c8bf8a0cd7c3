# ============================================================================
# bantry_vsu.toml : sign-off configuration of the flat block
# ============================================================================
include = "signoff/bantry_vsu.limits.toml"
design  = "design.json"

[files]
synth = "build/bantry_vsu/1_synth.v"
odb   = "build/bantry_vsu/6_final.odb"
gds   = "build/bantry_vsu/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# SRAM macro with the project's own model
[[macro]]
name  = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Ports not named in the limits, and every port in shift mode
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops in synthesis and the eight chains are stitched by location after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup*"]
reason = "lockup latch between the ring_clk head and the clk flops of scan chain 7"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_config_sync.request", "u_config_sync.clk_ack", "u_config_sync.refresh"]
reason = "four-phase request and acknowledge of the configuration transfer, and the refresh flag that asks the ring side for a transfer after a reset of rst_n; a refresh pulse shorter than a ring_clk cycle can be missed only when a copy has already cleared it, which carried the latest values"

[[crossing]]
scheme = "qualified"
from   = ["u_config_sync.held_high_mark", "u_config_sync.held_low_mark", "u_config_sync.held_idle_count"]
reason = "held steady while the request is high; copied into the clk domain only after the synchronised request rises"

# ----------------------------------------------------------------------------
# Power and IR drop
# ----------------------------------------------------------------------------
# Full-load window of the sustained workload. macro_mw is added to the
# power that the SRAM model gives each instance, not used in its place.
[power]
workload = "test=workload"
from_ns  = "full_start_ns"
to_ns    = "full_end_ns"
macro_mw = { fakeregfile_64x64 = 2.0 }

# ----------------------------------------------------------------------------
# Hand-off views of the release run, committed in views/
# ----------------------------------------------------------------------------
# Each full build writes them again with make views; sign-off compares the
# committed copies with the built ones.
[[rebuilt]]
committed = "views/bantry_vsu.lef"
built     = "build/bantry_vsu/views/bantry_vsu.lef"

[[rebuilt]]
committed = "views/bantry_vsu_func_*.lib"
built     = "build/bantry_vsu/views/bantry_vsu_func_*.lib"

[[rebuilt]]
committed = "views/bantry_vsu_*.sdc"
built     = "build/bantry_vsu/views/bantry_vsu_*.sdc"

[[rebuilt]]
committed = "views/rules_report.txt"
built     = "build/bantry_vsu/views/rules_report.txt"
