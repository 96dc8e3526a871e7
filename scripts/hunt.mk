# Reset hunt on the gate-level netlists

# A run is named SETUP/TEST_pPHASE_sSTART (the phase only for test=reset) and leaves a log
# and a one-line verdict in its mode's folder. A run's target never fails, so every run of a
# hunt finishes; the table target then fails on any failed or missing verdict.
HUNT_DIR := $(BUILD)/hunt
HUNT_JOBS := 3
HUNT_PARTITION_NETLIST ?= $(RESULT_beam_port)/final.v
HUNT_PARTITION_SYNTH ?= $(SYNTH_beam_port)/beam_port.v
HUNT_TOP_NETLIST ?= $(RESULT_cell_switch)/final.v
HUNT_SHARED_RTL := $(call product_rtl,rtl/switch_pkg.sv rtl/clock_gate.sv rtl/sram_256x16.sv)

# Every run of a hunt reads the testbench from a copy taken when the hunt starts, so that
# edits made in the tree meanwhile cannot mix versions within one hunt.
HUNT_BENCH = $(HUNT_DIR)/$(HUNT_MODE)/bench
hunt_bench_files = $(foreach file,$(call bench_files,$(DESIGN_$(1))),$(if $(filter tb/%,$(file)),$(HUNT_BENCH)/$(notdir $(file)),$(file)))

.PHONY: hunt hunt-short hunt-runs hunt-table hunt-stuck hunt-case

# Setups: the partition's netlist in the top's RTL, routed or synthesized, and the top's
# netlist with the partition's
HUNT_FILES_part = $(STDCELL_MODELS) $(SRAM_MODELS) $(HUNT_PARTITION_NETLIST) $(HUNT_SHARED_RTL) \
  $(call hunt_bench_files,beam_port)
HUNT_FILES_synth = $(STDCELL_MODELS) $(SRAM_MODELS) $(HUNT_PARTITION_SYNTH) $(HUNT_SHARED_RTL) \
  $(call hunt_bench_files,beam_port)
HUNT_FILES_top = $(STDCELL_MODELS) $(SRAM_MODELS) $(HUNT_PARTITION_NETLIST) $(HUNT_TOP_NETLIST) \
  $(call product_rtl,rtl/switch_pkg.sv) $(call hunt_bench_files,cell_switch)
HUNT_FILES_stuck = $(STDCELL_MODELS) $(SRAM_MODELS) $(HUNT_DIR)/stuck_round_robin.v $(HUNT_SHARED_RTL) \
  $(call hunt_bench_files,beam_port)
HUNT_RANDOM_part := beam_port
HUNT_RANDOM_synth := beam_port
HUNT_RANDOM_top := cell_switch beam_port
HUNT_RANDOM_stuck := beam_port

# Run counts by setup and test, of the short mode and of the long hunt
HUNT_MODE ?= long
HUNT_RESET_part ?= 1
HUNT_RESET_synth ?= 0
HUNT_RESET_top ?= 1
HUNT_REGISTER_part ?= 0
HUNT_REGISTER_synth ?= 0
HUNT_REGISTER_top ?= 1
HUNT_LONG_COUNTS := HUNT_RESET_part=40 HUNT_RESET_synth=12 HUNT_RESET_top=15 HUNT_REGISTER_part=6 \
  HUNT_REGISTER_synth=0 HUNT_REGISTER_top=3

# Every run has a start seed of its own. Reset run i takes phase 21 (i - 1) modulo 64,
# which visits every phase and every word of a cell in turn.
hunt_seed_base_part := 1000
hunt_seed_base_synth := 3000
hunt_seed_base_top := 5000
hunt_reset_runs = $(shell for i in $$(seq 1 $(or $(2),0)); do \
  echo $(1)/reset_p$$(( (21 * (i - 1)) % 64 ))_s$$(( $(hunt_seed_base_$(1)) + i )); done)
hunt_register_runs = $(shell for i in $$(seq 1 $(or $(2),0)); do \
  echo $(1)/register_s$$(( $(hunt_seed_base_$(1)) + 500 + i )); done)
HUNT_SETUPS := part synth top
HUNT_RUNS = $(foreach setup,$(HUNT_SETUPS),$(call hunt_reset_runs,$(setup),$(HUNT_RESET_$(setup))) \
  $(call hunt_register_runs,$(setup),$(HUNT_REGISTER_$(setup))))
HUNT_VERDICTS = $(addprefix $(HUNT_DIR)/$(HUNT_MODE)/,$(addsuffix .verdict,$(HUNT_RUNS)))

# Fields of a run's name
hunt_words = $(subst _, ,$(notdir $(1)))
hunt_setup = $(notdir $(patsubst %/,%,$(dir $(1))))
hunt_test = $(firstword $(call hunt_words,$(1)))
hunt_phase = $(patsubst p%,%,$(filter p%,$(call hunt_words,$(1))))
hunt_start = $(patsubst s%,%,$(filter s%,$(call hunt_words,$(1))))
hunt_plusargs = +test=$(call hunt_test,$(1)) $(addprefix +reset_phase=,$(call hunt_phase,$(1)))

