SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Layout results depend on the thread count, so it is fixed here and changed only on the command line.
NUM_THREADS := 8

ifeq ($(PDK_ROOT),)
$(error PDK_ROOT is not set)
endif
ifeq ($(FLOW_HOME),)
$(error FLOW_HOME is not set)
endif

# DESIGN
BUILD := build
STAMPS := $(BUILD)/stamps
VIEWS := $(BUILD)/views
SYNTH_BUILD := $(BUILD)/syn
EQ_BUILD := $(BUILD)/eq
# The ECO revision's sources, synthesis and layout
ECO_ROOT := $(BUILD)/eco
ECO_BUILD := $(ECO_ROOT)/pnr
ECO_SPEF := $(addprefix $(ECO_BUILD)/,final_max.spef final_min.spef final_nom.spef)
ECO_LAYOUT_OUTPUTS := $(addprefix $(ECO_BUILD)/,final.odb final.def final.v final.gds chains.txt)

design_field = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
RTL_FILES := $(call design_field,d["files"])
BENCH_FILES := $(call design_field,d["bench"]["files"])
BENCH_TOP := $(call design_field,[d["bench"]["top"]])
# One word for each run of the bench, its plusargs joined by @
BENCH_RUNS := $(call design_field,["@".join(run.split()) for run in d["bench"]["plusargs"]])
# $(1): log folder, $(2): run
bench_log = $(1)/$(subst @,_,$(subst =,-,$(subst +,,$(2)))).log
MODEL_FILES := $(wildcard tb/models/*.sv)

MACROS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_SOURCES := $(foreach macro,$(MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(macro).lef \
                  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib)
VIEW_FILES := $(foreach macro,$(MACROS),$(VIEWS)/$(macro).lef $(VIEWS)/$(macro)_TT_1p8V_25C.lib)

CELL_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
SDC_HELPER := /opt/signoff/sdc.tcl

include tools/tools.mk
include tools/restart_proof.mk

PLATFORM_FILES := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
                  $(PLATFORM_DIR)/setRC.tcl

.PHONY: all views synth floorplan pdn scan place cts extract check-floorplan clock-report scan-shift equivalence early lint bench \
        model-test function reset-check slot-check ci signoff final-floorplan-check \
        final-clock-report final-scan-shift handoff handoff-base handoff-eco handoff-check handoff-check-base handoff-check-eco \
        signoff-base signoff-eco eco-reset-check eco-slot-check eco-floorplan-check eco-clock-report eco-scan-shift eco-picture \
        eco-sources eco-synth eco-layout eco-equivalence eco-bench eco-bench-base clean FORCE
all: place

# STAMPS
# A stamp holds one hash over the contents of a stage's inputs and its settings. It is rewritten only when that
# hash changes, so a stage reruns when its inputs change in content, whatever their dates.
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# VIEWS
views: $(VIEW_FILES)

$(STAMPS)/views: FORCE
	$(call stamp,scripts/make_views.py $(SRAM_SOURCES))

$(VIEW_FILES) &: $(STAMPS)/views
	python3 scripts/make_views.py $(VIEWS)

# SYNTHESIS
SYNTH_OUTPUTS := $(SYNTH_BUILD)/bayadere.v $(SYNTH_BUILD)/cells.rpt

synth: $(SYNTH_OUTPUTS)

$(STAMPS)/synth: FORCE | $(VIEW_FILES)
	$(call stamp,design.json $(RTL_FILES) tools/synth.tcl $(SDC_FUNC) $(SDC_HELPER) $(VIEW_FILES) \
	  $(CELL_LIBERTY) $(PLATFORM_FILES),$(synthesis_version))

$(SYNTH_OUTPUTS) &: $(STAMPS)/synth
	$(synthesize)

# LAYOUT
# Each stage reads the database of the one before and writes its own. Flow scripts that are no stage
# are shared by all, so they count as inputs of every stage.
STAGE_SCRIPTS := $(addprefix flow/,floorplan.tcl pdn.tcl scan_replace.tcl place.tcl cts.tcl route.tcl eco.tcl finish.tcl \
                   extract.tcl handoff.tcl eco_burst.tcl)
FLOW_SHARED := $(filter-out $(STAGE_SCRIPTS),$(wildcard flow/*.tcl))
LAYOUT_INPUTS := $(FLOW_SHARED) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_HELPER) $(VIEW_FILES) \
                 $(CELL_LIBERTY) $(FAST_LIBERTY) $(PLATFORM_FILES)

# $(1): target, $(2): stage script, $(3): outputs, $(4): input database
define layout_stage
$(1): $(firstword $(3))

$(STAMPS)/$(1): FORCE | $(4) $(VIEW_FILES)
	$$(call stamp,flow/$(2).tcl $(4) $(LAYOUT_INPUTS),$$(layout_version) threads $(NUM_THREADS))

$(3) &: $(STAMPS)/$(1)
	$$(call layout_run,flow/$(2).tcl,$(2))
endef

$(eval $(call layout_stage,floorplan,floorplan,$(FLOW_BUILD)/1_floorplan.odb,$(SYNTH_BUILD)/bayadere.v))
$(eval $(call layout_stage,pdn,pdn,$(FLOW_BUILD)/2_pdn.odb,$(FLOW_BUILD)/1_floorplan.odb))
$(eval $(call layout_stage,scan,scan_replace,$(FLOW_BUILD)/3_scan.odb,$(FLOW_BUILD)/2_pdn.odb))
$(eval $(call layout_stage,place,place,$(addprefix $(FLOW_BUILD)/,4_place.odb 4_place.def 4_place.v chains.txt),$(FLOW_BUILD)/3_scan.odb))
$(eval $(call layout_stage,cts,cts,$(addprefix $(FLOW_BUILD)/,5_cts.odb 5_cts.def),$(FLOW_BUILD)/4_place.odb))
$(eval $(call layout_stage,route,route,$(FLOW_BUILD)/6_route.odb,$(FLOW_BUILD)/5_cts.odb))
$(eval $(call layout_stage,eco,eco,$(FLOW_BUILD)/7_eco.odb,$(FLOW_BUILD)/6_route.odb))
$(eval $(call layout_stage,finish,finish,$(addprefix $(FLOW_BUILD)/,final.odb final.def final.v final.gds final.png),$(FLOW_BUILD)/7_eco.odb scripts/stream_gds.py))

# Parasitics of the final layout for timing and the hand-off views
EXTRACTION_RULES := $(foreach rules,max min nom,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rules).calibre)
FINAL_SPEF := $(addprefix $(FLOW_BUILD)/,final_max.spef final_min.spef final_nom.spef)
$(eval $(call layout_stage,extract,extract,$(FINAL_SPEF),$(FLOW_BUILD)/final.odb $(EXTRACTION_RULES)))

# CHECKS
# These run at every call, since a check that was not run is no pass.
check-floorplan: $(FLOW_BUILD)/4_place.odb
	$(call layout_run,scripts/check_floorplan.tcl,check_floorplan)

clock-report: export CLOCK_PARASITICS := estimated
clock-report: $(FLOW_BUILD)/5_cts.odb
	$(call layout_run,scripts/clock_insertion.tcl,clock_insertion)

EQ_NETLIST := $(FLOW_BUILD)/4_place.v

equivalence: $(EQ_NETLIST) $(SYNTH_OUTPUTS)
	$(call equivalence,$(EQ_NETLIST))

scan-shift: $(FLOW_BUILD)/4_place.v
	$(call scan_shift,$(FLOW_BUILD)/4_place.v)

early: $(FLOW_BUILD)/4_place.def
	$(call signoff_early,$(FLOW_BUILD)/4_place.def)

lint:
	$(lint_rtl)

model-test:
	python3 -m pytest -q tests

reset-check:
	$(call reset_check,$(RTL_FILES),tb/reset_check_tb.sv,$(BUILD)/reset_check)

# The sign-off checks that need only the sources, mutants and coverage included.
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

function:
	$(call signoff_function,$(FUNCTION_CHECKS))

# SIGN-OFF
# The own checks on each revision's final layout, then the whole sign-off run of each configuration. make signoff
# builds and judges the base revision first, the ECO revision, made from the base's final layout, after it, the
# fast revision, on the base's floorplan, then the spare revision, the metal revision, made from the spare
# revision's final layout, and last the low-power revision, whose power tables need the metal revision's run.
signoff: signoff-base signoff-eco signoff-fast signoff-spare signoff-metal signoff-lp

final-floorplan-check: export CHECK_DB := $(FLOW_BUILD)/final.odb
final-floorplan-check: $(FLOW_BUILD)/final.odb
	$(call layout_run,scripts/check_floorplan.tcl,check_floorplan_final)

final-clock-report: export CLOCK_DB := $(FLOW_BUILD)/final.odb
final-clock-report: export CLOCK_PARASITICS := extracted
final-clock-report: $(FLOW_BUILD)/final.odb $(FINAL_SPEF)
	$(call layout_run,scripts/clock_insertion.tcl,clock_insertion_final)

final-scan-shift: $(FLOW_BUILD)/final.v
	$(call scan_shift,$(FLOW_BUILD)/final.v)

signoff-base: $(addprefix $(FLOW_BUILD)/,final.odb final.def final.v final.gds) reset-check slot-check \
              final-floorplan-check final-clock-report final-scan-shift handoff-base handoff-check-base
	$(call signoff_full,bayadere)

# The same checks on the ECO revision: the reset check and the slot checker on the patched RTL, the floorplan
# check with every macro compared with the base's final layout, insertion and skew on the ECO layout's own
# extracted wires, and scan shift through the chains with the new flops.
eco-reset-check: eco-sources
	$(call reset_check,$(ECO_RTL_FILES),$(ECO_SOURCES)/tb/reset_check_tb.sv,$(ECO_ROOT)/reset_check)

eco-slot-check: eco-sources
	$(call slot_check,$(ECO_BENCH_RTL) $(ECO_BENCH_FILES) $(ECO_SOURCES)/tb/strip_checker.sv,$(ECO_ROOT)/slot_check,$(ECO_SOURCES)/design.json)

eco-floorplan-check: export CHECK_DB := $(ECO_BUILD)/final.odb
eco-floorplan-check: export CHAINS := $(ECO_BUILD)/chains.txt
eco-floorplan-check: export REFERENCE_DEF := $(FLOW_BUILD)/final.def
eco-floorplan-check: export REFERENCE_CHAINS := $(FLOW_BUILD)/chains.txt
eco-floorplan-check: $(ECO_LAYOUT_OUTPUTS)
	$(call eco_layout_run,scripts/check_floorplan.tcl,check_floorplan_final)

eco-clock-report: export CLOCK_DB := $(ECO_BUILD)/final.odb
eco-clock-report: export CLOCK_PARASITICS := extracted
eco-clock-report: $(ECO_BUILD)/final.odb $(ECO_SPEF)
	$(call eco_layout_run,scripts/clock_insertion.tcl,clock_insertion_final)

eco-scan-shift: $(ECO_LAYOUT_OUTPUTS)
	$(call scan_shift,$(ECO_BUILD)/final.v,$(ECO_BUILD)/chains.txt,$(ECO_ROOT)/scan_shift)

# The ECO's changed cells against the base's final layout, listed and marked in a picture around them: added cells
# in highlight group 0, moved in 1 and resized in 2.
eco-picture: $(ECO_LAYOUT_OUTPUTS)
	python3 scripts/eco_diff.py --base $(FLOW_BUILD)/final.def --eco $(ECO_BUILD)/final.def --out $(ECO_BUILD)/eco_cells.txt
	PICTURE_DEF=$(ECO_BUILD)/final.def PICTURE_MARKS=$(ECO_BUILD)/eco_cells.txt PICTURE_WIDTH=900 \
	  PICTURE_PNG=$(ECO_BUILD)/eco_cells.png QT_QPA_PLATFORM=offscreen openroad -gui -no_init scripts/eco_picture.tcl \
	  > $(ECO_BUILD)/logs/picture.log 2>&1 || { tail -n 20 $(ECO_BUILD)/logs/picture.log; exit 1; }
	test -s $(ECO_BUILD)/eco_cells.png

signoff-eco: $(ECO_LAYOUT_OUTPUTS) eco-reset-check eco-slot-check eco-equivalence eco-floorplan-check \
             eco-clock-report eco-scan-shift eco-picture handoff-eco handoff-check-eco
	$(call signoff_full,bayadere_eco)

# HAND-OFF
# Views of a finished revision for the level above, written again at every call. The base revision's layout is in
# FLOW_BUILD, the ECO revision's in ECO_BUILD and the fast revision's in build/fast/pnr, with the same file names.
# Each revision gets a timing model of each mode at each corner. The shift models of the base and ECO revisions
# come with release 1.1, written from their release 1.0 layouts as they stand.
HANDOFF_ROOT := $(BUILD)/handoff
HANDOFF_BUILD := $(HANDOFF_ROOT)/base
HANDOFF_THREADS := 4
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_SHIFT_MODEL := constraints/model_shift.sdc
# The fast revision's section further down names the same folder, too late for the prerequisites here.
HANDOFF_FAST_LAYOUT := $(BUILD)/fast/pnr
HANDOFF_FAST_MODEL := constraints/fast/model.sdc

.PHONY: handoff-fast handoff-check-fast

# make handoff writes the views of all five revisions, make handoff-base, handoff-eco and the others those of one.
handoff: handoff-base handoff-eco handoff-fast handoff-spare handoff-metal

handoff-base: $(FLOW_BUILD)/final.odb $(FINAL_SPEF)
	$(call handoff_views,$(FLOW_BUILD),$(HANDOFF_BUILD),$(SDC_FUNC),$(SDC_MODEL))

handoff-eco: $(ECO_BUILD)/final.odb $(ECO_SPEF)
	$(call handoff_views,$(ECO_BUILD),$(HANDOFF_ROOT)/eco,$(SDC_FUNC),$(SDC_MODEL))

handoff-fast: $(addprefix $(HANDOFF_FAST_LAYOUT)/,final.odb final_max.spef final_min.spef final_nom.spef)
	$(call handoff_views,$(HANDOFF_FAST_LAYOUT),$(HANDOFF_ROOT)/fast,$(FAST_SDC_FUNC),$(HANDOFF_FAST_MODEL))

# The ECO layout has no extract stage of its own, so the base's script runs on it.
$(ECO_SPEF) &: $(ECO_BUILD)/final.odb $(EXTRACTION_RULES) flow/extract.tcl
	$(call eco_layout_run,flow/extract.tcl,extract)

# Each timing model against flat timing of its revision in its mode at its corner, on the views as they stand.
handoff-check: handoff-check-base handoff-check-eco handoff-check-fast handoff-check-spare handoff-check-metal

handoff-check-base:
	$(call handoff_check,$(HANDOFF_BUILD),$(SDC_FUNC),$(SDC_MODEL))

handoff-check-eco:
	$(call handoff_check,$(HANDOFF_ROOT)/eco,$(SDC_FUNC),$(SDC_MODEL))

handoff-check-fast:
	$(call handoff_check,$(HANDOFF_ROOT)/fast,$(FAST_SDC_FUNC),$(HANDOFF_FAST_MODEL))

# SPOILED MODELS
# The comparison must fail on a bad model. Each case links the base's views into a folder of its own, spoils the
# shift model at the slow corner there, and passes only when the comparison of that folder reports misses.
# $(1): case, $(2): pin, $(3): how its arcs are spoiled
define handoff_fault
	mkdir -p $(HANDOFF_ROOT)/faults/$(1)
	ln -s $(abspath $(HANDOFF_BUILD))/* $(HANDOFF_ROOT)/faults/$(1)/
	rm $(HANDOFF_ROOT)/faults/$(1)/check $(HANDOFF_ROOT)/faults/$(1)/bayadere_shift_ss_100C_1v60.lib
	python3 scripts/compare_models.py spoil --model $(HANDOFF_BUILD)/bayadere_shift_ss_100C_1v60.lib --pin '$(2)' $(3) \
	  --out $(HANDOFF_ROOT)/faults/$(1)/bayadere_shift_ss_100C_1v60.lib
	if $(MAKE) --no-print-directory handoff-check-base HANDOFF_BUILD=$(HANDOFF_ROOT)/faults/$(1) \
	  > $(HANDOFF_ROOT)/faults/$(1).log 2>&1; then echo "handoff-check-faults: $(1) passed"; exit 1; fi
	grep -E 'MISS|one side only|^handoff-check:' $(HANDOFF_ROOT)/faults/$(1)/check/comparison.txt
	grep -q '^handoff-check: [0-9]* misses' $(HANDOFF_ROOT)/faults/$(1)/check/comparison.txt
endef

.PHONY: handoff-check-faults

handoff-check-faults:
	rm -rf $(HANDOFF_ROOT)/faults
	$(call handoff_fault,scaled,scan_in[3],--scale 1.1)
	$(call handoff_fault,dropped,scan_out[0],--drop)
	@echo "handoff-check-faults: the comparison failed on both spoiled models"

# ECO LAYOUT
# The ECO revision's RTL is the base RTL with the patch applied, in a folder of its own with its own design.json.
# Its layout is the base's routed database with the changed logic written in by hand-made edits, not a new flow.
ECO_SOURCES := $(ECO_ROOT)/src
ECO_SYNTH_BUILD := $(ECO_ROOT)/syn
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(RTL_FILES))
ECO_SYNTH_OUTPUTS := $(ECO_SYNTH_BUILD)/bayadere.v $(ECO_SYNTH_BUILD)/cells.rpt

# New registers and the one whose next state changes, as the synthesized netlist names them without bit or suffix
ECO_REGISTERS := u_sequencer.left_release_due u_sequencer.prior_left_tile_row u_prior_strip.left_bound \
                 u_prior_strip.prior_tready
ECO_EDITS := $(ECO_BUILD)/edits.tcl

eco-synth: $(ECO_SYNTH_OUTPUTS)

$(STAMPS)/eco-synth: FORCE | $(VIEW_FILES) $(ECO_SOURCES)/design.json
	$(call stamp,$(ECO_RTL_FILES) tools/synth.tcl $(SDC_FUNC) $(SDC_HELPER) $(VIEW_FILES) \
	  $(CELL_LIBERTY) $(PLATFORM_FILES),$(synthesis_version))

$(ECO_SYNTH_OUTPUTS): SYNTH_BUILD := $(ECO_SYNTH_BUILD)
$(ECO_SYNTH_OUTPUTS): RTL_FILES := $(ECO_RTL_FILES)
$(ECO_SYNTH_OUTPUTS) &: $(STAMPS)/eco-synth
	$(synthesize)

# The edits are made from the netlists of both revisions, and the stage runs on the base's routed database.
# The base layout is taken as found, so that no ECO target rebuilds it.
eco-layout: $(firstword $(ECO_LAYOUT_OUTPUTS))

$(STAMPS)/eco-edits: FORCE | $(ECO_SYNTH_OUTPUTS)
	$(call stamp,$(ECO_SYNTH_BUILD)/bayadere.v $(FLOW_BUILD)/final.v scripts/eco_cone.py,$(ECO_REGISTERS))

# The cones are found in the patched netlist, mapped again for area, and written as edits.
ECO_CONES := $(ECO_BUILD)/cones

$(ECO_EDITS): $(STAMPS)/eco-edits
	mkdir -p $(@D)
	python3 scripts/eco_cone.py extract --patched $(ECO_SYNTH_BUILD)/bayadere.v --base $(FLOW_BUILD)/final.v \
	  --registers $(ECO_REGISTERS) --liberty $(CELL_LIBERTY) $(filter %.lib,$(VIEW_FILES)) --cones $(ECO_CONES)
	$(call eco_cone_remap,$(ECO_CONES))
	python3 scripts/eco_cone.py edits --cones $(ECO_CONES) --liberty $(CELL_LIBERTY) --out $@

$(STAMPS)/eco-layout: FORCE | $(ECO_EDITS)
	$(call stamp,flow/eco_burst.tcl $(ECO_EDITS) $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/chains.txt scripts/stream_gds.py \
	  $(LAYOUT_INPUTS),$(layout_version) threads $(NUM_THREADS))

$(ECO_LAYOUT_OUTPUTS) &: $(STAMPS)/eco-layout
	$(call eco_layout_run,flow/eco_burst.tcl,eco_burst)

# The ECO's routed netlist against the resynthesized patched RTL
eco-equivalence: $(ECO_BUILD)/final.v $(ECO_SYNTH_OUTPUTS)
	$(eco_equivalence)

# ECO
# The ECO revision's sources are a copy of rtl/, tb/ and design.json with eco/*.patch applied in name order, the RTL
# change and then the bench's. Every hunk must apply without fuzz. The copied design.json names the files from the
# repository root, so that sign-off can read it too.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
eco_field = $(shell python3 -c 'import json; d = json.load(open("$(ECO_SOURCES)/design.json")); print(" ".join($(1)))')
ECO_BENCH_RTL = $(call eco_field,d["files"])
ECO_BENCH_FILES = $(call eco_field,d["bench"]["files"])
ECO_BENCH_RUNS = $(call eco_field,["@".join(run.split()) for run in d["bench"]["plusargs"]])
ECO_BENCH_LOGS := $(ECO_ROOT)/bench_run
ECO_BASE_LOGS := $(ECO_ROOT)/bench_base
# The run that holds the directed test of the 8-beat prior bursts
ECO_TEST_RUN := +test=frames

eco-sources: $(ECO_SOURCES)/design.json

$(ECO_SOURCES)/design.json $(ECO_RTL_FILES) &: $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv) $(ECO_PATCHES) design.json
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb design.json $(ECO_SOURCES)/
	$(foreach patch,$(ECO_PATCHES),patch -p1 -F 0 -d $(ECO_SOURCES) --no-backup-if-mismatch < $(patch) &&) true
	sed -i 's#"\(rtl\|tb\)/#"$(ECO_SOURCES)/\1/#' $(ECO_SOURCES)/design.json

# $(1): log folder, $(2): runs. A run passes only when the last BENCH line of its log is BENCH PASS, because the
# simulator ends with status 0 after a failing bench.
define bench_verdict
	@failed=0; $(foreach run,$(2),if grep '^BENCH' $(call bench_log,$(1),$(run)) | tail -n 1 | grep -qx 'BENCH PASS'; \
	  then echo "pass  $(subst @, ,$(run))"; else echo "FAIL  $(subst @, ,$(run))"; failed=1; fi;) exit $$failed
endef

eco-bench: eco-sources
	$(call run_bench,$(ECO_BENCH_RTL),$(ECO_BENCH_FILES),$(ECO_BENCH_LOGS),$(ECO_BENCH_RUNS))
	$(call bench_verdict,$(ECO_BENCH_LOGS),$(ECO_BENCH_RUNS))

# The ECO's bench against the base RTL, which its directed test must fail. The target shows the first failing line.
eco-bench-base: eco-sources
	$(call run_bench,$(RTL_FILES),$(ECO_BENCH_FILES),$(ECO_BASE_LOGS),$(ECO_TEST_RUN))
	@if grep -qx 'BENCH PASS' $(call bench_log,$(ECO_BASE_LOGS),$(ECO_TEST_RUN)); then \
	  echo "eco-bench-base: $(ECO_TEST_RUN) passes on the base RTL"; exit 1; fi
	grep -m 1 '^BENCH FAIL \[cycle [0-9]*\] burst room: ' $(call bench_log,$(ECO_BASE_LOGS),$(ECO_TEST_RUN))

# SLOT CHECK
# Every bench run with the strip slot checker bound to both strips. The checker reaches inside the design, which
# the sign-off bench may not, so it has a build of its own. Each run is a simulation of its own with the start
# state of make bench, and passes only when it ends with the bench's and the checker's pass.
SLOT_CHECK_BUILD := $(BUILD)/slot_check
SLOT_CHECK_FILES := $(RTL_FILES) $(BENCH_FILES) tb/strip_checker.sv
SLOT_CHECK_JOBS := 4

slot-check:
	$(call slot_check,$(SLOT_CHECK_FILES),$(SLOT_CHECK_BUILD),design.json)

# RESTART UNIT BENCH
# The metal sequencer and the restart-flag mutant side by side, through a reset that begins at the edge that ends
# a CONTINUOUS frame of 16 rows, once for each reset length (record X1). The mutated copy is renamed so that both
# compile together. A run passes with status 0 and RESTART UNIT PASS as its last verdict.
RESTART_UNIT_ROOT := $(BUILD)/restart_unit
RESTART_UNIT_BENCH := tests/restart_unit/restart_unit_tb.sv
RESTART_UNIT_RESETS := 1 2 4 6

# $(1): the patch, $(2): the working folder, $(3) and $(4): the module names given to the metal and the mutated
# sequencer
define restart_unit_sources
	rm -rf $(2)
	mkdir -p $(2)/src/rtl
	cp $(METAL_SOURCES)/rtl/sequencer.sv $(2)/src/rtl/
	patch -p1 -F 0 -d $(2)/src --no-backup-if-mismatch < $(1)
	sed 's/^module sequencer /module $(3) /' $(METAL_SOURCES)/rtl/sequencer.sv > $(2)/metal_sequencer.sv
	sed 's/^module sequencer /module $(4) /' $(2)/src/rtl/sequencer.sv > $(2)/mutant_sequencer.sv
	grep -q '^module $(3) ' $(2)/metal_sequencer.sv
	grep -q '^module $(4) ' $(2)/mutant_sequencer.sv
endef

restart_unit_files = $(1)/metal_sequencer.sv $(1)/mutant_sequencer.sv $(RESTART_UNIT_BENCH)

.PHONY: restart-unit-bench restart-unit-bench-fault

restart-unit-bench: metal-sources
	$(call restart_unit_sources,tests/cases/restart_mutant.patch,$(RESTART_UNIT_ROOT)/bench,sequencer,sequencer_mutant)
	$(call restart_unit_runs,$(call restart_unit_files,$(RESTART_UNIT_ROOT)/bench),$(RESTART_UNIT_ROOT)/bench,\
	  $(RESTART_UNIT_RESETS))
	@failed=0; \
	for cycles in $(RESTART_UNIT_RESETS); do \
	  log=$(RESTART_UNIT_ROOT)/bench/reset_$$cycles.log; \
	  grep '^reset [0-9]* cycles*:' $$log || echo "reset $$cycles cycles: no result"; \
	  if [ "$$(cat $(RESTART_UNIT_ROOT)/bench/reset_$$cycles.status)" != 0 ] || \
	     [ "$$(grep '^RESTART UNIT' $$log | tail -n 1)" != "RESTART UNIT PASS" ]; then \
	    grep -o 'RESTART UNIT FAIL: .*' $$log || tail -n 5 $$log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "restart-unit-bench: $$(($(words $(RESTART_UNIT_RESETS)) - failed)) of $(words $(RESTART_UNIT_RESETS)) reset lengths as record X1 gives"; \
	test $$failed = 0

# The roles swapped, so that the metal sequencer stands where the mutant should. The run must fail, and first at
# the flag in the reset's first cycle.
RESTART_UNIT_FAULT_LINE := RESTART UNIT FAIL: cycle 0: restart is 1 in the metal sequencer and 0 in the mutant

restart-unit-bench-fault: metal-sources
	$(call restart_unit_sources,tests/cases/restart_mutant.patch,$(RESTART_UNIT_ROOT)/fault,sequencer_mutant,sequencer)
	$(call restart_unit_runs,$(call restart_unit_files,$(RESTART_UNIT_ROOT)/fault),$(RESTART_UNIT_ROOT)/fault,4)
	@log=$(RESTART_UNIT_ROOT)/fault/reset_4.log; \
	if [ "$$(cat $(RESTART_UNIT_ROOT)/fault/reset_4.status)" = 0 ] || \
	   [ "$$(grep '^RESTART UNIT' $$log | tail -n 1)" = "RESTART UNIT PASS" ]; then \
	  echo "restart-unit-bench-fault: the bench passes with the roles swapped"; exit 1; fi; \
	first=$$(grep -m 1 -o 'RESTART UNIT FAIL: .*' $$log || true); \
	echo "$$first"; \
	if [ "$$first" != "$(RESTART_UNIT_FAULT_LINE)" ]; then \
	  tail -n 5 $$log; echo "restart-unit-bench-fault: the first failure is not the flag's"; exit 1; fi; \
	echo "restart-unit-bench-fault: the bench failed with the roles swapped, at the flag"

# CONTINUOUS INTEGRATION
# Sources, then the flow through placement with its own checks, for the base revision, the fast one, the spare one
# and the low-power one. Each target fails the run on a miss.
CI_STEPS := model-test function reset-check slot-check eco-bench eco-bench-base eco-reset-check eco-slot-check place check-floorplan scan-shift equivalence early \
            fast-bench fast-mutant-test fast-mutant-faults fast-reset-check fast-slot-check fast-place fast-floorplan-check fast-scan-shift fast-equivalence fast-early \
            spare-place spare-floorplan-check spare-equivalence spare-early metal-bench-locked metal-test metal-test-spare \
            lp-place lp-floorplan-check lp-floorplan-gate-fault lp-equivalence lp-reset-check lp-scan-shift lp-early \
            restart-mutant-proof restart-mutant-proof-fault restart-unit-bench restart-unit-bench-fault

ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# Each run is judged by its last BENCH line, since the simulator ends with status 0 after a failing bench.
bench:
	$(call run_bench,$(RTL_FILES),$(BENCH_FILES),$(BUILD)/bench_run,$(BENCH_RUNS))
	$(call bench_verdict,$(BUILD)/bench_run,$(BENCH_RUNS))

clean:
	rm -rf $(STAMPS) $(VIEWS) $(SYNTH_BUILD) $(FLOW_BUILD) $(EQ_BUILD) $(BUILD)/bench_run $(BUILD)/signoff/bayadere.early \
	  $(HANDOFF_ROOT)

# FAST REVISION
# The 100 MHz grade has the ECO revision's function. Its sources are the ECO revision's with fast/*.patch applied
# after eco/*.patch, its constraints are in constraints/fast, and its layout is a full flow on the outline, macros
# and pins of the base revision's floorplan.
FAST_ROOT := $(BUILD)/fast
FAST_SOURCES := $(FAST_ROOT)/src
FAST_SYNTH_BUILD := $(FAST_ROOT)/syn
FAST_BUILD := $(FAST_ROOT)/pnr
FAST_PATCHES := $(sort $(wildcard fast/*.patch))
FAST_RTL_FILES := $(patsubst rtl/%,$(FAST_SOURCES)/rtl/%,$(RTL_FILES))
FAST_SDC_FUNC := constraints/fast/func.sdc
FAST_SDC_SHIFT := constraints/shift.sdc
FAST_PERIOD := 10.0
FAST_SYNTH_OUTPUTS := $(FAST_SYNTH_BUILD)/bayadere.v $(FAST_SYNTH_BUILD)/cells.rpt
FAST_SPEF := $(addprefix $(FAST_BUILD)/,final_max.spef final_min.spef final_nom.spef)
FAST_LAYOUT_OUTPUTS := $(addprefix $(FAST_BUILD)/,final.odb final.def final.v final.gds chains.txt)

.PHONY: fast-sources fast-synth fast-place fast-layout fast-bench fast-reset-check fast-slot-check fast-floorplan-check \
        fast-final-floorplan-check fast-clock-report fast-final-clock-report fast-scan-shift fast-final-scan-shift \
        fast-early fast-equivalence signoff-fast

fast-sources: $(FAST_SOURCES)/design.json

$(FAST_SOURCES)/design.json $(FAST_RTL_FILES) &: $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv) $(ECO_PATCHES) \
                                                  $(FAST_PATCHES) design.json scripts/revision_design.py
	rm -rf $(FAST_SOURCES)
	mkdir -p $(FAST_SOURCES)
	cp -r rtl tb design.json $(FAST_SOURCES)/
	$(foreach patch,$(ECO_PATCHES) $(FAST_PATCHES),patch -p1 -F 0 -d $(FAST_SOURCES) --no-backup-if-mismatch < $(patch) &&) true
	python3 scripts/revision_design.py $(FAST_SOURCES)/design.json --root $(FAST_SOURCES) \
	  --clock clk=$(FAST_PERIOD) --clock axil_clk=$(shell echo '2 * $(FAST_PERIOD)' | bc) --sdc $(FAST_SDC_FUNC) \
	  --plusarg +period_ns=$(FAST_PERIOD)

fast_field = $(shell python3 -c 'import json; d = json.load(open("$(FAST_SOURCES)/design.json")); print(" ".join($(1)))')
FAST_BENCH_RTL = $(call fast_field,d["files"])
FAST_BENCH_FILES = $(call fast_field,d["bench"]["files"])
FAST_BENCH_RUNS = $(call fast_field,["@".join(run.split()) for run in d["bench"]["plusargs"]])

fast-bench: fast-sources
	$(call run_bench,$(FAST_BENCH_RTL),$(FAST_BENCH_FILES),$(FAST_ROOT)/bench_run,$(FAST_BENCH_RUNS))
	$(call bench_verdict,$(FAST_ROOT)/bench_run,$(FAST_BENCH_RUNS))

fast-reset-check: fast-sources
	$(call reset_check,$(FAST_RTL_FILES),$(FAST_SOURCES)/tb/reset_check_tb.sv,$(FAST_ROOT)/reset_check)

fast-slot-check: fast-sources
	$(call slot_check,$(FAST_BENCH_RTL) $(FAST_BENCH_FILES) $(FAST_SOURCES)/tb/strip_checker.sv,$(FAST_ROOT)/slot_check,$(FAST_SOURCES)/design.json)

# SYNTHESIS
fast-synth: $(FAST_SYNTH_OUTPUTS)

$(STAMPS)/fast-synth: FORCE | $(VIEW_FILES) $(FAST_SOURCES)/design.json
	$(call stamp,$(FAST_RTL_FILES) tools/synth.tcl $(FAST_SDC_FUNC) $(SDC_HELPER) $(VIEW_FILES) \
	  $(CELL_LIBERTY) $(PLATFORM_FILES),$(synthesis_version))

$(FAST_SYNTH_OUTPUTS) &: $(STAMPS)/fast-synth
	$(call synthesize_revision,$(FAST_SYNTH_BUILD),$(FAST_RTL_FILES),$(FAST_SDC_FUNC))

# LAYOUT
# The stages are the base revision's scripts, run on this revision's netlist and constraints, except for the
# floorplan, which takes the base's outline, macros, rows, blockages and pins from its floorplan database.
FAST_LAYOUT_INPUTS := $(FLOW_SHARED) $(FAST_SDC_FUNC) $(FAST_SDC_SHIFT) $(SDC_HELPER) $(VIEW_FILES) \
                      $(CELL_LIBERTY) $(FAST_LIBERTY) $(PLATFORM_FILES)

# $(1): target, $(2): stage script, $(3): outputs, $(4): input files
define fast_layout_stage
$(1): $(firstword $(3))

$(STAMPS)/$(1): FORCE | $(4) $(VIEW_FILES)
	$$(call stamp,$(2) $(4) $(FAST_LAYOUT_INPUTS),$$(layout_version) threads $(NUM_THREADS))

$(3) &: $(STAMPS)/$(1)
	$$(call revision_layout_run,$(2),$(basename $(notdir $(2))),$(FAST_BUILD),$(FAST_SYNTH_BUILD)/bayadere.v,$(FAST_SDC_FUNC),$(FAST_SDC_SHIFT))
endef

$(eval $(call fast_layout_stage,fast-outline,flow/fast/outline.tcl,$(FAST_BUILD)/outline.def,$(FLOW_BUILD)/1_floorplan.odb))
$(eval $(call fast_layout_stage,fast-floorplan,flow/fast/floorplan.tcl,$(FAST_BUILD)/1_floorplan.odb,$(FAST_BUILD)/outline.def $(FAST_SYNTH_BUILD)/bayadere.v))
$(eval $(call fast_layout_stage,fast-pdn,flow/pdn.tcl,$(FAST_BUILD)/2_pdn.odb,$(FAST_BUILD)/1_floorplan.odb))
$(eval $(call fast_layout_stage,fast-scan,flow/fast/scan_replace.tcl,$(FAST_BUILD)/3_scan.odb,$(FAST_BUILD)/2_pdn.odb flow/scan_replace.tcl flow/fast/bands.tcl))
$(eval $(call fast_layout_stage,fast-place,flow/fast/place.tcl,$(addprefix $(FAST_BUILD)/,4_place.odb 4_place.def 4_place.v chains.txt),$(FAST_BUILD)/3_scan.odb flow/place.tcl))
$(eval $(call fast_layout_stage,fast-cts,flow/fast/cts.tcl,$(addprefix $(FAST_BUILD)/,5_cts.odb 5_cts.def),$(FAST_BUILD)/4_place.odb flow/cts.tcl))
$(eval $(call fast_layout_stage,fast-route,flow/route.tcl,$(FAST_BUILD)/6_route.odb,$(FAST_BUILD)/5_cts.odb))
$(eval $(call fast_layout_stage,fast-eco,flow/fast/eco.tcl,$(FAST_BUILD)/7_eco.odb,$(FAST_BUILD)/6_route.odb flow/eco.tcl))
$(eval $(call fast_layout_stage,fast-finish,flow/finish.tcl,$(addprefix $(FAST_BUILD)/,final.odb final.def final.v final.gds final.png),$(FAST_BUILD)/7_eco.odb scripts/stream_gds.py))
$(eval $(call fast_layout_stage,fast-extract,flow/extract.tcl,$(FAST_SPEF),$(FAST_BUILD)/final.odb $(EXTRACTION_RULES)))

fast-layout: $(FAST_LAYOUT_OUTPUTS)

fast-early: $(FAST_BUILD)/4_place.def
	signoff run signoff/bayadere_fast.toml --early $(FAST_BUILD)/4_place.def --out $(BUILD)/signoff/bayadere_fast.early -j $(NUM_THREADS)

# CHECKS
# The own checks on this revision's placed and final layouts. The floorplan check holds the die, the macros and
# every port to the base revision's placed layout, and utilization to a ceiling of half the free area.
FAST_UTILIZATION_MAX := 0.50
fast_env := SDC_FUNC=$(FAST_SDC_FUNC) SDC_SHIFT=$(FAST_SDC_SHIFT) SYNTH_NETLIST=$(FAST_SYNTH_BUILD)/bayadere.v
fast_check_env = $(fast_env) CHAINS=$(FAST_BUILD)/chains.txt REFERENCE_DEF=$(FLOW_BUILD)/4_place.def \
  UTILIZATION_MAX=$(FAST_UTILIZATION_MAX)

fast-floorplan-check: $(FAST_BUILD)/4_place.odb $(FLOW_BUILD)/4_place.def
	$(call check_run,scripts/check_floorplan.tcl,check_floorplan,$(FAST_BUILD),$(fast_check_env) CHECK_DB=$(FAST_BUILD)/4_place.odb)

fast-final-floorplan-check: $(FAST_BUILD)/final.odb $(FLOW_BUILD)/4_place.def
	$(call check_run,scripts/check_floorplan.tcl,check_floorplan_final,$(FAST_BUILD),$(fast_check_env) CHECK_DB=$(FAST_BUILD)/final.odb)

fast-clock-report: $(FAST_BUILD)/5_cts.odb
	$(call check_run,scripts/clock_insertion.tcl,clock_insertion,$(FAST_BUILD),$(fast_env) CLOCK_DB=$(FAST_BUILD)/5_cts.odb CLOCK_PARASITICS=estimated)

fast-final-clock-report: $(FAST_BUILD)/final.odb $(FAST_SPEF)
	$(call check_run,scripts/clock_insertion.tcl,clock_insertion_final,$(FAST_BUILD),$(fast_env) CLOCK_DB=$(FAST_BUILD)/final.odb CLOCK_PARASITICS=extracted)

fast-scan-shift: $(FAST_BUILD)/4_place.v
	$(call scan_shift,$(FAST_BUILD)/4_place.v,$(FAST_BUILD)/chains.txt,$(FAST_ROOT)/scan_shift)

fast-final-scan-shift: $(FAST_BUILD)/final.v
	$(call scan_shift,$(FAST_BUILD)/final.v,$(FAST_BUILD)/chains.txt,$(FAST_ROOT)/scan_shift_final)

# The RMS current of every segment of the trunk and rib nets on extracted wires, against the technology LEF's
# limits for its layer. The report is written beside the layout.
.PHONY: fast-clock-current

fast-clock-current: $(FAST_BUILD)/final.odb $(FAST_SPEF)
	$(call check_run,scripts/clock_current.tcl,clock_current,$(FAST_BUILD),$(fast_env) CLOCK_CURRENT_DB=$(FAST_BUILD)/final.odb)

# The placed netlist against the fast RTL. The fast RTL changes registers of the output stream, the vector median
# and the warp, so the locked bench, not an equivalence proof, shows it equal to the ECO revision's RTL.
fast-equivalence: $(FAST_BUILD)/4_place.v $(FAST_SYNTH_OUTPUTS)
	$(call revision_equivalence,$(FAST_BUILD)/4_place.v,$(FAST_SYNTH_BUILD),$(FAST_RTL_FILES),$(FAST_ROOT)/eq)


# FAST REVISION TESTS
# Directed tests of the fast revision's port timing are a bench patch in fast/tests, applied to a copy of the fast
# sources' bench, so that the locked bench and the fast sources stay as they are. Sign-off runs the patched bench
# as an extra bench, for coverage and mutants.
FAST_TEST_ROOT := $(FAST_ROOT)/tests
FAST_TEST_PATCHES := $(sort $(wildcard fast/tests/*.patch))
FAST_TEST_BENCH := $(FAST_TEST_ROOT)/tb/bayadere_tb.sv
FAST_TEST_FILES = $(filter-out %/bayadere_tb.sv,$(FAST_BENCH_FILES)) $(FAST_TEST_BENCH)
FAST_TEST_RUNS := +test=current_ready@+period_ns=$(FAST_PERIOD) +test=reset_glitch@+period_ns=$(FAST_PERIOD)
FAST_TEST_LOGS := $(FAST_TEST_ROOT)/bench_run

.PHONY: fast-extra-bench-sources fast-mutant-test fast-mutant-faults

fast-extra-bench-sources: $(FAST_TEST_BENCH)

$(FAST_TEST_BENCH): $(FAST_SOURCES)/design.json $(FAST_TEST_PATCHES)
	rm -rf $(FAST_TEST_ROOT)/tb
	mkdir -p $(FAST_TEST_ROOT)/tb
	cp $(FAST_SOURCES)/tb/bayadere_tb.sv $(FAST_TEST_ROOT)/tb/
	$(foreach patch,$(FAST_TEST_PATCHES),patch -p1 -F 0 -d $(FAST_TEST_ROOT) --no-backup-if-mismatch < $(patch) &&) true

fast-mutant-test: fast-extra-bench-sources
	$(call run_bench,$(FAST_BENCH_RTL),$(FAST_TEST_FILES),$(FAST_TEST_LOGS),$(FAST_TEST_RUNS))
	$(call bench_verdict,$(FAST_TEST_LOGS),$(FAST_TEST_RUNS))

# CHANGED COPIES
# A copy of the fast RTL with one line changed by a sed expression, which must change exactly one line.
# $(1): the copy's folder, $(2): the file under rtl/, $(3): the expression
define fast_changed_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(FAST_SOURCES)/rtl $(1)/
	sed -i "$(3)" $(1)/rtl/$(2)
	test "$$(diff $(FAST_SOURCES)/rtl/$(2) $(1)/rtl/$(2) | grep -c '^>')" = 1
endef

fast_copy_rtl = $(patsubst $(FAST_SOURCES)/rtl/%,$(1)/rtl/%,$(FAST_RTL_FILES))

# The changes that the directed tests are written against
FAST_FIFO_ROOM_FAULT := s/(3'(fifo_count) + 3'd1 - 3'(fifo_pop))/(((3'(fifo_count) + 3'd1) ^ 3'd1) - 3'(fifo_pop))/
FAST_TREADY_RESET_FAULT := s/tready_if_valid = rst_n /tready_if_valid = 1'b1 /

# FAULTS
# Each directed run must fail on a copy of the fast RTL with the change that it is written against, with the
# expected first failing line. The copies are in FAST_FAULT_ROOT.
FAST_FAULT_ROOT := $(FAST_ROOT)/faults

# $(1): case, $(2): file under rtl/, $(3): sed expression, $(4): run, $(5): start of the first failing message
define fast_test_fault
	$(call fast_changed_copy,$(FAST_FAULT_ROOT)/$(1),$(2),$(3))
	$(call run_bench,$(call fast_copy_rtl,$(FAST_FAULT_ROOT)/$(1)),$(FAST_TEST_FILES),$(FAST_FAULT_ROOT)/$(1)/bench_run,$(4))
	@if grep -qx 'BENCH PASS' $(call bench_log,$(FAST_FAULT_ROOT)/$(1)/bench_run,$(4)); then \
	  echo "fast-mutant-faults: $(subst @, ,$(4)) passes on $(1)"; exit 1; fi
	grep -m 1 '^BENCH FAIL \[cycle [0-9]*\] $(5)' $(call bench_log,$(FAST_FAULT_ROOT)/$(1)/bench_run,$(4))
endef

fast-mutant-faults: fast-extra-bench-sources
	$(call fast_test_fault,fifo_room,cur_strip.sv,$(FAST_FIFO_ROOM_FAULT),$(firstword $(FAST_TEST_RUNS)),current stream waited at frame beat 2 with room)
	$(call fast_test_fault,tready_reset,prior_strip.sv,$(FAST_TREADY_RESET_FAULT),$(lastword $(FAST_TEST_RUNS)),prior stream took a beat at edge 4 after)
	@echo "fast-mutant-faults: both directed runs failed on their changed copies"

# SIGN-OFF
signoff-fast: $(FAST_LAYOUT_OUTPUTS) fast-extra-bench-sources fast-reset-check fast-slot-check fast-final-floorplan-check \
              fast-final-clock-report fast-final-scan-shift handoff-fast handoff-check-fast
	$(call signoff_full,bayadere_fast)

# SPARE REVISION
# The product revision keeps the ECO revision's function and netlist, laid out afresh on the base revision's
# outline, macros, pins and grid with islands of spare cells, so that a later fix can be made in the metal layers
# alone. The base flow on this netlist strung repair buffers along nets that detoured through the outer bank gaps
# (run A1 and A2), so the stages before the tree are the fast revision's, which place this netlist's port and
# capture registers in bands and route it clean. The placement adds the islands to the legal placement. The tree
# is the base revision's trunk and ribs without the wide rule, as in the fast revision, since with the rule the
# router takes them down to met1 and met2 and clk insertion came to 3.556 ns (run A4). Routing and finish are the
# base revision's, with the fast revision's pad sizing in the ECO stage.
SPARE_ROOT := $(BUILD)/spare
SPARE_BUILD := $(SPARE_ROOT)/pnr
SPARE_NETLIST := $(ECO_SYNTH_BUILD)/bayadere.v
SPARE_SPEF := $(addprefix $(SPARE_BUILD)/,final_max.spef final_min.spef final_nom.spef)
SPARE_LAYOUT_OUTPUTS := $(addprefix $(SPARE_BUILD)/,final.odb final.def final.v final.gds chains.txt)
SPARE_LAYOUT_INPUTS := $(FLOW_SHARED) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_HELPER) $(VIEW_FILES) \
                       $(CELL_LIBERTY) $(FAST_LIBERTY) $(PLATFORM_FILES)

.PHONY: spare-place spare-layout spare-floorplan-check spare-final-floorplan-check spare-clock-report \
        spare-final-clock-report spare-scan-shift spare-final-scan-shift spare-equivalence spare-early signoff-spare \
        spare-picture

# $(1): target, $(2): stage script, $(3): outputs, $(4): input files
define spare_layout_stage
$(1): $(firstword $(3))

$(STAMPS)/$(1): FORCE | $(4) $(VIEW_FILES)
	@test '$(NUM_THREADS)' = 8 || { echo "$(1): the spare layout is made at 8 threads, not $(NUM_THREADS)"; exit 1; }
	$$(call stamp,$(2) $(4) $(SPARE_LAYOUT_INPUTS),$$(layout_version) threads $(NUM_THREADS))

$(3) &: $(STAMPS)/$(1)
	$$(call revision_layout_run,$(2),$(basename $(notdir $(2))),$(SPARE_BUILD),$(SPARE_NETLIST),$(SDC_FUNC),$(SDC_SHIFT))
endef

$(eval $(call spare_layout_stage,spare-outline,flow/fast/outline.tcl,$(SPARE_BUILD)/outline.def,$(FLOW_BUILD)/1_floorplan.odb))
$(eval $(call spare_layout_stage,spare-floorplan,flow/fast/floorplan.tcl,$(SPARE_BUILD)/1_floorplan.odb,$(SPARE_BUILD)/outline.def $(SPARE_NETLIST)))
$(eval $(call spare_layout_stage,spare-pdn,flow/pdn.tcl,$(SPARE_BUILD)/2_pdn.odb,$(SPARE_BUILD)/1_floorplan.odb))
$(eval $(call spare_layout_stage,spare-scan,flow/fast/scan_replace.tcl,$(SPARE_BUILD)/3_scan.odb,$(SPARE_BUILD)/2_pdn.odb flow/scan_replace.tcl flow/fast/bands.tcl))
$(eval $(call spare_layout_stage,spare-place,flow/spare/place.tcl,$(addprefix $(SPARE_BUILD)/,4_place.odb 4_place.def 4_place.v chains.txt islands.txt),$(SPARE_BUILD)/3_scan.odb flow/fast/place.tcl flow/place.tcl flow/spare/islands.tcl scripts/spare_islands.py))
$(eval $(call spare_layout_stage,spare-cts,flow/fast/cts.tcl,$(addprefix $(SPARE_BUILD)/,5_cts.odb 5_cts.def),$(SPARE_BUILD)/4_place.odb flow/cts.tcl))
$(eval $(call spare_layout_stage,spare-route,flow/spare/route.tcl,$(SPARE_BUILD)/6_route.odb,$(SPARE_BUILD)/5_cts.odb flow/route.tcl))
$(eval $(call spare_layout_stage,spare-eco,flow/spare/eco.tcl,$(SPARE_BUILD)/7_eco.odb,$(SPARE_BUILD)/6_route.odb flow/fast/eco.tcl flow/eco.tcl))
$(eval $(call spare_layout_stage,spare-finish,flow/finish.tcl,$(addprefix $(SPARE_BUILD)/,final.odb final.def final.v final.gds final.png),$(SPARE_BUILD)/7_eco.odb scripts/stream_gds.py))
$(eval $(call spare_layout_stage,spare-extract,flow/extract.tcl,$(SPARE_SPEF),$(SPARE_BUILD)/final.odb $(EXTRACTION_RULES)))

spare-layout: $(SPARE_LAYOUT_OUTPUTS) $(SPARE_SPEF)

spare-early: $(SPARE_BUILD)/4_place.def
	signoff run signoff/bayadere_spare.toml --early $(SPARE_BUILD)/4_place.def --out $(BUILD)/signoff/bayadere_spare.early -j $(NUM_THREADS)

spare-scan-shift: $(SPARE_BUILD)/4_place.v
	$(call scan_shift,$(SPARE_BUILD)/4_place.v,$(SPARE_BUILD)/chains.txt,$(SPARE_ROOT)/scan_shift)

spare-final-scan-shift: $(SPARE_BUILD)/final.v
	$(call scan_shift,$(SPARE_BUILD)/final.v,$(SPARE_BUILD)/chains.txt,$(SPARE_ROOT)/scan_shift_final)

# The placed netlist, spares included, against the ECO revision's RTL
spare-equivalence: $(SPARE_BUILD)/4_place.v $(ECO_SYNTH_OUTPUTS)
	$(call revision_equivalence,$(SPARE_BUILD)/4_place.v,$(ECO_SYNTH_BUILD),$(ECO_RTL_FILES),$(SPARE_ROOT)/eq)

# METAL REVISION
# The metal revision is the ECO revision's function with CTRL bit 4 (MOTION_OFF). Its sources are a copy of rtl/,
# tb/ and design.json with eco/*.patch and then metal/*.patch applied in name order, every hunk without fuzz.
# The copied design.json names the files from the repository root, as the ECO revision's does.
METAL_ROOT := $(BUILD)/metal
METAL_SOURCES := $(METAL_ROOT)/src
METAL_SYNTH_BUILD := $(METAL_ROOT)/syn
METAL_PATCHES := $(sort $(wildcard metal/*.patch))
METAL_RTL_FILES := $(patsubst rtl/%,$(METAL_SOURCES)/rtl/%,$(RTL_FILES))
METAL_SDC_FUNC := constraints/func.sdc
METAL_SYNTH_OUTPUTS := $(METAL_SYNTH_BUILD)/bayadere.v $(METAL_SYNTH_BUILD)/cells.rpt

.PHONY: metal-sources metal-synth metal-bench-locked metal-reset-check metal-slot-check

metal-sources: $(METAL_SOURCES)/design.json

$(METAL_SOURCES)/design.json $(METAL_RTL_FILES) &: $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv) $(ECO_PATCHES) \
                                                    $(METAL_PATCHES) design.json
	rm -rf $(METAL_SOURCES)
	mkdir -p $(METAL_SOURCES)
	cp -r rtl tb design.json $(METAL_SOURCES)/
	$(foreach patch,$(ECO_PATCHES) $(METAL_PATCHES),patch -p1 -F 0 -d $(METAL_SOURCES) --no-backup-if-mismatch < $(patch) &&) true
	sed -i 's#"\(rtl\|tb\)/#"$(METAL_SOURCES)/\1/#' $(METAL_SOURCES)/design.json

metal_field = $(shell python3 -c 'import json; d = json.load(open("$(METAL_SOURCES)/design.json")); print(" ".join($(1)))')
METAL_BENCH_RTL = $(call metal_field,d["files"])
METAL_BENCH_FILES = $(call metal_field,d["bench"]["files"])

# The locked bench with the burst patch, every run of it, on the metal RTL. It checks CTRL bits 3:0 alone, so it
# must pass unchanged.
METAL_LOCKED_LOGS := $(METAL_ROOT)/bench_locked

metal-bench-locked: eco-sources metal-sources
	$(call run_bench,$(METAL_BENCH_RTL),$(ECO_BENCH_FILES),$(METAL_LOCKED_LOGS),$(ECO_BENCH_RUNS))
	$(call bench_verdict,$(METAL_LOCKED_LOGS),$(ECO_BENCH_RUNS))

metal-reset-check: metal-sources
	$(call reset_check,$(METAL_RTL_FILES),$(METAL_SOURCES)/tb/reset_check_tb.sv,$(METAL_ROOT)/reset_check)

metal-slot-check: metal-sources
	$(call slot_check,$(METAL_BENCH_RTL) $(METAL_BENCH_FILES) $(METAL_SOURCES)/tb/strip_checker.sv,$(METAL_ROOT)/slot_check,$(METAL_SOURCES)/design.json)

# SYNTHESIS
metal-synth: $(METAL_SYNTH_OUTPUTS)

$(STAMPS)/metal-synth: FORCE | $(VIEW_FILES) $(METAL_SOURCES)/design.json
	$(call stamp,$(METAL_RTL_FILES) tools/synth.tcl $(METAL_SDC_FUNC) $(SDC_HELPER) $(VIEW_FILES) \
	  $(CELL_LIBERTY) $(PLATFORM_FILES),$(synthesis_version))

$(METAL_SYNTH_OUTPUTS) &: $(STAMPS)/metal-synth
	$(call synthesize_revision,$(METAL_SYNTH_BUILD),$(METAL_RTL_FILES),$(METAL_SDC_FUNC))

# METAL DIRECTED TEST
# The directed test of MOTION_OFF is the last part of the metal bench's bypass run, because the bench already has
# the twelve runs that sign-off allows. It must pass on the metal RTL, and it must fail on the spare revision's RTL,
# which is the ECO revision's, first at the read-back of the new bit. A pass also needs the test's closing line, so
# that a bench without the test cannot pass for it.
METAL_TEST_ROOT := $(BUILD)/metal_test
METAL_TEST_RUN := +test=bypass
METAL_TEST_LOG := $(call bench_log,$(METAL_TEST_ROOT)/run,$(METAL_TEST_RUN))
METAL_SPARE_LOG := $(call bench_log,$(METAL_TEST_ROOT)/spare,$(METAL_TEST_RUN))
METAL_TEST_END := motion off: 12 frames judged
METAL_SPARE_FAIL := motion off: CTRL after writing MOTION_OFF alone: register 004 reads 00000000, expected 00000010 under mask ffffffff

.PHONY: metal-test metal-test-spare

metal-test: metal-sources
	$(call run_bench,$(METAL_BENCH_RTL),$(METAL_BENCH_FILES),$(METAL_TEST_ROOT)/run,$(METAL_TEST_RUN))
	$(call bench_verdict,$(METAL_TEST_ROOT)/run,$(METAL_TEST_RUN))
	@grep -qx 'INFO \[cycle [0-9]*\] $(METAL_TEST_END)' $(METAL_TEST_LOG) || \
	  { echo "metal-test: the log of $(METAL_TEST_RUN) has no line '$(METAL_TEST_END)'"; exit 1; }

metal-test-spare: eco-sources metal-sources
	$(call run_bench,$(ECO_BENCH_RTL),$(METAL_BENCH_FILES),$(METAL_TEST_ROOT)/spare,$(METAL_TEST_RUN))
	@if grep '^BENCH' $(METAL_SPARE_LOG) | tail -n 1 | grep -qx 'BENCH PASS'; then \
	  echo "metal-test-spare: $(METAL_TEST_RUN) passes on the spare RTL"; exit 1; fi
	@first=$$(grep -m 1 '^BENCH FAIL' $(METAL_SPARE_LOG) || true); echo "$$first"; \
	  echo "$$first" | grep -qx 'BENCH FAIL \[cycle [0-9]*\] $(METAL_SPARE_FAIL)' || \
	  { echo "metal-test-spare: the first failing line is not the read-back of MOTION_OFF"; exit 1; }
	@grep '^BENCH FAIL \[cycle [0-9]*\] motion off: .* does not match its reference$$' $(METAL_SPARE_LOG) || true

# SPARE REVISION CHECKS
# The own checks on the spare revision's placed and final layouts. The floorplan check holds the die, the macros and
# every port to the base revision's placed layout, utilization to a ceiling of half the free area, and the islands to
# the spare rules. The clock report holds insertion and skew at every corner, with the spare flops among the sinks.
SPARE_UTILIZATION_MAX := 0.50
SPARE_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
spare_check_env = CHAINS=$(SPARE_BUILD)/chains.txt SPARE_ISLANDS=$(SPARE_BUILD)/islands.txt \
  REFERENCE_DEF=$(FLOW_BUILD)/4_place.def UTILIZATION_MAX=$(SPARE_UTILIZATION_MAX)
spare_clock_env = SPARE_ISLANDS=$(SPARE_BUILD)/islands.txt CLOCK_CORNERS='$(SPARE_CORNERS)' LIMIT_CORNERS='$(SPARE_CORNERS)'

.PHONY: spare-floorplan-check spare-final-floorplan-check spare-floorplan-check-faults spare-clock-report \
        spare-final-clock-report

spare-floorplan-check: $(addprefix $(SPARE_BUILD)/,4_place.odb chains.txt islands.txt) $(FLOW_BUILD)/4_place.def
	$(call check_run,scripts/check_floorplan.tcl,check_floorplan,$(SPARE_BUILD),$(spare_check_env) CHECK_DB=$(SPARE_BUILD)/4_place.odb)

spare-final-floorplan-check: $(addprefix $(SPARE_BUILD)/,final.odb chains.txt islands.txt) $(FLOW_BUILD)/4_place.def
	$(call check_run,scripts/check_floorplan.tcl,check_floorplan_final,$(SPARE_BUILD),$(spare_check_env) CHECK_DB=$(SPARE_BUILD)/final.odb)

spare-clock-report: $(addprefix $(SPARE_BUILD)/,5_cts.odb islands.txt)
	$(call check_run,scripts/clock_insertion.tcl,clock_insertion,$(SPARE_BUILD),$(spare_clock_env) CLOCK_DB=$(SPARE_BUILD)/5_cts.odb CLOCK_PARASITICS=estimated)

spare-final-clock-report: $(addprefix $(SPARE_BUILD)/,final.odb islands.txt) $(SPARE_SPEF)
	$(call check_run,scripts/clock_insertion.tcl,clock_insertion_final,$(SPARE_BUILD),$(spare_clock_env) CLOCK_DB=$(SPARE_BUILD)/final.odb CLOCK_PARASITICS=extracted)

# SPOILED SPARE LAYOUTS
# The floorplan check must fail on a bad spare layout. Each case writes a spoiled copy of the placed layout, its chain
# list and its island list into a folder of its own, and passes only when the check run on that copy reports the
# case's misses and any that the spoiling script expects from the copy it made. The check's exit status is ignored
# there and its log is read instead, so that a pass or a crash still fails the case.
SPARE_FAULTS := $(SPARE_ROOT)/floorplan_faults
SPARE_FAULT_CASES := removed moved chain island clock
spare_spoil_env = SPOIL_DB=$(SPARE_BUILD)/4_place.odb SPOIL_CHAINS=$(SPARE_BUILD)/chains.txt \
  SPOIL_ISLANDS=$(SPARE_BUILD)/islands.txt

# Each case's misses, as extended regular expressions
spare_misses_removed := '[0-9]+ (control|other) registers lie farther than 1[05]0 um from every island'
spare_misses_moved := 'island [0-9]+ stands at .* 200\.0 um apart$$'
spare_misses_chain := 'chain [0-9]+ ends on spare flop spare_[0-9]+_[0-9]+$$'
spare_misses_island := 'island [0-9]+ holds 0 mux2_2, not 1$$' 'spare spare_[0-9_]+ \(nand2_2\) is not dont_touch$$' \
  'spare spare_[0-9_]+ has input A off the tie net$$'
spare_misses_clock := 'spare flop spare_[0-9_]+ is clocked from .axil_clk., the list gives .clk.$$' \
  'spare flop spare_[0-9_]+ is clocked from .axil_clk., but island [0-9]+ serves no register of it within 1[05]0 um$$'

spare-floorplan-check-faults: $(addprefix spare-floorplan-fault-,$(SPARE_FAULT_CASES))
	@echo "spare-floorplan-check-faults: the floorplan check failed on all $(words $(SPARE_FAULT_CASES)) spoiled spare layouts"

spare-floorplan-fault-%: $(addprefix $(SPARE_BUILD)/,4_place.odb chains.txt islands.txt) $(FLOW_BUILD)/4_place.def
	rm -rf $(SPARE_FAULTS)/$*
	$(call check_run,scripts/spoil_spares.tcl,spoil,$(SPARE_FAULTS)/$*,SPOIL_CASE=$* $(spare_spoil_env))
	-$(call check_run,scripts/check_floorplan.tcl,check_floorplan,$(SPARE_FAULTS)/$*,$(spare_check_env) \
	  CHECK_DB=$(SPARE_FAULTS)/$*/4_place.odb CHAINS=$(SPARE_FAULTS)/$*/chains.txt SPARE_ISLANDS=$(SPARE_FAULTS)/$*/islands.txt)
	! grep -q '^check_floorplan: PASS' $(SPARE_FAULTS)/$*/logs/check_floorplan.log
	for miss in $(spare_misses_$*); do grep -E "^check_floorplan: FAIL: $$miss" $(SPARE_FAULTS)/$*/logs/check_floorplan.log; done
	if [ -f $(SPARE_FAULTS)/$*/expected_misses.txt ]; then while read -r miss; do \
	  grep -E "^check_floorplan: FAIL: $$miss" $(SPARE_FAULTS)/$*/logs/check_floorplan.log; \
	done < $(SPARE_FAULTS)/$*/expected_misses.txt; fi

