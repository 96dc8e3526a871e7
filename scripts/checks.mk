# Project checks outside sign-off

CHECKS_DIR := $(BUILD)/checks
STDCELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
RTL_FILES = $(call design_files,$(DESIGN_cell_switch))

# Run $(1) on a bad input, which must fail with a log that matches every pattern of $(2).
define expect_failure
	@mkdir -p $(CHECKS_DIR)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) 2>&1 | tee $(CHECKS_DIR)/$(1).case.log; then \
	  echo "checks: $(1) passed a bad input"; exit 1; \
	fi; \
	for pattern in $(2); do \
	  if ! grep -q -e "$$pattern" $(CHECKS_DIR)/$(1).case.log; then \
	    echo "checks: $(1) failed, but not with '$$pattern', see $(CHECKS_DIR)/$(1).case.log"; exit 1; \
	  fi; \
	done; \
	echo "checks: $(1) failed on the bad input, as it must"
endef

.PHONY: own-checks own-check-cases xcheck-rtl xcheck-netlist scan-beam_port scan-cell_switch transfer-bound \
  targets-beam_port targets-cell_switch ir-sum xcheck-case scan-case transfer-case targets-case ir-sum-case \
  xcheck-unreset scan-cut scan-clock-swapped transfer-tight targets-bad ir-sum-high power-report \
  check-floorplan-pairs-bad check-floorplan-pairs-case check-floorplan-release30-bad check-floorplan-release30-case \
  power-report-beam_port power-report-cell_switch power-report-case power-report-no-clock power-report-dropped-row

own-checks: xcheck-rtl xcheck-netlist scan-beam_port scan-cell_switch transfer-bound targets-beam_port \
  targets-cell_switch ir-sum power-report clock-window
own-check-cases: xcheck-case scan-case transfer-case targets-case ir-sum-case power-report-case clock-window-case

# Four-state reset check on the RTL and on the synthesized netlists of the release
XCHECK_NETLISTS ?= $(SYNTH_beam_port)/beam_port.v $(SYNTH_cell_switch)/cell_switch.v
XCHECK_BENCH := tests/reset_xcheck_tb.sv

xcheck-rtl:
	$(call check_simulation,reset_xcheck_tb,$(SRAM_MODELS) $(CELL_MODELS) $(RTL_FILES) \
	  $(XCHECK_BENCH),,xcheck_rtl)

xcheck-netlist: $(XCHECK_NETLISTS)
	$(call check_simulation,reset_xcheck_tb,$(STDCELL_MODELS) $(SRAM_MODELS) $(XCHECK_NETLISTS) \
	  $(XCHECK_BENCH),-nospecify,xcheck_netlist)

# Bad input: the RTL with the reset of the egress word stage's valid taken out
UNRESET_DIR := $(CHECKS_DIR)/unreset

xcheck-unreset:
	rm -rf $(UNRESET_DIR)
	mkdir -p $(UNRESET_DIR)
	cp -r rtl $(UNRESET_DIR)/rtl
	$(call copy_product_rtl,$(UNRESET_DIR)/rtl)
	patch -d $(UNRESET_DIR) -p1 --no-backup-if-mismatch < tests/cases/unreset_word_valid.patch
	$(call check_simulation,reset_xcheck_tb,$(SRAM_MODELS) $(CELL_MODELS) \
	  $(addprefix $(UNRESET_DIR)/,$(call committed_rtl,$(RTL_FILES))) $(XCHECK_BENCH),,xcheck_unreset)

xcheck-case:
	$(call expect_failure,xcheck-unreset,'XCHECK FAIL' 'mod0_valid is x')

# Scan shift through every chain of the placed netlists, or of those of SCAN_STAGE
# The chains are stitched at global placement, and the flow's log there gives their
# lengths. SCAN_STAGE final takes the release's routed netlists.
SCAN_LAYOUT_beam_port := $(RESULT_beam_port)
SCAN_LAYOUT_cell_switch := $(RESULT_cell_switch)
SCAN_STAGE ?= 4_global
SCAN_NETLIST_beam_port ?= $(SCAN_LAYOUT_beam_port)/$(SCAN_STAGE).v
SCAN_NETLIST_cell_switch ?= $(SCAN_LAYOUT_cell_switch)/$(SCAN_STAGE).v
SCAN_BENCH := tests/scan_shift_tb.sv

