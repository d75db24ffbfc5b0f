SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
OPENROAD  ?= openroad
YOSYS     ?= yosys
PYTHON    ?= python3
THREADS   ?= 4

DESIGN_CONFIG ?= flow/config.mk
FLOW_BUILD    ?= build/flow
SDC_FILE      ?= flow/pif.sdc
MODE          ?= func

# Synthesis
# The platform sets DONT_USE_CELLS itself, so the list is given here. DFFHQx4 has
# no scan twin, and LVT and SLVT cells are kept out of mapping.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_L *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(DESIGN_CONFIG)) WORK_HOME=$(abspath $(FLOW_BUILD)) \
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS) \
	OPENROAD_EXE=$(shell command -v $(OPENROAD)) YOSYS_EXE=$(shell command -v $(YOSYS)) \
	DONT_USE_CELLS='$(SYNTH_DONT_USE)'

ORFS_RESULTS = $(FLOW_BUILD)/results/asap7/pif/base
NETLIST      = $(ORFS_RESULTS)/1_2_yosys.v
RTLIL        = $(ORFS_RESULTS)/1_1_yosys_canonicalize.rtlil

.PHONY: synth floorplan place check-floorplan ci clean-flow FORCE

synth: $(NETLIST)
	$(OPENROAD) -no_init -no_splash -exit -log $(FLOW_BUILD)/logs/synth_report.log \
		flow/scripts/synth_report.tcl > /dev/null
	cat $(FLOW_BUILD)/reports/synth_cells.rpt

$(NETLIST): FORCE
	mkdir -p $(FLOW_BUILD)/reports
	$(ORFS) synth

# Own stages
# Each stage reads the database of the one before. Its stamp holds the hashes
# of its script, of the stamp before it and of its settings, and is rewritten
# only when one of them changes, so a stage runs again only then.
STAGE_SETUP   = flow/scripts/stage.tcl
STAMPS        = $(FLOW_BUILD)/stamps

export PROJECT_HOME := $(CURDIR)
export FLOW_BUILD_DIR := $(abspath $(FLOW_BUILD))
export STAGE_SDC := $(abspath $(SDC_FILE))
export STAGE_MODE := $(MODE)
export FLOW_HOME
export QT_QPA_PLATFORM := offscreen

