# VERSIONS
# Each stage's stamp holds the version of the tool that runs it, so a new tool reruns the stage.
synthesis_version = $(shell gatesyn --version 2>&1)
layout_version = $(shell laypnr --version 2>&1)
simulation_version = $(shell poppy --version 2>&1)

# LAYOUT ENVIRONMENT
export FLOW_BUILD := $(BUILD)/pnr
export SYNTH_NETLIST := $(SYNTH_BUILD)/bayadere.v
export SDC_FUNC := constraints/func.sdc
export SDC_SHIFT := constraints/shift.sdc
export SDC_MODEL := constraints/model.sdc
export VIEWS
export NUM_THREADS
export PDK_ROOT
export PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd

# SYNTHESIS
define synthesize
	rm -rf $(SYNTH_BUILD)/stages
	mkdir -p $(SYNTH_BUILD)
	SYNTH_BUILD=$(SYNTH_BUILD) RTL_FILES='$(RTL_FILES)' gatesyn tools/synth.tcl 2>&1 | tee $(SYNTH_BUILD)/synth.log
endef

# Synthesis of another revision. $(1): its folder, $(2): its RTL files, $(3): its functional constraints
define synthesize_revision
	rm -rf $(1)/stages
	mkdir -p $(1)
	SYNTH_BUILD=$(1) RTL_FILES='$(2)' SDC_FUNC=$(3) gatesyn tools/synth.tcl 2>&1 | tee $(1)/synth.log
endef

# LAYOUT
# Another revision's stage. The base revision's layout folder is passed as BASE_BUILD.
# $(1): a script, $(2): its log, $(3): the revision's layout folder, $(4): its netlist, $(5) and $(6): its
# functional and shift constraints
define revision_layout_run
	mkdir -p $(3)/logs
	FLOW_BUILD=$(3) BASE_BUILD=$(FLOW_BUILD) SYNTH_NETLIST=$(4) SDC_FUNC=$(5) SDC_SHIFT=$(6) ROUTER_HOOK=$(ROUTER_HOOK) \
	  laypnr -no_init -no_splash -exit $(1) 2>&1 | tee $(3)/logs/$(2).log
endef

# Commands of the router's own that layout scripts call by name
ROUTER_HOOK := tools/router_hook.tcl

# $(1): a script run from the repository root, $(2): its log
define layout_run
	mkdir -p $(FLOW_BUILD)/logs
	laypnr -no_init -no_splash -exit $(1) 2>&1 | tee $(FLOW_BUILD)/logs/$(2).log
endef

# A check script on another revision's layout. $(1): the script, $(2): its log, $(3): the revision's layout folder,
# $(4): the script's settings as assignments
define check_run
	mkdir -p $(3)/logs
	FLOW_BUILD=$(3) $(4) laypnr -no_init -no_splash -exit $(1) 2>&1 | tee $(3)/logs/$(2).log
endef

# SIMULATION
# The kit's functional models give the clock gate cell its behaviour.
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# A run that asks Verilator for a random start state gets a two-state random start of the design here, from the
# run's Verilator seed. The four-state start would hold X until reset and trip the RTL's assertions.
bench_start = $(if $(findstring +verilator+rand+reset+2,$(1)),--two-state=random:$(or $(patsubst +verilator+seed+%,%,\
  $(filter +verilator+seed+%,$(subst @, ,$(1)))),1) --two-state-module bayadere)

# $(1): RTL files, $(2): bench files, $(3): log folder, $(4): runs
define run_bench
	mkdir -p $(3)
	$(foreach run,$(4),poppy sim -DFUNCTIONAL -DUNIT_DELAY= \
	  -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	  $(1) $(2) --top $(BENCH_TOP) $(subst @, ,$(run)) $(call bench_start,$(run)) --seed 1 2>&1 \
	  | tee $(call bench_log,$(3),$(run)) &&) true
endef

# LINT
# Cells and macros are read as port lists, from the kit's black-box file and the bench's SRAM models.
define lint_rtl
	gatesyn lint --top bayadere --rules chip --portable --empty-blackboxes \
	  --ours $(CELL_MODELS)/sky130_fd_sc_hd__blackbox.v \
	  $(addprefix --ours ,$(MODEL_FILES)) $(RTL_FILES)
	poppy sim --lint-only -Wall --top bayadere -v $(CELL_MODELS)/sky130_fd_sc_hd__blackbox.v \
	  $(addprefix -v ,$(MODEL_FILES)) $(RTL_FILES)