# The spare islands over the whole die, drawn as numbered boxes. openroad's GUI mode exits with status 0 on a
# failure, so the picture is judged by its file alone.
spare-picture: $(SPARE_BUILD)/final.def
	grep -oE '^ *- spare_[0-9]+_[0-9]+ ' $(SPARE_BUILD)/final.def | awk '{split($$2, part, "_"); print "spare", $$2, part[2]}' \
	  > $(SPARE_BUILD)/spare_cells.txt
	rm -f $(SPARE_BUILD)/spare_cells.png
	PICTURE_DEF=$(SPARE_BUILD)/final.def PICTURE_MARKS=$(SPARE_BUILD)/spare_cells.txt PICTURE_WIDTH=1600 \
	  PICTURE_PNG=$(SPARE_BUILD)/spare_cells.png QT_QPA_PLATFORM=offscreen openroad -gui -no_init scripts/spare_picture.tcl \
	  > $(SPARE_BUILD)/logs/picture.log 2>&1 || { tail -n 20 $(SPARE_BUILD)/logs/picture.log; exit 1; }
	test -s $(SPARE_BUILD)/spare_cells.png || { tail -n 20 $(SPARE_BUILD)/logs/picture.log; exit 1; }

# METAL CHANGE
# The metal revision's new logic is mapped onto the island cells and written as an edit list for the spare
# revision's routed design: which spares are used, which nets they join and which registers are renamed. The
# edit list is proved by writing it into a copy of the spare netlist, which must equal the metal RTL's netlist.
METAL_ECO_BUILD := $(METAL_ROOT)/eco
METAL_LOGIC := $(METAL_ECO_BUILD)/logic.v
METAL_EDIT_LIST := $(METAL_ECO_BUILD)/edits.json
METAL_SPARE_REPORT := $(METAL_ECO_BUILD)/spares.rpt
METAL_TRIAL_BUILD := $(METAL_ECO_BUILD)/trial
METAL_LOGIC_THREADS := 4
METAL_ISLAND_CELLS := $(addprefix sky130_fd_sc_hd__,nand2_2 nor2_2 and2_2 or2_2 nor2b_2 and2b_2 inv_2 mux2_2 xor2_2 \
                        a21oi_2 o21ai_2 a22o_2 buf_4)

