# Clock reports and flat timing

TIMING_DIR ?= $(BUILD)/checks/timing
TIMING_EXPORT_DIR ?= $(TIMING_DIR)/export
TIMING_CASE_DIR ?= $(TIMING_DIR)/cases
TIMING_LAYOUT_beam_port ?= $(RESULT_beam_port)
TIMING_LAYOUT_cell_switch ?= $(RESULT_cell_switch)
TIMING_ENV_beam_port :=
TIMING_VIEWS_beam_port ?= $(VIEWS_beam_port)
TIMING_ENV_cell_switch := PARTITION_VIEWS=$(TIMING_VIEWS_beam_port)

# Run a timing script of a level in the router, on the current release's layout
# Sessions that read a level's database take TIMING_ENV of the level, for its partition views.
#   $(1) level, $(2) script, $(3) output folder, $(4) log name, $(5) extra environment
define run_timing_script
	@test -n "$(PNR)" || { echo "PNR is not set: the router's command line comes from tools/tools.mk"; exit 1; }
	@mkdir -p $(3)
	LEVEL=$(1) LAYOUT_DIR=$(TIMING_LAYOUT_$(1)) THREADS=$(THREADS) SDC=$(LAYOUT_SDC_$(1)) \
	  OUTPUT_DIR=$(3) EXPORT_DIR=$(TIMING_EXPORT_DIR) $(5) \
	  bash -o pipefail -c '$(PNR) -exit -no_init $(2) 2>&1 | tee $(3)/$(4).log'
endef

.PHONY: clock-report-beam_port clock-report-cell_switch clock-report-flat flat-timing timing-export \
  clock-report-tight clock-report-detached flat-timing-mismatched flat-timing-loaded timing-cases \
  flat-timing-top-budget clock-report-lagging clock-report-small-sram clock-report-shifted path-classes-beam_port path-classes-cell_switch \
  view-timing view-timing-delayed clock-window clock-window-late clock-window-case

# Clock report of one level's latest database after the tree
clock-report-beam_port clock-report-cell_switch: clock-report-%:
	$(call run_timing_script,$*,scripts/clock_report.tcl,$(TIMING_DIR),clock_$*,CLOCK_SCOPE=level $(TIMING_ENV_$*))

# Setup endpoints of one stage of a level by path class, at the slow corner
PATH_CLASS_STAGE ?= final

path-classes-beam_port path-classes-cell_switch: path-classes-%:
	$(call run_timing_script,$*,scripts/path_classes.tcl,$(TIMING_DIR)/classes,classes_$*_$(PATH_CLASS_STAGE),\
	  STAGE=$(PATH_CLASS_STAGE) $(TIMING_ENV_$*))

# Netlists and parasitics of both levels' latest stages
timing-export:
	$(call run_timing_script,beam_port,scripts/export_level.tcl,$(TIMING_EXPORT_DIR),export_beam_port)
	$(call run_timing_script,cell_switch,scripts/export_level.tcl,$(TIMING_EXPORT_DIR),export_cell_switch,\
	  $(TIMING_ENV_cell_switch))

# Clock report through both levels
clock-report-flat: timing-export
	$(call run_timing_script,cell_switch,scripts/clock_report.tcl,$(TIMING_DIR),clock_flat,CLOCK_SCOPE=flat)

# Flat timing, one session a corner, both run before the verdict
flat-timing: timing-export
	@status=0; \
	for corner in slow fast; do \
	  echo "flat timing: $$corner corner"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-$$corner || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "flat timing: failed, see $(TIMING_DIR)/flat_slow.txt and flat_fast.txt"; fi; \
	exit $$status

flat-timing-slow flat-timing-fast: flat-timing-%:
	$(call run_timing_script,cell_switch,scripts/flat_timing.tcl,$(TIMING_DIR),flat_$*,CORNER=$*$(if $(CROSSBAR_TOP_NS), CROSSBAR_TOP_NS=$(CROSSBAR_TOP_NS)))

# The egress SRAM of the cases, and its name as a pattern of the failure text
TIMING_CASE_SRAM ?= u_egress.u_es.u_macro
TIMING_CASE_SRAM_PATTERN = $(subst [,.,$(subst ],.,$(TIMING_CASE_SRAM)))

