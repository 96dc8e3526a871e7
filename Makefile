# Gaur-PSW cell switch

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS := 4

# Products
# The switch of the specification is built by default. PRODUCT=144 builds the 144 MHz
# derivative on 256x64 SRAMs from the same sources into a build folder of its own: the RTL
# files that the patches in rtl/derivative_144 change are patched copies there, its SDCs
# are the committed ones written for its period and crossbar shares, and its flow settings
# add flow/LEVEL/settings_144.tcl to each level's own.
#
# A product also sets what its own checks take in place of release 2.4's: the top's share of
# a crossbar path in flat timing (3.8 ns), the egress SRAM that the timing cases name, the
# release whose mean clock arrival a level is held to (release 2.0), the bad floorplan of the
# floorplan check, and the folder of the hand-off's SDCs with the SDCs of its extra grade.
PRODUCT ?=
ifeq ($(PRODUCT),)
BUILD := build
RELEASE := 2.4
SIGNOFF_GRADE := 128
SRAM_MASTERS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
else ifeq ($(PRODUCT),144)
BUILD := build/144
RELEASE := 3.4
SIGNOFF_GRADE := 144
SRAM_MASTERS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
PRODUCT_PERIOD := 6.944
PRODUCT_GRADE := 144 MHz
PRODUCT_SDC_SETTINGS_beam_port := xbar_in_budget=1.2 xbar_out_budget=1.0
PRODUCT_SDC_SETTINGS_cell_switch :=
CROSSBAR_TOP_NS := 3.3
TIMING_CASE_SRAM := u_egress.u_es.g_half[0].u_macro
CLOCK_MEAN_REFERENCE :=
FLOORPLAN_CASE := check-floorplan-pairs-case check-floorplan-release30-case
HANDOFF_SDC_DIR := $(BUILD)/sdc/product
HANDOFF_GRADE_SDC :=
else
$(error PRODUCT=$(PRODUCT) names no product: leave it empty for release 2.4, or give 144 for the derivative)
endif

# Current release
# Release 2.4 is built from the tree's own RTL, model and tests by the normal flow. Its
# syntheses, layouts and views stand in each level's synth, layout and views folders, and
# its sign-off configurations are those of the 128 MHz grade with release 2.1's power goals.
# The simulations, own checks, hand-off and sign-off runs judge this release, or the
# derivative's release 3.4 under PRODUCT=144.
DESIGN_beam_port := beam_port$(if $(PRODUCT),_$(PRODUCT))
DESIGN_cell_switch := cell_switch$(if $(PRODUCT),_$(PRODUCT))
SYNTH_beam_port := $(BUILD)/beam_port/synth
SYNTH_cell_switch := $(BUILD)/cell_switch/synth
RESULT_beam_port := $(BUILD)/beam_port/layout
RESULT_cell_switch := $(BUILD)/cell_switch/layout
VIEWS_beam_port := $(BUILD)/beam_port/views
VIEWS_cell_switch := $(BUILD)/cell_switch/views
SIGNOFF_NAME_beam_port := beam_port_$(SIGNOFF_GRADE)
SIGNOFF_NAME_cell_switch := cell_switch_$(SIGNOFF_GRADE)
BENCH_DESIGN := $(DESIGN_cell_switch)
export PRODUCT

