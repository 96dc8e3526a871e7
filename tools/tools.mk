# Tool command lines

GATESYN := gatesyn
PNR := laypnr
SIMULATOR := poppy
EQCHECK := eqcheck
VERILATOR := verilator
SIGNOFF := signoff
PYTHON := python3

TOOL_VERSIONS = $(shell $(GATESYN) --version; $(EQCHECK) --version)

# Kit views
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTERS ?= RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
SRAM_SLOW_LIBS := $(foreach master,$(SRAM_MASTERS),$(KIT)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)
SRAM_MODEL_DIR := $(KIT)/sg13g2_sram/verilog
SRAM_MODELS := $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach master,$(SRAM_MASTERS),$(SRAM_MODEL_DIR)/$(master).v)
CELL_MODELS := tb/models/sg13g2_slgcp_1.sv

# Synthesis of level $(1), with block views $(2) and black boxes $(3), into folder $(4) from
# files $(5), by default the level's synth folder and the RTL of its design description
synth_dir = $(or $(4),$(BUILD)/$(1)/synth)
synth_files = $(or $(5),$(call design_files,$(DESIGN_$(1))))

define synth_recipe
	rm -rf $(synth_dir)/stages $(synth_dir)/$(1).v $(synth_dir)/reference.v
	$(GATESYN) tools/synth.tcl -top $(1) -out $(synth_dir) \
	  -sdc $(SYNTH_SDC_$(1)) -threads $(THREADS) $(addprefix -reset ,$(call design_resets,$(1))) \
	  $(addprefix -macro ,$(SRAM_MASTERS)) \
	  $(addprefix -lib ,$(2)) $(addprefix -blackbox ,$(3)) \
	  $(synth_files) 2>&1 | tee $(synth_dir)/synth.log
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --blackbox ,$(3)) \
	  --ignore-assertions --remove-port scan_out \
	  --findings $(synth_dir)/reference.findings \
	  -o $(synth_dir)/reference.v \
	  $(synth_files) 2>&1 | tee $(synth_dir)/reference.log
	@cat $(synth_dir)/cell_counts.txt
endef

# Equivalence of netlist $(2) with the RTL of level $(1), in folder eqcheck or eqcheck_$(3),
# against the synthesis in folder $(4), by default the level's synth folder
# eqcheck refuses links and inputs in its working folder, so it runs in the real folder with
# its inputs one level below. Scan outputs come off the netlist, as they are off the reference.
# The routed top writes scan_out as the last name of its port list, so the comma before it
# goes too.
equivalence_dir = $(BUILD)/$(1)/eqcheck$(if $(3),_$(3))
equivalence_synth_dir = $(or $(4),$(BUILD)/$(1)/synth)

define equivalence_recipe
	rm -rf $@ $(equivalence_dir)
	mkdir -p $(equivalence_dir)/in
	cp $(equivalence_synth_dir)/reference.v $(equivalence_synth_dir)/reference.v.boxes $(equivalence_dir)/in/
	cp -r $(equivalence_synth_dir)/stages $(equivalence_dir)/in/stages
	perl -0777 -pe 's{^(module\s+\w+\s*\()(.*?)(\);)}{my ($$head, $$ports, $$tail) = ($$1, $$2, $$3); \
	    $$ports =~ s/\bscan_out\b\s*,\s*// or $$ports =~ s/,\s*\bscan_out\b//; "$$head$$ports$$tail"}mse; \
	  s{^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;}{$$1wire$$2 scan_out;}m' \
	  $(2) > $(equivalence_dir)/in/netlist.v
	sed -e 's|@KIT@|$(KIT)|g' -e 's|@THREADS@|$(THREADS)|g' \
	  -e "s|@SRAM_LIBS@|$(foreach lib,$(SRAM_SLOW_LIBS),, '$(lib)')|" tools/equivalence_$(1).yaml > $(equivalence_dir)/job.yaml
	cd $$(realpath $(equivalence_dir)) && $(EQCHECK) --config job.yaml 2>&1 | tee eqcheck.out
endef

# The verdict on a netlist that differs from the RTL
EQUIVALENCE_REJECTED := 'Verdict: NOT-EQUIVALENT (exit 1)'

