# RESTART FLAG MUTANT
# The checker's reset mode leaves rst_n free after the first reset, so it sees resets shorter than the
# specification allows and the mutated sequencer fails there. The proof is split instead: each netlist equals its
# own RTL register by register, the mutated netlist equals the metal RTL while rst_n is high, and the shortest legal
# reset sets the same register bits to the same values in both. What the reset leaves in the active weight table,
# which has no reset, is argued in record X1.
RESTART_PROOF_ROOT := $(BUILD)/restart_proof
RESTART_PROOF_THREADS := 4
# The specification's minimum core reset, in core cycles. The synchronizer holds the sequencer's own reset for two
# cycles more.
RESTART_RESET_CYCLES := 4

# Registers keep their names, so that the two netlists pair by name and their reset listings compare line by line.
# $(1): the sequencer's source, $(2): the netlist without its extension
define restart_proof_synthesis
	gatesyn -e 'set_thread_count $(RESTART_PROOF_THREADS)' 'read_liberty $(CELL_LIBERTY)' \
	  'read_rtl -top sequencer $(1)' 'set_register_policy keep' 'set_keep_registers' 'set_design_rules -same_polarity' \
	  'synthesize -goal area -stages $(2)_stages' 'write_netlist -flat $(2).v' > $(2).log 2>&1 || { cat $(2).log; exit 1; }
	grep 'FLOW-040' $(2).log
endef

# $(1): the reference, $(2): the netlist, $(3): the name of the job, $(4) and $(5): the lines of the claim
restart_proof_job = { echo "input_paths:"; \
	  echo "  - ['in/$(1).v', 'in/$(1).v.boxes']"; \
	  echo "  - ['in/$(2).v', 'in/$(1).v.boxes']"; \
	  echo "verilog_design1_top: 'sequencer'"; \
	  echo "verilog_design2_top: 'sequencer'"; \
	  echo "liberty_files: ['in/$(notdir $(CELL_LIBERTY))']"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "$(4)"; \
	  echo "$(5)"; \
	  echo "hints: ['in/$(2)_stages']"; \
	  echo "threads: $(RESTART_PROOF_THREADS)"; \
	  echo "budget_wall_s: 60"; \
	  echo "report_json: $(3).json"; \
	  echo "log_file: $(3).log"; }

# What the reset sets, with the cell kind taken off each name. $(1): the netlist, $(2): the working folder
define restart_reset_listing
	$(call restart_proof_job,metal_rtl,$(1),reset_$(1),mode: reset,reset: {rst_n: 0}) > $(2)/reset_$(1).yaml
	echo "reset_cycles: $(RESTART_RESET_CYCLES)" >> $(2)/reset_$(1).yaml
	echo "unset_registers: coupled" >> $(2)/reset_$(1).yaml
	cd $$(realpath $(2)) && eqcheck resets --config reset_$(1).yaml --design 2 > reset_$(1).txt
	head -n 1 $(2)/reset_$(1).txt
	sed -n 's/^\(set [01] [^$$]*\).*/\1/p' $(2)/reset_$(1).txt | sort > $(2)/set_$(1).txt
endef

# The copies, the proofs and the two reset listings. $(1): the patch, $(2): the working folder
define restart_proof_runs
	rm -rf $(2)
	mkdir -p $(2)/src $(2)/in
	cp -r $(METAL_SOURCES)/rtl $(2)/src/
	patch -p1 -F 0 -d $(2)/src --no-backup-if-mismatch < $(1)
	cp $(CELL_LIBERTY) $(2)/in/
	gatesyn ref --top sequencer --findings $(2)/in/metal_rtl.findings -o $(2)/in/metal_rtl.v $(METAL_SOURCES)/rtl/sequencer.sv
	gatesyn ref --top sequencer --findings $(2)/in/mutant_rtl.findings -o $(2)/in/mutant_rtl.v $(2)/src/rtl/sequencer.sv
	$(call restart_proof_synthesis,$(METAL_SOURCES)/rtl/sequencer.sv,$(2)/in/metal)
	$(call restart_proof_synthesis,$(2)/src/rtl/sequencer.sv,$(2)/in/mutant)

	$(call restart_proof_job,metal_rtl,metal,metal,mode: strict,registers: paired) > $(2)/metal.yaml
	cd $$(realpath $(2)) && eqcheck --config metal.yaml 2>&1 | tee metal.out | grep 'Verdict:'
	$(call restart_proof_job,mutant_rtl,mutant,mutant,mode: strict,registers: paired) > $(2)/mutant.yaml
	cd $$(realpath $(2)) && eqcheck --config mutant.yaml 2>&1 | tee mutant.out | grep 'Verdict:'
	$(call restart_proof_job,metal_rtl,mutant,running,mode: strict,constants: {rst_n: 1}) > $(2)/running.yaml
	cd $$(realpath $(2)) && eqcheck --config running.yaml 2>&1 | tee running.out | grep 'Verdict:'

	$(call restart_reset_listing,metal,$(2))
	$(call restart_reset_listing,mutant,$(2))
	grep -qx 'set 0 restart' $(2)/set_metal.txt
endef

.PHONY: restart-mutant-proof restart-mutant-proof-fault

restart-mutant-proof: metal-sources
	$(call restart_proof_runs,tests/cases/restart_mutant.patch,$(RESTART_PROOF_ROOT)/mutant)
	diff $(RESTART_PROOF_ROOT)/mutant/set_metal.txt $(RESTART_PROOF_ROOT)/mutant/set_mutant.txt
	@echo "restart-mutant-proof: the copies agree outside reset, and the reset sets" \
	  "$$(wc -l < $(RESTART_PROOF_ROOT)/mutant/set_mutant.txt) register bits alike in both, restart among them"

# The spoiled copy sets the flag in reset. Every proof must pass, and the listings must part at restart alone.
restart-mutant-proof-fault: metal-sources
	$(call restart_proof_runs,tests/cases/restart_mutant_bad.patch,$(RESTART_PROOF_ROOT)/fault)
	if diff $(RESTART_PROOF_ROOT)/fault/set_metal.txt $(RESTART_PROOF_ROOT)/fault/set_mutant.txt \
	  > $(RESTART_PROOF_ROOT)/fault/set_difference.txt; then \
	  echo "restart-mutant-proof-fault: the spoiled copy's reset sets every register as the metal sequencer's does"; exit 1; fi
	cat $(RESTART_PROOF_ROOT)/fault/set_difference.txt
	test "$$(grep -c '^[<>] ' $(RESTART_PROOF_ROOT)/fault/set_difference.txt)" = 2
	grep -qx '> set 1 restart' $(RESTART_PROOF_ROOT)/fault/set_difference.txt
	@echo "restart-mutant-proof-fault: the proof failed on the spoiled copy, at restart"

# RESTART UNIT BENCH
# One simulation for each length of the test reset, every register from 0. The status goes beside the log rather
# than ending the recipe, because the fault target needs its failing run to finish.
# $(1): the sources, $(2): the log folder, $(3): the reset lengths in cycles
define restart_unit_runs
	mkdir -p $(2)
	$(foreach cycles,$(3),if poppy sim --x-initial 0 --timescale 1ns/1ps --top restart_unit_tb --seed 1 --threads 1 \
	  --build-threads 1 $(1) +reset_cycles=$(cycles) > $(2)/reset_$(cycles).log 2>&1; \
	  then echo 0; else echo $$?; fi > $(2)/reset_$(cycles).status &&) true
endef
