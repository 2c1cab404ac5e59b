# vdcm_enc build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/vdcm_enc
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
NUM_CORES ?= 8
FLOW_ARGS ?=
SIGNOFF_CONFIG := signoff/vdcm_enc.toml

WORK := $(abspath $(BUILD))
RESULTS := $(WORK)/results/asap7/vdcm_enc/base
LOGS := $(WORK)/logs/asap7/vdcm_enc/base
REPORTS := $(WORK)/reports/asap7/vdcm_enc/base
STAMPS := $(WORK)/stamps
PLACED_DB := $(RESULTS)/3_place.odb

# The platform overwrites DONT_USE_CELLS, so the full list goes on the command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_VARS := DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_DIR=$(CURDIR) WORK_HOME=$(WORK) \
  NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(abspath $(RTL_FILES))" DONT_USE_CELLS="$(DONT_USE)" $(FLOW_ARGS)
ORFS := env TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) $(ORFS_VARS)

SYNTH_INPUTS := $(RTL_FILES) constraints/vdcm_enc_func.sdc flow/config.mk flow/synth.mk
FLOORPLAN_INPUTS := flow/floorplan.mk flow/die_size.tcl flow/macros_pins.tcl flow/grid_plan.tcl flow/scan_swap.tcl \
  flow/scan_chains.tcl flow/pdn.tcl
PLACE_INPUTS := flow/place.mk flow/scan_stitch.tcl flow/scan_chains.tcl flow/place_repair.tcl flow/place_report.tcl

.PHONY: help synth floorplan place early check-floorplan check-floorplan-fault ci clean-flow FORCE
help:
	@echo "targets: model bench synth floorplan place early check-floorplan check-floorplan-fault ci clean-flow"

# Content stamps
# Rewrite a stage hash only when its inputs differ, so a stage reruns on new content and never on a new date.
define update_hash
	@mkdir -p $(STAMPS)
	@{ echo '$(ORFS_VARS)'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stage inputs changed: $@"; fi
endef

$(STAMPS)/synth.hash: FORCE
	$(call update_hash,$(SYNTH_INPUTS))

$(STAMPS)/floorplan.hash: $(STAMPS)/synth.done FORCE
	$(call update_hash,$(RESULTS)/1_2_yosys.v $(FLOORPLAN_INPUTS))

$(STAMPS)/place.hash: $(STAMPS)/floorplan.done FORCE
	$(call update_hash,$(STAMPS)/floorplan.hash $(PLACE_INPUTS))

# Synthesis
$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	@echo "synth: $(words $(RTL_FILES)) RTL files"
	$(ORFS) clean_synth
	$(ORFS) synth
	@touch $@
synth: $(STAMPS)/synth.done

# Floorplan
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	@touch $@
floorplan: $(STAMPS)/floorplan.done

# Placement
$(STAMPS)/place.done: $(STAMPS)/place.hash
	$(ORFS) clean_place
	$(ORFS) do-place
	@touch $@
place: $(STAMPS)/place.done

# Early sign-off on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB) --out build/signoff_early

# Floorplan target check
CHECK_FLOORPLAN := RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) openroad -exit -no_splash scripts/check_floorplan.tcl

check-floorplan: place
	FLOORPLAN_SETTINGS=flow/floorplan.mk $(CHECK_FLOORPLAN) 2>&1 | tee $(WORK)/check_floorplan.log

# Hold the placed design to a copy of the settings that asks for another aspect: the check must fail
check-floorplan-fault: place
	sed 's/^export CORE_ASPECT = .*/export CORE_ASPECT = 1.2/' flow/floorplan.mk > $(WORK)/floorplan_fault.mk
	if FLOORPLAN_SETTINGS=$(WORK)/floorplan_fault.mk $(CHECK_FLOORPLAN) > $(WORK)/check_floorplan_fault.log 2>&1; \
	then echo "check-floorplan-fault: the check passed on a wrong aspect"; exit 1; \
	else grep "FAIL aspect" $(WORK)/check_floorplan_fault.log; fi

# Continuous integration
ci: model
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) place
	tclsh flow/check_logs.tcl $(LOGS) $(REPORTS)
	$(MAKE) early
	$(MAKE) check-floorplan

clean-flow:
	rm -rf $(WORK)

# Simulation, model and bench
.PHONY: model bench
model:
	python3 model/check_model.py --selftest
	python3 model/linebuf_model.py
	python3 model/test_linebuf_model.py
	python3 model/linebuf_model.py --selftest

bench:
	tb/run.sh