.PHONY: metal-eco-logic metal-eco-logic-fault metal-edits metal-edits-equivalence metal-edits-equivalence-fault metal-edits-trial \
        metal-edits-trial-equivalence metal-edits-trial-fault

# LOGIC
# The islands' delay cell, antenna diode and tie cell are kept out of the logic. Every cell of the mapped netlist
# must be of an island type. $(1): the mapped netlist
metal_island_check = cells=$$(grep -o 'sky130_fd_sc_hd__[a-z0-9_]*' $(1) | sort -u); \
  for cell in $$cells; do case " $(METAL_ISLAND_CELLS) " in *" $$cell "*) ;; \
    *) echo "metal-eco-logic: $$cell in $(1) is no island cell"; exit 1;; esac; done; \
  echo "metal-eco-logic: $$(grep -c '^ *sky130_fd_sc_hd__' $(1)) cells, all of island types:" $$cells

metal-eco-logic: $(METAL_LOGIC)

$(STAMPS)/metal-eco-logic: FORCE
	$(call stamp,metal/eco_logic.v $(CELL_LIBERTY),$(synthesis_version) $(METAL_ISLAND_CELLS))

$(METAL_LOGIC): $(STAMPS)/metal-eco-logic
	$(call metal_logic_synthesis,metal/eco_logic.v,$@,$(METAL_ISLAND_CELLS))
	@$(call metal_island_check,$@)

