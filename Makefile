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

# The stages read func.sdc and shift.sdc. capture.sdc reaches only the tree
# stage's clock report, which changes no database.
FLOW_SDC  := constraints/interfaces.sdc constraints/func.sdc constraints/shift.sdc
PLATFORM  := flow/platform.tcl

# Coverage runs in CI from RTL freeze on
FAST_CHECKS := lock,design,bench,coverage,mutants

.PHONY: all model synth floorplan pdn scan place stitch cts groute route eco final gds \
        check early fourstate resampler picture core-size \
        signoff signoff-fast mutants test-model ci clean FORCE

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
	@$(STAMP) $@ $< flow/scan_swap.tcl flow/floorplan.cfg $(PLATFORM) $(FLOW_SDC)

$(BUILD)/5_place.hash: $(BUILD)/4_scan.odb FORCE
	@$(STAMP) $@ $< flow/place.tcl flow/floorplan.cfg $(PLATFORM) $(FLOW_SDC)

BACKEND := flow/backend.cfg flow/clock_tree.tcl flow/floorplan.cfg $(PLATFORM) $(FLOW_SDC)

$(BUILD)/6_stitch.hash: $(BUILD)/5_place.odb FORCE
	@$(STAMP) $@ $< flow/scan_stitch.tcl flow/floorplan.cfg $(PLATFORM) $(FLOW_SDC)

$(BUILD)/7_cts.hash: $(BUILD)/6_stitch.odb FORCE
	@$(STAMP) $@ $< flow/cts.tcl flow/cts_shift.tcl $(BACKEND)

$(BUILD)/8_groute.hash: $(BUILD)/7_cts.odb FORCE
	@$(STAMP) $@ $< flow/groute.tcl flow/groute_route.tcl flow/repair.tcl $(BACKEND)

$(BUILD)/9_route.hash: $(BUILD)/8_groute.odb FORCE
	@$(STAMP) $@ $< flow/droute.tcl $(BACKEND)

$(BUILD)/9_eco.hash: $(BUILD)/9_route.odb FORCE
	@$(STAMP) $@ $< flow/eco.tcl flow/repair.tcl $(BACKEND)

$(BUILD)/10_final.hash: $(BUILD)/9_eco.odb FORCE
	@$(STAMP) $@ $< flow/final.tcl $(BACKEND)

$(BUILD)/10_final.gds.hash: $(BUILD)/10_final.odb FORCE
	@$(STAMP) $@ $< $(BUILD)/10_final.def flow/stream.py $(PLATFORM)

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

$(BUILD)/6_stitch.odb: $(BUILD)/6_stitch.hash | $(LOGS)
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(LOGS)/6_stitch.log

# The clock report fails the stage on an SRAM clock pin above the slew limit
# or a sink off the tree. Insertion and skew are only reported here, because
# placement estimates read them high (run B1's tree: 361.0 and 385.0 ps at
# the latest clk_dp and clk_cal sinks), and sign-off judges them on the
# extracted wires.
$(BUILD)/7_cts.odb: $(BUILD)/7_cts.hash | $(LOGS)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/7_cts.log
	$(OPENROAD) flow/cts_shift.tcl 2>&1 | tee $(LOGS)/7_cts_shift.log
	python3 flow/clock_report.py --odb $@ --out $(BUILD)/reports/clock_cts \
	    --modes func,capture --corners SS,TT --tree-only --jobs 4 --threads 1 2>&1 | tee $(LOGS)/7_clock.log

$(BUILD)/8_groute.odb: $(BUILD)/8_groute.hash | $(LOGS)
	$(OPENROAD) flow/groute.tcl 2>&1 | tee $(LOGS)/8_groute.log
	$(OPENROAD) flow/groute_route.tcl 2>&1 | tee $(LOGS)/8_groute_route.log

$(BUILD)/9_route.odb: $(BUILD)/9_route.hash | $(LOGS)
	$(OPENROAD) flow/droute.tcl 2>&1 | tee $(LOGS)/9_route.log

# Repair on the routed wires' extracted parasitics, then an incremental route,
# first under the functional constraints and then for the hold of the scan
# paths under the shift constraints. Each extraction has a session of its
# own, because the extractor rewrites the wires of the database it reads.
$(BUILD)/9_eco.odb: $(BUILD)/9_eco.hash | $(LOGS)
	ECO_STEP=extract $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/9_eco_extract.log
	ECO_STEP=repair $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/9_eco.log
	ECO_STEP=report $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/9_eco_after.log
	ECO_STEP=shift $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/9_eco_shift.log
	ECO_STEP=report $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/9_eco_report.log

$(BUILD)/10_final.odb: $(BUILD)/10_final.hash | $(LOGS)
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/10_final.log

# The kit's cells are streamed from its GDS and the SRAMs stay black boxes
$(BUILD)/10_final.gds: $(BUILD)/10_final.gds.hash | $(LOGS)
	python3 flow/stream.py $(BUILD) 2>&1 | tee $(LOGS)/10_stream.log

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
scan:      $(BUILD)/4_scan.odb
place:     $(BUILD)/5_place.odb
stitch:    $(BUILD)/6_stitch.odb
cts:       $(BUILD)/7_cts.odb
groute:    $(BUILD)/8_groute.odb
route:     $(BUILD)/9_route.odb
eco:       $(BUILD)/9_eco.odb
final:     $(BUILD)/10_final.odb
gds:       $(BUILD)/10_final.gds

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

resampler:
	python3 tests/resampler/run.py --build build/resampler

# Pytest goes last, so that its summary closes the log
ci:
	$(MAKE) signoff-fast
	$(MAKE) place
	$(MAKE) picture
	$(MAKE) early
	$(MAKE) check
	$(MAKE) resampler
	$(MAKE) test-model

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

FINAL := $(BUILD)/10_final.odb
OWN   := build/own

VIEWS      ?= build/views
SIGNED_OFF ?= build/signoff/full
VIEWS_RUN  ?= R1
# The hand-off views come from the final database and the flow's extraction
# of its wires
VIEW_DB    := $(FINAL)
VIEW_SPEFS := $(BUILD)/reports/eco_after.spef
VIEW_ENV   := VIEWS=$(VIEWS) VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(VIEW_SPEFS)
TIMING_RUN := openroad -threads 1 -no_init -exit flow/views_timing.tcl

# The repair stage writes the extraction beside its database
$(VIEW_SPEFS): $(BUILD)/9_eco.odb ;

# Liberty models by mode and corner; the capture trees are measured at TT and
# FF as well. The text views in views/ are copies of these, renewed by hand,
# and the sign-off run holds them equal to the ones built here ([[rebuilt]]).
VIEW_MODELS := func_SS func_TT func_FF capture_SS
VIEW_LIBS   := $(VIEW_MODELS:%=$(VIEWS)/bloemhof_imc_%.lib) $(VIEW_MODELS:%=$(VIEWS)/bloemhof_imc_%_early.lib)
VIEW_TREES  := $(VIEWS)/insertion/capture_TT.json $(VIEWS)/insertion/capture_FF.json
VIEW_SDCS   := $(VIEWS)/bloemhof_imc_func.sdc $(VIEWS)/bloemhof_imc_capture.sdc \
               $(VIEWS)/bloemhof_imc_shift.sdc
VIEW_TEXT   := $(VIEWS)/bloemhof_imc.lef $(VIEW_LIBS) $(VIEW_SDCS)

# The clock report reads the parasitics that the sign-off run extracts
spefs = $(foreach corner,SS TT FF,--spef $(corner)=$(1)/parasitics/$(corner).spef)

# SIGNOFF_FLAGS passes extra options to the run, e.g. --record once a run's
# figures are to become the reference of the check 'record'
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  := 5

PICTURE := QT_QPA_PLATFORM=offscreen openroad -threads 1 -gui -no_init flow/picture.tcl

# Every check runs even after a failure, and the target fails unless the
# verdict is SIGNOFF PASS and every own check passes
signoff: $(BUILD)/10_final.gds
	mkdir -p $(OWN)
	status=0; \
	$(MAKE) -j 4 --no-print-directory $(VIEW_TEXT) 2>&1 | tee $(OWN)/views.log || status=1; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNED_OFF) 2>&1 \
	    | tee $(OWN)/signoff.log || status=1; \
	tail -1 $(OWN)/signoff.log | grep -q '^SIGNOFF PASS' || status=1; \
	python3 tests/fourstate/run.py --build $(OWN)/fourstate > $(OWN)/fourstate.log 2>&1 || status=1; \
	python3 tests/resampler/run.py --build $(OWN)/resampler > $(OWN)/resampler.log 2>&1 || status=1; \
	python3 tests/rtlcheck/run.py --netlist $(BUILD)/1_synth.v --build $(OWN)/rtlcheck \
	    --flow-home $${FLOW_HOME:-/opt/orfs/flow} > $(OWN)/rtlcheck.log 2>&1 || status=1; \
	python3 tests/controller/run.py --source $(FINAL) --tree --build $(OWN)/controller > $(OWN)/controller.log 2>&1 || status=1; \
	python3 flow/clock_report.py --odb $(FINAL) --out $(OWN)/clock $(call spefs,$(SIGNED_OFF)) > $(OWN)/clock.log 2>&1 || status=1; \
	python3 tests/scan/run.py --db $(FINAL) --out $(OWN)/scan > $(OWN)/scan.log 2>&1 || status=1; \
	python3 flow/check_floorplan.py --final $(BUILD)/reports > $(OWN)/outline.log 2>&1 || status=1; \
	python3 tests/views/check_lef.py --lef $(VIEWS)/bloemhof_imc.lef --out $(OWN)/check_lef > $(OWN)/check_lef.log 2>&1 || status=1; \
	python3 tests/views/check_liberty.py --views $(VIEWS) --odb $(FINAL) --signoff $(SIGNED_OFF) \
	    --out $(OWN)/check_liberty --jobs 4 > $(OWN)/check_liberty.log 2>&1 || status=1; \
	STAGE=10_final $(PICTURE) > $(OWN)/picture.log 2>&1 || status=1; \
	python3 flow/record_signoff.py $(SIGNED_OFF) $(OWN) runs/signoff.rst --views || status=1; \
	exit $$status

