# ============================================================================
# Makefile : model, flow stages, sign-off and CI of Bloemhof-IMC
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

ROOT    := $(CURDIR)
BUILD   := build/flow
THREADS ?= 4
TOP     := bloemhof_imc
export ROOT BUILD THREADS TOP

CONFIG   := signoff/bloemhof_imc.toml
SIGNOFF  := signoff run $(CONFIG) -j $(THREADS)
OPENROAD := openroad -threads $(THREADS) -no_init -exit
STAMP    := python3 flow/stamp.py
LOGS     := $(BUILD)/logs

# The RTL list lives in design.json alone
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

SDC_FILES := constraints/interfaces.sdc constraints/func.sdc \
             constraints/shift.sdc constraints/capture.sdc
PLATFORM  := flow/platform.tcl

# Mutants run since every bench run passes; coverage joins at RTL freeze
FAST_CHECKS := lock,design,bench,mutants

.PHONY: all model synth floorplan pdn scan place check early fourstate \
        signoff-fast mutants test-model ci clean FORCE

all: place

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

model:
	python3 model/gen_cases.py

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

# Each stamp is rewritten only when the content of the stage's inputs changes
$(BUILD)/1_synth.hash: FORCE
	@$(STAMP) $@ $(RTL_FILES) flow/synth.tcl $(PLATFORM)

$(BUILD)/2_floorplan.hash: $(BUILD)/1_synth.v FORCE
	@$(STAMP) $@ $< flow/floorplan.tcl flow/floorplan.cfg $(PLATFORM)

$(BUILD)/3_pdn.hash: $(BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/pdn.tcl flow/floorplan.cfg $(PLATFORM)

$(BUILD)/4_scan.hash: $(BUILD)/3_pdn.odb FORCE
	@$(STAMP) $@ $< flow/scan_swap.tcl flow/floorplan.cfg $(PLATFORM) $(SDC_FILES)

$(BUILD)/5_place.hash: $(BUILD)/4_scan.odb FORCE
	@$(STAMP) $@ $< flow/place.tcl flow/floorplan.cfg $(PLATFORM) $(SDC_FILES)

$(LOGS):
	mkdir -p $@

$(BUILD)/1_synth.v: $(BUILD)/1_synth.hash | $(LOGS)
	nice yosys -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 \
	    || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@awk '/=== design hierarchy ===/ {show = 1} show && /^ *$$/ {blank++} \
	    show && blank < 2 && !/^ *$$/; /Chip area for top/' $(BUILD)/1_synth.stat

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.hash | $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.hash | $(LOGS)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

$(BUILD)/4_scan.odb: $(BUILD)/4_scan.hash | $(LOGS)
	$(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/4_scan.log

$(BUILD)/5_place.odb: $(BUILD)/5_place.hash | $(LOGS)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/5_place.log

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
scan:      $(BUILD)/4_scan.odb
place:     $(BUILD)/5_place.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check: $(BUILD)/5_place.odb
	python3 flow/check_floorplan.py $(BUILD)/reports

early: $(BUILD)/5_place.odb
	$(SIGNOFF) --early $(BUILD)/5_place.odb --out build/signoff/early

signoff-fast:
	$(SIGNOFF) --only $(FAST_CHECKS) --out build/signoff/fast

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

# Icarus, every register starting unknown; no control output may stay unknown
fourstate:
	python3 tests/fourstate/run.py

test-model:
	python3 -m pytest -p no:cacheprovider tests/model tests/flow

# Pytest goes last, so that its summary closes the log
ci:
	$(MAKE) signoff-fast
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check
	$(MAKE) test-model

clean:
	rm -rf $(BUILD) build/signoff

FORCE:
