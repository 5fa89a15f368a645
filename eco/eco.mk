# Respin RTL: patched copies of the design, their netlists and benches

.PHONY: eco-copies eco-synth eco-bench eco-bench-base eco-ci

ECO_OUT := build/eco

# Files of a copy: the RTL, the model and its tests, the bench, and the specification that the code
# generator checks. The copy's vectors come from its own model.
ECO_FILES := $(RTL_FILES) $(wildcard model/*.py) tb/ppmd_tb.sv tb/ppmd_tb_monitor.sv $(wildcard tb/models/*.v) \
    tests/run_bench.sh tests/bench_runs.txt tests/test_model.py doc/specification.rst
ECO_PATCHES_change1 := eco/change1.patch
ECO_PATCHES_respin := eco/change1.patch eco/change2.patch

# Steps of one copy: $(1) name
define eco_copy

$(ECO_OUT)/stamps/$(1)_copy: FORCE
	@$$(call STAMP,$(1)) eco/design_json.py $$(ECO_FILES) $$(ECO_PATCHES_$(1))

# Copy, patch, regenerate the vectors from the patched model, and describe the copy
$(ECO_OUT)/$(1)/design.json: $(ECO_OUT)/stamps/$(1)_copy
	rm -rf $(ECO_OUT)/$(1)/rtl $(ECO_OUT)/$(1)/model $(ECO_OUT)/$(1)/tb $(ECO_OUT)/$(1)/tests $(ECO_OUT)/$(1)/doc
	mkdir -p $(ECO_OUT)/$(1)/logs
	@echo "$(1): copying $$(words $$(ECO_FILES)) files"
	@cp --parents $$(ECO_FILES) $(ECO_OUT)/$(1)/
	for patch in $$(ECO_PATCHES_$(1)); do \
	    echo "$(1): applying $$$$patch"; \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_OUT)/$(1) -i $(CURDIR)/$$$$patch || exit 1; \
	done
	cd $(ECO_OUT)/$(1) && python3 model/gen_cases.py > logs/gen_cases.log
	@grep -v "^wrote" $(ECO_OUT)/$(1)/logs/gen_cases.log
	python3 eco/design_json.py . $(ECO_OUT)/$(1)

$(ECO_OUT)/stamps/$(1)_synth: $(ECO_OUT)/$(1)/design.json FORCE
	@$$(call STAMP,$$(SYNTH_SETTINGS)) flow/synth.tcl $$(RTL_FILES:%=$(ECO_OUT)/$(1)/%)

# Synthesize the copy as the base is synthesized, for the equivalence check of its ECO
$(ECO_OUT)/$(1)/1_synth.v: $(ECO_OUT)/stamps/$(1)_synth
	TOP=$$(DESIGN) OUT_DIR=$(ECO_OUT)/$(1) RTL_FILES='$$(RTL_FILES:%=$(ECO_OUT)/$(1)/%)' RTL_INCLUDE='' \
	    MACRO_LIBS='$$(SRAMS:%=$$(KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib)' NETLIST=$$@ TMPDIR=/tmp \
	    SYNTH_MODE=flat $$(SYNTH_SETTINGS) nice yosys -c flow/synth.tcl -l $(ECO_OUT)/$(1)/logs/1_synth.log >/dev/null

.PHONY: eco-model-$(1) eco-bench-$(1) eco-signoff-$(1)

# Model tests of the copy
eco-model-$(1): $(ECO_OUT)/$(1)/design.json
	cd $(ECO_OUT)/$(1) && python3 -m pytest -q -p no:cacheprovider tests/test_model.py

# Bench runs of the copy with the project's runner, from the copy's root
eco-bench-$(1): $(ECO_OUT)/$(1)/design.json
	BENCH_BUILD=$(CURDIR)/$(ECO_OUT)/$(1)/bench BENCH_JOBS=4 bash $(ECO_OUT)/$(1)/tests/run_bench.sh

# The same runs under sign-off, through the copy's design.json
eco-signoff-$(1): $(ECO_OUT)/$(1)/design.json
	nice signoff run signoff/ppmd_$(1).toml --only design,bench --out $(ECO_OUT)/signoff_bench_$(1) \
	    | tee $(ECO_OUT)/$(1)/logs/signoff_bench.log
	grep -q "^SIGNOFF PARTIAL" $(ECO_OUT)/$(1)/logs/signoff_bench.log

endef

$(foreach copy,change1 respin,$(eval $(call eco_copy,$(copy))))

eco-copies: $(ECO_OUT)/change1/design.json $(ECO_OUT)/respin/design.json
eco-synth: $(ECO_OUT)/change1/1_synth.v $(ECO_OUT)/respin/1_synth.v
eco-bench: eco-model-change1 eco-model-respin eco-bench-change1 eco-bench-respin
eco-ci: eco-model-change1 eco-model-respin eco-signoff-change1 eco-signoff-respin

# The respin's bench on the base RTL must fail its new checks
eco-bench-base: $(ECO_OUT)/respin/design.json
	bash tests/respin/base_fails.sh $(ECO_OUT)/respin $(ECO_OUT)/base_rtl