# Derivative's RTL and SDCs
# The patched copies are written whenever make starts, and rewritten only when their text
# changes, so that every rule and sign-off run finds them.
ifneq ($(PRODUCT),)
PRODUCT_PATCHES := $(wildcard rtl/derivative_$(PRODUCT)/*.sv.patch)
PRODUCT_RTL := $(patsubst rtl/derivative_$(PRODUCT)/%.sv.patch,$(BUILD)/rtl/%.sv,$(PRODUCT_PATCHES))
PRODUCT_RTL_STATUS := $(shell scripts/patch_rtl.sh $(BUILD)/rtl $(PRODUCT_PATCHES) >&2; echo $$?)
ifneq ($(PRODUCT_RTL_STATUS),0)
$(error the patches in rtl/derivative_$(PRODUCT) do not apply)
endif
PRODUCT_SDC_DIR := $(BUILD)/sdc/product
SYNTH_SDC_beam_port := $(PRODUCT_SDC_DIR)/beam_port_func.sdc
SYNTH_SDC_cell_switch := $(PRODUCT_SDC_DIR)/cell_switch_func.sdc
LAYOUT_SDC_beam_port := $(SYNTH_SDC_beam_port)
LAYOUT_SDC_cell_switch := $(SYNTH_SDC_cell_switch)
LAYOUT_PRODUCT := PRODUCT=$(PRODUCT)

$(PRODUCT_SDC_DIR)/settings.sha256: FORCE
	$(call content_stamp,scripts/grade_sdc.py,$(PRODUCT_PERIOD) $(PRODUCT_GRADE) \
	  $(PRODUCT_SDC_SETTINGS_beam_port) / $(PRODUCT_SDC_SETTINGS_cell_switch))

$(PRODUCT_SDC_DIR)/%.sdc: constraints/%.sdc scripts/grade_sdc.py $(PRODUCT_SDC_DIR)/settings.sha256
	@mkdir -p $(@D)
	$(PYTHON) scripts/grade_sdc.py --sdc $< --period $(PRODUCT_PERIOD) --grade '$(PRODUCT_GRADE)' \
	  $(addprefix --set ,$(PRODUCT_SDC_SETTINGS_$(firstword $(subst _func, ,$(subst _shift, ,$*))))) --output $@

$(BUILD)/beam_port/synth/inputs.sha256: $(SYNTH_SDC_beam_port)
$(BUILD)/cell_switch/synth/inputs.sha256: $(SYNTH_SDC_cell_switch)
else
SYNTH_SDC_beam_port := constraints/beam_port_func.sdc
SYNTH_SDC_cell_switch := constraints/cell_switch_func.sdc
endif

# RTL files of the product
# product_rtl gives the product's patched copy for each rtl/NAME.sv that it patches, and
# committed_rtl the committed file for each copy. A bench or bad input that copies the RTL
# into a folder of its own lays the patched copies over it with copy_product_rtl.
product_rtl = $(foreach file,$(1),$(if $(filter $(patsubst rtl/%,$(BUILD)/rtl/%,$(file)),$(PRODUCT_RTL)),$(patsubst rtl/%,$(BUILD)/rtl/%,$(file)),$(file)))
committed_rtl = $(if $(PRODUCT_RTL),$(patsubst $(BUILD)/rtl/%,rtl/%,$(1)),$(1))
copy_product_rtl = $(if $(PRODUCT_RTL),cp $(PRODUCT_RTL) $(1)/)

include tools/tools.mk

# Design descriptions
design_value = $(shell $(PYTHON) -c 'import json, sys; value = json.load(open(sys.argv[1])); [value := value[int(key) if key.isdigit() else key] for key in sys.argv[2:]]; print(*value) if isinstance(value, list) else print(value)' designs/$(1).json $(2))
design_files = $(call design_value,$(1),files)
bench_files = $(call design_value,$(1),bench files)
design_resets = $(shell $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); print(design["reset"]["port"], *[reset["port"] for reset in design.get("more_resets", [])])' designs/$(1).json)

# Content stamps
# A stamp is rewritten only when the hash of its files and words changes, so a stage reruns on a
# change of content and never on a new date alone.
quote = '$(subst ','\'',$(1))'
define content_stamp
	@mkdir -p $(@D)
	@{ echo $(call quote,$(2)); sha256sum $(1); } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; echo "stamp: $@ changed"; fi
endef

.PHONY: bench-beam_port bench-cell_switch all synth synth-beam_port synth-cell_switch equivalence-beam_port lint sim sim-verilator sim-simulator \
  model-test bench early early-beam_port early-cell_switch check-lock check FORCE

all: synth

# Synthesis
BEAM_PORT_SLOW_LIB := $(BUILD)/beam_port/views/beam_port_slow.lib
BLOCK_LIBS_cell_switch := $(wildcard $(BEAM_PORT_SLOW_LIB))
BLACKBOXES_cell_switch := beam_port

synth: synth-beam_port synth-cell_switch

synth-beam_port: $(BUILD)/beam_port/synth/beam_port.v
synth-cell_switch: $(BUILD)/cell_switch/synth/cell_switch.v

$(BUILD)/%/synth/inputs.sha256: FORCE
	$(call content_stamp,$(call design_files,$(DESIGN_$*)) $(SYNTH_SDC_$*) /opt/signoff/sdc.tcl \
	  tools/synth.tcl tools/tools.mk $(SLOW_LIBS) $(BLOCK_LIBS_$*),$(TOOL_VERSIONS) $(BLACKBOXES_$*) $(THREADS))

$(BUILD)/beam_port/synth/beam_port.v: $(BUILD)/beam_port/synth/inputs.sha256
	$(call synth_recipe,beam_port)

$(BUILD)/cell_switch/synth/cell_switch.v: $(BUILD)/cell_switch/synth/inputs.sha256
	$(call synth_recipe,cell_switch,$(BLOCK_LIBS_cell_switch),$(BLACKBOXES_cell_switch))

# Layout flow
-include flow/flow.mk
-include scripts/checks.mk
-include scripts/timing.mk
-include scripts/hunt.mk
-include scripts/handoff_gds.mk

# Equivalence of the last netlist of the flow with the RTL
# The top's job compares the partitions at their pins. CI lays out only the partition, so
# the routed netlists of both levels are proved in make signoff.
EQUIVALENCE_DATABASE_beam_port ?= $(RESULT_beam_port)/4_global.odb
EQUIVALENCE_NETLIST_beam_port ?= $(RESULT_beam_port)/4_global.v
EQUIVALENCE_DATABASE_cell_switch ?= $(RESULT_cell_switch)/final.odb
EQUIVALENCE_NETLIST_cell_switch ?= $(RESULT_cell_switch)/final.v

define equivalence_level
equivalence-$(1): $(BUILD)/$(1)/equivalence.pass

$(BUILD)/$(1)/equivalence.sha256: $(BUILD)/$(1)/synth/$(1).v $$(EQUIVALENCE_DATABASE_$(1)) FORCE
	$$(call content_stamp,$(BUILD)/$(1)/synth/reference.v $$(EQUIVALENCE_NETLIST_$(1)) \
	  tools/equivalence_$(1).yaml tools/tools.mk,$$(TOOL_VERSIONS) $(THREADS))

$(BUILD)/$(1)/equivalence.pass: $(BUILD)/$(1)/equivalence.sha256
	$$(call equivalence_recipe,$(1),$$(EQUIVALENCE_NETLIST_$(1)))
	cp $$< $$@
endef

$(eval $(call equivalence_level,beam_port))
$(eval $(call equivalence_level,cell_switch))

.PHONY: equivalence-cell_switch equivalence-top equivalence-partition equivalence-flipped equivalence-case \
  clock-report-top clock-report-partition \
  equivalence-flipped-partition

# Give the sign-off summary names without an underscore, which its pass pattern reads
# The partition's proof takes its routed netlist from SIGNOFF_CHECK_VARS.
equivalence-top: equivalence-cell_switch
equivalence-partition: equivalence-beam_port
clock-report-top: clock-report-cell_switch
clock-report-partition: clock-report-beam_port

# Bad input: the release's top netlist with one gate of the top's logic changed, which must be rejected
EQUIVALENCE_CASE_GATE ?= 0

equivalence-flipped: $(SYNTH_cell_switch)/cell_switch.v $(RESULT_cell_switch)/final.odb
	$(PYTHON) tests/cases/make_flipped_gate.py --gate $(EQUIVALENCE_CASE_GATE) \
	  $(RESULT_cell_switch)/final.v $(BUILD)/cell_switch/flipped.v
	$(call equivalence_recipe,cell_switch,$(BUILD)/cell_switch/flipped.v,flipped,$(SYNTH_cell_switch))

# Bad input: the routed partition with one gate changed, which the partition's job must reject
equivalence-flipped-partition: $(SYNTH_beam_port)/beam_port.v $(RESULT_beam_port)/final.odb
	$(PYTHON) tests/cases/make_flipped_gate.py --gate $(EQUIVALENCE_CASE_GATE) \
	  $(RESULT_beam_port)/final.v $(BUILD)/beam_port/flipped.v
	$(call equivalence_recipe,beam_port,$(BUILD)/beam_port/flipped.v,flipped,$(SYNTH_beam_port))

equivalence-case:
	$(call expect_failure,equivalence-flipped,$(EQUIVALENCE_REJECTED))
	$(call expect_failure,equivalence-flipped-partition,$(EQUIVALENCE_REJECTED))

# Lint
lint:
	$(call lint_recipe,beam_port,$(DESIGN_beam_port))
	$(call lint_recipe,cell_switch,$(DESIGN_cell_switch))

# Simulation of the top's bench
sim: sim-verilator sim-simulator

$(BUILD)/sim/verilator.sha256: FORCE
	$(call content_stamp,$(BENCH_FILES) tools/tools.mk,$(BENCH_TOP))

$(BUILD)/sim/verilator/obj/bench: $(BUILD)/sim/verilator.sha256
	$(verilator_build_recipe)

sim-verilator: $(BUILD)/sim/verilator/obj/bench
	$(verilator_bench_recipe)

sim-simulator:
	$(simulator_bench_recipe)

# Grant rules at the partition ports, around every bench run, and the monitor on a wrong plan
.PHONY: sim-monitor sim-monitor-wrong-plan sim-monitor-case

sim-monitor:
	$(call monitor_bench_recipe)

sim-monitor-wrong-plan:
	$(call monitor_bench_recipe,+test=reservation,+monitor_fault=plan)

sim-monitor-case:
	@mkdir -p $(BUILD)/sim
	@$(MAKE) --no-print-directory sim-monitor-wrong-plan > $(BUILD)/sim/monitor-case.log 2>&1 || true
	@if grep -q 'MONITOR FAIL' $(BUILD)/sim/monitor-case.log; then \
	  echo "sim: the monitor failed on a wrong plan, as it must"; \
	else \
	  echo "sim: the monitor passed a wrong plan, see $(BUILD)/sim/monitor-case.log"; exit 1; \
	fi

# Counter saturation
# The run takes 9.1 ms of simulation, so it stands apart from the sign-off runs.
SATURATION_RUN = +test=saturation +limit_ns=20000000 $(BENCH_PERIOD)
WRAPPING_DIR = $(BUILD)/sim/wrapping

.PHONY: sim-saturation sim-saturation-wrapping sim-saturation-case

sim-saturation:
	$(call simulator_run_recipe,$(BENCH_FILES),$(SATURATION_RUN),$(BUILD)/sim/saturation.log)

# Bad input: port counters that wrap at 0xFFFF
COUNTERS_RTL := $(call product_rtl,rtl/port_counters.sv)

sim-saturation-wrapping:
	rm -rf $(WRAPPING_DIR)
	mkdir -p $(WRAPPING_DIR)
	sed 's/sum\[16\] ? 16.hFFFF : sum\[15:0\]/sum[15:0]/' $(COUNTERS_RTL) > $(WRAPPING_DIR)/port_counters.sv
	! cmp -s $(COUNTERS_RTL) $(WRAPPING_DIR)/port_counters.sv
	$(call simulator_run_recipe,$(subst $(COUNTERS_RTL),$(WRAPPING_DIR)/port_counters.sv,$(BENCH_FILES)),\
	  $(SATURATION_RUN),$(WRAPPING_DIR)/saturation.log)

sim-saturation-case:
	@mkdir -p $(BUILD)/sim
	@if $(MAKE) --no-print-directory sim-saturation-wrapping > $(BUILD)/sim/saturation-case.log 2>&1; then \
	  echo "sim: the saturation run passed counters that wrap, see $(BUILD)/sim/saturation-case.log"; exit 1; \
	elif grep -q 'INVALID_DROPS past 0xFFFF' $(BUILD)/sim/saturation-case.log; then \
	  echo "sim: the saturation run failed on counters that wrap, as it must"; \
	else \
	  echo "sim: the wrapping case failed for another reason, see $(BUILD)/sim/saturation-case.log"; exit 1; \
	fi

# Reference model
model-test:
	$(model_test_recipe)

# Sign-off of the sources, bench and mutants, both levels side by side
bench:
	$(MAKE) --no-print-directory -j 2 bench-beam_port bench-cell_switch

bench-beam_port:
	$(call signoff_design_recipe,$(SIGNOFF_NAME_beam_port))

bench-cell_switch:
	$(call signoff_design_recipe,$(SIGNOFF_NAME_cell_switch))

# Sign-off of the sources and bench alone, without coverage and mutants, both levels side by side
BENCH_ONLY_CHECKS := lock,design,bench

.PHONY: bench-only bench-only-beam_port bench-only-cell_switch
bench-only:
	$(MAKE) --no-print-directory -j 2 bench-only-beam_port bench-only-cell_switch

bench-only-beam_port bench-only-cell_switch: bench-only-%:
	$(call signoff_only_recipe,$(SIGNOFF_NAME_$*),$(BENCH_ONLY_CHECKS),$(BUILD)/signoff/$(SIGNOFF_NAME_$*).bench)

# Constraints before routing, on the placed partition and on the top's netlist
EARLY_DATABASE_beam_port ?= $(RESULT_beam_port)/4_global.odb
EARLY_DEF_beam_port ?= $(RESULT_beam_port)/4_global.def

early: early-beam_port early-cell_switch

early-beam_port: $(EARLY_DATABASE_beam_port)
	$(call signoff_early_recipe,$(SIGNOFF_NAME_beam_port),$(EARLY_DEF_beam_port))

early-cell_switch: $(SYNTH_cell_switch)/cell_switch.v
	$(call signoff_early_recipe,$(SIGNOFF_NAME_cell_switch),$<)

check-lock:
	$(signoff_lock_recipe)

# DRC of the release's GDS with the kit's whole deck, a sign-off run of its own per level
# A release run leaves the deck's extra rules out of a block of over 10,000 cells, and
# these runs take them in. Each has its own folder, since a run empties its folder.
# The deck's six extra rule sets run one to a process; the top's take up to 40 minutes
# and 13 GB, so the top runs them all at once and the partition four at once.
DRC_FULL_THREADS_beam_port ?= 4
DRC_FULL_THREADS_cell_switch ?= 6

.PHONY: drc-full drc-full-beam_port drc-full-cell_switch
drc-full: drc-full-beam_port drc-full-cell_switch

drc-full-beam_port drc-full-cell_switch: drc-full-%:
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run signoff/$(SIGNOFF_NAME_$*).toml --only drc --out $(BUILD)/signoff/$(SIGNOFF_NAME_$*)_drc_full \
	  -j $(DRC_FULL_THREADS_$*) 2>&1 | tee $(BUILD)/signoff/$(SIGNOFF_NAME_$*)_drc_full.log
	@grep -q '^PASS  drc ' $(BUILD)/signoff/$(SIGNOFF_NAME_$*)_drc_full.log

# Sign-off of both levels of the release from a clean checkout
# Every level is built to GDS and its views first. The partition's DRC with the whole deck
# starts in the background with the partition's whole run. The top's configuration names
# the partition's report, which a run must find at its start, so the top's DRC with the
# whole deck starts with the top's whole run, once the partition's is done, and goes on
# while the own checks run. The project's own checks run on the routed databases and on
# the reports of these runs. Every step runs, and the target fails if any sign-off run
# ends in anything but SIGNOFF PASS or any own check fails.
# A release run adds --release, with the sign-off command's release bars and nothing open.
SIGNOFF_THREADS ?= 8
SIGNOFF_RUN_FLAGS ?=
SIGNOFF_CHECKS := own-checks own-check-cases unit-tests unit-tests-case sim-monitor sim-monitor-case \
  sim-saturation sim-saturation-case hunt-short hunt-case \
  clock-report-partition clock-report-top clock-report-flat flat-timing timing-cases equivalence-top equivalence-partition \
  equivalence-case view-timing handoff-timing handoff-gds handoff-cases
SIGNOFF_CHECK_VARS := SCAN_STAGE=final TARGETS_STAGE_beam_port=final TARGETS_STAGE_cell_switch=final \
  EQUIVALENCE_DATABASE_beam_port=$(RESULT_beam_port)/final.odb EQUIVALENCE_NETLIST_beam_port=$(RESULT_beam_port)/final.v
SIGNOFF_SUMMARY := $(BUILD)/signoff/summary.txt

# The sign-off command writes a whole run of every product to build/signoff/NAME.
SIGNOFF_RUN_DIR := build/signoff

# The recipe below calls make through this name. make -n runs every recipe line that names
# $(MAKE) itself, which would start the whole runs.
SIGNOFF_MAKE = $(MAKE) --no-print-directory

# Whole run of one level, whose verdict goes to the summary
define signoff_whole_run
	echo "signoff: whole run of $(1)"; \
	$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RUN_FLAGS) 2>&1 \
	  | tee $(BUILD)/signoff/$(1).log || true; \
	verdict=$$(grep '^SIGNOFF ' $(BUILD)/signoff/$(1).log | tail -n 1); \
	echo "$(1): $${verdict:-no verdict}" >> $(SIGNOFF_SUMMARY)
endef

.PHONY: signoff
signoff: views
	@mkdir -p $(BUILD)/signoff
	@rm -f $(SIGNOFF_SUMMARY)
	@echo "signoff: DRC of the partition with the whole deck in the background, log $(BUILD)/signoff/drc_full_beam_port.log"; \
	$(SIGNOFF_MAKE) drc-full-beam_port > $(BUILD)/signoff/drc_full_beam_port.log 2>&1 & partition_drc=$$!; \
	$(call signoff_whole_run,$(SIGNOFF_NAME_beam_port)); \
	echo "signoff: DRC of the top with the whole deck in the background, log $(BUILD)/signoff/drc_full_cell_switch.log"; \
	$(SIGNOFF_MAKE) drc-full-cell_switch > $(BUILD)/signoff/drc_full_cell_switch.log 2>&1 & top_drc=$$!; \
	$(call signoff_whole_run,$(SIGNOFF_NAME_cell_switch)); \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "signoff: own check $$check"; \
	  if $(SIGNOFF_MAKE) $$check $(SIGNOFF_CHECK_VARS); then \
	    echo "$$check: PASS" >> $(SIGNOFF_SUMMARY); \
	  else \
	    echo "$$check: FAIL" >> $(SIGNOFF_SUMMARY); \
	  fi; \
	done; \
	echo "signoff: waiting for the DRC runs with the whole deck"; \
	if wait $$partition_drc; then echo "drc-full-partition: PASS"; else echo "drc-full-partition: FAIL"; fi >> $(SIGNOFF_SUMMARY); \
	if wait $$top_drc; then echo "drc-full-top: PASS"; else echo "drc-full-top: FAIL"; fi >> $(SIGNOFF_SUMMARY)
	@echo "signoff: summary"
	@cat $(SIGNOFF_SUMMARY)
	@if grep -v -e '^[a-z0-9_]*: SIGNOFF PASS' -e '^[a-z-]*: PASS$$' $(SIGNOFF_SUMMARY); then \
	  echo "signoff: release $(RELEASE) not signed off"; exit 1; \
	fi
	@echo "signoff: release $(RELEASE), every level passed and every own check passed"

# Continuous integration
# Every step runs in a make call of its own and prints its result, and the target fails if
# any step failed.
CHECK_STEPS := check-lock lint model-test bench unit-tests unit-tests-case sim-monitor sim-monitor-case sim-saturation \
  sim-saturation-case early check-global-beam_port equivalence-beam_port

# Steps of the 144 MHz derivative, each the same target under PRODUCT=144
# Its sign-off runs of the sources and bench leave coverage and mutants to make signoff, to
# keep the run near 20 minutes.
CHECK_STEPS_144 := lint bench-only unit-tests unit-tests-case sim-monitor sim-monitor-case sim-saturation \
  sim-saturation-case early check-global-beam_port check-floorplan-pairs-case check-floorplan-release30-case \
  equivalence-beam_port
ifeq ($(PRODUCT),)
CHECK_STEPS += $(addprefix 144-,$(CHECK_STEPS_144))
endif

.PHONY: $(addprefix 144-,$(CHECK_STEPS_144))
$(addprefix 144-,$(CHECK_STEPS_144)): 144-%:
	$(MAKE) --no-print-directory PRODUCT=144 $*

check:
	@failed=0; \
	for step in $(CHECK_STEPS); do \
	  echo "check: step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "check: $$step passed"; \
	  else \
	    echo "check: $$step failed"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

FORCE:
