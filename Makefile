# ============================================================================
# Makefile    Ebro-ACQ flow, checks and sign-off
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

DESIGN      := ebro_acq
BUILD       ?= build/$(DESIGN)
DESIGN_JSON ?= design.json
THREADS     ?= 8

export BUILD_DIR := $(BUILD)
export DESIGN_JSON
export THREADS
export TMPDIR := /tmp

OPENROAD := openroad -no_init -exit
SIGNOFF  := signoff run signoff/$(DESIGN).toml

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
SETUP     := flow/ebro_acq/setup.tcl flow/lib/open.tcl
SDC       := constraints/$(DESIGN).common.sdc constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc

# A stage's key holds the checksum of its inputs and is rewritten only when
# that changes, so a stage reruns only after a change of content.
define key
	@mkdir -p $(BUILD)/reports
	@test -n "$(RTL_FILES)" || { echo "$(DESIGN_JSON): no file list"; exit 1; }
	@md5sum $(2) | md5sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Tool output goes to the stage's log, and its tail to the terminal on failure.
define run
	@echo "$(2)"
	@start=$$(date +%s); \
	$(1) > $(BUILD)/$(2).log 2>&1 || { tail -n 40 $(BUILD)/$(2).log; echo "$(2): failed, see $(BUILD)/$(2).log"; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD)/reports/stage_times.txt
endef

.PHONY: ci all synth kit-lefs floorplan grid global place ci-flow check-flow check-floorplan early \
        check-flow-bad check-floorplan-bad cts route gds views signoff clean FORCE

all: place

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
grid:      $(BUILD)/3_grid.odb
global:    $(BUILD)/4_global.odb
place:     $(BUILD)/5_place.odb

$(BUILD)/1_synth.key: FORCE
	$(call key,$@,$(DESIGN_JSON) $(RTL_FILES) flow/lib/synth.tcl flow/ebro_acq/setup.tcl)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.key
	$(call run,yosys -c flow/lib/synth.tcl,1_synth)

# Run-time copies of the SRAM abstracts, with the input gate areas that the
# antenna repair needs (see flow/lib/sram_antenna.py)
MACRO_MASTERS := $(shell sed -n '/^set macro_masters {/,/^}/p' flow/ebro_acq/setup.tcl | grep -o 'RM_[A-Za-z0-9_]*')
KIT_LEFS      := $(addprefix $(BUILD)/kit/,$(addsuffix .lef,$(MACRO_MASTERS)))
KIT_TECH_LEF  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

$(BUILD)/kit/%.lef: $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/%.lef flow/lib/sram_antenna.py
	@mkdir -p $(BUILD)/kit
	@test -n "$(MACRO_MASTERS)" || { echo "flow/ebro_acq/setup.tcl: no macro masters"; exit 1; }
	python3 flow/lib/sram_antenna.py $(KIT_TECH_LEF) $< $@

kit-lefs: $(KIT_LEFS)

$(BUILD)/2_floorplan.key: $(BUILD)/1_synth.v $(KIT_LEFS) FORCE
	$(call key,$@,$< $(KIT_LEFS) $(SETUP) $(SDC) flow/lib/floorplan.tcl flow/ebro_acq/floorplan.tcl flow/ebro_acq/pins.tcl flow/ebro_acq/spares.tcl)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.key
	$(call run,$(OPENROAD) flow/lib/floorplan.tcl,2_floorplan)

$(BUILD)/3_grid.key: $(BUILD)/2_floorplan.odb FORCE
	$(call key,$@,$< $(SETUP) flow/lib/grid.tcl)

$(BUILD)/3_grid.odb: $(BUILD)/3_grid.key
	$(call run,$(OPENROAD) flow/lib/grid.tcl,3_grid)

$(BUILD)/4_global.key: $(BUILD)/3_grid.odb FORCE
	$(call key,$@,$< $(SETUP) $(SDC) flow/lib/global_place.tcl flow/ebro_acq/pins.tcl flow/ebro_acq/gates.tcl flow/ebro_acq/scan.tcl flow/ebro_acq/macro_registers.tcl)

$(BUILD)/4_global.odb: $(BUILD)/4_global.key
	$(call run,$(OPENROAD) flow/lib/global_place.tcl,4_global)
	@cat $(BUILD)/reports/4_global_timing.txt

$(BUILD)/5_place.key: $(BUILD)/4_global.odb FORCE
	$(call key,$@,$< $(SETUP) $(SDC) flow/lib/detail_place.tcl)

$(BUILD)/5_place.odb: $(BUILD)/5_place.key
	$(call run,$(OPENROAD) flow/lib/detail_place.tcl,5_place)
	@cat $(BUILD)/reports/5_place_timing.txt

cts:       $(BUILD)/6_cts.odb
groute:    $(BUILD)/7_groute.odb

$(BUILD)/6_cts.key: $(BUILD)/5_place.odb FORCE
	$(call key,$@,$< $(SETUP) $(SDC) flow/lib/clock_tree.tcl flow/lib/clock_layers.tcl flow/ebro_acq/clock.tcl)

$(BUILD)/6_cts.odb: $(BUILD)/6_cts.key
	$(call run,$(OPENROAD) flow/lib/clock_tree.tcl,6_cts)
	@cat $(BUILD)/reports/6_cts_timing.txt

$(BUILD)/7_groute.key: $(BUILD)/6_cts.odb FORCE
	$(call key,$@,$< $(SETUP) $(SDC) flow/lib/timing.tcl flow/lib/shift_hold.tcl flow/lib/global_route.tcl)

# Hold in scan shift mode is repaired first, in a session of its own, since
# one session holds the constraints of one mode.
$(BUILD)/7_groute.odb: $(BUILD)/7_groute.key
	$(call run,$(OPENROAD) flow/lib/shift_hold.tcl,7_shift)
	@cat $(BUILD)/reports/7_shift_hold_timing.txt
	$(call run,$(OPENROAD) flow/lib/global_route.tcl,7_groute)
	@cat $(BUILD)/reports/7_groute_timing.txt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The checks run on the legalized global placement, which CI builds. Give
# CHECK_DB to check another stage.
CHECK_DB ?= $(BUILD)/4_global.odb

ci-flow: check-flow check-floorplan

check-flow: $(CHECK_DB)
	CHECK_DB=$< MODE=func  MODE_SDC=constraints/$(DESIGN).func.sdc  $(OPENROAD) flow/lib/check_flow.tcl
	CHECK_DB=$< MODE=shift MODE_SDC=constraints/$(DESIGN).shift.sdc $(OPENROAD) flow/lib/check_flow.tcl

check-floorplan: $(CHECK_DB)
	CHECK_DB=$< $(OPENROAD) flow/ebro_acq/check_floorplan.tcl

early: $(CHECK_DB)
	$(SIGNOFF) --early $< -j $(THREADS)

# Each check must fail on its own bad input from tests/cases.
define must_fail
	@if $(1) > $(BUILD)/$(2).log 2>&1; then echo "$(2): passed a bad input"; exit 1; fi
	@grep -E "^(EQUIV )?FAIL" $(BUILD)/$(2).log
	@echo "$(2): detected"
endef

check-flow-bad: $(CHECK_DB)
	$(call must_fail,CHECK_DB=$< MODE=func MODE_SDC=tests/cases/unmatched_names.sdc $(OPENROAD) flow/lib/check_flow.tcl,bad_unmatched_names)
	$(call must_fail,CHECK_DB=$< MODE=func MODE_SDC=tests/cases/unclocked_sample.sdc $(OPENROAD) flow/lib/check_flow.tcl,bad_unclocked_sample)
	CHECK_DB=$< BAD_DB=$(BUILD)/macro_overlap.odb $(OPENROAD) tests/cases/macro_overlap.tcl > /dev/null
	$(call must_fail,CHECK_DB=$(BUILD)/macro_overlap.odb MODE=func MODE_SDC=constraints/$(DESIGN).func.sdc $(OPENROAD) flow/lib/check_flow.tcl,bad_macro_overlap)
	CHECK_DB=$< BAD_DB=$(BUILD)/loose_supply.odb $(OPENROAD) tests/cases/loose_supply.tcl > /dev/null
	$(call must_fail,CHECK_DB=$(BUILD)/loose_supply.odb MODE=func MODE_SDC=constraints/$(DESIGN).func.sdc $(OPENROAD) flow/lib/check_flow.tcl,bad_loose_supply)

check-floorplan-bad: $(CHECK_DB)
	CHECK_DB=$< BAD_DB=$(BUILD)/floorplan_bad.odb $(OPENROAD) tests/cases/floorplan_bad.tcl > /dev/null
	$(call must_fail,CHECK_DB=$(BUILD)/floorplan_bad.odb $(OPENROAD) flow/ebro_acq/check_floorplan.tcl,bad_floorplan)
	CHECK_DB=$< BAD_DB=$(BUILD)/broken_chain.odb $(OPENROAD) tests/cases/broken_chain.tcl > /dev/null
	$(call must_fail,CHECK_DB=$(BUILD)/broken_chain.odb $(OPENROAD) flow/ebro_acq/check_floorplan.tcl,bad_broken_chain)
	CHECK_DB=$< BAD_DB=$(BUILD)/spares_bad.odb $(OPENROAD) tests/cases/spares_bad.tcl > /dev/null
	$(call must_fail,CHECK_DB=$(BUILD)/spares_bad.odb $(OPENROAD) flow/ebro_acq/check_floorplan.tcl,bad_spares)

# The trunk's widths in the final DEF, and a DEF with a narrow, a missing and
# an unrouted trunk net
trunk-widths: $(BUILD)/9_final.odb
	python3 flow/lib/trunk_widths.py $(BUILD)/9_final.def 15 $(BUILD)/reports/9_final_trunk.txt

trunk-widths-bad:
	$(call must_fail,python3 flow/lib/trunk_widths.py tests/cases/narrow_trunk.def 3 $(BUILD)/reports/narrow_trunk.txt,bad_narrow_trunk)

# Every net of the final extraction joined from its driver to each pin
spef-opens: $(BUILD)/9_final.odb
	python3 flow/lib/spef_opens.py $(BUILD)/9_final.spef $(BUILD)/reports/9_final_opens.txt

spef-opens-bad:
	@mkdir -p $(BUILD)/reports
	$(call must_fail,python3 flow/lib/spef_opens.py tests/cases/open_net.spef $(BUILD)/reports/open_net.txt,bad_open_net)

# The clock figures are read on the built tree. Give CLOCK_DB to read
# another stage.
CLOCK_DB ?= $(BUILD)/6_cts.odb

.PHONY: antenna-strict antenna-strict-bad groute clock-report clock-report-bad trunk-widths trunk-widths-bad spef-opens spef-opens-bad

clock-report: $(CLOCK_DB)
	CLOCK_DB=$< $(OPENROAD) flow/lib/clock_report.tcl

# The leaf gates' bad inputs are read with the parasitics of the database
# that they change, and each must fail on its own figure.
CLOCK_SPEF_OF = $(firstword $(wildcard $(basename $(1))_slow.spef $(basename $(1)).spef $(basename $(1))_groute.spef))

clock-report-bad: $(CLOCK_DB)
	CHECK_DB=$< BAD_DB=$(BUILD)/late_gate.odb $(OPENROAD) tests/cases/late_gate.tcl > /dev/null
	$(call must_fail,CLOCK_DB=$(BUILD)/late_gate.odb $(OPENROAD) flow/lib/clock_report.tcl,bad_late_gate)
	CHECK_DB=$< BAD_DB=$(BUILD)/late_leaf_enable.odb $(OPENROAD) tests/bad/late_leaf_enable.tcl > /dev/null
	$(call must_fail,CLOCK_DB=$(BUILD)/late_leaf_enable.odb $(if $(call CLOCK_SPEF_OF,$<),CLOCK_SPEF=$(call CLOCK_SPEF_OF,$<)) $(OPENROAD) flow/lib/clock_report.tcl,bad_late_leaf_enable)
	@grep -q "^FAIL   gating setup" $(BUILD)/bad_late_leaf_enable.log || { echo "bad_late_leaf_enable: no gating setup miss"; exit 1; }
	CHECK_DB=$< BAD_DB=$(BUILD)/flop_off_leaf_gate.odb $(OPENROAD) tests/bad/flop_off_leaf_gate.tcl > /dev/null
	$(call must_fail,CLOCK_DB=$(BUILD)/flop_off_leaf_gate.odb $(if $(call CLOCK_SPEF_OF,$<),CLOCK_SPEF=$(call CLOCK_SPEF_OF,$<)) $(OPENROAD) flow/lib/clock_report.tcl,bad_flop_off_leaf_gate)
	@grep -q "^FAIL   flops off their leaf gate" $(BUILD)/bad_flop_off_leaf_gate.log || { echo "bad_flop_off_leaf_gate: no flop reported off its gate"; exit 1; }