$(CHECKS_DIR)/scan_beam_port.args: $(SCAN_LAYOUT_beam_port)/4_global.odb
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/scan_lengths.py --level beam_port --log $(SCAN_LAYOUT_beam_port)/logs/4_global.log --output $@

$(CHECKS_DIR)/scan_cell_switch.args: $(SCAN_LAYOUT_cell_switch)/4_global.odb $(SCAN_LAYOUT_beam_port)/4_global.odb
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/scan_lengths.py --level cell_switch --log $(SCAN_LAYOUT_cell_switch)/logs/4_global.log \
	  --partition-log $(SCAN_LAYOUT_beam_port)/logs/4_global.log --output $@

scan-beam_port: $(CHECKS_DIR)/scan_beam_port.args
	$(call check_simulation,scan_shift_tb,$(STDCELL_MODELS) $(SRAM_MODELS) $(SCAN_NETLIST_beam_port) \
	  $(SCAN_BENCH),-nospecify $$(cat $<),scan_beam_port)

scan-cell_switch: $(CHECKS_DIR)/scan_cell_switch.args
	$(call check_simulation,scan_shift_tb,$(STDCELL_MODELS) $(SRAM_MODELS) $(SCAN_NETLIST_beam_port) \
	  $(SCAN_NETLIST_cell_switch) $(SCAN_BENCH),-nospecify -G CHAINS=20 $$(cat $<),scan_cell_switch)

# Bad input: the partition's netlist with one chain link cut, against the flow's chain lengths
scan-cut: $(CHECKS_DIR)/scan_beam_port.args
	$(PYTHON) tests/cases/make_cut_chain.py $(SCAN_NETLIST_beam_port) $(CHECKS_DIR)/cut_chain.v
	$(call check_simulation,scan_shift_tb,$(STDCELL_MODELS) $(SRAM_MODELS) $(CHECKS_DIR)/cut_chain.v \
	  $(SCAN_BENCH),-nospecify $$(cat $<),scan_cut)

# Bad input: the top's chains with the ctl_clk chain given as a clk chain, which must not
# shift while ctl_clk is held low
SWAPPED_ARGS = $(CHECKS_DIR)/scan_clock_swapped.args

scan-clock-swapped: $(CHECKS_DIR)/scan_cell_switch.args $(SOURCES_STAMP)
	sed 's/^+chain_clock_19=ctl_clk$$/+chain_clock_19=clk/' $< > $(SWAPPED_ARGS)
	$(call check_simulation,scan_shift_tb,$(STDCELL_MODELS) $(SRAM_MODELS) $(SCAN_NETLIST_beam_port) \
	  $(SCAN_NETLIST_cell_switch) $(SCAN_BENCH),-nospecify -G CHAINS=20 $$(cat $(SWAPPED_ARGS)),scan_clock_swapped)

scan-case:
	$(call expect_failure,scan-cut,'SCAN FAIL' 'scan: chain [0-9]* failed')
	$(call expect_failure,scan-clock-swapped,'SCAN FAIL' 'scan: chain 19 failed')

# Transfer from an ingress SRAM read to the egress SRAM write, 7 cycles at most
TRANSFER_FILES = $(SRAM_MODELS) $(CELL_MODELS) $(RTL_FILES) tb/switch_tb_pkg.sv tests/transfer_bound_tb.sv

transfer-bound:
	$(call check_simulation,transfer_bound_tb,$(TRANSFER_FILES),+limit=7,transfer_bound)

# Bad input: a bound of 4 cycles, below the 5 that the design takes
transfer-tight:
	$(call check_simulation,transfer_bound_tb,$(TRANSFER_FILES),+limit=4,transfer_tight)

TRANSFER_CASE_PATTERNS := 'TRANSFER FAIL' '5 cycles, bound 4'

transfer-case:
	$(call expect_failure,transfer-tight,$(TRANSFER_CASE_PATTERNS))