# The check must fail on a copy of the mapped logic with one cell of a type that no island holds
metal-eco-logic-fault: $(METAL_LOGIC)
	sed '0,/sky130_fd_sc_hd__and2_2 /s//sky130_fd_sc_hd__and2_1 /' $(METAL_LOGIC) > $(METAL_ECO_BUILD)/logic_spoiled.v
	@if ( $(call metal_island_check,$(METAL_ECO_BUILD)/logic_spoiled.v) ); then \
	  echo "metal-eco-logic-fault: the check passed a non-island cell"; exit 1; fi
	@echo "metal-eco-logic-fault: the check failed on the spoiled copy"

# EDIT LIST
# The spare layout is taken as found, so that no metal target rebuilds it.
metal_edit_inputs = --logic $(METAL_LOGIC) --metal-netlist $(METAL_SYNTH_BUILD)/bayadere.v --liberty $(EQ_LIBERTY) \
  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef

metal-edits: $(METAL_EDIT_LIST)

$(STAMPS)/metal-edits: FORCE | $(METAL_LOGIC) $(METAL_SYNTH_BUILD)/bayadere.v
	$(call stamp,$(METAL_LOGIC) $(METAL_SYNTH_BUILD)/bayadere.v $(addprefix $(SPARE_BUILD)/,final.v final.def islands.txt) \
	  scripts/metal_eco.py scripts/eco_cone.py)