# Trial of the tree before routing: the clock report on global routes of
# the built tree, which the specification requires within the insertion
# and skew targets before the flow goes on
.PHONY: clock-trial
clock-trial: $(BUILD)/6_cts.odb
	$(call run,$(OPENROAD) flow/lib/clock_trial.tcl,6_trial)
	-CLOCK_DB=$< CLOCK_SPEF=$(BUILD)/6_cts_groute.spef $(OPENROAD) flow/lib/clock_report.tcl > $(BUILD)/reports/clock_trial_uncorrelated.txt 2>&1
	@grep -E "^(PASS|FAIL) +(insertion|skew|deepest)" $(BUILD)/reports/clock_trial_uncorrelated.txt | sed 's/^/uncorrelated estimate, not the gate: /'
	CLOCK_DB=$< CLOCK_SPEF=$(BUILD)/6_cts_trial.spef $(OPENROAD) flow/lib/clock_report.tcl

# ----------------------------------------------------------------------------
# Scan and four-state simulations
# ----------------------------------------------------------------------------

# Both run on the stitched database CHECK_DB, and the four-state run on the
# RTL too. Each has its bad input from tests/cases.
SIM_BUILD ?= $(BUILD)/sim

.PHONY: scan-sim scan-sim-bad fourstate fourstate-bad

scan-sim: $(CHECK_DB)
	tests/scan/scan_sim.sh $< $(BUILD)/reports/scan_chains.txt $(SIM_BUILD)/scan

scan-sim-bad: $(CHECK_DB)
	CHECK_DB=$< BAD_DB=$(BUILD)/scan_open_scd.odb $(OPENROAD) tests/cases/scan_open_scd.tcl > /dev/null
	$(call must_fail,tests/scan/scan_sim.sh $(BUILD)/scan_open_scd.odb $(BUILD)/reports/scan_chains.txt $(SIM_BUILD)/scan_bad,bad_scan_open_scd)

fourstate: $(CHECK_DB)
	NETLIST_DB=$< NETLIST=$(SIM_BUILD)/placed.v $(OPENROAD) tests/scan/netlist.tcl > /dev/null
	tests/fourstate/fourstate.sh $(SIM_BUILD)/placed.v $(SIM_BUILD)/fourstate_placed
	tests/fourstate/fourstate.sh rtl $(SIM_BUILD)/fourstate_rtl

fourstate-bad: $(CHECK_DB)
	CHECK_DB=$< BAD_DB=$(BUILD)/fourstate_open_reset.odb $(OPENROAD) tests/cases/fourstate_open_reset.tcl > /dev/null
	NETLIST_DB=$(BUILD)/fourstate_open_reset.odb NETLIST=$(SIM_BUILD)/open_reset.v $(OPENROAD) tests/scan/netlist.tcl > /dev/null
	$(call must_fail,tests/fourstate/fourstate.sh $(SIM_BUILD)/open_reset.v $(SIM_BUILD)/fourstate_bad,bad_fourstate_open_reset)

# ----------------------------------------------------------------------------
# Release 1.4 RTL against the current RTL
# ----------------------------------------------------------------------------

# The bad input must fail on a mismatch at a port, not on a build error,
# so its log is searched for the mismatch line.
.PHONY: lockstep lockstep-bad

lockstep:
	tests/lockstep/lockstep.sh $(SIM_BUILD)/lockstep

lockstep-bad:
	@mkdir -p $(BUILD)
	@if tests/lockstep/lockstep.sh --bad $(SIM_BUILD)/lockstep_bad > $(BUILD)/bad_lockstep_carrier_start.log 2>&1; then echo "bad_lockstep_carrier_start: passed a bad input"; exit 1; fi
	@grep "^FAIL   lockstep mismatch" $(BUILD)/bad_lockstep_carrier_start.log
	@echo "bad_lockstep_carrier_start: detected"

# ----------------------------------------------------------------------------
# Tap banks at one and three lanes
# ----------------------------------------------------------------------------

# Sign-off runs the testbench at the default lane count, so the seed packet
# and the tap bank map at LANES = 3 and LANES = 1 have a bench of their own.
.PHONY: lanes lanes-bad

lanes:
	tests/lanes/lanes.sh $(SIM_BUILD)/lanes

lanes-bad:
	@mkdir -p $(BUILD)
	@if tests/lanes/lanes.sh --bad $(SIM_BUILD)/lanes_bad > $(BUILD)/bad_lanes_seed_lane_bit.log 2>&1; then echo "bad_lanes_seed_lane_bit: passed a bad input"; exit 1; fi
	@grep "^FAIL   lanes 3 seed word 17 " $(BUILD)/bad_lanes_seed_lane_bit.log
	@echo "bad_lanes_seed_lane_bit: detected"

# ----------------------------------------------------------------------------
# RTL against the netlist
# ----------------------------------------------------------------------------

# Lockstep simulation of the RTL and the synthesized netlist from reset, with
# the same random traffic on both, failing on the first output difference.
.PHONY: equiv-sim equiv-sim-bad

equiv-sim: $(BUILD)/1_synth.v
	tests/equiv/lockstep.sh $< $(SIM_BUILD)/equiv

equiv-sim-bad: $(BUILD)/1_synth.v
	tests/cases/stuck_histogram_count.sh $< $(BUILD)/stuck_histogram_count.v
	$(call must_fail,tests/equiv/lockstep.sh $(BUILD)/stuck_histogram_count.v $(SIM_BUILD)/equiv_bad,bad_stuck_histogram_count)

# ----------------------------------------------------------------------------
# Mutant proofs
# ----------------------------------------------------------------------------

# Survivors of the sign-off mutant check that no sequence at the ports tells
# apart from the RTL are proved equivalent to it, from reset. Each proof is
# also run on a changed mutant, which it must reject.
.PHONY: mutant-proofs mutant-proofs-bad

PROVE_MUTANT := tests/mutants/prove.sh
MUTANT_WORK  := $(BUILD)/mutants

mutant-proofs:
	$(PROVE_MUTANT) seed_port   tests/mutants/seed_channel.patch        $(MUTANT_WORK)/seed_channel
	$(PROVE_MUTANT) sync_detect tests/mutants/sync_counter_read.patch   $(MUTANT_WORK)/sync_counter_read
	$(PROVE_MUTANT) tap_banks   tests/mutants/tap_bank_read.patch       $(MUTANT_WORK)/tap_bank_read
	$(PROVE_MUTANT) equalizer   tests/mutants/record_enable_drain.patch $(MUTANT_WORK)/output_window
	$(PROVE_MUTANT) sequencer   tests/mutants/record_enable_drain.patch $(MUTANT_WORK)/record_enable_drain
	$(PROVE_MUTANT) rate_sweep  tests/mutants/offset_load_whole_product.patch $(MUTANT_WORK)/offset_load_whole_product

mutant-proofs-bad:
	$(call must_fail,$(PROVE_MUTANT) seed_port tests/cases/seed_channel_every_cycle.patch $(MUTANT_WORK)/bad_seed_channel,bad_seed_channel_every_cycle)
	$(call must_fail,$(PROVE_MUTANT) sync_detect tests/cases/sync_counter_no_read.patch $(MUTANT_WORK)/bad_sync_counter,bad_sync_counter_no_read)
	$(call must_fail,$(PROVE_MUTANT) tap_banks tests/cases/tap_bank_late_register.patch $(MUTANT_WORK)/bad_tap_bank,bad_tap_bank_late_register)
	$(call must_fail,$(PROVE_MUTANT) equalizer tests/bad/equalizer_early_pass_done.patch $(MUTANT_WORK)/bad_output_window,bad_equalizer_early_pass_done)
	$(call must_fail,$(PROVE_MUTANT) rate_sweep tests/bad/start_offset_reset_one.patch $(MUTANT_WORK)/bad_start_offset,bad_start_offset_reset_one)
	$(call must_fail,$(PROVE_MUTANT) sequencer tests/bad/eq_outputs_gate_open.patch $(MUTANT_WORK)/bad_eq_outputs_gate,bad_eq_outputs_gate_open)
	$(call must_fail,$(PROVE_MUTANT) sequencer tests/cases/record_enable_outside_pass.patch $(MUTANT_WORK)/bad_record_enable,bad_record_enable_outside_pass)

# ----------------------------------------------------------------------------
# Unit proofs against release 1.4
# ----------------------------------------------------------------------------

# Each unit that release 2.0 changed is proved equal to its release 1.4 RTL
# at its ports, cycle for cycle, from reset, with the leaf gates modelled as
# enable flops. Every unit runs even after one fails. The proof of the whole
# timing recovery does not finish within its time-out and stands open in
# signoff/pending; its units are proved one by one.
PROVE_UNIT  := tests/equiv/units/prove_units.sh
UNIT_WORK   := $(BUILD)/unit_proofs
UNITS       := capture_read carrier_start classifier config_unit cordic_atan equalizer equalizer_lane \
               interpolator_control packet_parser rate_sweep register_file request_queue sequencer \
               serial_multiplier step_divider timing_datapath
UNIT_BAD    := capture_read:capture_read_sample_gate_open carrier_start:carrier_start_no_clear \
               classifier:classifier_count_no_merge classifier:classifier_score_no_product \
               config_unit:config_no_word_valid cordic_atan:cordic_atan_shift_over_load \
               equalizer:equalizer_late_ready equalizer:equalizer_line_no_sample equalizer:equalizer_request_old_first \
               equalizer_lane:lane_no_tap_load \
               interpolator_control:interpolator_control_no_priming packet_parser:parser_select_kept \
               rate_sweep:rate_sweep_no_annex_a_start rate_sweep:rate_sweep_large_at_start \
               register_file:register_file_wrong_select request_queue:request_queue_entry_always \
               sequencer:sequencer_sweep_result_any_done sequencer:sequencer_drain_end_early \
               serial_multiplier:serial_multiplier_no_start step_divider:step_divider_step_open \
               timing_datapath:timing_datapath_stage_3_early timing_recovery:timing_recovery_interpolator_open

.PHONY: unit-proofs unit-proofs-bad

unit-proofs:
	@failed=0; for unit in $(UNITS); do $(PROVE_UNIT) $$unit $(UNIT_WORK)/$$unit || failed=1; done; exit $$failed