# Unit benches of the restart sticky bit, SCRUB_COUNT and SWAP_MISSES
# Each bench runs on its registers' RTL, where it must pass, and as the bad input on a copy
# of that RTL with release 1.0's rule, where a clearing write wins over an event in the
# same cycle, so that each must fail on the event that meets its clearing write.
UNIT_BENCHES := sticky scrub swap
UNIT_RTL_sticky := switch_pkg clock_gate port_counters
UNIT_RTL_scrub := switch_pkg clock_gate switch_registers
UNIT_RTL_swap := switch_pkg clock_gate sram_256x16 switch_plan_store
UNIT_MODELS_sticky = $(CELL_MODELS)
UNIT_MODELS_swap = $(SRAM_MODELS) $(CELL_MODELS)
UNIT_MODELS_scrub = $(CELL_MODELS)
UNIT_FAILURE_sticky := 'BENCH FAIL STATUS bit 0 with the restart in the clearing cycle: read 0, expected 1'
UNIT_FAILURE_scrub := 'BENCH FAIL SCRUB_COUNT cleared in the cycle of the scrub: read 0, expected 1'
UNIT_FAILURE_swap := 'BENCH FAIL SWAP_MISSES cleared at the frame boundary: read 0, expected 1'
CLEAR_WINS_DIR := $(CHECKS_DIR)/clear_wins

# Files of bench $(1) with the RTL in folder $(2)
unit_bench_files = $(UNIT_MODELS_$(1)) $(call product_rtl,$(patsubst %,$(2)/%.sv,$(UNIT_RTL_$(1)))) tests/$(1)_clear_tb.sv

define unit_bench
.PHONY: unit-test-$(1) unit-test-$(1)-clear-wins

unit-test-$(1):
	$$(call check_simulation,$(1)_clear_tb,$$(call unit_bench_files,$(1),rtl),$$(BENCH_PERIOD),$(1)_clear)

unit-test-$(1)-clear-wins:
	rm -rf $(CLEAR_WINS_DIR)/$(1)
	mkdir -p $(CLEAR_WINS_DIR)/$(1)
	cp -r rtl $(CLEAR_WINS_DIR)/$(1)/rtl
	$$(call copy_product_rtl,$(CLEAR_WINS_DIR)/$(1)/rtl)
	patch -d $(CLEAR_WINS_DIR)/$(1) -p1 --no-backup-if-mismatch < tests/cases/clear_wins.patch
	$$(call check_simulation,$(1)_clear_tb,$$(call unit_bench_files,$(1),$(CLEAR_WINS_DIR)/$(1)/rtl),\
	  $$(BENCH_PERIOD),$(1)_clear_wins)
endef

$(foreach bench,$(UNIT_BENCHES),$(eval $(call unit_bench,$(bench))))

# Unit bench of the allocator's slot pool, which must count every entry down to zero
# Its bad input is a copy of the RTL in which pool entry 22 never counts down.
POOL_RTL := switch_pkg clock_gate switch_allocator
POOL_STUCK_DIR := $(CHECKS_DIR)/pool_stuck
UNIT_FAILURE_pool := 'BENCH FAIL frame 1, 1 to 5 slots each: entry 22 (source 2, output 3, class 0) got'
pool_files = $(CELL_MODELS) $(call product_rtl,$(patsubst %,$(1)/%.sv,$(POOL_RTL))) tests/allocator_pool_tb.sv

.PHONY: unit-test-pool unit-test-pool-stuck

unit-test-pool:
	$(call check_simulation,allocator_pool_tb,$(call pool_files,rtl),$(BENCH_PERIOD),allocator_pool)

unit-test-pool-stuck:
	rm -rf $(POOL_STUCK_DIR)
	mkdir -p $(POOL_STUCK_DIR)
	cp -r rtl $(POOL_STUCK_DIR)/rtl
	$(call copy_product_rtl,$(POOL_STUCK_DIR)/rtl)
	patch -d $(POOL_STUCK_DIR) -p1 --no-backup-if-mismatch < tests/cases/pool_entry_stuck.patch
	$(call check_simulation,allocator_pool_tb,$(call pool_files,$(POOL_STUCK_DIR)/rtl),$(BENCH_PERIOD),pool_stuck)