$(METAL_EDIT_LIST) $(METAL_SPARE_REPORT) &: $(STAMPS)/metal-edits
	mkdir -p $(METAL_ECO_BUILD)
	python3 scripts/metal_eco.py edits --netlist $(SPARE_BUILD)/final.v --def $(SPARE_BUILD)/final.def \
	  --islands $(SPARE_BUILD)/islands.txt $(metal_edit_inputs) --out $(METAL_EDIT_LIST) --report $(METAL_SPARE_REPORT) \
	  | tee $(METAL_ECO_BUILD)/edits.log

# TRIAL
# The same steps on the ECO revision's final netlist, which has no spares: the spare places of the spare
# revision's placement are taken for new cells. This edit list is for the logic alone and never goes to a layout.
METAL_TRIAL_EDITS := $(METAL_TRIAL_BUILD)/edits.json

metal-edits-trial: $(METAL_TRIAL_EDITS)

$(STAMPS)/metal-edits-trial: FORCE | $(METAL_LOGIC) $(METAL_SYNTH_BUILD)/bayadere.v
	$(call stamp,$(METAL_LOGIC) $(METAL_SYNTH_BUILD)/bayadere.v $(addprefix $(ECO_BUILD)/,final.v final.def) \
	  $(addprefix $(SPARE_BUILD)/,4_place.def islands.txt) scripts/metal_eco.py scripts/eco_cone.py)