# Pictures of the placed layout, with the clk_cal pin's gap apart
picture: $(BUILD)/5_place.odb
	$(PICTURE) 2>&1 | tee $(LOGS)/5_picture.log

# The frozen core for the netlist in build/flow, as a line of floorplan.cfg
core-size: $(BUILD)/1_synth.v
	python3 flow/core_size.py --netlist $<

clean:
	rm -rf $(BUILD) build/signoff $(OWN) $(VIEWS)

FORCE:

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

.PHONY: views

$(VIEWS)/logs:
	mkdir -p $@

$(VIEWS)/bloemhof_imc.lef: $(VIEW_DB) flow/views.tcl $(PLATFORM) | $(VIEWS)/logs
	$(VIEW_ENV) $(OPENROAD) flow/views.tcl > $(VIEWS)/logs/physical.log 2>&1 \
	    || { tail -20 $(VIEWS)/logs/physical.log; exit 1; }

# One session per model, because write_timing_model mixes corners
$(VIEWS)/bloemhof_imc_%.lib: $(VIEW_DB) $(VIEW_SPEFS) flow/views_timing.tcl $(SDC_FILES) | $(VIEWS)/logs
	$(VIEW_ENV) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) KIND=model LIBERTY=1 \
	    $(TIMING_RUN) > $(VIEWS)/logs/model_$*.log 2>&1 || { tail -20 $(VIEWS)/logs/model_$*.log; exit 1; }

# The early model of each: its output delays from the earliest paths, for
# the hold checks of the top (the shorter stem takes this rule)
$(VIEWS)/bloemhof_imc_%_early.lib: $(VIEW_DB) $(VIEW_SPEFS) flow/views_timing.tcl $(SDC_FILES) | $(VIEWS)/logs
	$(VIEW_ENV) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) KIND=model LIBERTY=early \
	    $(TIMING_RUN) > $(VIEWS)/logs/early_$*.log 2>&1 || { tail -20 $(VIEWS)/logs/early_$*.log; exit 1; }

$(VIEWS)/insertion/%.json: $(VIEW_DB) $(VIEW_SPEFS) flow/views_timing.tcl $(SDC_FILES) | $(VIEWS)/logs
	$(VIEW_ENV) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) KIND=model LIBERTY=0 \
	    $(TIMING_RUN) > $(VIEWS)/logs/tree_$*.log 2>&1 || { tail -20 $(VIEWS)/logs/tree_$*.log; exit 1; }

$(VIEWS)/bloemhof_imc_%.sdc: $(VIEW_DB) $(VIEW_SPEFS) flow/views_timing.tcl $(SDC_FILES) | $(VIEWS)/logs
	$(VIEW_ENV) MODE=$* CORNER=SS KIND=signed LIBERTY=0 \
	    $(TIMING_RUN) > $(VIEWS)/logs/sdc_$*.log 2>&1 || { tail -20 $(VIEWS)/logs/sdc_$*.log; exit 1; }

# Tables of the integration notes, then the digests of the views that are
# built and not committed
views: $(VIEWS)/bloemhof_imc.lef $(VIEW_LIBS) $(VIEW_TREES) $(VIEW_SDCS)
	python3 flow/integration.py --views $(VIEWS) --build $(BUILD) --signoff $(SIGNED_OFF) \
	    --run $(VIEWS_RUN) --doc doc/integration.rst
	python3 flow/view_hashes.py --views $(VIEWS) --build $(BUILD) --signoff $(SIGNED_OFF) \
	    | tee $(VIEWS)/sha256.txt