# Unit bench of the partition's gated queue and egress counts under a reset that never
# falls, as in a gate-level run whose top reset register powers up low
# The counts must read 0 after the reset. Its bad input is a copy of the RTL whose gates
# stay closed while rst_n is low.
RESET_GATE_RTL := switch_pkg clock_gate sram_512x64 egress_round_robin egress_read_buffer port_egress port_queues
RESET_GATE_CLOSED_DIR := $(CHECKS_DIR)/reset_closes_gates
UNIT_FAILURE_reset_gates := 'BENCH FAIL queue occupancy after the reset: read 5, expected 0'
reset_gate_files = $(SRAM_MODELS) $(CELL_MODELS) $(call product_rtl,$(patsubst %,$(1)/%.sv,$(RESET_GATE_RTL))) \
  tests/reset_gate_tb.sv

.PHONY: unit-test-reset-gates unit-test-reset-gates-closed

unit-test-reset-gates:
	$(call check_simulation,reset_gate_tb,$(call reset_gate_files,rtl),$(BENCH_PERIOD),reset_gates)

unit-test-reset-gates-closed:
	rm -rf $(RESET_GATE_CLOSED_DIR)
	mkdir -p $(RESET_GATE_CLOSED_DIR)
	cp -r rtl $(RESET_GATE_CLOSED_DIR)/rtl
	$(call copy_product_rtl,$(RESET_GATE_CLOSED_DIR)/rtl)
	patch -d $(RESET_GATE_CLOSED_DIR) -p1 --no-backup-if-mismatch < tests/cases/reset_closes_gates.patch
	$(call check_simulation,reset_gate_tb,$(call reset_gate_files,$(RESET_GATE_CLOSED_DIR)/rtl),$(BENCH_PERIOD),gates_closed)

# Directed benches of the whole top, on the grant rules and the reservations
TOP_BENCHES := arbitration-start backlog-rounds stall-reservation skipped-turn whole-reserve held-turn
TOP_BENCH_FILES = $(SRAM_MODELS) $(CELL_MODELS) $(RTL_FILES) tb/switch_tb_pkg.sv tests/top_harness.sv

# Bench of the whole top that fails on the current RTL and stays out of unit-tests
# An input that two outputs want can serve one of them twice in a row while the other
# waits with its start pointer on that input (patterns 33 and 745 of shared_input_tb).
TOP_FAILING_BENCHES := shared-input

top_bench_files = $(SRAM_MODELS) $(CELL_MODELS) $(addprefix $(1)/,$(notdir $(RTL_FILES))) tb/switch_tb_pkg.sv \
  tests/top_harness.sv

.PHONY: $(addprefix unit-test-,$(TOP_BENCHES) $(TOP_FAILING_BENCHES))
$(addprefix unit-test-,$(TOP_BENCHES) $(TOP_FAILING_BENCHES)): unit-test-%:
	$(call check_simulation,$(subst -,_,$*)_tb,$(TOP_BENCH_FILES) tests/$(subst -,_,$*)_tb.sv,$(BENCH_PERIOD),$(subst -,_,$*))

# Bad inputs of the top benches: copies of the RTL with the planner's earlier rules, the
# outputs arbitrated in the order 0 to 3 in every slot (with the start pointer always
# moved past its winner, as in release 2.1, for the overloaded output, which the kept
# turn alone serves), a reserved low-class queue held back by egress_xoff[1] with no
# hold on arbitration, a start pointer always moved past its winner, a hold on
# arbitration after a reserved grant even where EGRESS_RESERVE covers the whole egress,
# and release 2.3's held turn, where arbitration always starts at the pointer, so that a
# turn held for an input that its reservation takes again hands the output to one port
TOP_CASE_DIR := $(CHECKS_DIR)/top_cases
TOP_CASE_PATCH_arbitration-start := fixed_order_past_winner
TOP_CASE_PATCH_backlog-rounds := fixed_output_order
TOP_CASE_PATCH_stall-reservation := reserve_behind_xoff
TOP_CASE_PATCH_skipped-turn := pointer_past_winner
TOP_CASE_PATCH_whole-reserve := hold_until_xoff_falls
TOP_CASE_PATCH_held-turn := held_turn_without_stand_in
UNIT_FAILURE_arbitration-start := 'BENCH FAIL output 3 from port 2: 0 cells' 'BENCH FAIL EXPIRY_DROPS of port 2 reads'
UNIT_FAILURE_backlog-rounds := 'BENCH FAIL port 0 to beams 0 1 2: 10.59 cycles a cell'
UNIT_FAILURE_stall-reservation := 'BENCH FAIL output 0, port 2 reserved for 20 slots beside port 1: 0 reserved cells at modulator 0 in frame 7'
UNIT_FAILURE_skipped-turn := 'BENCH FAIL beams (1) (1) (none) (1 2): output 1 from port 3: 0 cells in cycles 4000 to 15999' \
  'BENCH FAIL beams (3 3 3 2 2) (3) (0 2 2 1 1 3) (2 3 2 3 2 2): output 3 from port 2: 2 cells in cycles 4000 to 15999, sent 125' \
  'BENCH FAIL pattern [0-9]*, beams .*: EXPIRY_DROPS of port [0-3] reads [1-9]'