# A bad input counts only when its proof finds a counterexample, at a port
# or at one of the unit's assertions, and not when it runs out of time.
# lane_no_update_write is left out: its proof ran out of time at 1,800 s
# (a miss listed in the run record).
unit-proofs-bad:
	@mkdir -p $(BUILD)
	@failed=0; for entry in $(UNIT_BAD); do unit=$${entry%%:*}; patch=$${entry##*:}; \
	  if $(PROVE_UNIT) $$unit $(UNIT_WORK)/bad_$$patch tests/equiv/units/$$patch.patch > $(BUILD)/bad_$$patch.log 2>&1; then \
	    echo "bad_$$patch: passed a bad input"; failed=1; \
	  elif grep -Eq "differs from release 1.4|fails the check" $(BUILD)/bad_$$patch.log; then echo "bad_$$patch: detected"; \
	  else echo "bad_$$patch: no difference found"; tail -n 3 $(BUILD)/bad_$$patch.log; failed=1; fi; done; exit $$failed

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The test command: sign-off's function checks and the model's self-checks,
# side by side with the flow through global placement, its checks, the
# lockstep simulation, sign-off's early checks and each project check against
# its bad input. Every step runs to its end, its log is printed as it ends,
# and make ci fails if any step failed or could not run. The script sets
# each step's thread count.
ci:
	MAKE="$(MAKE)" tests/ci.sh $(BUILD) $(CHECK_DB)

# ----------------------------------------------------------------------------
# Routing, final database and views
# ----------------------------------------------------------------------------

.PHONY: route final gds views views-bad reports picture signoff signoff-checks

PYTHON ?= $(or $(PYTHON_EXE),python3)

route: $(BUILD)/8_route.odb
final: $(BUILD)/9_final.odb
fill:  $(BUILD)/10_fill.odb
gds:   $(BUILD)/10_fill.gds
views: $(BUILD)/views/read_back.txt

$(BUILD)/8_route.key: $(BUILD)/7_groute.odb FORCE
	$(call key,$@,$< $(SETUP) $(SDC) flow/lib/detail_route.tcl)

$(BUILD)/8_route.odb: $(BUILD)/8_route.key
	$(call run,$(OPENROAD) flow/lib/detail_route.tcl,8_route)

$(BUILD)/9_final.key: $(BUILD)/8_route.odb FORCE
	$(call key,$@,$< $(SETUP) $(SDC) flow/lib/final.tcl flow/lib/extract.tcl flow/lib/timing.tcl flow/ebro_acq/eco.tcl flow/lib/spef_opens.py)

$(BUILD)/9_final.odb: $(BUILD)/9_final.key
	$(call run,$(OPENROAD) flow/lib/final.tcl,9_final)
	@cat $(BUILD)/reports/9_final_timing.txt $(BUILD)/reports/9_final_hold_timing.txt

$(BUILD)/9_final.gds: $(BUILD)/9_final.odb flow/lib/gds.py
	$(call run,$(PYTHON) flow/lib/gds.py $(BUILD)/9_final.def $@ $(DESIGN),9_gds)

# Metal fill goes into the database, and Activ and GatPoly fill into the
# stream, since the database has no front-end layers.
$(BUILD)/10_fill.key: $(BUILD)/9_final.odb FORCE
	$(call key,$@,$< $(BUILD)/9_final_slow.spef $(SETUP) $(SDC) flow/lib/fill.tcl flow/ebro_acq/fill.json)

$(BUILD)/10_fill.odb: $(BUILD)/10_fill.key
	$(call run,$(OPENROAD) flow/lib/fill.tcl,10_fill)

$(BUILD)/10_fill.gds: $(BUILD)/10_fill.odb flow/lib/gds.py flow/lib/fill_front.py
	$(call run,$(PYTHON) flow/lib/gds.py $(BUILD)/10_fill.def $(BUILD)/10_fill.metal.gds $(DESIGN),10_gds)
	$(call run,$(PYTHON) flow/lib/fill_front.py $(BUILD)/10_fill.metal.gds $@,10_fill_front)

# The stricter antenna deck: the kit's antenna deck, rewritten at run time
# so that a driver's diffusion no longer protects a gate (the kit's deck
# counts a driver that only a higher metal joins). It runs beside sign-off
# in make signoff, on the GDS that make gds built. KLayout takes a relative
# report path from the GDS's folder and still exits 0 when it cannot write
# the report, so both paths are absolute and the summary fails on a
# missing report. About 30 minutes on one thread.
KIT_ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc

define strict_deck
	@test -f $(1) || { echo "$(2): $(1) not found"; exit 1; }
	@mkdir -p $(BUILD)/reports
	@test -f $(KIT_ANTENNA_DECK) || { echo "$(2): $(KIT_ANTENNA_DECK) not found"; exit 1; }
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(dir $(KIT_ANTENNA_DECK))'|" $(KIT_ANTENNA_DECK) > $(BUILD)/$(2).drc
	@if cmp -s $(KIT_ANTENNA_DECK) $(BUILD)/$(2).drc; then echo "$(2): the kit's deck was not rewritten"; exit 1; fi
	@rm -f $(BUILD)/reports/$(2).lyrdb
	$(call run,klayout -b -r $(BUILD)/$(2).drc -rd input=$(abspath $(1)) -rd topcell=$(DESIGN) -rd report=$(abspath $(BUILD))/reports/$(2).lyrdb,$(2))
endef

antenna-strict:
	$(call strict_deck,$(BUILD)/10_fill.gds,antenna_strict)
	python3 flow/lib/antenna_strict.py $(BUILD)/reports/antenna_strict.lyrdb $(BUILD)/reports/antenna_strict.txt
	@cat $(BUILD)/reports/antenna_strict.txt

# Bad input: the final layout without any diode on the SRAM input nets,
# which repair placed against the abstracts that count the macros' inner
# metal. The summary must mark a gate (exit status 1); a report that cannot
# be read (2) is no detection.
antenna-strict-bad:
	@mkdir -p $(BUILD)/antenna_bad
	$(call run,FINAL_DB=$(BUILD)/9_final.odb BAD_DEF=$(BUILD)/antenna_bad/9_final.def $(OPENROAD) tests/cases/unprotect_antenna.tcl,bad_antenna_unprotect)
	@grep "^unprotect_antenna" $(BUILD)/bad_antenna_unprotect.log
	$(call run,$(PYTHON) flow/lib/gds.py $(BUILD)/antenna_bad/9_final.def $(BUILD)/antenna_bad/9_final.gds $(DESIGN),bad_antenna_gds)
	$(call strict_deck,$(BUILD)/antenna_bad/9_final.gds,antenna_strict_bad)
	@status=0; python3 flow/lib/antenna_strict.py $(BUILD)/reports/antenna_strict_bad.lyrdb $(BUILD)/reports/antenna_strict_bad.txt || status=$$?; \
	cat $(BUILD)/reports/antenna_strict_bad.txt 2>/dev/null || true; \
	if [ $$status -eq 1 ]; then echo "antenna_strict_bad: detected"; \
	elif [ $$status -eq 0 ]; then echo "antenna_strict_bad: passed a bad input"; exit 1; \
	else echo "antenna_strict_bad: the summary could not be made (status $$status)"; exit 1; fi

# Give SIGNOFF_OUT, the --out folder of a sign-off run that checked the
# parasitics, to take its SPEF of each corner. Without it the views extract
# the final database themselves and mark their SPEF as an estimate.
SIGNOFF_OUT    ?=
SIGNOFF_SPEF   := $(if $(SIGNOFF_OUT),$(addprefix $(SIGNOFF_OUT)/parasitics/,slow_1p08V_125C.spef typ_1p20V_25C.spef fast_1p32V_m40C.spef))
HANDOFF_ENV    := FINAL_DB=$(BUILD)/10_fill.odb SIGNOFF_OUT=$(SIGNOFF_OUT)
READ_VIEWS     := $(OPENROAD) flow/lib/read_views.tcl

# Each corner's timing view is written in a session of its own, since with
# several corners loaded the fast view takes the slow clock-to-output, and
# from the SDC without its driving cells, which the model writer would count
# into every arc. The constraints, netlists and abstract follow in sessions
# of their own. The
# views are then read back in fresh sessions, the typical one through the
# netlist with supply pins.
$(BUILD)/views/read_back.txt: $(BUILD)/10_fill.odb $(SETUP) $(SDC) flow/lib/views.tcl flow/lib/read_views.tcl flow/lib/strap_access.tcl $(SIGNOFF_SPEF)
	@mkdir -p $(BUILD)/reports
	@rm -f $@
	$(call run,VIEW=model CORNER=slow $(HANDOFF_ENV) $(OPENROAD) flow/lib/views.tcl,views_slow)
	$(call run,VIEW=model CORNER=typ $(HANDOFF_ENV) $(OPENROAD) flow/lib/views.tcl,views_typ)
	$(call run,VIEW=model CORNER=fast $(HANDOFF_ENV) $(OPENROAD) flow/lib/views.tcl,views_fast)
	$(call run,VIEW=handoff CORNER=slow MODE=func $(HANDOFF_ENV) $(OPENROAD) flow/lib/views.tcl,views_handoff)
	$(call run,VIEW=handoff CORNER=slow MODE=shift $(HANDOFF_ENV) $(OPENROAD) flow/lib/views.tcl,views_shift)
	$(call run,VIEW_CHECK=abstract $(READ_VIEWS),read_views_abstract)
	$(call run,VIEW_CHECK=timing CORNER=slow MODE=func $(READ_VIEWS),read_views_slow)
	$(call run,VIEW_CHECK=timing CORNER=typ MODE=func NETLIST=$(BUILD)/views/$(DESIGN)_power.v $(READ_VIEWS),read_views_typ)
	$(call run,VIEW_CHECK=timing CORNER=fast MODE=shift $(READ_VIEWS),read_views_fast)
	@grep -h -E "^(PASS|FAIL)" $(BUILD)/read_views_*.log > $@.new
	@mv $@.new $@

# The read-back must fail on views with a pin on the wrong layer, metal on
# TopMetal2, a cut Liberty, supply pins given as plain inputs, a sourced
# file in the SDC and a SPEF of another design that misses a net, on an
# abstract that covers the supply straps on TopMetal1, and on one whose
# first input and output pins have no antenna values.
views-bad: $(BUILD)/views/read_back.txt
	tests/cases/damaged_views.sh $(BUILD)/views $(BUILD)/views_damaged
	$(call must_fail,VIEWS_DIR=$(BUILD)/views_damaged VIEW_CHECK=abstract $(READ_VIEWS),bad_abstract_liberty)
	$(call must_fail,VIEWS_DIR=$(BUILD)/views_damaged VIEW_CHECK=timing CORNER=slow MODE=func $(READ_VIEWS),bad_sdc_spef)
	tests/cases/covered_straps.sh $(BUILD)/views $(BUILD)/views_covered
	$(call must_fail,VIEWS_DIR=$(BUILD)/views_covered VIEW_CHECK=abstract $(READ_VIEWS),bad_covered_straps)
	tests/cases/no_antenna.sh $(BUILD)/views $(BUILD)/views_no_antenna
	$(call must_fail,VIEWS_DIR=$(BUILD)/views_no_antenna VIEW_CHECK=abstract $(READ_VIEWS),bad_no_antenna)

# Timing reports at both corners in both modes, a session each, under
# reports/handoff
reports: $(BUILD)/10_fill.odb $(SETUP) $(SDC) flow/lib/reports.tcl $(SIGNOFF_SPEF)
	@mkdir -p $(BUILD)/reports
	$(call run,CORNER=slow MODE=func $(HANDOFF_ENV) $(OPENROAD) flow/lib/reports.tcl,reports_func_slow)
	$(call run,CORNER=fast MODE=func $(HANDOFF_ENV) $(OPENROAD) flow/lib/reports.tcl,reports_func_fast)
	$(call run,CORNER=slow MODE=shift $(HANDOFF_ENV) $(OPENROAD) flow/lib/reports.tcl,reports_shift_slow)
	$(call run,CORNER=fast MODE=shift $(HANDOFF_ENV) $(OPENROAD) flow/lib/reports.tcl,reports_shift_fast)
	@cat $(BUILD)/reports/handoff/*_summary.txt

# The README's picture of the routed block, committed under runs/. RUN names
# the run in its title line (make picture RUN=close-7).
RUN ?=

picture: $(BUILD)/9_final.odb
	$(PYTHON) flow/lib/layout_picture.py $(BUILD)/9_final.def runs/layout.png $(if $(RUN),--label "run $(RUN)")

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Everything from the sources to the GDS, then every sign-off check in both
# modes, recorded in runs/signoff.csv, the views and reports on sign-off's
# own parasitics, and the project's own checks on the final database. The
# command's verdict decides the exit status once every step has run.
SIGNOFF_RUN := $(dir $(BUILD))signoff/$(DESIGN)

# The stricter antenna deck and its bad input take one thread each beside
# sign-off, whose DRC alone takes about an hour, and the density variant
# four. TopMetal2's global density is the chip's layer and stands in
# signoff/pending, so any other density rule fails the variant and make.
DENSITY_RUN := $(dir $(BUILD))signoff/$(DESIGN).density

# Every later step runs even after one fails, and make still fails then.
signoff: gds
	status=0; strict=0; density=0; later=0; \
	$(MAKE) -k -j 2 antenna-strict antenna-strict-bad > $(BUILD)/antenna_strict_make.log 2>&1 & strict_job=$$!; \
	{ $(MAKE) density-signoff; d=$$?; $(MAKE) density-signoff-bad || d=1; exit $$d; } > $(BUILD)/density_make.log 2>&1 & density_job=$$!; \
	$(SIGNOFF) -j $(THREADS) --record --out $(SIGNOFF_RUN) || status=$$?; \
	wait $$strict_job || strict=$$?; \
	wait $$density_job || density=$$?; \
	cat $(BUILD)/antenna_strict_make.log $(BUILD)/density_make.log; \
	$(MAKE) density-report || later=1; \
	$(MAKE) views reports views-bad picture SIGNOFF_OUT=$(SIGNOFF_RUN) || later=1; \
	$(MAKE) power-breakdown power-breakdown-bad power-groups power-groups-bad SIGNOFF_OUT=$(SIGNOFF_RUN) || later=1; \
	$(MAKE) fill-estimate fill-estimate-bad || later=1; \
	$(MAKE) signoff-checks CHECK_DB=$(BUILD)/9_final.odb CLOCK_DB=$(BUILD)/9_final.odb || later=1; \
	test $$strict -eq 0 -a $$density -eq 0 -a $$later -eq 0 && exit $$status

# Every check runs even after one fails (-k), and make still fails then.
signoff-checks:
	$(MAKE) -k check-flow check-floorplan clock-report scan-sim fourstate equiv-sim trunk-widths spef-opens \
	    mutant-proofs check-flow-bad check-floorplan-bad clock-report-bad scan-sim-bad fourstate-bad equiv-sim-bad \
	    trunk-widths-bad spef-opens-bad mutant-proofs-bad unit-proofs unit-proofs-bad lockstep lockstep-bad lanes lanes-bad

# ----------------------------------------------------------------------------
# Workload power
# ----------------------------------------------------------------------------

# Sign-off's power table at the workload, split by clock region, kind of
# cell and register group. It reads the power run's Liberty and activity,
# and must add up to the total of sign-off's report.
POWER_RUN := $(or $(SIGNOFF_OUT),$(SIGNOFF_RUN))
POWER_BREAKDOWN := $(PYTHON) flow/lib/power_breakdown.py

.PHONY: power-breakdown power-breakdown-bad

power-breakdown:
	$(POWER_BREAKDOWN) $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/power/power.tcl $(BUILD)/9_final.v $(BUILD)/reports/power_breakdown.rst
	@cat $(BUILD)/reports/power_breakdown.rst

# A leaf gate added on the clock trunk, which no region takes, must stop
# the breakdown.
LEAF_FLOPS := ^u_equalizer\.g_lane\[0\]\.u_lane\.g_tap\[5\]\.value_[iq]\[

power-breakdown-bad:
	$(call must_fail,$(POWER_BREAKDOWN) tests/cases/power_breakdown_bad.tsv $(POWER_RUN)/power/power.tcl $(BUILD)/9_final.v $(BUILD)/reports/power_breakdown_bad.rst,bad_power_breakdown)
	$(PYTHON) tests/power/extra_leaf_gate.py $(POWER_RUN) $(BUILD)/9_final.v $(BUILD)/leaf_gate_trunk trunk '$(LEAF_FLOPS)'
	$(call must_fail,$(POWER_BREAKDOWN) $(BUILD)/leaf_gate_trunk/power/instances.tsv $(BUILD)/leaf_gate_trunk/power/power.tcl $(BUILD)/leaf_gate_trunk/9_final.v $(BUILD)/reports/leaf_gate_trunk.rst,bad_leaf_gate_trunk)
	@grep -q "takes its clock from the clock trunk" $(BUILD)/bad_leaf_gate_trunk.log || { echo "bad_leaf_gate_trunk: gate on the trunk not reported"; exit 1; }

# Load share of every register group in the workload run, the breakdown's
# per-group table of every region, and the leaf gates' saving estimated net
# by net on a routed database
GATING_WORK     := $(BUILD)/gating
GATE_CANDIDATES := flow/lib/gating_estimate.candidates
GROUP_ACTIVITY  := $(PYTHON) flow/lib/group_activity.py
GATING_ESTIMATE := $(PYTHON) flow/lib/gating_estimate.py

.PHONY: power-groups power-groups-bad gating-estimate gating-estimate-bad

$(GATING_WORK)/shares.json: design.json $(RTL_FILES) $(GATE_CANDIDATES) flow/lib/group_activity.py
	THREADS=4 $(GROUP_ACTIVITY) . $(GATE_CANDIDATES) $(GATING_WORK)/activity $@

power-groups: $(GATING_WORK)/shares.json
	$(POWER_BREAKDOWN) $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/power/power.tcl $(BUILD)/9_final.v $(BUILD)/reports/power_groups.rst $<
	@cat $(BUILD)/reports/power_groups.rst

power-groups-bad: $(GATING_WORK)/shares.json
	$(call must_fail,$(GROUP_ACTIVITY) . $(GATE_CANDIDATES) $(GATING_WORK)/bad $(GATING_WORK)/bad.json tests/power/counts_bad.txt,bad_group_counts)
	$(call must_fail,$(POWER_BREAKDOWN) $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/power/power.tcl $(BUILD)/9_final.v $(BUILD)/reports/power_groups_bad.rst tests/power/shares_bad.json,bad_group_shares)
	tests/power/nested_leaf_gate.sh . $(GATING_WORK)/nested_leaf_gate
	$(call must_fail,$(GROUP_ACTIVITY) $(GATING_WORK)/nested_leaf_gate $(GATE_CANDIDATES) $(GATING_WORK)/bad_nested $(GATING_WORK)/bad_nested.json tests/power/counts_bad.txt,bad_nested_leaf_gate)
	@grep -q "neither a regional gate nor the clk_core root" $(BUILD)/bad_nested_leaf_gate.log || { echo "bad_nested_leaf_gate: nested gate not reported"; exit 1; }
	tests/power/leaf_open_bad.sh $(GATING_WORK)/activity/counts.txt $(GATING_WORK)/leaf_open_bad.txt
	$(call must_fail,$(GROUP_ACTIVITY) . $(GATE_CANDIDATES) $(GATING_WORK)/bad_leaf_open $(GATING_WORK)/bad_leaf_open.json $(GATING_WORK)/leaf_open_bad.txt,bad_leaf_open)
	@grep -q "edges, its region" $(BUILD)/bad_leaf_open.log || { echo "bad_leaf_open: leaf count not reported"; exit 1; }
	$(PYTHON) tests/power/extra_leaf_gate.py $(POWER_RUN) $(BUILD)/9_final.v $(GATING_WORK)/leaf_gate_unlisted region '$(LEAF_FLOPS)'
	$(call must_fail,$(POWER_BREAKDOWN) $(GATING_WORK)/leaf_gate_unlisted/power/instances.tsv $(GATING_WORK)/leaf_gate_unlisted/power/power.tcl $(GATING_WORK)/leaf_gate_unlisted/9_final.v $(BUILD)/reports/leaf_gate_unlisted.rst $<,bad_leaf_gate_unlisted)
	@grep -q "leaf gates differ between the netlist and the load shares" $(BUILD)/bad_leaf_gate_unlisted.log || { echo "bad_leaf_gate_unlisted: unlisted gate not reported"; exit 1; }

gating-estimate: $(GATING_WORK)/shares.json
	ESTIMATE_DB=$(BUILD)/9_final.odb POWER_RUN=$(POWER_RUN) ESTIMATE_OUT=$(GATING_WORK)/clock_power.tsv $(OPENROAD) -threads 1 flow/lib/gating_estimate.tcl
	$(GATING_ESTIMATE) $(GATING_WORK)/clock_power.tsv $< $(GATE_CANDIDATES) $(POWER_RUN)/report.json $(BUILD)/reports/gating_estimate.rst

gating-estimate-bad: $(GATING_WORK)/shares.json
	$(call must_fail,$(GATING_ESTIMATE) tests/power/clock_power_bad.tsv $< $(GATE_CANDIDATES) $(POWER_RUN)/report.json $(BUILD)/reports/gating_estimate_bad.rst,bad_clock_power)

# ----------------------------------------------------------------------------
# Density and timing with fill
# ----------------------------------------------------------------------------

# The kit's density rules on the filled stream, in a configuration variant
# of its own, and their figures from its report
.PHONY: density-signoff density-signoff-bad density-report fill-estimate fill-estimate-bad

density-signoff: $(BUILD)/10_fill.gds
	signoff run signoff/$(DESIGN).density.toml --only drc -j 4 --out $(DENSITY_RUN)

# The bad input is the filled stream without its Metal2 fill, which must
# fail the variant on a Metal2 rule. make signoff runs it after the
# variant, beside the main DRC.
DENSITY_BAD_GDS := $(BUILD)/density_no_metal2_fill.gds

density-signoff-bad: $(BUILD)/10_fill.gds
	$(PYTHON) tests/cases/no_metal2_fill.py $< $(DENSITY_BAD_GDS)
	@if signoff run signoff/$(DESIGN).density.toml --only drc -j 4 -D gds=$(DENSITY_BAD_GDS) --out $(DENSITY_RUN)_bad \
	    > $(BUILD)/bad_density_no_metal2_fill.log 2>&1; then echo "bad_density_no_metal2_fill: passed a bad input"; exit 1; fi
	@grep -E "fail rule/M2" $(BUILD)/bad_density_no_metal2_fill.log
	@echo "bad_density_no_metal2_fill: detected"

# The worst 800 um window of each layer, which the deck reports only where
# it fails, is measured on the same stream.
density-report: $(BUILD)/10_fill.gds
	python3 flow/lib/density_report.py $(DENSITY_RUN)/report.json $(DENSITY_RUN)/drc $(BUILD)/reports/density.txt
	$(PYTHON) flow/lib/density_windows.py $< $(BUILD)/reports/density_windows.txt 4

# Sign-off's extraction leaves out the fill that the database holds, so the
# timing with fill is estimated from an extraction with every fill shape
# grounded: setup and hold in both modes at both corners, the clock report
# at both corners, the capacitance against sign-off's and the switching
# power that the fill adds at the workload. Each report fails on a miss.
FILL_ESTIMATE := $(BUILD)/fill_estimate
ESTIMATE_ENV  := FINAL_DB=$(BUILD)/10_fill.odb FILL_ESTIMATE=$(FILL_ESTIMATE)

# The first step compares sign-off's typical SPEF of the filled database
# with the final stage's SPEF of the unfilled one. Equal but for the date
# line, they show that the extraction leaves the fill out.
SEEN_FILE := $(BUILD)/reports/fill_estimate/extraction_seen.txt

fill-estimate: $(BUILD)/10_fill.odb
	@mkdir -p $(dir $(SEEN_FILE))
	@test -f $(POWER_RUN)/parasitics/typ_1p20V_25C.spef -a -f $(BUILD)/9_final.spef
	@if cmp -s <(sed 3d $(POWER_RUN)/parasitics/typ_1p20V_25C.spef) <(sed 3d $(BUILD)/9_final.spef); then \
	    echo "Sign-off's typical SPEF of 10_fill.odb equals the final stage's SPEF of 9_final.odb but for the date line: the fill is not extracted."; \
	else \
	    echo "Sign-off's typical SPEF of 10_fill.odb differs from the final stage's SPEF of 9_final.odb."; \
	fi | tee $(SEEN_FILE)
	$(call run,$(OPENROAD) flow/lib/fill_extract.tcl,fill_extract)
	$(call run,CORNER=slow MODE=func  $(ESTIMATE_ENV) $(OPENROAD) flow/lib/reports.tcl,fill_reports_func_slow)
	$(call run,CORNER=fast MODE=func  $(ESTIMATE_ENV) $(OPENROAD) flow/lib/reports.tcl,fill_reports_func_fast)
	$(call run,CORNER=slow MODE=shift $(ESTIMATE_ENV) $(OPENROAD) flow/lib/reports.tcl,fill_reports_shift_slow)
	$(call run,CORNER=fast MODE=shift $(ESTIMATE_ENV) $(OPENROAD) flow/lib/reports.tcl,fill_reports_shift_fast)
	$(call run,CLOCK_DB=$(FILL_ESTIMATE)/10_fill.odb $(OPENROAD) flow/lib/clock_report.tcl,fill_clock_slow)
	$(call run,CLOCK_CORNER=fast CLOCK_DB=$(FILL_ESTIMATE)/10_fill.odb $(OPENROAD) flow/lib/clock_report.tcl,fill_clock_fast)
	python3 flow/lib/fill_compare.py $(POWER_RUN)/parasitics $(FILL_ESTIMATE)/parasitics $(BUILD)/reports/10_fill_kept.txt $(BUILD)/reports/fill_estimate/capacitance.txt
	python3 flow/lib/fill_power.py $(POWER_RUN)/parasitics/typ_1p20V_25C.spef $(FILL_ESTIMATE)/parasitics/typ_1p20V_25C.spef \
	    $(POWER_RUN)/activity/activity.tcl $(BUILD)/reports/10_fill_kept.txt $(BUILD)/reports/fill_estimate/power.txt
	@cat $(BUILD)/reports/fill_estimate/*_summary.txt $(BUILD)/reports/clock_report_10_fill*.txt

# Bad inputs: the final database, which holds no fill, and the estimate's
# slow corner with three times its capacitance, which misses setup.
fill-estimate-bad: $(BUILD)/9_final.odb
	$(call must_fail,FILL_DB=$< $(OPENROAD) flow/lib/fill_extract.tcl,bad_fill_unfilled)
	@mkdir -p $(BUILD)/fill_tripled/parasitics
	sed 's/^\*C_UNIT .*/*C_UNIT 3.36 PF/' $(FILL_ESTIMATE)/parasitics/slow_1p08V_125C.spef > $(BUILD)/fill_tripled/parasitics/slow_1p08V_125C.spef
	$(call must_fail,CORNER=slow MODE=func FINAL_DB=$(BUILD)/10_fill.odb FILL_ESTIMATE=$(BUILD)/fill_tripled $(OPENROAD) flow/lib/reports.tcl,bad_fill_tripled)

clean:
	rm -rf $(BUILD)