endef

# EQUIVALENCE
# The checker refuses paths through links and inputs in its working folder, so it runs in the real folder
# with every input one folder below. Scan is compared in functional mode: scan_en is held low and the
# chain outputs are taken off both designs. Only exit code 0 is a pass.
EQ_LIBERTY := $(CELL_LIBERTY) $(filter %.lib,$(VIEW_FILES))
# The checker's threads can be set apart from the layout's, whose count is pinned
EQ_THREADS ?= $(NUM_THREADS)
comma := ,
space := $(subst x, ,x)

define equivalence
	rm -rf $(EQ_BUILD)
	mkdir -p $(EQ_BUILD)/in
	cp $(EQ_LIBERTY) $(EQ_BUILD)/in/
	cp -r $(SYNTH_BUILD)/stages $(EQ_BUILD)/in/stages
	python3 scripts/drop_ports.py $(1) $(EQ_BUILD)/in/netlist.v --top bayadere scan_out
	gatesyn ref --top bayadere $(addprefix --lib ,$(EQ_LIBERTY)) --remove-port scan_out \
	  --findings $(EQ_BUILD)/in/ref.findings -o $(EQ_BUILD)/in/ref.v $(RTL_FILES)
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'bayadere'"; \
	  echo "verilog_design2_top: 'bayadere'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(patsubst %,'in/%',$(notdir $(EQ_LIBERTY))))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'axil_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQ_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQ_BUILD)/job.yaml
	cd $$(realpath $(EQ_BUILD)) && eqcheck --config job.yaml
endef

# Another revision's netlist against its RTL, as above. $(1): netlist, $(2): its synthesis folder, $(3): its RTL
# files, $(4): the working folder
define revision_equivalence
	rm -rf $(4)
	mkdir -p $(4)/in
	cp $(EQ_LIBERTY) $(4)/in/
	cp -r $(2)/stages $(4)/in/stages
	python3 scripts/drop_ports.py $(1) $(4)/in/netlist.v --top bayadere scan_out
	gatesyn ref --top bayadere $(addprefix --lib ,$(EQ_LIBERTY)) --remove-port scan_out \
	  --findings $(4)/in/ref.findings -o $(4)/in/ref.v $(3)
	$(call equivalence_job,in/ref.v,in/ref.v.boxes,in/netlist.v,in/ref.v.boxes,replace,hints: ['in/stages']) > $(4)/job.yaml
	cd $$(realpath $(4)) && eqcheck --config job.yaml
endef