$(METAL_TRIAL_EDITS) &: $(STAMPS)/metal-edits-trial
	mkdir -p $(METAL_TRIAL_BUILD)
	python3 scripts/metal_eco.py edits --netlist $(ECO_BUILD)/final.v --def $(ECO_BUILD)/final.def \
	  --islands $(SPARE_BUILD)/islands.txt --trial-new-cells $(SPARE_BUILD)/4_place.def $(metal_edit_inputs) \
	  --out $(METAL_TRIAL_EDITS) --report $(METAL_TRIAL_BUILD)/spares.rpt | tee $(METAL_TRIAL_BUILD)/edits.log

# PROOF
# Every call writes the edit list into a new copy of the netlist and proves it. The fault cases leave the data input
# of one median bit as it was and pass only when the proof fails on that bit.
METAL_FAULT_REGISTER := u_vector_median.med_vx[0]
METAL_FAULT_INSTANCE := $(METAL_FAULT_REGISTER)$$_DFFE_PP_

# $(1): edit list, $(2): the netlist that it edits, $(3): working folder
define metal_edit_proof
	python3 scripts/metal_eco.py apply --netlist $(2) --edits $(1) --liberty $(EQ_LIBERTY) --out $(3)/patched.v
	$(call metal_edits_equivalence,$(3)/patched.v,$(3)/eq)
endef

define metal_edit_fault
	python3 scripts/metal_eco.py spoil --edits $(1) --instance '$(METAL_FAULT_INSTANCE)' --pin D --out $(3)/spoiled.json
	python3 scripts/metal_eco.py apply --netlist $(2) --edits $(3)/spoiled.json --liberty $(EQ_LIBERTY) --out $(3)/spoiled.v
	$(call metal_edits_equivalence_fault,$(3)/spoiled.v,$(3)/eq_fault,$(METAL_FAULT_REGISTER))
endef

metal-edits-equivalence: $(METAL_EDIT_LIST) $(METAL_SYNTH_OUTPUTS)
	$(call metal_edit_proof,$(METAL_EDIT_LIST),$(SPARE_BUILD)/final.v,$(METAL_ECO_BUILD))

metal-edits-equivalence-fault: $(METAL_EDIT_LIST) $(METAL_SYNTH_OUTPUTS)
	$(call metal_edit_fault,$(METAL_EDIT_LIST),$(SPARE_BUILD)/final.v,$(METAL_ECO_BUILD))

metal-edits-trial-equivalence: $(METAL_TRIAL_EDITS) $(METAL_SYNTH_OUTPUTS)
	$(call metal_edit_proof,$(METAL_TRIAL_EDITS),$(ECO_BUILD)/final.v,$(METAL_TRIAL_BUILD))

metal-edits-trial-fault: $(METAL_TRIAL_EDITS) $(METAL_SYNTH_OUTPUTS)
	$(call metal_edit_fault,$(METAL_TRIAL_EDITS),$(ECO_BUILD)/final.v,$(METAL_TRIAL_BUILD))

# METAL LAYOUT
# The metal revision's stage reads the spare revision's routed DEF and the edit list, connects the spares, routes
# only the changed nets with every other wire held, and writes the final views. It compares its DEF with the
# spare revision's before sign-off and fails on any cell that differs.
METAL_BUILD := $(METAL_ROOT)/pnr
METAL_EDITS := $(METAL_ROOT)/eco/edits.json
METAL_SDC_SHIFT := constraints/shift.sdc
METAL_SPEF := $(addprefix $(METAL_BUILD)/,final_max.spef final_min.spef final_nom.spef)
METAL_LAYOUT_OUTPUTS := $(addprefix $(METAL_BUILD)/,final.odb final.def final.v final.gds final.png chains.txt)
METAL_LAYOUT_INPUTS := $(FLOW_SHARED) $(METAL_SDC_FUNC) $(METAL_SDC_SHIFT) $(SDC_HELPER) $(VIEW_FILES) \
                       $(CELL_LIBERTY) $(FAST_LIBERTY) $(PLATFORM_FILES)

.PHONY: metal-layout metal-extract metal-masks

# $(1): target, $(2): stage script, $(3): outputs, $(4): input files
define metal_layout_stage
$(1): $(firstword $(3))

$(STAMPS)/$(1): FORCE | $(4) $(VIEW_FILES)
	$$(call stamp,$(2) $(4) $(METAL_LAYOUT_INPUTS),$$(layout_version) threads $(NUM_THREADS))

$(3) &: $(STAMPS)/$(1)
	$$(call revision_layout_run,$(2),$(basename $(notdir $(2))),$(METAL_BUILD),$(METAL_SYNTH_BUILD)/bayadere.v,$(METAL_SDC_FUNC),$(METAL_SDC_SHIFT))
endef

$(METAL_LAYOUT_OUTPUTS): export METAL_START_BUILD := $(SPARE_BUILD)
$(METAL_LAYOUT_OUTPUTS): export METAL_EDITS := $(METAL_EDITS)

$(eval $(call metal_layout_stage,metal-eco,flow/metal/eco.tcl,$(METAL_LAYOUT_OUTPUTS),$(SPARE_BUILD)/final.def \
  $(SPARE_BUILD)/chains.txt $(METAL_EDITS) scripts/metal_compare.py scripts/stream_gds.py))
$(eval $(call metal_layout_stage,metal-extract,flow/extract.tcl,$(METAL_SPEF),$(METAL_BUILD)/final.odb $(EXTRACTION_RULES)))

metal-layout: $(METAL_LAYOUT_OUTPUTS)

# The stage counts the pins of changed nets over its 0.4 ns slew target, which this target requires to be none
.PHONY: metal-slew-target

metal-slew-target: $(METAL_BUILD)/final.odb
	grep -E '^[0-9]+ pins of changed nets over the target' $(METAL_BUILD)/eco.rpt
	grep -qE '^0 pins of changed nets over the target' $(METAL_BUILD)/eco.rpt

# Mask layers whose shapes differ from the spare revision's GDS
metal-masks: $(SPARE_BUILD)/final.gds $(METAL_BUILD)/final.gds
	$(or $(PYTHON_EXE),python3) scripts/mask_diff.py $(SPARE_BUILD)/final.gds $(METAL_BUILD)/final.gds \
	  --out $(METAL_BUILD)/masks.rpt

# SPARE AND METAL SIGN-OFF
# The spare revision has the ECO revision's RTL, so the reset check and the slot checker of the ECO sources serve
# it. The metal revision's own checks are its benches, its reset check and slot checker, the proof of its edit
# list, the clock report on its own extracted wires, scan shift through its chains and the list of changed masks.
# The spare islands' floorplan rules do not hold once spares are used, and the frozen comparison holds the metal
# revision's cells, outline and pins to the spare revision's.
.PHONY: handoff-spare handoff-metal handoff-check-spare handoff-check-metal metal-final-clock-report \
        metal-final-scan-shift signoff-metal metal-picture

handoff-spare: $(SPARE_BUILD)/final.odb $(SPARE_SPEF)
	$(call handoff_views,$(SPARE_BUILD),$(HANDOFF_ROOT)/spare,$(SDC_FUNC),$(SDC_MODEL))

handoff-metal: $(METAL_BUILD)/final.odb $(METAL_SPEF)
	$(call handoff_views,$(METAL_BUILD),$(HANDOFF_ROOT)/metal,$(SDC_FUNC),$(SDC_MODEL))

handoff-check-spare:
	$(call handoff_check,$(HANDOFF_ROOT)/spare,$(SDC_FUNC),$(SDC_MODEL))

