# ============================================================================
# global_place.tcl    Global placement, gate sites, scan chains, repair
# ============================================================================

source flow/lib/open.tcl
open_stage 3_grid
set_dont_use $repair_dont_use_cells

# ----------------------------------------------------------------------------
# Pins against a first rough placement
# ----------------------------------------------------------------------------

global_placement -skip_io -skip_nesterov_place -density $place_density

source flow/ebro_acq/pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density
source flow/ebro_acq/gates.tcl
source flow/ebro_acq/macro_registers.tcl

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/ebro_acq/scan.tcl

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout
# ----------------------------------------------------------------------------

# Both modes hold scan_en by case analysis, and repair leaves such a net
# alone, so its 6,481 loads would stay on the port. It is freed for repair.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect

detailed_placement
check_placement

estimate_parasitics -placement
report_placed_timing 4_global
save_stage 4_global
