# Release 1.1 function change

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/release_1_1.patch
ECO_SOURCES = $(shell find rtl model tb tests -type f ! -path '*/.*' ! -path '*/__pycache__/*' | LC_ALL=C sort)

.PHONY: eco-sources eco-tests eco-tests-case model-test-eco bench-eco check-eco function-eco

# Copy of the sources with the patch applied
# The copy is made again whenever the patch or a copied source changes, or the copy is gone.
eco-sources: $(ECO_DIR)/src.sha256

$(ECO_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(ECO_PATCH) $(ECO_SOURCES),release 1.1)

$(ECO_DIR)/src.sha256: $(ECO_DIR)/inputs.sha256 $(ECO_SRC)/.patched
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	@echo "eco: copying rtl, model, tb and tests into $(ECO_SRC)"
	@cp --parents $(ECO_SOURCES) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $(ECO_PATCH)
	touch $(ECO_SRC)/.patched
	cp $< $@

$(ECO_SRC)/.patched: ;

# Unit benches of the three registers
# Each runs on the release 1.1 copy, where it must pass, and on the release 1.0 RTL, where
# it must fail on the event that meets its clearing write.
ECO_BENCHES := sticky scrub swap

ECO_RTL_sticky := switch_pkg clock_gate port_counters
ECO_RTL_scrub := switch_pkg switch_registers
ECO_RTL_swap := switch_pkg sram_256x16 switch_plan_store
ECO_MODELS_sticky = $(CELL_MODELS)
ECO_MODELS_swap = $(SRAM_MODELS)

ECO_FAILURE_sticky := 'BENCH FAIL STATUS bit 0 with the restart in the clearing cycle: read 0, expected 1'
ECO_FAILURE_scrub := 'BENCH FAIL SCRUB_COUNT cleared in the cycle of the scrub: read 0, expected 1'
ECO_FAILURE_swap := 'BENCH FAIL SWAP_MISSES cleared at the frame boundary: read 0, expected 1'

eco_bench_files = $(ECO_MODELS_$(1)) $(patsubst %,$(2)/%.sv,$(ECO_RTL_$(1))) $(ECO_SRC)/tests/$(1)_clear_tb.sv

define eco_bench
.PHONY: eco-test-$(1) eco-test-$(1)-1.0

eco-test-$(1): $(ECO_DIR)/src.sha256
	$$(call check_simulation,$(1)_clear_tb,$$(call eco_bench_files,$(1),$(ECO_SRC)/rtl),,$(1)_clear)

eco-test-$(1)-1.0: $(ECO_DIR)/src.sha256
	$$(call check_simulation,$(1)_clear_tb,$$(call eco_bench_files,$(1),rtl),,$(1)_clear_1.0)
endef

$(foreach bench,$(ECO_BENCHES),$(eval $(call eco_bench,$(bench))))

eco-tests: $(addprefix eco-test-,$(ECO_BENCHES))

# Keep the logs of the unit benches and their cases in the release's own folder.
ECO_BENCH_TARGETS := eco-tests eco-tests-case $(foreach bench,$(ECO_BENCHES),eco-test-$(bench) eco-test-$(bench)-1.0)

$(ECO_BENCH_TARGETS): CHECKS_DIR := $(ECO_DIR)/checks

eco-tests-case: $(ECO_DIR)/src.sha256
	$(call expect_failure,eco-test-sticky-1.0,$(ECO_FAILURE_sticky))
	$(call expect_failure,eco-test-scrub-1.0,$(ECO_FAILURE_scrub))
	$(call expect_failure,eco-test-swap-1.0,$(ECO_FAILURE_swap))

# Reference model tests on the copy
model-test-eco: $(ECO_DIR)/src.sha256
	$(PYTHON) -m pytest -q $(ECO_SRC)/tests

# Sign-off of the sources and bench of both levels side by side, and of coverage and
# mutants as well, one level after the other
ECO_LEVELS := beam_port cell_switch
ECO_BENCH_CHECKS := lock,design,bench
ECO_FUNCTION_CHECKS := lock,design,bench,coverage,mutants

define eco_level
.PHONY: bench-eco-$(1) function-eco-$(1)

bench-eco-$(1): $(ECO_DIR)/src.sha256
	$$(call signoff_only_recipe,$(1)_eco,$$(ECO_BENCH_CHECKS),$(ECO_DIR)/signoff/bench_$(1))

function-eco-$(1): $(ECO_DIR)/src.sha256
	$$(call signoff_only_recipe,$(1)_eco,$$(ECO_FUNCTION_CHECKS),$(ECO_DIR)/signoff/function_$(1))
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_level,$(level))))

bench-eco: $(ECO_DIR)/src.sha256
	$(MAKE) --no-print-directory -j 2 $(addprefix bench-eco-,$(ECO_LEVELS))

function-eco: $(addprefix function-eco-,$(ECO_LEVELS))

# Every step runs and prints its result, and the target fails if any step failed.
ECO_STEPS := eco-sources eco-tests eco-tests-case model-test-eco bench-eco

check-eco:
	@failed=0; \
	for step in $(ECO_STEPS); do \
	  echo "eco: step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "eco: $$step passed"; \
	  else \
	    echo "eco: $$step failed"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