UNIT_FAILURE_whole-reserve := \
  'BENCH FAIL output 0, port 1 beside port 2 reserved for 20 slots at EGRESS_RESERVE 64: 0 cells of port 1 in frame 3' \
  'BENCH FAIL output 1, port 3 beside port 0 reserved for 60 slots at EGRESS_RESERVE 127: 0 cells of port 3 in frame 7' \
  'EGRESS_RESERVE 64: EXPIRY_DROPS of port 1 reads [1-9]'
UNIT_FAILURE_held-turn := \
  'BENCH FAIL port 3 reserved at output 1, cells 387 to 429 to beam 3: output 3 from port 1: 1 cells in frame 4, at least 32' \
  'BENCH FAIL port 3 reserved at output 1, cells 387 to 429 to beam 3: EXPIRY_DROPS of port 1 reads 5 at frame 10' \
  'BENCH FAIL port 3 reserved at output 1, cells 387 to 429 to beam 3: EXPIRY_DROPS of port 2 reads 3 at frame 10' \
  'BENCH FAIL pattern [0-9]*, .*: output [0-3] from port [0-3]: [0-9]* cells in frame' \
  'BENCH FAIL pattern [0-9]*, .*: EXPIRY_DROPS of port [0-3] reads [1-9]'

.PHONY: $(addsuffix -old-rule,$(addprefix unit-test-,$(TOP_BENCHES)))
$(addsuffix -old-rule,$(addprefix unit-test-,$(TOP_BENCHES))): unit-test-%-old-rule:
	rm -rf $(TOP_CASE_DIR)/$*
	mkdir -p $(TOP_CASE_DIR)/$*
	cp -r rtl $(TOP_CASE_DIR)/$*/rtl
	$(call copy_product_rtl,$(TOP_CASE_DIR)/$*/rtl)
	patch -d $(TOP_CASE_DIR)/$* -p1 --no-backup-if-mismatch < tests/cases/$(TOP_CASE_PATCH_$*).patch
	$(call check_simulation,$(subst -,_,$*)_tb,$(call top_bench_files,$(TOP_CASE_DIR)/$*/rtl) \
	  tests/$(subst -,_,$*)_tb.sv,$(BENCH_PERIOD),$(subst -,_,$*)_old_rule)

# Unit bench of the register port's read data across a switch reset shorter than its own
# propagation, swept across the ctl_clk edge that first sees the acknowledge
# switch_read_data must stay still from one clk period before each ctl_clk edge that loads
# reg_rdata to one clk period after it. Its bad input is a copy of the RTL whose switch side
# takes a request as soon as it leaves the reset.
REQUEST_AT_RESET_END_DIR := $(CHECKS_DIR)/request_at_reset_end
UNIT_FAILURE_read_data := 'BENCH FAIL switch_read_data changed .* ns from the ctl_clk edge that loaded reg_rdata'
read_data_files = $(SRAM_MODELS) $(CELL_MODELS) $(1) tb/switch_tb_pkg.sv tests/read_data_reset_tb.sv
EARLY_REQUEST_RTL = $(addprefix $(REQUEST_AT_RESET_END_DIR)/,$(call committed_rtl,$(RTL_FILES)))

.PHONY: unit-test-read-data unit-test-read-data-early-request

unit-test-read-data:
	$(call check_simulation,read_data_reset_tb,$(call read_data_files,$(RTL_FILES)),,read_data_reset)

unit-test-read-data-early-request:
	rm -rf $(REQUEST_AT_RESET_END_DIR)
	mkdir -p $(REQUEST_AT_RESET_END_DIR)
	cp -r rtl $(REQUEST_AT_RESET_END_DIR)/rtl
	$(call copy_product_rtl,$(REQUEST_AT_RESET_END_DIR)/rtl)
	patch -d $(REQUEST_AT_RESET_END_DIR) -p1 --no-backup-if-mismatch < tests/cases/request_at_reset_end.patch
	$(call check_simulation,read_data_reset_tb,$(call read_data_files,$(EARLY_REQUEST_RTL)),,request_at_reset_end)

# Unit bench of the top's gated request table and planner registers under a reset that
# never falls, as in a gate-level run whose reset synchronizer powers up low
# The registers must read their reset values during the reset. Its bad input is a copy of
# the RTL whose request table and planner gates stay closed while rst_n is low.
TOP_RESET_GATE_RTL := switch_pkg clock_gate switch_request_table switch_planner
TOP_RESET_GATE_CLOSED_DIR := $(CHECKS_DIR)/top_reset_closes_gates
UNIT_FAILURE_top_reset_gates := 'BENCH FAIL REQUEST entry 0 during the reset: read a5, expected 0' \
  'BENCH FAIL planner sample_valid during the reset: read ffffffff, expected 0' \
  'BENCH FAIL planner entry_current during the reset: read a5a5, expected 0'
top_reset_gate_files = $(CELL_MODELS) $(call product_rtl,$(patsubst %,$(1)/%.sv,$(TOP_RESET_GATE_RTL))) \
  tests/top_reset_gate_tb.sv

.PHONY: unit-test-top-reset-gates unit-test-top-reset-gates-closed

unit-test-top-reset-gates:
	$(call check_simulation,top_reset_gate_tb,$(call top_reset_gate_files,rtl),$(BENCH_PERIOD),top_reset_gates)

unit-test-top-reset-gates-closed:
	rm -rf $(TOP_RESET_GATE_CLOSED_DIR)
	mkdir -p $(TOP_RESET_GATE_CLOSED_DIR)
	cp -r rtl $(TOP_RESET_GATE_CLOSED_DIR)/rtl
	$(call copy_product_rtl,$(TOP_RESET_GATE_CLOSED_DIR)/rtl)
	patch -d $(TOP_RESET_GATE_CLOSED_DIR) -p1 --no-backup-if-mismatch < tests/cases/top_reset_closes_gates.patch
	$(call check_simulation,top_reset_gate_tb,$(call top_reset_gate_files,$(TOP_RESET_GATE_CLOSED_DIR)/rtl),\
	  $(BENCH_PERIOD),top_gates_closed)

# Bench of the whole top under short switch resets, with traffic on all four ports
# Thirty-two rst_n pulses of 50 ps to 60 ns, at 16 phases of clk, and after each one every
# beam must deliver cells again. A design assertion that fires fails the run. The second
# run is in test mode, where the reset bypasses the synchronizers and a short pulse meets
# no clk edge. Its bad input is a copy of the RTL whose egress checks of the pointer store
# results are armed one edge after the reset, so that their window still reaches the
# cycles before it.
SHORT_RESET_EARLY_DIR := $(CHECKS_DIR)/short_reset_early
UNIT_FAILURE_short_resets := 'port_egress.sv:[0-9]*: allocation result not taken in cycle 7'
short_reset_files = $(SRAM_MODELS) $(CELL_MODELS) $(1) tb/switch_tb_pkg.sv tests/short_reset_tb.sv

.PHONY: unit-test-short-resets unit-test-short-resets-early

unit-test-short-resets:
	$(call check_simulation,short_reset_tb,$(call short_reset_files,$(RTL_FILES)),$(BENCH_PERIOD),short_resets)
	$(call check_simulation,short_reset_tb,$(call short_reset_files,$(RTL_FILES)),\
	  $(BENCH_PERIOD) +test_mode=1,short_resets_test_mode)

unit-test-short-resets-early:
	rm -rf $(SHORT_RESET_EARLY_DIR)
	mkdir -p $(SHORT_RESET_EARLY_DIR)
	cp -r rtl $(SHORT_RESET_EARLY_DIR)/rtl
	$(call copy_product_rtl,$(SHORT_RESET_EARLY_DIR)/rtl)
	patch -d $(SHORT_RESET_EARLY_DIR) -p1 --no-backup-if-mismatch < tests/cases/egress_checks_armed_early.patch
	$(call check_simulation,short_reset_tb,$(call short_reset_files,\
	  $(addprefix $(SHORT_RESET_EARLY_DIR)/,$(call committed_rtl,$(RTL_FILES)))),$(BENCH_PERIOD),short_resets_early)

.PHONY: unit-tests unit-tests-case
unit-tests: $(addprefix unit-test-,$(UNIT_BENCHES)) unit-test-pool unit-test-reset-gates unit-test-top-reset-gates \
  unit-test-short-resets unit-test-read-data $(addprefix unit-test-,$(TOP_BENCHES))

unit-tests-case:
	$(call expect_failure,unit-test-sticky-clear-wins,$(UNIT_FAILURE_sticky))
	$(call expect_failure,unit-test-scrub-clear-wins,$(UNIT_FAILURE_scrub))
	$(call expect_failure,unit-test-swap-clear-wins,$(UNIT_FAILURE_swap))
	$(call expect_failure,unit-test-pool-stuck,$(UNIT_FAILURE_pool))
	$(call expect_failure,unit-test-reset-gates-closed,$(UNIT_FAILURE_reset_gates))
	$(call expect_failure,unit-test-top-reset-gates-closed,$(UNIT_FAILURE_top_reset_gates))
	$(call expect_failure,unit-test-short-resets-early,$(UNIT_FAILURE_short_resets))
	$(call expect_failure,unit-test-read-data-early-request,$(UNIT_FAILURE_read_data))
	$(call expect_failure,unit-test-arbitration-start-old-rule,$(UNIT_FAILURE_arbitration-start))
	$(call expect_failure,unit-test-backlog-rounds-old-rule,$(UNIT_FAILURE_backlog-rounds))
	$(call expect_failure,unit-test-stall-reservation-old-rule,$(UNIT_FAILURE_stall-reservation))
	$(call expect_failure,unit-test-skipped-turn-old-rule,$(UNIT_FAILURE_skipped-turn))
	$(call expect_failure,unit-test-whole-reserve-old-rule,$(UNIT_FAILURE_whole-reserve))
	$(call expect_failure,unit-test-held-turn-old-rule,$(UNIT_FAILURE_held-turn))

# Outline, channels and hold-buffer share of the placed levels
# Stage final takes the release's routed layouts.
TARGETS_STAGE_beam_port ?= 7_route
TARGETS_STAGE_cell_switch ?= 5_detail
TARGETS_PARTITION_LEF := $(VIEWS_beam_port)/beam_port.lef

targets-beam_port: $(RESULT_beam_port)/$(TARGETS_STAGE_beam_port).odb
	$(PYTHON) scripts/check_targets.py --level beam_port --def $(<:.odb=.def)

targets-cell_switch: $(RESULT_cell_switch)/$(TARGETS_STAGE_cell_switch).odb $(TARGETS_PARTITION_LEF)
	$(PYTHON) scripts/check_targets.py --level cell_switch --def $(<:.odb=.def) \
	  --partition-lef $(TARGETS_PARTITION_LEF)

# Bad input: a 1.24:1 die, two plain channels over 40 um and mostly hold buffers
targets-bad:
	$(PYTHON) scripts/check_targets.py --level cell_switch --def tests/cases/bad_targets.def \
	  --partition-lef tests/cases/bad_targets_partition.lef

targets-case:
	$(call expect_failure,targets-bad,'FAIL outline' 'FAIL channel u_port0 u_port1' 'FAIL channel u_port3 u_port1' \
	  'FAIL hold buffers')