# $(1) and $(2): the golden design and its boxes, $(3) and $(4): the revised design and its boxes, $(5): the
# matching mode, $(6): one more line
equivalence_job = { echo "input_paths:"; \
	  echo "  - ['$(1)', '$(2)']"; \
	  echo "  - ['$(3)', '$(4)']"; \
	  echo "verilog_design1_top: 'bayadere'"; \
	  echo "verilog_design2_top: 'bayadere'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(patsubst %,'in/%',$(notdir $(EQ_LIBERTY))))]"; \
	  echo "mode: $(5)"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'axil_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "$(6)"; \
	  echo "threads: $(EQ_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; }

# SIGN-OFF
define signoff_early
	signoff run signoff/bayadere.toml --early $(1) --out $(BUILD)/signoff/bayadere.early -j $(NUM_THREADS)
endef

# SCAN SHIFT
# The script fills in {filelist} and {top}. The four-state simulator also shows an unknown on a chain output.
SCAN_SHIFT_SIM := poppy sim -f {filelist} --top {top} --threads 4 --build-threads 4

# $(1): netlist, $(2): chain list (default: the base's), $(3): output folder (default: build/scan_shift)
define scan_shift
	mkdir -p $(or $(3),$(BUILD)/scan_shift)
	python3 scripts/scan_shift.py --netlist $(1) --chains $(or $(2),$(FLOW_BUILD)/chains.txt) \
	  --cell-models $(CELL_MODELS) --models $(MODEL_FILES) --out $(or $(3),$(BUILD)/scan_shift) \
	  --sim-cmd '$(SCAN_SHIFT_SIM)' 2>&1 | tee $(or $(3),$(BUILD)/scan_shift)/scan_shift.log
endef

# FUNCTION CHECKS
# $(1): the sign-off checks to run
define signoff_function
	signoff run signoff/bayadere.toml --only $(1) --out $(BUILD)/signoff/bayadere.function -j $(NUM_THREADS)
endef

# RESET CHECK
# Four-state simulation from an unknown start: no control output may be unknown after both resets.
# $(1): RTL files, $(2): the check's bench, $(3): output folder
define reset_check
	mkdir -p $(3)
	printf '%s\n' $(1) $(MODEL_FILES) $(2) > $(3)/files.f
	poppy sim -f $(3)/files.f -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	  -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --top reset_check_tb 2>&1 | tee $(3)/reset_check.log
	grep -q '^RESET CHECK PASS' $(3)/reset_check.log
endef

# SLOT CHECK
# Each bench run of a design file with the strip slot checker bound, with the start state that make bench gives it.
# The script runs the commands and fails a run on a nonzero status, which a failed assertion or $error gives,
# or on an error line. The first error ends a run, because the simulator otherwise goes on and a wrong slot
# writes one line at every read.
# $(1): the files, $(2): the build folder, $(3): the design file whose bench runs are run
SLOT_CHECK_SIM = poppy sim -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
  -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
  --top $(BENCH_TOP) --seed 1 --threads 1 --build-threads 1 --stop-after-errors 1
slot_check_runs = $(shell python3 -c 'import json; d = json.load(open("$(1)")); \
  print(" ".join("@".join(run.split()) for run in d["bench"]["plusargs"]))')

define slot_check
	rm -rf $(2)
	mkdir -p $(2)
	printf '%s\n' $(1) > $(2)/files.f
	@$(foreach run,$(call slot_check_runs,$(3)),printf '%s\t%s\n' '$(subst @, ,$(run))' \
	  '$(SLOT_CHECK_SIM) -f $(2)/files.f $(subst @, ,$(run)) $(call bench_start,$(run))' >> $(2)/runs.tsv &&) true
	python3 scripts/slot_check.py --runs $(2)/runs.tsv --design $(3) --out $(2)/runs --jobs $(SLOT_CHECK_JOBS) \
	  --error-line '^ERROR'
endef

# SIGN-OFF
# The whole run of a configuration, one at a time, in its own folder. RECORD=1 writes its figures to
# runs/signoff.csv. $(1): the configuration's name
define signoff_full
	signoff run signoff/$(1).toml --out $(BUILD)/signoff/$(1) -j $(NUM_THREADS) $(if $(RECORD),--record)
endef

# HAND-OFF VIEWS
# The first run copies the parasitics and writes the constraints, abstract and
# copies, and each mode's timing model at each corner then comes from a run of
# its own, with the hook that aligns laypnr's timing with the sign-off timer.
# $(1): the revision's layout folder, $(2): its views folder, $(3): its functional constraints, $(4): its
# functional model constraints. The shift constraints and their model constraints serve every revision.
handoff_sdc = SDC_FUNC=$(1) SDC_SHIFT=$(SDC_SHIFT) SDC_MODEL=$(2) SDC_MODEL_SHIFT=$(HANDOFF_SHIFT_MODEL)

define handoff_views
	rm -rf $(2)
	mkdir -p $(2)/work
	FLOW_BUILD=$(1) HANDOFF_BUILD=$(2) $(call handoff_sdc,$(3),$(4)) NUM_THREADS=$(HANDOFF_THREADS) \
	  laypnr -no_init -no_splash -exit flow/handoff.tcl 2>&1 | tee $(2)/work/handoff.log
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),FLOW_BUILD=$(1) HANDOFF_BUILD=$(2) \
	  $(call handoff_sdc,$(3),$(4)) HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner) HANDOFF_HOOK=tools/handoff_model.tcl \
	  NUM_THREADS=$(HANDOFF_THREADS) laypnr -no_init -no_splash -exit flow/handoff.tcl 2>&1 \
	  | tee $(2)/work/handoff_$(mode)_$(corner).log &&)) true
endef

# HAND-OFF CHECK
# Three timer sessions for each mode and corner, the flat block under the model constraints and under the mode's
# own, and the model in its wrapper, up to HANDOFF_THREADS at once. Their reports are then compared.
# $(1): the views folder, $(2) and $(3): the revision's functional constraints and functional model constraints
HANDOFF_CHECK_SESSIONS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(foreach view,flat mode model,$(mode)_$(view)_$(corner))))

define handoff_check
	rm -rf $(1)/check
	mkdir -p $(1)/check
	python3 scripts/compare_models.py wrapper --netlist $(1)/bayadere.v --out $(1)/check/wrapper.v
	printf '%s\n' $(HANDOFF_CHECK_SESSIONS) | xargs -P $(HANDOFF_THREADS) -I {} sh -c \
	  'mode=$${1%%_*}; rest=$${1#*_}; view=$${rest%%_*}; corner=$${rest#*_}; \
	   HANDOFF_BUILD=$(1) $(call handoff_sdc,$(2),$(3)) COMPARE_MODE=$$mode COMPARE_VIEW=$$view \
	   COMPARE_CORNER=$$corner COMPARE_REPORT=$(1)/check/$$1.rpt sta -no_init -exit scripts/compare_models.tcl \
	   > $(1)/check/$$1.log 2>&1' session {}
	python3 scripts/compare_models.py compare --reports $(1)/check --modes $(HANDOFF_MODES) \
	  --corners $(HANDOFF_CORNERS) | tee $(1)/check/comparison.txt
endef

# ECO LAYOUT
# The stage reads the base database itself and writes the ECO build folder, so FLOW_BUILD is set for it alone.
# $(1): a script run from the repository root, $(2): its log
define eco_layout_run
	mkdir -p $(ECO_BUILD)/logs
	FLOW_BUILD=$(ECO_BUILD) ECO_BASE_BUILD=$(FLOW_BUILD) ECO_EDITS=$(ECO_EDITS) \
	  laypnr -no_init -no_splash -exit $(1) 2>&1 | tee $(ECO_BUILD)/logs/$(2).log
endef

# ECO CONES
# Each group of changed logic is mapped again for area alone, with the cells that the base's synthesis may use.
ECO_DONT_USE := sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_* \
  sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s* sky130_fd_sc_hd__probe_p_* \
  sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* \
  sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einv*

# $(1): the folder of the cones
define eco_cone_remap
	for cone in $(1)/cone_*.v; do \
	  case $$cone in *.mapped.v) continue;; esac; \
	  gatesyn --top $$(basename $$cone .v) --lib $(CELL_LIBERTY) --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
	    $(addprefix --dont-use ,$(ECO_DONT_USE)) -o $${cone%.v}.mapped.v $$cone > $${cone%.v}.log 2>&1 \
	    || { cat $${cone%.v}.log; exit 1; }; \
	  grep 'FLOW-040' $${cone%.v}.log; \
	done
endef

# ECO EQUIVALENCE
# The ECO's routed netlist against the resynthesized patched RTL's netlist, register by register, which share
# their names. Scan is held in functional mode as for the base, and the chain outputs are taken off both. The
# tree builder copies clock gates, so copies are paired with their gate.
ECO_EQ_BUILD := $(BUILD)/eco/eq