# The release whose mean clock arrival a level is held to, or none
CLOCK_MEAN_REFERENCE ?= release 2.0

# Run $(1) on a bad input, which must fail with a log that matches every pattern of $(2)
define expect_timing_failure
	@mkdir -p $(TIMING_CASE_DIR)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) 2>&1 \
	    | tee $(TIMING_CASE_DIR)/$(1).case.log; then \
	  echo "timing: $(1) passed a bad input"; exit 1; \
	fi; \
	for pattern in $(2); do \
	  if ! grep -q -e "$$pattern" $(TIMING_CASE_DIR)/$(1).case.log; then \
	    echo "timing: $(1) failed, but not with '$$pattern', see $(TIMING_CASE_DIR)/$(1).case.log"; exit 1; \
	  fi; \
	done; \
	echo "timing: $(1) failed on the bad input, as it must"
endef

timing-cases:
	$(call expect_timing_failure,clock-report-tight,'FAIL window of clk in beam_port at slow')
	$(call expect_timing_failure,clock-report-detached,'FAIL no clock arrives at $(TIMING_CASE_SRAM_PATTERN)/A_CLK')
	$(call expect_timing_failure,flat-timing-mismatched,'have no parasitics in its extracted SPEF')
	$(call expect_timing_failure,view-timing-delayed,'FAIL beam_port delayed at slow: scan_out.1. setup rise')
	$(call expect_timing_failure,flat-timing-loaded,'FAIL setup' 'u_port[0-3] *u_port[0-3] *setup *-[0-9.]* *[-0-9.]*  u_port[0-3]/$(TIMING_CASE_SRAM_PATTERN)')
	$(call expect_timing_failure,flat-timing-top-budget,'FAIL top share of u_port[0-3] to u_port[0-3]: [0-9.]* ns' 'budget 2.000 ns')
	$(call expect_timing_failure,clock-report-lagging,'FAIL lag of clk at SRAM $(TIMING_CASE_SRAM_PATTERN) behind its capture registers at slow')
	$(call expect_timing_failure,clock-report-small-sram,'FAIL read slack of clk at SRAM u_pointers.u_sram.u_macro at slow')
	$(if $(CLOCK_MEAN_REFERENCE),$(call expect_timing_failure,clock-report-shifted,'FAIL mean arrival of clk at the registers at slow against $(CLOCK_MEAN_REFERENCE).s'),@echo "timing: clock-report-shifted not run, since release $(RELEASE) holds no earlier release's mean clock arrival")

# Bad input: the partition's arrival window against 0.1 ns
clock-report-tight:
	$(call run_timing_script,beam_port,scripts/clock_report.tcl,$(TIMING_CASE_DIR),clock_tight,\
	  CLOCK_SCOPE=level CLOCK_LIMITS='partition_window 0.1' REPORT_NAME=clock_tight)

# Bad input: the partition's SRAM clock pins held to arrive 1 ns ahead of their capture registers
clock-report-lagging:
	$(call run_timing_script,beam_port,scripts/clock_report.tcl,$(TIMING_CASE_DIR),clock_lagging,\
	  CLOCK_SCOPE=level CLOCK_LIMITS='sram_lag -1.0' REPORT_NAME=clock_lagging)

# Bad input: the pointer RAM's read held to 5 ns of slack, more than its period leaves
clock-report-small-sram:
	$(call run_timing_script,beam_port,scripts/clock_report.tcl,$(TIMING_CASE_DIR),clock_small_sram,\
	  CLOCK_SCOPE=level CLOCK_LIMITS='small_sram_read_slack 5.0' REPORT_NAME=clock_small_sram)

# Bad input: release 2.0's mean arrivals taken 0.1 ns later than they were
clock-report-shifted:
	$(call run_timing_script,beam_port,scripts/clock_report.tcl,$(TIMING_CASE_DIR),clock_shifted,\
	  CLOCK_SCOPE=level CLOCK_REFERENCE_SHIFT=0.1 REPORT_NAME=clock_shifted)

# Bad input: the top's share of a crossbar path held to 2.0 ns, which the routed top uses more of
flat-timing-top-budget: timing-export
	$(call run_timing_script,cell_switch,scripts/flat_timing.tcl,$(TIMING_CASE_DIR),flat_top_budget,\
	  CORNER=slow CROSSBAR_TOP_NS=2.0)

# Bad input: the routed partition with the egress SRAM's clock pin detached
DETACHED_STAGE ?= final
DETACHED_DATABASE := $(TIMING_CASE_DIR)/detached_sram_clock.odb

clock-report-detached:
	$(call run_timing_script,beam_port,tests/cases/detach_sram_clock.tcl,$(TIMING_CASE_DIR),detach_sram_clock,\
	  STAGE=$(DETACHED_STAGE) CASE_DATABASE=$(DETACHED_DATABASE))
	$(call run_timing_script,beam_port,scripts/clock_report.tcl,$(TIMING_CASE_DIR),clock_detached,\
	  CLOCK_SCOPE=level STAGE=$(DETACHED_STAGE) DATABASE=$(DETACHED_DATABASE) REPORT_NAME=clock_detached)

# Bad input: the partitions read with a SPEF cut off after its first thousand nets
MISMATCHED_EXPORT_DIR := $(TIMING_CASE_DIR)/mismatched_export
MISMATCHED_SPEF := $(MISMATCHED_EXPORT_DIR)/beam_port.spef

flat-timing-mismatched: timing-export
	rm -rf $(MISMATCHED_EXPORT_DIR)
	mkdir -p $(MISMATCHED_EXPORT_DIR)
	cp $(TIMING_EXPORT_DIR)/cell_switch.tcl $(MISMATCHED_EXPORT_DIR)/
	spef=$$(sed -n 's/^set ::exported(beam_port,parasitics) {slow \([^ ]*\) .*/\1/p' $(TIMING_EXPORT_DIR)/beam_port.tcl); \
	  test -f "$$spef"; \
	  awk '/^\*D_NET/ { nets++ } nets > 1000 { exit } { print }' "$$spef" > $(MISMATCHED_SPEF)
	{ echo '# Bad input, written by the flat-timing-mismatched target of scripts/timing.mk'; \
	  cat $(TIMING_EXPORT_DIR)/beam_port.tcl; \
	  echo 'set ::exported(beam_port,parasitics) {slow $(MISMATCHED_SPEF) fast $(MISMATCHED_SPEF)}'; \
	  echo 'set ::exported(beam_port,wires) extracted'; } > $(MISMATCHED_EXPORT_DIR)/beam_port.tcl
	$(call run_timing_script,cell_switch,scripts/flat_timing.tcl,$(TIMING_CASE_DIR),flat_mismatched,\
	  CORNER=slow EXPORT_DIR=$(MISMATCHED_EXPORT_DIR))

# Bad input: the partitions read with 1.0 pF more on the egress SRAM's read data bit 8
#
# The egress SRAM's read paths are the worst inside the partition, with 0.6 to 0.8 ns
# of slack flat, and the load takes about 2 ns from the bit's path, so the flat run
# must show it failing inside every partition instance.
LOADED_EXPORT_DIR := $(TIMING_CASE_DIR)/loaded_export
LOADED_SPEF := $(LOADED_EXPORT_DIR)/beam_port.spef

flat-timing-loaded: timing-export
	rm -rf $(LOADED_EXPORT_DIR)
	mkdir -p $(LOADED_EXPORT_DIR)
	cp $(TIMING_EXPORT_DIR)/cell_switch.tcl $(LOADED_EXPORT_DIR)/
	spef=$$(sed -n 's/^set ::exported(beam_port,parasitics) {slow \([^ ]*\) .*/\1/p' $(TIMING_EXPORT_DIR)/beam_port.tcl); \
	  test -f "$$spef"; \
	  $(PYTHON) tests/cases/load_spef_net.py --spef "$$spef" --output $(LOADED_SPEF) \
	    --instance $(TIMING_CASE_SRAM) --pin 'A_DOUT[8]' --add-pf 1.0
	{ echo '# Bad input, written by the flat-timing-loaded target of scripts/timing.mk'; \
	  cat $(TIMING_EXPORT_DIR)/beam_port.tcl; \
	  echo 'set ::exported(beam_port,parasitics) {slow $(LOADED_SPEF) fast $(LOADED_SPEF)}'; } \
	  > $(LOADED_EXPORT_DIR)/beam_port.tcl
	$(call run_timing_script,cell_switch,scripts/flat_timing.tcl,$(TIMING_CASE_DIR),flat_loaded,\
	  CORNER=slow EXPORT_DIR=$(LOADED_EXPORT_DIR))