# Bad input: a partition floorplan of the 144 MHz derivative with one pair's macros both
# mirrored, a 30 um channel in the ES pair, a crossbar pin on the outer half of the spine
# edge and IB1 100 um from IB0, judged with the derivative's settings and targets
check-floorplan-pairs-bad:
	PRODUCT=144 $(PYTHON) scripts/check_floorplan.py --level beam_port --def tests/cases/bad_pairs_144.def

PAIRS_CASE_PATTERNS := 'FAIL pair ingress_bank1: .* FS below .* FS,' 'FAIL pair egress_buffer: .* channel 30.00 um' \
  'xbar_tx_valid at x 400.0 um, not on the half facing' 'FAIL column passage: 100.16 um between'

check-floorplan-pairs-case:
	$(call expect_failure,check-floorplan-pairs-bad,$(PAIRS_CASE_PATTERNS))

# Bad input: release 3.0's partition floorplan of the derivative, whose PR faces the back of
# ES's lower macro across 2.66 um of free rows, with its routed cell area of 49.4% utilization
# and 109.76 um between ES and IB1
check-floorplan-release30-bad:
	PRODUCT=144 $(PYTHON) scripts/check_floorplan.py --level beam_port --def tests/cases/release30_floorplan_144.def

RELEASE30_CASE_PATTERNS := 'FAIL pin edge u_pointers.u_sram.u_macro: 2.66 um of rows outside the keep-outs' \
  'FAIL utilization: .* growth, target 52 +/- 1%' 'FAIL column passage: 109.76 um between'

check-floorplan-release30-case:
	$(call expect_failure,check-floorplan-release30-bad,$(RELEASE30_CASE_PATTERNS))

# Static IR drop of both levels from the release's sign-off reports, 3% at most together
IR_REPORTS ?= $(SIGNOFF_RUN_DIR)/$(SIGNOFF_NAME_beam_port)/report.json $(SIGNOFF_RUN_DIR)/$(SIGNOFF_NAME_cell_switch)/report.json

ir-sum:
	$(PYTHON) scripts/sum_ir_drop.py $(IR_REPORTS)

# Bad input: 1.4% and 1.8%
ir-sum-high:
	$(PYTHON) scripts/sum_ir_drop.py tests/cases/ir_high_beam_port.json tests/cases/ir_high_cell_switch.json

ir-sum-case:
	$(call expect_failure,ir-sum-high,'FAIL ir drop: 1.400 + 1.800 = 3.200%')

# Power of the release's sign-off runs by cell group, unit and register group
# The top's partitions count with the power of the partition's own run.
POWER_DIR := $(CHECKS_DIR)/power
POWER_RUN_DIR ?= $(SIGNOFF_RUN_DIR)
POWER_RUN_beam_port ?= $(POWER_RUN_DIR)/$(SIGNOFF_NAME_beam_port)
POWER_RUN_cell_switch ?= $(POWER_RUN_DIR)/$(SIGNOFF_NAME_cell_switch)
POWER_BLOCKS_cell_switch = --block beam_port=$(POWER_RUN_beam_port)/report.json

power-report: power-report-beam_port power-report-cell_switch

power-report-beam_port power-report-cell_switch: power-report-%:
	$(PYTHON) scripts/power_report.py --run $(or $(POWER_RUN),$(POWER_RUN_$*)) $(POWER_BLOCKS_$*) --output-dir $(POWER_DIR)

# Bad input: copies of the partition's run without one register's clock activity, and
# without the row of its busiest register
POWER_CASE_DIR = $(POWER_DIR)/cases

power-report-no-clock power-report-dropped-row: power-report-%:
	$(PYTHON) tests/cases/damage_power_report.py --run $(POWER_RUN_beam_port) --damage $* --output $(POWER_CASE_DIR)/$*
	$(PYTHON) scripts/power_report.py --run $(POWER_CASE_DIR)/$* --output-dir $(POWER_CASE_DIR)/$*/tables

power-report-case:
	$(call expect_failure,power-report-no-clock,'power_report: FAIL register .* has no activity on its clock pin CLK')
	$(call expect_failure,power-report-dropped-row,'power_report: FAIL the instances add up to')
