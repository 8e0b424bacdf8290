# ============================================================================
# ebro_acq.fill.toml    Ebro-ACQ sign-off of the filled GDS
# ============================================================================

# Settings other than the GDS and the decks follow ebro_acq.toml, which sets
# files.gds itself and so cannot be included here.
include = "signoff/ebro_acq.limits.toml"
design  = "design.json"
name    = "ebro_acq-fill"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ebro_acq.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ebro_acq.shift.sdc"]

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

# Another GDS of the same database can be judged with -D gds=PATH, the
# unfilled one too.
[vars]
stage = "9_final"
gds   = "build/ebro_acq/9_final.filled.gds"

[files]
synth = "build/ebro_acq/1_synth.v"
odb   = "build/ebro_acq/$stage.odb"
gds   = "$gds"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra rules are left out as at a release of over 10,000 cells,
# because with fill they add over an hour to the run.
[decks]
density     = true
extra_rules = false

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lef  = "build/ebro_acq/kit/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lef  = "build/ebro_acq/kit/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
lef  = "build/ebro_acq/kit/RM_IHPSG13_2P_256x16_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
lef  = "build/ebro_acq/kit/RM_IHPSG13_1P_256x16_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lef  = "build/ebro_acq/kit/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*", "scan_en"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and chained after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["capture_request", "capture_tag", "core_alive"]
reason = "capture request, its attempt tag and the core reset state enter clk_smp as levels through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["capture_ack", "capture_ack_tag", "capture_armed", "smp_alive"]
reason = "acknowledge, its echoed tag, armed and the sample reset state enter clk_core as levels through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_smp_n"]
modes  = ["func"]
reason = "each reset asserts asynchronously and is released through its own domain's synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_smp_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the pins drive the resets directly and are timed against clk_scan"