handoff-check-metal:
	$(call handoff_check,$(HANDOFF_ROOT)/metal,$(SDC_FUNC),$(SDC_MODEL))

spare_scan_env = CLOCK_CORNERS='$(SPARE_CORNERS)' LIMIT_CORNERS='$(SPARE_CORNERS)'

metal-final-clock-report: $(METAL_BUILD)/final.odb $(METAL_SPEF)
	$(call check_run,scripts/clock_insertion.tcl,clock_insertion_final,$(METAL_BUILD),$(spare_scan_env) CLOCK_DB=$(METAL_BUILD)/final.odb CLOCK_PARASITICS=extracted)

metal-final-scan-shift: $(METAL_BUILD)/final.v
	$(call scan_shift,$(METAL_BUILD)/final.v,$(METAL_BUILD)/chains.txt,$(METAL_ROOT)/scan_shift_final)

signoff-spare: $(SPARE_LAYOUT_OUTPUTS) $(SPARE_SPEF) eco-reset-check eco-slot-check spare-final-floorplan-check \
               spare-final-clock-report spare-final-scan-shift spare-picture handoff-spare handoff-check-spare
	$(call signoff_full,bayadere_spare)

signoff-metal: $(METAL_LAYOUT_OUTPUTS) $(METAL_SPEF) metal-bench-locked metal-test metal-test-spare metal-reset-check \
               metal-slot-check metal-edits-equivalence metal-final-clock-report metal-final-scan-shift metal-masks \
               metal-picture handoff-metal handoff-check-metal
	$(call signoff_full,bayadere_metal)

# The spares that the metal change used and the nets that its edit list connects, in the part of the die around
# them, with the islands
metal-picture: $(METAL_BUILD)/final.def $(METAL_EDIT_LIST) spare-picture
	python3 -c 'import json; edits = json.load(open("$(METAL_EDIT_LIST)")); used = {spare["inst"] for spare in edits["spares"]}; \
	  names = dict(edits["renames"]); [print("used" if name in used else "spare", names.get(name, name), name.split("_")[1]) \
	  for name in open("$(SPARE_BUILD)/spare_cells.txt").read().split()[1::3]]' > $(METAL_BUILD)/metal_cells.txt
	python3 -c 'import json; edits = json.load(open("$(METAL_EDIT_LIST)")); \
	  print("\n".join(sorted({net for inst, pin, net in edits["connections"]})))' > $(METAL_BUILD)/metal_nets.txt
	rm -f $(METAL_BUILD)/metal_cells.png
	PICTURE_DEF=$(METAL_BUILD)/final.def PICTURE_MARKS=$(METAL_BUILD)/metal_cells.txt PICTURE_NETS=$(METAL_BUILD)/metal_nets.txt \
	  PICTURE_WIDTH=1600 PICTURE_PNG=$(METAL_BUILD)/metal_cells.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init scripts/spare_picture.tcl > $(METAL_BUILD)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(METAL_BUILD)/logs/picture.log; exit 1; }
	test -s $(METAL_BUILD)/metal_cells.png || { tail -n 20 $(METAL_BUILD)/logs/picture.log; exit 1; }

# LOW-POWER REVISION
# The low-power revision lays the metal revision's function out afresh with register-level clock gates. Its RTL is
# the metal revision's, unchanged. Synthesis turns register enables of eight bits and more into sdlclkp_4 gates,
# chosen by the port activity of the locked bench's workload run, and leaves the registers behind the SAD array's
# and the warp's gates alone. The layout is the spare revision's flow, with the islands placed anew, except for the
# scan stage, which joins every gate's test enable to scan_en, and the tree, whose register-level gates drive
# their registers directly from the output of the nearest plain tap.
LP_ROOT := $(BUILD)/lp
LP_SYNTH_BUILD := $(LP_ROOT)/syn
LP_BUILD := $(LP_ROOT)/pnr
LP_ACTIVITY := $(LP_ROOT)/activity/ports.vcd
LP_ACTIVITY_RUN := +test=workload
LP_GATING_EXCEPT := u_warp_blend/* u_sad_array/*
LP_POWER_WEIGHT := 1
LP_SYNTH_OUTPUTS := $(LP_SYNTH_BUILD)/bayadere.v $(LP_SYNTH_BUILD)/cells.rpt
LP_NETLIST := $(LP_SYNTH_BUILD)/bayadere.v
LP_SPEF := $(addprefix $(LP_BUILD)/,final_max.spef final_min.spef final_nom.spef)
LP_LAYOUT_OUTPUTS := $(addprefix $(LP_BUILD)/,final.odb final.def final.v final.gds chains.txt)
LP_LAYOUT_INPUTS := $(SPARE_LAYOUT_INPUTS)

.PHONY: lp-activity lp-synth lp-place lp-layout

# ACTIVITY AND SYNTHESIS
lp-activity: $(LP_ACTIVITY)

$(STAMPS)/lp-activity: FORCE | $(METAL_SOURCES)/design.json
	$(call stamp,$(METAL_BENCH_RTL) $(METAL_BENCH_FILES) lp/activity_dump.sv,$(LP_ACTIVITY_RUN) $(simulation_version))

$(LP_ACTIVITY): $(STAMPS)/lp-activity
	$(call activity_dump,$(METAL_BENCH_RTL) $(METAL_BENCH_FILES),lp/activity_dump.sv,$@,$(LP_ACTIVITY_RUN))

lp-synth: $(LP_SYNTH_OUTPUTS)

$(STAMPS)/lp-synth: FORCE | $(VIEW_FILES) $(METAL_SOURCES)/design.json $(LP_ACTIVITY)
	$(call stamp,$(METAL_RTL_FILES) tools/synth_lp.tcl $(METAL_SDC_FUNC) $(SDC_HELPER) $(VIEW_FILES) $(CELL_LIBERTY) \
	  $(PLATFORM_FILES) $(STAMPS)/lp-activity,$(synthesis_version) $(LP_GATING_EXCEPT) $(LP_POWER_WEIGHT))

$(LP_SYNTH_OUTPUTS) &: $(STAMPS)/lp-synth $(LP_ACTIVITY)
	$(call synthesize_gated,$(LP_SYNTH_BUILD),$(METAL_RTL_FILES),$(METAL_SDC_FUNC),$(LP_ACTIVITY),$(LP_GATING_EXCEPT),$(LP_POWER_WEIGHT))

# LAYOUT
# $(1): target, $(2): stage script, $(3): outputs, $(4): input files
define lp_layout_stage
$(1): $(firstword $(3))

$(STAMPS)/$(1): FORCE | $(4) $(VIEW_FILES)
	@test '$(NUM_THREADS)' = 8 || { echo "$(1): the low-power layout is made at 8 threads, not $(NUM_THREADS)"; exit 1; }
	$$(call stamp,$(2) $(4) $(LP_LAYOUT_INPUTS),$$(layout_version) threads $(NUM_THREADS))

$(3) &: $(STAMPS)/$(1)
	$$(call revision_layout_run,$(2),$(basename $(notdir $(2))),$(LP_BUILD),$(LP_NETLIST),$(METAL_SDC_FUNC),$(METAL_SDC_SHIFT))
endef

$(eval $(call lp_layout_stage,lp-outline,flow/fast/outline.tcl,$(LP_BUILD)/outline.def,$(FLOW_BUILD)/1_floorplan.odb))
$(eval $(call lp_layout_stage,lp-floorplan,flow/fast/floorplan.tcl,$(LP_BUILD)/1_floorplan.odb,$(LP_BUILD)/outline.def $(LP_NETLIST)))
$(eval $(call lp_layout_stage,lp-pdn,flow/pdn.tcl,$(LP_BUILD)/2_pdn.odb,$(LP_BUILD)/1_floorplan.odb))
$(eval $(call lp_layout_stage,lp-scan,flow/lp/scan_replace.tcl,$(LP_BUILD)/3_scan.odb,$(LP_BUILD)/2_pdn.odb flow/fast/scan_replace.tcl flow/scan_replace.tcl flow/fast/bands.tcl))
$(eval $(call lp_layout_stage,lp-place,flow/spare/place.tcl,$(addprefix $(LP_BUILD)/,4_place.odb 4_place.def 4_place.v chains.txt islands.txt),$(LP_BUILD)/3_scan.odb flow/fast/place.tcl flow/place.tcl flow/spare/islands.tcl scripts/spare_islands.py))
$(eval $(call lp_layout_stage,lp-cts,flow/lp/cts.tcl,$(addprefix $(LP_BUILD)/,5_cts.odb 5_cts.def),$(LP_BUILD)/4_place.odb))
$(eval $(call lp_layout_stage,lp-route,flow/lp/route.tcl,$(LP_BUILD)/6_route.odb,$(LP_BUILD)/5_cts.odb flow/lp/routing.tcl $(ROUTER_HOOK)))
$(eval $(call lp_layout_stage,lp-eco,flow/lp/eco.tcl,$(LP_BUILD)/7_eco.odb,$(LP_BUILD)/6_route.odb flow/lp/routing.tcl $(ROUTER_HOOK)))
$(eval $(call lp_layout_stage,lp-finish,flow/finish.tcl,$(addprefix $(LP_BUILD)/,final.odb final.def final.v final.gds final.png),$(LP_BUILD)/7_eco.odb scripts/stream_gds.py))
$(eval $(call lp_layout_stage,lp-extract,flow/extract.tcl,$(LP_SPEF),$(LP_BUILD)/final.odb $(EXTRACTION_RULES)))

lp-layout: $(LP_LAYOUT_OUTPUTS) $(LP_SPEF)

# LOW-POWER REVISION FUNCTION AND SCAN
# The low-power RTL is the metal revision's, so the metal revision's benches, reset check and slot checker judge it.
# The placed netlist, gates and spares included, is proved equal to the metal RTL, scan shift runs through every
# chain with the gates open, and the reset check also runs four-state on the placed netlist, whose gates' latches
# start unknown.
.PHONY: lp-equivalence lp-scan-shift lp-final-scan-shift lp-early lp-reset-check

lp-equivalence: $(LP_BUILD)/4_place.v $(LP_SYNTH_OUTPUTS)
	$(call revision_equivalence,$(LP_BUILD)/4_place.v,$(LP_SYNTH_BUILD),$(METAL_RTL_FILES),$(LP_ROOT)/eq)

lp-scan-shift: $(LP_BUILD)/4_place.v
	$(call scan_shift,$(LP_BUILD)/4_place.v,$(LP_BUILD)/chains.txt,$(LP_ROOT)/scan_shift)

lp-final-scan-shift: $(LP_BUILD)/final.v
	$(call scan_shift,$(LP_BUILD)/final.v,$(LP_BUILD)/chains.txt,$(LP_ROOT)/scan_shift_final)

lp-early: $(LP_BUILD)/4_place.def
	signoff run signoff/bayadere_lp.toml --early $(LP_BUILD)/4_place.def --out $(BUILD)/signoff/bayadere_lp.early -j $(NUM_THREADS)

# The check's bench is copied with lp/reset_check_netlist.patch, which leaves the scan outputs unwatched, since on a
# netlist they show the last flop of each chain.
LP_RESET_BENCH := $(LP_ROOT)/reset_check/reset_check_tb.sv

lp-reset-check: $(LP_BUILD)/4_place.v
	mkdir -p $(dir $(LP_RESET_BENCH))
	patch -F 0 -o - tb/reset_check_tb.sv lp/reset_check_netlist.patch > $(LP_RESET_BENCH)
	$(call reset_check,$(LP_BUILD)/4_place.v,$(LP_RESET_BENCH),$(LP_ROOT)/reset_check)

# LOW-POWER REVISION CHECKS
# The own checks on the low-power revision's placed and final layouts, with the spare revision's settings and the
# clock gates added. The floorplan check lists every gate with the registers behind it and holds the gates and those
# registers to scan. The clock report lists every gate with its load, slew and latest sink, holds the load and slew
# to their limits and counts the gated and ungated sinks of clk in the tree stage's three zones.
lp_check_env = CHAINS=$(LP_BUILD)/chains.txt SPARE_ISLANDS=$(LP_BUILD)/islands.txt \
  REFERENCE_DEF=$(FLOW_BUILD)/4_place.def UTILIZATION_MAX=$(SPARE_UTILIZATION_MAX) CHECK_GATES=1
lp_clock_env = SPARE_ISLANDS=$(LP_BUILD)/islands.txt CLOCK_CORNERS='$(SPARE_CORNERS)' LIMIT_CORNERS='$(SPARE_CORNERS)' \
  CLOCK_GATES=1

.PHONY: lp-floorplan-check lp-final-floorplan-check lp-clock-report lp-final-clock-report lp-floorplan-gate-fault \
        lp-clock-gate-fault lp-clock-gate-fault-limits lp-clock-gate-fault-idle

lp-floorplan-check: $(addprefix $(LP_BUILD)/,4_place.odb chains.txt islands.txt) $(FLOW_BUILD)/4_place.def
	$(call check_run,scripts/check_floorplan.tcl,check_floorplan,$(LP_BUILD),$(lp_check_env) CHECK_DB=$(LP_BUILD)/4_place.odb)

lp-final-floorplan-check: $(addprefix $(LP_BUILD)/,final.odb chains.txt islands.txt) $(FLOW_BUILD)/4_place.def
	$(call check_run,scripts/check_floorplan.tcl,check_floorplan_final,$(LP_BUILD),$(lp_check_env) CHECK_DB=$(LP_BUILD)/final.odb)

lp-clock-report: $(addprefix $(LP_BUILD)/,5_cts.odb islands.txt)
	$(call check_run,scripts/clock_insertion.tcl,clock_insertion,$(LP_BUILD),$(lp_clock_env) CLOCK_DB=$(LP_BUILD)/5_cts.odb CLOCK_PARASITICS=estimated)

lp-final-clock-report: $(addprefix $(LP_BUILD)/,final.odb islands.txt) $(LP_SPEF)
	$(call check_run,scripts/clock_insertion.tcl,clock_insertion_final,$(LP_BUILD),$(lp_clock_env) CLOCK_DB=$(LP_BUILD)/final.odb CLOCK_PARASITICS=extracted)

# SPOILED LOW-POWER LAYOUTS
# Each gate check must fail on a bad input. A floorplan case writes a spoiled copy of the placed layout and its chain
# list into a folder of its own, and passes only when the check on that copy reports the misses that the spoiling
# script expects, and no pass. The cases are a gate with its test enable on the tie-low net, a gate clocked from
# another gate's GCLK, a gated register with its scan enable tied low, a gated register left out of the chain list
# and an added gate that drives nothing. The clock report must fail on the tree with load and slew limits below
# every gate's, and on a copy of the tree with an added gate that drives nothing. Only the slow corner is timed there.
LP_GATE_FAULTS := $(LP_ROOT)/gate_faults
LP_GATE_FAULT_CASES := enable nested register chain idle
lp_fault_clock_env = $(lp_clock_env) CLOCK_CORNERS=ss_100C_1v60 LIMIT_CORNERS=ss_100C_1v60

lp-floorplan-gate-fault: $(addprefix lp-floorplan-gate-fault-,$(LP_GATE_FAULT_CASES))
	@echo "lp-floorplan-gate-fault: the floorplan check failed on all $(words $(LP_GATE_FAULT_CASES)) spoiled low-power layouts"

lp-floorplan-gate-fault-%: $(addprefix $(LP_BUILD)/,4_place.odb chains.txt islands.txt) $(FLOW_BUILD)/4_place.def
	rm -rf $(LP_GATE_FAULTS)/$*
	$(call check_run,scripts/spoil_gates.tcl,spoil,$(LP_GATE_FAULTS)/$*,SPOIL_CASE=$* SPOIL_DB=$(LP_BUILD)/4_place.odb \
	  SPOIL_CHAINS=$(LP_BUILD)/chains.txt)
	-$(call check_run,scripts/check_floorplan.tcl,check_floorplan,$(LP_GATE_FAULTS)/$*,$(lp_check_env) \
	  CHECK_DB=$(LP_GATE_FAULTS)/$*/4_place.odb CHAINS=$(LP_GATE_FAULTS)/$*/chains.txt)
	! grep -q '^check_floorplan: PASS' $(LP_GATE_FAULTS)/$*/logs/check_floorplan.log
	test -s $(LP_GATE_FAULTS)/$*/expected_misses.txt
	while read -r miss; do grep -E "^check_floorplan: FAIL: $$miss" $(LP_GATE_FAULTS)/$*/logs/check_floorplan.log; \
	done < $(LP_GATE_FAULTS)/$*/expected_misses.txt