define eco_equivalence
	rm -rf $(ECO_EQ_BUILD)
	mkdir -p $(ECO_EQ_BUILD)/in
	cp $(EQ_LIBERTY) $(ECO_EQ_BUILD)/in/
	python3 scripts/drop_ports.py $(ECO_SYNTH_BUILD)/bayadere.v $(ECO_EQ_BUILD)/in/golden.v --top bayadere scan_out
	python3 scripts/drop_ports.py $(ECO_BUILD)/final.v $(ECO_EQ_BUILD)/in/netlist.v --top bayadere scan_out
	{ echo "input_paths:"; \
	  echo "  - 'in/golden.v'"; \
	  echo "  - 'in/netlist.v'"; \
	  echo "verilog_design1_top: 'bayadere'"; \
	  echo "verilog_design2_top: 'bayadere'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(patsubst %,'in/%',$(notdir $(EQ_LIBERTY))))]"; \
	  echo "mode: strict"; \
	  echo "cloned_gates: allow"; \
	  echo "clock: ['clk', 'axil_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(EQ_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(ECO_EQ_BUILD)/job.yaml
	cd $$(realpath $(ECO_EQ_BUILD)) && eqcheck --config job.yaml
endef

# METAL CHANGE LOGIC
# The change's logic is mapped for area onto the island cells alone. Every other cell of the library is barred,
# so the list is taken from the library itself. $(1): the logic's source, $(2): the mapped netlist, $(3): the
# allowed cells
metal_library_cells = $(shell sed -n 's/^ *cell *( *"\(sky130_fd_sc_hd__[^"]*\)").*/\1/p' $(CELL_LIBERTY))

define metal_logic_synthesis
	mkdir -p $(dir $(2))
	gatesyn --top eco_logic --lib $(CELL_LIBERTY) --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --goal area \
	  --threads $(METAL_LOGIC_THREADS) $(addprefix --dont-use ,$(filter-out $(3),$(metal_library_cells))) \
	  --stat $(basename $(2)).stat -o $(2) $(1) > $(basename $(2)).log 2>&1 || { cat $(basename $(2)).log; exit 1; }
	grep 'FLOW-040' $(basename $(2)).log
endef

# METAL CHANGE EQUIVALENCE
# The patched spare netlist against the resynthesized metal RTL's netlist, register by register, as for the ECO
# revision. Unused spare flops are left out of the patched copy first, since no register of the golden pairs
# with them. $(1): the patched netlist, $(2): the working folder
define metal_equivalence_job
	rm -rf $(2)
	mkdir -p $(2)/in
	cp $(EQ_LIBERTY) $(2)/in/
	python3 scripts/drop_ports.py $(METAL_SYNTH_BUILD)/bayadere.v $(2)/in/golden.v --top bayadere scan_out
	python3 scripts/metal_eco.py proof-copy --netlist $(1) --liberty $(EQ_LIBERTY) --out $(2)/proof.v
	python3 scripts/drop_ports.py $(2)/proof.v $(2)/in/netlist.v --top bayadere scan_out
	{ echo "input_paths:"; \
	  echo "  - 'in/golden.v'"; \
	  echo "  - 'in/netlist.v'"; \
	  echo "verilog_design1_top: 'bayadere'"; \
	  echo "verilog_design2_top: 'bayadere'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(patsubst %,'in/%',$(notdir $(EQ_LIBERTY))))]"; \
	  echo "mode: strict"; \
	  echo "cloned_gates: allow"; \
	  echo "clock: ['clk', 'axil_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(METAL_LOGIC_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(2)/job.yaml
endef

define metal_edits_equivalence
	$(call metal_equivalence_job,$(1),$(2))
	cd $$(realpath $(2)) && eqcheck --config job.yaml
endef

# The same proof on a spoiled netlist must fail, and its report must name the spoiled register's data input
# among the points that differ. $(1): the spoiled netlist, $(2): the working folder, $(3): the register
define metal_edits_equivalence_fault
	$(call metal_equivalence_job,$(1),$(2))
	if (cd $$(realpath $(2)) && eqcheck --config job.yaml) > $(2)/run.log 2>&1; then \
	  echo "metal-edits-equivalence-fault: the spoiled netlist was proved equal"; exit 1; fi
	grep 'Verdict:' $(2)/run.log
	python3 -c 'import json, sys; failing = json.load(open("$(2)/report.json"))["diagnosis"]["failing"]; \
	  names = [point["candidate"] for point in failing]; print("points that differ:", " ".join(names)); \
	  sys.exit(0 if any(name.startswith("$(3)$$") for name in names) else 1)'
endef

# LOW-POWER REVISION
# The port activity of one bench run, as a VCD for synthesis. $(1): RTL and bench files, $(2): the dump module,
# $(3): the VCD, $(4): the run
define activity_dump
	mkdir -p $(dir $(3))
	poppy sim -DFUNCTIONAL -DUNIT_DELAY= -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	  $(1) $(2) --top $(BENCH_TOP) --top activity_dump $(4) +activity_vcd=$(3) --seed 1 2>&1 | tee $(dir $(3))/run.log
	grep -q '^BENCH PASS' $(dir $(3))/run.log
	test -s $(3)
endef

# Synthesis with clock gating. $(1): its folder, $(2): its RTL files, $(3): its functional constraints, $(4): the
# activity VCD, $(5): registers without gates, $(6): the power weight
define synthesize_gated
	rm -rf $(1)/stages
	mkdir -p $(1)
	SYNTH_BUILD=$(1) RTL_FILES='$(2)' SDC_FUNC=$(3) ACTIVITY_VCD=$(4) GATING_EXCEPT='$(5)' POWER_WEIGHT=$(6) \
	  gatesyn tools/synth_lp.tcl 2>&1 | tee $(1)/synth.log
endef