# Partition views against the partition's own timing, one session a corner and source
#
# Both sessions read the functional constraints without the driving cells, as the views
# are written, and time every port from the clock edge. The views' tables are read at
# the slew and load of each port, so a view that holds the partition's own arcs matches
# to about 2 ps; 10 ps is allowed.
VIEW_CORNERS_CHECKED := slow typ fast
VIEW_TOLERANCE_NS := 0.010
VIEW_TIMING_DIR := $(TIMING_DIR)/views
VIEW_LIB_DIR ?= $(TIMING_VIEWS_beam_port)

# Compare the view of one corner, $(1), read from $(2), under the name $(3)
define compare_view
	$(call run_timing_script,beam_port,scripts/port_timing.tcl,$(VIEW_TIMING_DIR)/$(3),ports_$(1)_layout,\
	  CORNER=$(1) PORT_SOURCE=layout)
	$(call run_timing_script,beam_port,scripts/port_timing.tcl,$(VIEW_TIMING_DIR)/$(3),ports_$(1)_view,\
	  CORNER=$(1) PORT_SOURCE=view VIEW_LIB=$(2))
	$(PYTHON) scripts/compare_ports.py --name "beam_port $(3) at $(1)" --tolerance $(VIEW_TOLERANCE_NS) \
	  --layout $(VIEW_TIMING_DIR)/$(3)/beam_port_$(1)_layout.csv --view $(VIEW_TIMING_DIR)/$(3)/beam_port_$(1)_view.csv \
	  | tee $(VIEW_TIMING_DIR)/$(3)/compare_$(1).txt
endef

view-timing:
	@status=0; \
	for corner in $(VIEW_CORNERS_CHECKED); do \
	  echo "view timing: $$corner corner"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) view-timing-$$corner || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "view timing: failed, see $(VIEW_TIMING_DIR)/view/compare_*.txt"; fi; \
	exit $$status

view-timing-slow view-timing-typ view-timing-fast: view-timing-%:
	$(call compare_view,$*,$(VIEW_LIB_DIR)/beam_port_$*.lib,view)

# Bad input: the slow view with scan_out[1] 2.5 ns later after the clock
DELAYED_VIEW := $(VIEW_TIMING_DIR)/delayed/beam_port_slow.lib

view-timing-delayed:
	@mkdir -p $(dir $(DELAYED_VIEW))
	$(PYTHON) tests/cases/delay_view_arc.py --lib $(VIEW_LIB_DIR)/beam_port_slow.lib --output $(DELAYED_VIEW) \
	  --pin 'scan_out[1]' --add-ns 2.5
	$(call compare_view,slow,$(DELAYED_VIEW),delayed)

# Window that the partitions' registers share with the spine's, and insertion through both
# levels, as the top's flow checks them at its last stage
JOINT_WINDOW_STAGE ?= final

clock-window:
	$(call run_timing_script,cell_switch,scripts/joint_window.tcl,$(TIMING_DIR)/window,joint_window,\
	  STAGE=$(JOINT_WINDOW_STAGE) $(TIMING_ENV_cell_switch))

# Bad input: the partition's sink latency table with every latest latency 0.4 ns later
LATE_VIEWS = $(TIMING_CASE_DIR)/late_window

clock-window-late:
	rm -rf $(LATE_VIEWS)
	mkdir -p $(LATE_VIEWS)
	for view in beam_port.lef beam_port_slow.lib beam_port_typ.lib beam_port_fast.lib; do \
	  ln -s $(abspath $(TIMING_VIEWS_beam_port))/$$view $(LATE_VIEWS)/$$view; \
	done
	$(PYTHON) tests/cases/delay_sink_latency.py --table $(TIMING_VIEWS_beam_port)/beam_port_sink_latency.csv \
	  --output $(LATE_VIEWS)/beam_port_sink_latency.csv --column latest_ns --add-ns 0.4
	$(call run_timing_script,cell_switch,scripts/joint_window.tcl,$(LATE_VIEWS),joint_window,\
	  STAGE=final PARTITION_VIEWS=$(LATE_VIEWS))

clock-window-case:
	$(call expect_timing_failure,clock-window-late,'Error: the clock window of clk over the spine and partitions at slow')