define write_stamp
	mkdir -p $(dir $@)
	{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	start=$$(date +%s); \
	$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
		-log $(FLOW_BUILD)/logs/$(1).log flow/scripts/$(1).tcl > /dev/null \
		|| { tail -20 $(FLOW_BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_BUILD)/logs/times.txt
endef

$(STAMPS)/floorplan.sha: flow/scripts/floorplan.tcl $(STAGE_SETUP) $(NETLIST) $(SDC_FILE) FORCE
	$(call write_stamp,$(MODE) $(CORE_SIDE))
$(STAMPS)/taps.sha: flow/scripts/taps.tcl $(STAMPS)/floorplan.sha FORCE
	$(call write_stamp)
$(STAMPS)/pdn.sha: flow/scripts/pdn.tcl $(STAMPS)/taps.sha FORCE
	$(call write_stamp)
$(STAMPS)/scan.sha: flow/scripts/scan.tcl $(STAMPS)/pdn.sha FORCE
	$(call write_stamp)
$(STAMPS)/global_place.sha: flow/scripts/global_place.tcl $(STAMPS)/scan.sha FORCE
	$(call write_stamp)
$(STAMPS)/scan_stitch.sha: flow/scripts/scan_stitch.tcl $(STAMPS)/global_place.sha FORCE
	$(call write_stamp)
$(STAMPS)/repair.sha: flow/scripts/repair.tcl $(STAMPS)/scan_stitch.sha FORCE
	$(call write_stamp)
$(STAMPS)/detail_place.sha: flow/scripts/detail_place.tcl $(STAMPS)/repair.sha FORCE
	$(call write_stamp)

# Outline fixed at RTL freeze (commit aeb1ba6): 474 rows of 0.27 um, 47.96% at the floorplan.
CORE_SIDE ?= 127.98
export CORE_SIDE
export NETLIST_FILE := $(abspath $(NETLIST))

$(FLOW_BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run_stage,floorplan)
$(FLOW_BUILD)/2_taps.odb: $(STAMPS)/taps.sha | $(FLOW_BUILD)/2_floorplan.odb
	$(call run_stage,taps)
$(FLOW_BUILD)/2_pdn.odb: $(STAMPS)/pdn.sha | $(FLOW_BUILD)/2_taps.odb
	$(call run_stage,pdn)
$(FLOW_BUILD)/2_scan.odb: $(STAMPS)/scan.sha | $(FLOW_BUILD)/2_pdn.odb
	$(call run_stage,scan)
$(FLOW_BUILD)/3_gpl.odb: $(STAMPS)/global_place.sha | $(FLOW_BUILD)/2_scan.odb
	$(call run_stage,global_place)
$(FLOW_BUILD)/3_scan_chains.odb: $(STAMPS)/scan_stitch.sha | $(FLOW_BUILD)/3_gpl.odb
	$(call run_stage,scan_stitch)
$(FLOW_BUILD)/3_repair.odb: $(STAMPS)/repair.sha | $(FLOW_BUILD)/3_scan_chains.odb
	$(call run_stage,repair)
$(FLOW_BUILD)/3_place.odb: $(STAMPS)/detail_place.sha | $(FLOW_BUILD)/3_repair.odb
	$(call run_stage,detail_place)

floorplan: $(FLOW_BUILD)/2_scan.odb

place: $(FLOW_BUILD)/reports/3_place.png

$(FLOW_BUILD)/reports/3_place.png: $(FLOW_BUILD)/3_place.odb flow/scripts/image.tcl
	IMAGE_STAGE=3_place $(OPENROAD) -no_init -no_splash -exit -log $(FLOW_BUILD)/logs/image.log \
		-gui flow/scripts/image.tcl > /dev/null

# Clock tree, routing, GDS and views
include flow/cts.mk
include flow/route.mk

CHECK_FLOORPLAN = $(OPENROAD) -python -exit scripts/check_floorplan.py \
	--floorplan $(FLOW_BUILD)/2_floorplan.odb --rtlil $(RTLIL) --settings flow/scripts/stage.tcl

check-floorplan: $(FLOW_BUILD)/3_place.odb
	$(CHECK_FLOORPLAN) $(FLOW_BUILD)/3_place.odb

# CI
# The flow through global placement, then the constraint, placement and supply
# checks in each mode and the floorplan check on the placed database.
ci: $(FLOW_BUILD)/3_gpl.odb
	for mode in func shift; do \
		STAGE_MODE=$$mode $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
			-log $(FLOW_BUILD)/logs/ci_$$mode.log flow/scripts/ci_checks.tcl; \
	done
	$(CHECK_FLOORPLAN) $(FLOW_BUILD)/3_gpl.odb

# Test
# The README's test command: the model's tests, the sign-off checks that need
# only the sources (lock, design, bench), the four-state reset check on the RTL,
# the flow through global placement with its constraint, supply and floorplan
# checks, and the sign-off tool's early run on that database.
SIGNOFF = signoff run signoff/pif.toml -j $(THREADS)

.PHONY: test model-test passthrough-test bench early xcheck-rtl

test: model-test passthrough-test bench xcheck-rtl ci early

model-test:
	$(PYTHON) -m pytest model -q -p no:cacheprovider

# The pass-through structure check on a small netlist and on copies with one defect each
passthrough-test:
	mkdir -p build/test
	$(PYTHON) -m pytest tests/passthrough -q -p no:cacheprovider --basetemp=build/test/passthrough

bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/test/bench

xcheck-rtl:
	$(PYTHON) scripts/xcheck.py --out build/test/xcheck

early: $(FLOW_BUILD)/3_gpl.odb
	$(SIGNOFF) --early $(FLOW_BUILD)/3_gpl.odb --out build/test/early

# Sign-off
# The sign-off command on the routed design, then the project's own checks of
# what it does not measure. Every check runs; the target fails if any fails.
FINAL = $(FLOW_BUILD)/6_final
OWN   = build/signoff/own

.PHONY: signoff signoff-tool own-checks

signoff: $(FINAL).gds views
	status=0; \
	$(MAKE) --no-print-directory signoff-tool || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff-tool:
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/pif

own-checks: own-clock-regions own-probe-clock-regions own-gated-share own-slvt-share own-idle-power \
	own-xcheck own-passthrough own-scan-shift own-probe-shares own-views

# Each mode and corner writes its own report, with no pipe after the loop, so a
# miss sets the recipe's status. A run that prints no PASS line fails as well.
own-clock-regions: $(FINAL).odb
	mkdir -p $(OWN)
	status=0; \
	for mode in func shift; do \
		for corner in slow fast; do \
			report=$(OWN)/clock_regions.$$mode.$$corner; \
			CLOCK_DB=$(FINAL).odb CLOCK_SPEF=$(FINAL).spef PIF_MODE=$$mode CLOCK_CORNER=$$corner \
				$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/clock_regions.tcl \
				> $$report || status=1; \
			grep -q "^clock_regions: PASS $$mode $$corner$$" $$report || status=1; \
			grep -v '^\[' $$report || true; \
			rm -f $$report; \
		done; \
	done > $(OWN)/clock_regions.txt; \
	cat $(OWN)/clock_regions.txt; \
	exit $$status

# The clock region check must fail on a copy of the final database whose clock
# root is a hold buffer.
PROBE_CLOCK = $(OWN)/probe_clock_regions

own-probe-clock-regions: $(FINAL).odb
	mkdir -p $(PROBE_CLOCK)
	$(OPENROAD) -python -exit tests/clock_regions/weak_root.py $(FINAL).odb $(PROBE_CLOCK)/weak_root.odb
	ln -sfn $(abspath $(FINAL).spef) $(PROBE_CLOCK)/weak_root.spef
	if $(MAKE) --no-print-directory own-clock-regions FINAL=$(PROBE_CLOCK)/weak_root OWN=$(PROBE_CLOCK) \
		> $(PROBE_CLOCK)/make.txt 2>&1; then \
		echo "probe_clock_regions: FAIL own-clock-regions passed the weak root copy"; exit 1; \
	fi
	if ! grep -E "^clock_regions: FAIL (func|shift) slow .* over 350" $(PROBE_CLOCK)/clock_regions.txt; then \
		echo "probe_clock_regions: FAIL own-clock-regions failed the weak root copy without an insertion miss"; \
		tail -20 $(PROBE_CLOCK)/make.txt; exit 1; \
	fi
	echo "probe_clock_regions: PASS own-clock-regions fails the weak root copy"

own-gated-share: $(FINAL).odb
	mkdir -p $(OWN)
	$(OPENROAD) -python -exit scripts/gated_share.py $< | tee $(OWN)/gated_share.txt

own-slvt-share: $(FINAL).odb
	mkdir -p $(OWN)
	$(OPENROAD) -python -exit scripts/slvt_share.py $< | tee $(OWN)/slvt_share.txt

# Idle, 300G and full-load activity from gate-level simulations of the final netlist
own-idle-power: $(FINAL).odb $(FINAL).v
	mkdir -p $(OWN)
	$(PYTHON) scripts/power_activity.py --netlist $(FINAL).v --work $(OWN)/power
	$(OPENROAD) -python -exit scripts/idle_power.py $(FINAL).odb $(OWN)/power/idle.vcd $(OWN)/power/full.vcd \
		--300g $(OWN)/power/300g.vcd --spef $(FINAL).spef --scope power_tb/dut | tee $(OWN)/idle_power.txt

# The share checks must fail on copies of the final database made bad on purpose.
own-probe-shares: $(FINAL).odb
	mkdir -p $(OWN)
	$(OPENROAD) -python -exit tests/shares/probe_shares.py $< $(OWN)/probe_shares | tee $(OWN)/probe_shares.txt

# The view check on the hand-off views, then on copies with one view made bad on purpose
own-views: views
	mkdir -p $(OWN)
	$(PYTHON) scripts/check_views.py $(VIEWS) | tee $(OWN)/views.txt
	PIF_VIEWS=$(abspath $(VIEWS)) $(PYTHON) -m pytest tests/views -q -p no:cacheprovider --basetemp=$(OWN)/views_test

own-xcheck: $(FINAL).v
	$(PYTHON) scripts/xcheck.py --netlist $< --out $(OWN)/xcheck

own-passthrough: $(FINAL).v
	mkdir -p $(OWN)
	$(PYTHON) scripts/passthrough_structure.py $< | tee $(OWN)/passthrough.txt

own-scan-shift: $(FINAL).v
	$(PYTHON) scripts/scan_shift_sim.py --netlist $< --chains $(FLOW_BUILD)/scan_chains.txt --work $(OWN)/scan

# Hold buffers of the final database by class, with hold slack at FF, area and
# power, then the median hold path of four classes term by term. The power takes
# the activity that make signoff leaves: the full-load and idle simulations of
# own-idle-power and the sign-off tool's workload activity.
.PHONY: hold-classes
hold-classes: $(FINAL).odb
	HOLD_DB=$(FINAL).odb HOLD_SPEF=$(FINAL).spef \
	HOLD_FULL_ACTIVITY=$(OWN)/power/full.vcd HOLD_IDLE_ACTIVITY=$(OWN)/power/idle.vcd \
	HOLD_WORKLOAD_ACTIVITY=build/signoff/pif/activity/activity.tcl \
		$(OPENROAD) -no_init -no_splash -threads $(THREADS) \
		-exit scripts/hold_buffer_classes.tcl | grep -v '^\[' | tee $(FLOW_BUILD)/reports/hold_classes.rpt
	HOLD_DB=$(FINAL).odb HOLD_SPEF=$(FINAL).spef $(OPENROAD) -no_init -no_splash -threads $(THREADS) \
		-exit scripts/hold_path_terms.tcl | grep -v '^\[' | tee $(FLOW_BUILD)/reports/hold_path_terms.rpt

# Worst paths for a run's record: setup at SS in func, hold at FF in both
# modes, on sign-off's extracted parasitics (after make signoff).
.PHONY: worst-paths
worst-paths: $(FINAL).odb
	for run in "func SS" "func FF" "shift FF"; do \
		set -- $$run; \
		PATHS_DB=$(FINAL).odb PATHS_SPEF=build/signoff/pif/parasitics/$$2.spef PATHS_CORNER=$$2 PIF_MODE=$$1 \
			$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/worst_paths.tcl \
			> $(FLOW_BUILD)/reports/worst_$$1_$$2.rpt || exit 1; \
		grep -v '^\[' $(FLOW_BUILD)/reports/worst_$$1_$$2.rpt | head -12; \
	done

# Drop under a chip grid of M8 straps at several pitches per net, on the placed database
CHIP_PITCHES ?= 0 5.4 10.8 21.6 32.4 43.2

.PHONY: chip-grid-drop
chip-grid-drop: $(FLOW_BUILD)/3_place.odb
	for pitch in $(CHIP_PITCHES); do \
		CHIP_DB=$< CHIP_PITCH=$$pitch $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
			scripts/chip_grid_drop.tcl | grep '^chip_grid_drop' || exit 1; \
	done | tee $(FLOW_BUILD)/reports/chip_grid_drop.rpt

clean-flow:
	rm -rf $(FLOW_BUILD)