# One run and its verdict
# A run passes when the simulator exits with 0, its last line is BENCH PASS and no line
# says BENCH FAIL. A time-out (exit 124) or crash is a failure.
$(HUNT_DIR)/%.verdict:
	@echo "hunt: start $* ($(call hunt_plusargs,$*), start $(call hunt_start,$*))"
	@mkdir -p $(@D)
	@date +%s > $(@:.verdict=.begin)
	$(call hunt_simulation,$(HUNT_FILES_$(call hunt_setup,$*)),$(HUNT_RANDOM_$(call hunt_setup,$*)),$(call \
	  hunt_start,$*),$(call hunt_plusargs,$*),$(@:.verdict=.log))
	@log=$(@:.verdict=.log); status=$$(cat $$log.status); \
	seconds=$$(( $$(date +%s) - $$(cat $(@:.verdict=.begin)) )); \
	if [ "$$status" = 124 ]; then reason="time-out after $(HUNT_TIMEOUT) s"; \
	elif [ "$$status" != 0 ]; then reason="exit $$status"; \
	elif grep -q 'BENCH FAIL' $$log; then reason="$$(grep -m 1 -e ' ERROR ' -e 'BENCH FAIL' $$log | sed 's/^ *//')"; \
	elif [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then reason="no BENCH PASS at the end"; \
	else reason=""; fi; \
	if [ -z "$$reason" ]; then verdict=PASS; else verdict=FAIL; fi; \
	printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' $(call hunt_setup,$*) $(call hunt_test,$*) \
	  "$(or $(call hunt_phase,$*),-)" $(call hunt_start,$*) $$verdict $$seconds "$$reason" > $@; \
	echo "hunt: $$verdict $* in $$seconds s $$reason"

hunt-runs: $(HUNT_VERDICTS)

# Table and counts of one mode
hunt-table:
	@table=$(HUNT_DIR)/$(HUNT_MODE)/table.tsv; \
	printf 'setup\ttest\tphase\tstart\tverdict\tseconds\treason\n' > $$table; \
	missing=0; \
	for verdict in $(HUNT_VERDICTS); do \
	  if [ -s $$verdict ]; then cat $$verdict >> $$table; \
	  else echo "hunt: no verdict $$verdict"; missing=$$((missing + 1)); fi; \
	done; \
	echo "hunt: table $$table"; \
	awk -F '\t' 'NR > 1 { key = $$1 " " $$2; runs[key]++; seconds += $$6; \
	    if ($$5 == "PASS") passed[key]++; else failed[key]++; \
	    if (!((key, $$3) in phase)) { phase[key, $$3] = 1; phases[key]++ } \
	    if (!((key, $$4) in start)) { start[key, $$4] = 1; starts[key]++ } } \
	  END { for (key in runs) printf "hunt: %-14s %3d runs, %3d starts, %3s phases, %3d passed, %3d failed\n", \
	    key, runs[key], starts[key], (key ~ / reset$$/) ? phases[key] : "-", passed[key], failed[key]; \
	    printf "hunt: %d simulator seconds\n", seconds }' $$table | sort; \
	passed=$$(awk -F '\t' 'NR > 1 && $$5 == "PASS"' $$table | wc -l); \
	failed=$$(awk -F '\t' 'NR > 1 && $$5 != "PASS"' $$table | wc -l); \
	awk -F '\t' 'NR > 1 && $$5 != "PASS" { print "hunt: FAIL " $$1 "/" $$2 " phase " $$3 " start " $$4 ": " $$7 }' $$table; \
	echo "$$passed passed, $$((failed + missing)) failed"; \
	if [ $$failed -ne 0 ] || [ $$missing -ne 0 ] || [ $$passed -eq 0 ]; then exit 1; fi

# Modes: a short one for make signoff, the long hunt, and the bad input
define hunt_mode
	@for netlist in $(2); do \
	  if [ ! -s $$netlist ]; then echo "hunt: missing netlist $$netlist"; exit 1; fi; \
	done
	rm -rf $(HUNT_DIR)/$(1)
	mkdir -p $(HUNT_DIR)/$(1)/bench
	cp $(filter tb/%,$(call bench_files,$(DESIGN_cell_switch))) $(HUNT_DIR)/$(1)/bench/
	{ git log -1 --format='commit %h' 2>/dev/null || echo 'commit unknown'; git status --short tb rtl 2>/dev/null; \
	  sha256sum $(HUNT_DIR)/$(1)/bench/*.sv; } | tee $(HUNT_DIR)/$(1)/source.txt
	$(MAKE) --no-print-directory -j $(HUNT_JOBS) hunt-runs HUNT_MODE=$(1) $(3)
	$(MAKE) --no-print-directory hunt-table HUNT_MODE=$(1) $(3)
endef

hunt-short:
	$(call hunt_mode,short,$(HUNT_PARTITION_NETLIST) $(HUNT_TOP_NETLIST))

hunt:
	$(call hunt_mode,long,$(HUNT_PARTITION_NETLIST) $(HUNT_PARTITION_SYNTH) $(HUNT_TOP_NETLIST),$(HUNT_LONG_COUNTS))

# Bad input: the partition's netlist with its high-class round robin held at channel 0
$(HUNT_DIR)/stuck_round_robin.v: FORCE
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/make_stuck_round_robin.py $(HUNT_PARTITION_NETLIST) $@

hunt-stuck: $(HUNT_DIR)/stuck_round_robin.v
	$(call hunt_mode,stuck,$<,HUNT_SETUPS=stuck HUNT_RESET_stuck=1 hunt_seed_base_stuck=7000)

hunt-case:
	$(call expect_failure,hunt-stuck,'hunt: FAIL stuck/reset' 'round robin expects' '^0 passed')