# Lint of level $(1), from design description $(2), by default the level's own
# Assertion processes sample a reset synchronously, which Verilator reports as
# SYNCASYNCNET on nets that also reset flip-flops; that warning is off.
define lint_recipe
	@mkdir -p $(BUILD)/lint
	printf '`verilator_config\nlint_off -file "%s/*"\n' $(SRAM_MODEL_DIR) > $(BUILD)/lint/kit.vlt
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET -DFUNCTIONAL \
	  --top-module $(1) $(BUILD)/lint/kit.vlt $(SRAM_MODELS) $(CELL_MODELS) $(call design_files,$(or $(2),$(1)))
	@echo "lint: $(or $(2),$(1)) clean"
endef

# Bench runs of the top, one for each plusargs entry
BENCH_DESIGN ?= cell_switch
BENCH_RUNS = $(PYTHON) -c 'import json; print(*json.load(open("designs/$(BENCH_DESIGN).json"))["bench"]["plusargs"], sep="\n")'
BENCH_FILES = $(SRAM_MODELS) $(CELL_MODELS) $(call design_files,$(BENCH_DESIGN)) $(call bench_files,$(BENCH_DESIGN))
BENCH_TOP = $(call design_value,$(BENCH_DESIGN),bench top)
BENCH_PERIOD = +period_ns=$(call design_value,$(BENCH_DESIGN),clocks 0 period_ns)

# Bench in Verilator
#   $(1) build folder and $(2) files, the bench's own where not given
# The top's bench in one C++ file at -Os took over 25 minutes to compile, so it is split and
# built at -O1.
define verilator_build_recipe
	@mkdir -p $(or $(1),$(BUILD)/sim/verilator/obj)
	$(VERILATOR) --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --output-split 20000 --output-split-cfuncs 2000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module $(BENCH_TOP) -Mdir $(or $(1),$(BUILD)/sim/verilator/obj) -o bench $(or $(2),$(BENCH_FILES))
endef

define verilator_bench_recipe
	$(BENCH_RUNS) | while read -r words; do \
	  log=$(BUILD)/sim/verilator/$$(echo "$$words" | tr -cs 'A-Za-z0-9=' '_').log; \
	  echo "sim: verilator $$words"; \
	  if $(BUILD)/sim/verilator/obj/bench $$words $(BENCH_PERIOD) 2>&1 | tee $$log; \
	  then status=0; else status=$$?; fi; \
	  $(call bench_verdict,$$log,$$status,verilator $$words); \
	done
endef

# Bench in the simulator
define simulator_bench_recipe
	@mkdir -p $(BUILD)/sim/simulator
	$(BENCH_RUNS) | while read -r words; do \
	  log=$(BUILD)/sim/simulator/$$(echo "$$words" | tr -cs 'A-Za-z0-9=' '_').log; \
	  echo "sim: simulator $$words"; \
	  if $(SIMULATOR) sim -DFUNCTIONAL --top $(BENCH_TOP) --threads $(THREADS) --seed 1 \
	    $(BENCH_FILES) $$words $(BENCH_PERIOD) 2>&1 | tee $$log; \
	  then status=0; else status=$$?; fi; \
	  $(call bench_verdict,$$log,$$status,simulator $$words); \
	done
endef

# One run of the bench in the simulator
#   $(1) files, $(2) plusargs, $(3) log
define simulator_run_recipe
	@mkdir -p $(dir $(3))
	@echo "sim: simulator $(2)"
	@if $(SIMULATOR) sim -DFUNCTIONAL --top $(BENCH_TOP) --threads $(THREADS) --seed 1 $(1) $(2) 2>&1 | tee $(3); \
	then status=0; else status=$$?; fi; \
	$(call bench_verdict,$(3),$$status,simulator $(2))
endef

# Partition port monitor around the bench, in the simulator, for each bench run or for the
# runs in $(1) when given
MONITOR_BENCH ?= tb/partition_monitor_tb.sv
MONITOR_FILES = $(BENCH_FILES) $(MONITOR_BENCH)

define monitor_bench_recipe
	@mkdir -p $(BUILD)/sim/monitor
	$(if $(1),printf '%s\n' $(1),$(BENCH_RUNS)) | while read -r words; do \
	  log=$(BUILD)/sim/monitor/$$(echo "$$words $(2)" | tr -cs 'A-Za-z0-9=' '_').log; \
	  echo "sim: monitor $$words $(2)"; \
	  if $(SIMULATOR) sim -DFUNCTIONAL --top partition_monitor_tb --threads $(THREADS) --seed 1 \
	    $(MONITOR_FILES) $$words $(2) $(BENCH_PERIOD) 2>&1 | tee $$log; \
	  then status=0; else status=$$?; fi; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$log)" != "MONITOR PASS" ] || ! grep -q '^BENCH PASS' $$log; then \
	    echo "sim: monitor $$words $(2) failed, see $$log"; exit 1; \
	  fi; \
	  echo "sim: monitor $$words passed"; \
	done
endef

# A run passes when it exits with 0, its last BENCH line is BENCH PASS and no line says BENCH FAIL
# Verilator prints a run report after the bench's last line, so the last line alone can't count.
bench_verdict = \
  if [ $(2) -ne 0 ] || [ "$$(grep '^BENCH ' $(1) | tail -n 1)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(1); then \
    echo "sim: $(3) failed, see $(1)"; exit 1; \
  fi; \
  echo "sim: $(3) passed"

# Sign-off runs
signoff_design_recipe = $(SIGNOFF) run signoff/$(1).toml --only lock,design,bench,coverage,mutants -j $(THREADS)
signoff_early_recipe = $(SIGNOFF) run signoff/$(1).toml --early $(2) --out $(BUILD)/signoff/$(1).early -j $(THREADS)
signoff_lock_recipe = $(SIGNOFF) lock

# Sign-off checks $(2) of configuration $(1), into folder $(3), with the settings of
# its [vars] in $(4) as -D NAME=VALUE
signoff_only_recipe = $(SIGNOFF) run signoff/$(1).toml --only $(2) --out $(3) -j $(THREADS) $(4)

# Model tests
model_test_recipe = $(PYTHON) -m pytest -q tests

# Simulation of bench $(1) with files $(2) and options $(3), logged to $(CHECKS_DIR)/$(4).log
# A run passes when it exits with 0 and its last line ends in PASS.
define check_simulation
	@mkdir -p $(CHECKS_DIR)
	@echo "checks: simulating $(1), log $(CHECKS_DIR)/$(4).log"
	@if $(SIMULATOR) sim -DFUNCTIONAL --top $(1) --threads $(THREADS) --seed 1 $(3) $(2) 2>&1 \
	    | tee $(CHECKS_DIR)/$(4).log; then status=0; else status=$$?; fi; \
	if [ $$status -ne 0 ] || ! tail -n 1 $(CHECKS_DIR)/$(4).log | grep -q ' PASS$$'; then \
	  echo "checks: $(4) failed (exit $$status)"; exit 1; \
	fi; \
	echo "checks: $(4) passed"
endef

# Gate-level run of the top's bench for the reset hunt
# Files $(1), modules that start from a two-state random state $(2), start seed $(3), plusargs
# $(4), log $(5); the exit status goes to $(5).status. Each run is held to the cores of
# HUNT_CPUS, since the two-state trial uses helper threads beyond --threads. Its fast,
# untimed forms without assertions cut a run from eight minutes to two, and the netlists
# lose nothing by them, since they hold no assertions and run without delays.
HUNT_TIMEOUT ?= 900
HUNT_CPUS ?= $(shell cores=$$(nproc); echo $$((cores - 3))-$$((cores - 1)))

define hunt_simulation
	@mkdir -p $(dir $(5))
	@if timeout $(HUNT_TIMEOUT) taskset -c $(HUNT_CPUS) $(SIMULATOR) sim -DFUNCTIONAL -nospecify --top $(BENCH_TOP) \
	    --threads 1 --build-threads 1 --seed $(3) --two-state=random:$(3) $(addprefix --two-state-module ,$(2)) \
	    --two-state-fast --two-state-untimed --two-state-no-assert $(1) $(4) $(BENCH_PERIOD) > $(5) 2>&1; \
	then echo 0 > $(5).status; else echo $$? > $(5).status; fi
endef