lp-clock-gate-fault: lp-clock-gate-fault-limits lp-clock-gate-fault-idle
	@echo "lp-clock-gate-fault: the clock report failed on the gate load and slew limits and on a gate that drives nothing"

lp-clock-gate-fault-limits: $(addprefix $(LP_BUILD)/,5_cts.odb islands.txt)
	rm -rf $(LP_GATE_FAULTS)/limits
	-$(call check_run,scripts/clock_insertion.tcl,clock_insertion,$(LP_GATE_FAULTS)/limits,$(lp_fault_clock_env) \
	  CLOCK_DB=$(LP_BUILD)/5_cts.odb CLOCK_PARASITICS=estimated GATE_LOAD_MAX=0.001 GATE_SLEW_MAX=0.001)
	! grep -q '^clock_insertion: PASS' $(LP_GATE_FAULTS)/limits/logs/clock_insertion.log
	grep -E '^clock_insertion: FAIL: ss_100C_1v60, [0-9]+ clock gates with a GCLK load over 0\.0010 pF, the worst ' \
	  $(LP_GATE_FAULTS)/limits/logs/clock_insertion.log
	grep -E '^clock_insertion: FAIL: ss_100C_1v60, [0-9]+ clock gates with a GCLK slew over 0\.001 ns, the worst ' \
	  $(LP_GATE_FAULTS)/limits/logs/clock_insertion.log

lp-clock-gate-fault-idle: $(addprefix $(LP_BUILD)/,5_cts.odb chains.txt islands.txt)
	rm -rf $(LP_GATE_FAULTS)/clock_idle
	$(call check_run,scripts/spoil_gates.tcl,spoil,$(LP_GATE_FAULTS)/clock_idle,SPOIL_CASE=idle \
	  SPOIL_DB=$(LP_BUILD)/5_cts.odb SPOIL_CHAINS=$(LP_BUILD)/chains.txt)
	-$(call check_run,scripts/clock_insertion.tcl,clock_insertion,$(LP_GATE_FAULTS)/clock_idle,$(lp_fault_clock_env) \
	  CLOCK_DB=$(LP_GATE_FAULTS)/clock_idle/5_cts.odb CLOCK_PARASITICS=estimated)
	! grep -q '^clock_insertion: PASS' $(LP_GATE_FAULTS)/clock_idle/logs/clock_insertion.log
	grep -E '^clock_insertion: FAIL: ss_100C_1v60, clock gate spoiled_gate drives no register clock pin$$' \
	  $(LP_GATE_FAULTS)/clock_idle/logs/clock_insertion.log

# LOW-POWER REVISION SIGN-OFF
# The own checks and hand-off views, the whole sign-off run, and then the power tables of the metal and low-power
# revisions side by side, from the two sign-off runs' per-instance figures.
LP_POWER_TABLE := $(LP_ROOT)/power_table.txt

.PHONY: handoff-lp handoff-check-lp lp-power-table signoff-lp

handoff-lp: $(LP_BUILD)/final.odb $(LP_SPEF)
	$(call handoff_views,$(LP_BUILD),$(HANDOFF_ROOT)/lp,$(SDC_FUNC),$(SDC_MODEL))

handoff-check-lp:
	$(call handoff_check,$(HANDOFF_ROOT)/lp,$(SDC_FUNC),$(SDC_MODEL))

lp-power-table:
	python3 scripts/power_table.py --before $(BUILD)/signoff/bayadere_metal/power/instances.tsv \
	  --after $(BUILD)/signoff/bayadere_lp/power/instances.tsv --before-report $(BUILD)/signoff/bayadere_metal/report.json \
	  --after-report $(BUILD)/signoff/bayadere_lp/report.json --activity $(BUILD)/signoff/bayadere_lp/activity/activity.tcl \
	  --netlist $(LP_BUILD)/final.v --before-netlist $(METAL_BUILD)/final.v --out $(LP_POWER_TABLE)

signoff-lp: $(LP_LAYOUT_OUTPUTS) $(LP_SPEF) metal-bench-locked metal-test metal-reset-check metal-slot-check \
            lp-reset-check lp-equivalence lp-final-floorplan-check lp-final-clock-report lp-clock-gate-fault \
            lp-final-scan-shift lp-picture handoff-lp handoff-check-lp
	$(call signoff_full,bayadere_lp)
	$(MAKE) lp-power-table lp-long-nets lp-signoff-clock-report

# LONG NETS
# The low-power layout's long signal nets (pins spanning over 700 um) and any pins named in LP_SLEW_PINS, on the
# flow's extraction and on sign-off's at ss_100C_1v60. It reads the sign-off run's SPEF, so make signoff-lp comes
# first.
LP_SIGNOFF_SPEF := $(BUILD)/signoff/bayadere_lp/parasitics/ss_100C_1v60.spef
LP_SLEW_PINS :=

.PHONY: lp-long-nets
lp-long-nets: $(addprefix $(LP_BUILD)/,final.def final.v final_max.spef)
	python3 scripts/long_nets.py --def $(LP_BUILD)/final.def --netlist $(LP_BUILD)/final.v \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(addprefix --lef ,$(filter %.lef,$(VIEW_FILES))) \
	  --flow-spef $(LP_BUILD)/final_max.spef --signoff-spef $(LP_SIGNOFF_SPEF) \
	  --liberty $(CELL_LIBERTY) $(addprefix --macro-liberty ,$(filter %.lib,$(VIEW_FILES))) --sdc $(METAL_SDC_FUNC) \
	  $(addprefix --pin ,$(LP_SLEW_PINS)) --title 'Long nets of the low-power layout' --out $(LP_BUILD)/long_nets.rst

# CLOCKS ON SIGN-OFF'S PARASITICS
# Each revision's final clock report with its own settings, on the SPEF of its sign-off run (one file per corner)
# in place of the flow's. The revision's sign-off run comes first. Sign-off prices wide wires at the default width,
# so the base and ECO trunks read faster there and the single-width trunks slower.
signoff_spef_dir = $(BUILD)/signoff/$(1)/parasitics

.PHONY: signoff-clock-report base-signoff-clock-report eco-signoff-clock-report fast-signoff-clock-report \
        spare-signoff-clock-report metal-signoff-clock-report lp-signoff-clock-report
signoff-clock-report: base-signoff-clock-report eco-signoff-clock-report fast-signoff-clock-report \
                      spare-signoff-clock-report metal-signoff-clock-report lp-signoff-clock-report

base-signoff-clock-report: $(FLOW_BUILD)/final.odb
	$(call check_run,scripts/clock_insertion.tcl,clock_insertion_signoff,$(FLOW_BUILD),CLOCK_DB=$(FLOW_BUILD)/final.odb \
	  CLOCK_PARASITICS=extracted CLOCK_SPEF_DIR=$(call signoff_spef_dir,bayadere))

eco-signoff-clock-report: $(ECO_BUILD)/final.odb
	$(call check_run,scripts/clock_insertion.tcl,clock_insertion_signoff,$(ECO_BUILD),CLOCK_DB=$(ECO_BUILD)/final.odb \
	  CLOCK_PARASITICS=extracted CLOCK_SPEF_DIR=$(call signoff_spef_dir,bayadere_eco))

fast-signoff-clock-report: $(FAST_BUILD)/final.odb
	$(call check_run,scripts/clock_insertion.tcl,clock_insertion_signoff,$(FAST_BUILD),$(fast_env) \
	  CLOCK_DB=$(FAST_BUILD)/final.odb CLOCK_PARASITICS=extracted CLOCK_SPEF_DIR=$(call signoff_spef_dir,bayadere_fast))

spare-signoff-clock-report: $(addprefix $(SPARE_BUILD)/,final.odb islands.txt)
	$(call check_run,scripts/clock_insertion.tcl,clock_insertion_signoff,$(SPARE_BUILD),$(spare_clock_env) \
	  CLOCK_DB=$(SPARE_BUILD)/final.odb CLOCK_PARASITICS=extracted CLOCK_SPEF_DIR=$(call signoff_spef_dir,bayadere_spare))

metal-signoff-clock-report: $(METAL_BUILD)/final.odb
	$(call check_run,scripts/clock_insertion.tcl,clock_insertion_signoff,$(METAL_BUILD),$(spare_scan_env) \
	  CLOCK_DB=$(METAL_BUILD)/final.odb CLOCK_PARASITICS=extracted CLOCK_SPEF_DIR=$(call signoff_spef_dir,bayadere_metal))

lp-signoff-clock-report: $(addprefix $(LP_BUILD)/,final.odb islands.txt)
	$(call check_run,scripts/clock_insertion.tcl,clock_insertion_signoff,$(LP_BUILD),$(lp_clock_env) \
	  CLOCK_DB=$(LP_BUILD)/final.odb CLOCK_PARASITICS=extracted CLOCK_SPEF_DIR=$(call signoff_spef_dir,bayadere_lp))

# The low-power layout at 800 pixels, with its gate copies and gate taps marked. openroad's GUI mode exits with
# status 0 on a failure, so the picture is judged by its file alone.
.PHONY: lp-picture

lp-picture: $(LP_BUILD)/final.def
	rm -f $(LP_BUILD)/gates.png
	PICTURE_DEF=$(LP_BUILD)/final.def PICTURE_WIDTH=800 PICTURE_PNG=$(LP_BUILD)/gates.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init scripts/gate_picture.tcl > $(LP_BUILD)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(LP_BUILD)/logs/picture.log; exit 1; }
	test -s $(LP_BUILD)/gates.png || { tail -n 20 $(LP_BUILD)/logs/picture.log; exit 1; }
