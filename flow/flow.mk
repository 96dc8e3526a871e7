# Layout flow

LAYOUT_ROOT ?= $(or $(BUILD),build)
LAYOUT_THREADS ?= $(or $(THREADS),4)
OPENROAD ?= openroad
PYTHON ?= python3

LAYOUT_NETLIST_beam_port ?= $(or $(BUILD),build)/beam_port/synth/beam_port.v
LAYOUT_NETLIST_cell_switch ?= $(or $(BUILD),build)/cell_switch/synth/cell_switch.v
LAYOUT_SDC_beam_port ?= constraints/beam_port_func.sdc
LAYOUT_SDC_cell_switch ?= constraints/cell_switch_func.sdc

LAYOUT_COMMON := flow/load.tcl flow/kit.tcl

# Kit views for the GDS
# The SRAM layouts hold empty bit cell placeholders, which may stay empty.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTERS ?= RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach master,$(SRAM_MASTERS),$(KIT_DIR)/sg13g2_sram/lef/$(master).lef)
GDS_CELLS := $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach master,$(SRAM_MASTERS),$(KIT_DIR)/sg13g2_sram/gds/$(master).gds)
GDS_ALLOW_EMPTY := RM_IHPSG13_1P_BITKIT_16x2_
PARTITION_VIEWS := $(LAYOUT_ROOT)/beam_port/views
PARTITION_VIEW_FILES := $(PARTITION_VIEWS)/beam_port.lef $(PARTITION_VIEWS)/beam_port_slow.lib \
  $(PARTITION_VIEWS)/beam_port_typ.lib $(PARTITION_VIEWS)/beam_port_fast.lib

# Run one stage script of a level in the router
#   $(1) level, $(2) script, $(3) log name, $(4) extra environment
define run_layout_step
	@test -n "$(PNR)" || { echo "PNR is not set: the router's command line comes from tools/tools.mk"; exit 1; }
	@mkdir -p $(LAYOUT_ROOT)/$(1)/layout/logs
	LEVEL=$(1) LAYOUT_DIR=$(LAYOUT_ROOT)/$(1)/layout THREADS=$(LAYOUT_THREADS) \
	  NETLIST=$(LAYOUT_NETLIST_$(1)) SDC=$(LAYOUT_SDC_$(1)) $(LAYOUT_PRODUCT) $(4) \
	  bash -o pipefail -c '$(PNR) -exit -no_init flow/$(2).tcl 2>&1 | tee $(LAYOUT_ROOT)/$(1)/layout/logs/$(3).log'
endef

# Stage rules of one level
#   $(1) level, $(2) partition views, $(3) extra environment, $(4) extra check options
#
# A level with partitions synthesizes again before its floorplan. Its netlist was
# made with the views that existed when make started, and the views may have been
# rebuilt since. Its clock stage ends with a step of its own before global routing,
# which removes buffers that drive nothing and adds antenna diodes at the
# partitions' edges, in the same database.
#
# The GDS merge finds a relative LEF path from the DEF's folder and skips a LEF that
# is not there without an error. A partition placed FS then lands 930 um below
# its row, so its abstract is given by its absolute path. A level with partitions
# writes its merge to merged.gds, which the fold below turns into final.gds.
define layout_level
$(1)_LAYOUT := $(LAYOUT_ROOT)/$(1)/layout
$(1)_SETTINGS := flow/$(1)/settings.tcl $(if $(PRODUCT),flow/$(1)/settings_$(PRODUCT).tcl) $(LAYOUT_COMMON)

$$($(1)_LAYOUT)/1_floorplan.odb: $(LAYOUT_NETLIST_$(1)) $(LAYOUT_SDC_$(1)) flow/floorplan.tcl \
    flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl $$($(1)_SETTINGS) $(2)
	$(if $(2),$$(MAKE) --no-print-directory synth-$(1))
	$$(call run_layout_step,$(1),floorplan,1_floorplan,$(3))

$$($(1)_LAYOUT)/2_scan.odb: $$($(1)_LAYOUT)/1_floorplan.odb flow/scan_swap.tcl $$($(1)_SETTINGS)
	$$(call run_layout_step,$(1),scan_swap,2_scan,$(3))

$$($(1)_LAYOUT)/3_grid.odb: $$($(1)_LAYOUT)/2_scan.odb flow/power_grid.tcl flow/$(1)/grid.tcl $$($(1)_SETTINGS)
	$$(call run_layout_step,$(1),power_grid,3_grid,$(3))

$$($(1)_LAYOUT)/4_global.odb: $$($(1)_LAYOUT)/3_grid.odb flow/global_place.tcl flow/spare_cells.tcl flow/scan_stitch.tcl \
    flow/spare_coverage.tcl flow/placement_checks.tcl flow/$(1)/pins.tcl $(wildcard flow/$(1)/channel_cells.tcl) \
    $(LAYOUT_SDC_$(1)) $$($(1)_SETTINGS)
	$$(call run_layout_step,$(1),global_place,4_global,$(3))

$$($(1)_LAYOUT)/5_detail.odb: $$($(1)_LAYOUT)/4_global.odb flow/detail_place.tcl flow/spare_coverage.tcl \
    $(LAYOUT_SDC_$(1)) $$($(1)_SETTINGS)
	$$(call run_layout_step,$(1),detail_place,5_detail,$(3))

$$($(1)_LAYOUT)/6_clock.odb: $$($(1)_LAYOUT)/5_detail.odb flow/clock_tree.tcl $(LAYOUT_SDC_$(1)) $$($(1)_SETTINGS) \
    $(if $(2),flow/$(1)/before_routing.tcl)
	$$(call run_layout_step,$(1),clock_tree,6_clock,$(3))
	$(if $(2),$$(call run_layout_step,$(1),$(1)/before_routing,6_clock_before_routing,$(3)))

$$($(1)_LAYOUT)/7_route.odb: $$($(1)_LAYOUT)/6_clock.odb flow/global_route.tcl $(LAYOUT_SDC_$(1)) $$($(1)_SETTINGS)
	$$(call run_layout_step,$(1),global_route,7_route,$(3))

$$($(1)_LAYOUT)/8_detail_route.odb: $$($(1)_LAYOUT)/7_route.odb flow/detail_route.tcl $(LAYOUT_SDC_$(1)) $$($(1)_SETTINGS)
	$$(call run_layout_step,$(1),detail_route,8_detail_route,$(3))

$$($(1)_LAYOUT)/9_eco.odb: $$($(1)_LAYOUT)/8_detail_route.odb flow/route_eco.tcl $(LAYOUT_SDC_$(1)) $$($(1)_SETTINGS)
	$$(call run_layout_step,$(1),route_eco,9_eco,$(3))

$$($(1)_LAYOUT)/final.odb: $$($(1)_LAYOUT)/9_eco.odb flow/finish.tcl $(LAYOUT_SDC_$(1)) $$($(1)_SETTINGS)
	$$(call run_layout_step,$(1),finish,final,$(3))

$$($(1)_LAYOUT)/$(if $(2),merged,final).gds: $$($(1)_LAYOUT)/final.odb flow/merge_gds.py $(2) \
    $(if $(2),$(PARTITION_VIEWS)/beam_port.gds)
	$(PYTHON) flow/merge_gds.py --def $$($(1)_LAYOUT)/final.def --map $(LAYER_MAP) \
	  $$(addprefix --lef ,$(GDS_LEFS) $(abspath $(filter %.lef,$(2)))) \
	  $$(addprefix --gds ,$(GDS_CELLS) $(if $(2),$(PARTITION_VIEWS)/beam_port.gds)) \
	  $$(addprefix --allow-empty ,$(GDS_ALLOW_EMPTY)) --output $$@

$$($(1)_LAYOUT)/$(1).png: $$($(1)_LAYOUT)/5_detail.odb flow/picture.tcl
	rm -f $$@
	LEVEL=$(1) LAYOUT_DIR=$$($(1)_LAYOUT) $(LAYOUT_PRODUCT) $(3) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init flow/picture.tcl 2>&1 | tee $$($(1)_LAYOUT)/logs/picture.log
	@test -s $$@

$$($(1)_LAYOUT)/$(1)_final.png: $$($(1)_LAYOUT)/final.odb flow/picture.tcl
	rm -f $$@
	LEVEL=$(1) LAYOUT_DIR=$$($(1)_LAYOUT) PICTURE_STAGE=final $(LAYOUT_PRODUCT) $(3) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init flow/picture.tcl 2>&1 | tee $$($(1)_LAYOUT)/logs/picture_final.log
	@test -s $$@

.PHONY: floorplan-$(1) global-place-$(1) place-$(1) clock-$(1) global-route-$(1) route-estimate-$(1) \
  detail-route-$(1) eco-$(1) route-$(1) gds-$(1) check-global-$(1) check-floorplan-$(1)
floorplan-$(1): $$($(1)_LAYOUT)/3_grid.odb
global-place-$(1): $$($(1)_LAYOUT)/4_global.odb
place-$(1): $$($(1)_LAYOUT)/5_detail.odb $$($(1)_LAYOUT)/$(1).png
clock-$(1): $$($(1)_LAYOUT)/6_clock.odb
global-route-$(1): $$($(1)_LAYOUT)/7_route.odb
detail-route-$(1): $$($(1)_LAYOUT)/8_detail_route.odb
eco-$(1): $$($(1)_LAYOUT)/9_eco.odb
route-$(1): $$($(1)_LAYOUT)/final.odb $$($(1)_LAYOUT)/$(1)_final.png
gds-$(1): $$($(1)_LAYOUT)/final.gds
route-estimate-$(1): $$($(1)_LAYOUT)/5_detail.odb flow/route_estimate.tcl
	$$(call run_layout_step,$(1),route_estimate,route_estimate,$(3))

check-global-$(1): $$($(1)_LAYOUT)/4_global.odb
	$(PYTHON) scripts/check_floorplan.py --level $(1) --def $$($(1)_LAYOUT)/4_global.def --global-placement $(4)

check-floorplan-$(1): $$($(1)_LAYOUT)/5_detail.odb
	$(PYTHON) scripts/check_floorplan.py --level $(1) --def $$($(1)_LAYOUT)/5_detail.def $(4)
endef

$(eval $(call layout_level,beam_port,,,))
$(eval $(call layout_level,cell_switch,$(PARTITION_VIEW_FILES),PARTITION_VIEWS=$(PARTITION_VIEWS),--partition-lef $(PARTITION_VIEWS)/beam_port.lef))

# Fold of the top's merged GDS
# The merge renames the cells that the partition's GDS and the kit's layouts both define,
# so the copies that equal their originals are folded back into them.
$(cell_switch_LAYOUT)/final.gds: $(cell_switch_LAYOUT)/merged.gds flow/fold_gds.py
	$(PYTHON) flow/fold_gds.py --input $< $(addprefix --kit ,$(GDS_CELLS)) --output $@ \
	  --report $(cell_switch_LAYOUT)/fold_report.txt --threads $(LAYOUT_THREADS)

.PHONY: layout check-floorplan
layout: place-beam_port place-cell_switch
FLOORPLAN_CASE ?= check-floorplan-case
check-floorplan: check-floorplan-beam_port check-floorplan-cell_switch $(FLOORPLAN_CASE) spare-coverage-case

# Partition views for the top from the routed partition, one corner a session
$(PARTITION_VIEWS)/beam_port.lef: $(beam_port_LAYOUT)/final.odb flow/views.tcl
	$(call run_layout_step,beam_port,views,views_abstract,VIEW=abstract VIEW_DIR=$(PARTITION_VIEWS))

$(PARTITION_VIEWS)/beam_port_%.lib: $(beam_port_LAYOUT)/final.odb flow/views.tcl
	$(call run_layout_step,beam_port,views,views_$*,VIEW=$* VIEW_DIR=$(PARTITION_VIEWS))

$(PARTITION_VIEWS)/beam_port.gds: $(beam_port_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Clock latency from the partition's clock pin to its registers and SRAMs, for the top's guard
# The top's stages that check the shared window take it as an order-only prerequisite,
# because the table changes no layout: a new table alone reruns no stage of the top.
PARTITION_SINKS := $(PARTITION_VIEWS)/beam_port_sink_latency.csv

$(PARTITION_SINKS): $(beam_port_LAYOUT)/final.odb flow/views.tcl
	$(call run_layout_step,beam_port,views,views_sinks,VIEW=sinks VIEW_DIR=$(PARTITION_VIEWS))

$(cell_switch_LAYOUT)/6_clock.odb $(cell_switch_LAYOUT)/final.odb: flow/joint_clock_window.tcl | $(PARTITION_SINKS)

.PHONY: views-beam_port
views-beam_port: $(PARTITION_VIEW_FILES) $(PARTITION_VIEWS)/beam_port.gds $(PARTITION_SINKS)

# Views of the top for chip integration, from the routed top, one corner a session
TOP_VIEWS := $(LAYOUT_ROOT)/cell_switch/views
TOP_VIEW_FILES := $(TOP_VIEWS)/cell_switch.lef $(TOP_VIEWS)/cell_switch_slow.lib \
  $(TOP_VIEWS)/cell_switch_typ.lib $(TOP_VIEWS)/cell_switch_fast.lib

$(TOP_VIEWS)/cell_switch.lef: $(cell_switch_LAYOUT)/final.odb flow/views.tcl $(PARTITION_VIEW_FILES)
	$(call run_layout_step,cell_switch,views,views_abstract,VIEW=abstract VIEW_DIR=$(TOP_VIEWS) PARTITION_VIEWS=$(PARTITION_VIEWS))

$(TOP_VIEWS)/cell_switch_%.lib: $(cell_switch_LAYOUT)/final.odb flow/views.tcl $(PARTITION_VIEW_FILES)
	$(call run_layout_step,cell_switch,views,views_$*,VIEW=$* VIEW_DIR=$(TOP_VIEWS) PARTITION_VIEWS=$(PARTITION_VIEWS))

.PHONY: views-cell_switch
views-cell_switch: $(TOP_VIEW_FILES)

# SDC of the 115.2 MHz grade
# The committed SDC is the 128 MHz grade. The 115.2 MHz grade sets the switch clock's
# period ahead of the same text, and every budget and bound of the SDC follows from it.
GRADE_SDC_DIR := $(LAYOUT_ROOT)/sdc/115
GRADE_PERIOD := 8.68
GRADE_NAME := 115.2 MHz
SDC_MODES := func shift
GRADE_SDC_FILES := $(foreach level,beam_port cell_switch,$(foreach mode,$(SDC_MODES),$(GRADE_SDC_DIR)/$(level)_$(mode).sdc))

$(GRADE_SDC_DIR)/%.sdc: constraints/%.sdc scripts/grade_sdc.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/grade_sdc.py --sdc $< --period $(GRADE_PERIOD) --grade '$(GRADE_NAME)' --output $@

.PHONY: grade-sdc grade-sdc-fixed grade-sdc-case
grade-sdc: $(GRADE_SDC_FILES)

# Bad input: the partition's SDC with 7.8125 written in place of switch_period, which no
# grade can then set
FIXED_SDC_DIR = $(HANDOFF_CHECK_DIR)/fixed_period

grade-sdc-fixed:
	@mkdir -p $(FIXED_SDC_DIR)
	sed -e '/^if {!\[info exists switch_period\]} {$$/,/^}$$/d' -e 's/\$$switch_period\b/7.8125/g' \
	  constraints/beam_port_func.sdc > $(FIXED_SDC_DIR)/beam_port_func.sdc
	! cmp -s constraints/beam_port_func.sdc $(FIXED_SDC_DIR)/beam_port_func.sdc
	$(PYTHON) scripts/grade_sdc.py --sdc $(FIXED_SDC_DIR)/beam_port_func.sdc --period $(GRADE_PERIOD) \
	  --grade '$(GRADE_NAME)' --output $(FIXED_SDC_DIR)/beam_port_115_func.sdc

grade-sdc-case:
	$(call expect_failure,grade-sdc-fixed,'grade_sdc: FAIL' 'nothing reads [$$]switch_period')

# Hand-off views of both levels in one folder, with a list of their checksums
#   GDS, LEF, Liberty of each corner, netlist, SPEF and the SDC of each mode and speed
#   grade, and the partition's port budgets of each grade and clock latency, all of the
#   current release. Each level's GDS holds its partitions and SRAMs. The top's folder
#   also has the flat clock report. MANIFEST.csv describes every file.
# The SDCs come from HANDOFF_SDC_DIR, and those of the 115.2 MHz grade are added where
# HANDOFF_GRADE_SDC lists them. A product hands off its own SDCs at its grade alone.
HANDOFF_DIR := $(LAYOUT_ROOT)/handoff
HANDOFF_SDC_DIR ?= constraints
HANDOFF_GRADE_SDC ?= $(GRADE_SDC_FILES)
HANDOFF_SDC_FILES = $(foreach level,beam_port cell_switch,$(foreach mode,$(SDC_MODES),$(HANDOFF_SDC_DIR)/$(level)_$(mode).sdc))
VIEW_CORNERS := slow typ fast

define handoff_level
	@mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(RESULT_$(1))/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(VIEWS_$(1))/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).lef
	$(foreach corner,$(VIEW_CORNERS),cp $(VIEWS_$(1))/$(1)_$(corner).lib $(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib
	)
	cp $(RESULT_$(1))/final.v $(HANDOFF_DIR)/$(1)/$(1).v
	cp $(RESULT_$(1))/final.spef $(HANDOFF_DIR)/$(1)/$(1).spef
	$(foreach mode,$(SDC_MODES),cp $(HANDOFF_SDC_DIR)/$(1)_$(mode).sdc $(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc
	$(if $(HANDOFF_GRADE_SDC),cp $(GRADE_SDC_DIR)/$(1)_$(mode).sdc $(HANDOFF_DIR)/$(1)/$(1)_115_$(mode).sdc)
	)
endef

.PHONY: views handoff handoff-timing handoff-gds handoff-cases handoff-timing-delayed handoff-gds-emptied
views: views-beam_port views-cell_switch $(beam_port_LAYOUT)/final.gds $(cell_switch_LAYOUT)/final.gds
	$(MAKE) --no-print-directory handoff

# Collect the views that are built, without a prerequisite that could start a layout stage
# Each grade's port budgets are read in a session of their own, since an SDC read after
# another keeps the first one's switch_period.
handoff: $(HANDOFF_GRADE_SDC) $(HANDOFF_SDC_FILES)
	rm -rf $(HANDOFF_DIR)
	$(call handoff_level,beam_port)
	$(call handoff_level,cell_switch)
	tclsh scripts/budgets.tcl beam_port $(HANDOFF_DIR)/beam_port/beam_port_budgets.csv \
	  $(HANDOFF_DIR)/beam_port/beam_port_func.sdc $(HANDOFF_DIR)/beam_port/beam_port_shift.sdc
ifneq ($(HANDOFF_GRADE_SDC),)
	tclsh scripts/budgets.tcl beam_port $(HANDOFF_DIR)/beam_port/beam_port_115_budgets.csv \
	  $(HANDOFF_DIR)/beam_port/beam_port_115_func.sdc $(HANDOFF_DIR)/beam_port/beam_port_115_shift.sdc
endif
	$(PYTHON) scripts/view_latency.py --pin clk --output $(HANDOFF_DIR)/beam_port/beam_port_clock_latency.csv \
	  $(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEWS_beam_port)/beam_port_$(corner).lib)
	cp $(VIEWS_beam_port)/beam_port_sink_latency.csv $(HANDOFF_DIR)/beam_port/
	$(MAKE) --no-print-directory clock-report-flat
	cp $(TIMING_DIR)/clock_flat.txt $(HANDOFF_DIR)/cell_switch/cell_switch_clock_report.txt
	cp $(TIMING_DIR)/clock_flat.csv $(HANDOFF_DIR)/cell_switch/cell_switch_clock_report.csv
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS ! -name MANIFEST.csv | sort | xargs sha256sum > SHA256SUMS
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --output $(HANDOFF_DIR)/MANIFEST.csv$(if $(PRODUCT_GRADE), --grade '$(PRODUCT_GRADE)')
	@echo "views: hand-off views of both levels in $(HANDOFF_DIR)"

# Read-back of the hand-off
#
# The top's timing on the partition's hand-off LEF and Liberty must equal the flow's
# figures, which it gives to the picosecond; 5 ps is allowed for rounding.
HANDOFF_CHECK_DIR = $(BUILD)/checks/handoff
HANDOFF_TOLERANCE_NS := 0.005

handoff-timing:
	$(call run_timing_script,cell_switch,scripts/readback_timing.tcl,$(HANDOFF_CHECK_DIR)/timing,readback_timing,\
	  HANDOFF_DIR=$(HANDOFF_DIR) TOLERANCE_NS=$(HANDOFF_TOLERANCE_NS))

handoff-cases: handoff-gds-cases grade-sdc-case
	$(call expect_timing_failure,handoff-timing-delayed,'FAIL setup WNS')

# Bad input: the partition's slow view with the mod_ready arcs 1.0 ns slower
DELAYED_HANDOFF = $(HANDOFF_CHECK_DIR)/delayed/beam_port

handoff-timing-delayed:
	rm -rf $(DELAYED_HANDOFF)
	mkdir -p $(DELAYED_HANDOFF)
	cp $(HANDOFF_DIR)/beam_port/beam_port.lef $(HANDOFF_DIR)/beam_port/beam_port_fast.lib $(DELAYED_HANDOFF)/
	$(PYTHON) tests/cases/delay_view_arc.py --lib $(HANDOFF_DIR)/beam_port/beam_port_slow.lib \
	  --output $(DELAYED_HANDOFF)/beam_port_slow.lib --pin mod_ready --add-ns 1.0
	$(call run_timing_script,cell_switch,scripts/readback_timing.tcl,$(HANDOFF_CHECK_DIR)/delayed,readback_timing,\
	  HANDOFF_DIR=$(HANDOFF_DIR) PARTITION_HANDOFF=$(DELAYED_HANDOFF) TOLERANCE_NS=$(HANDOFF_TOLERANCE_NS))

# Hold the check to a floorplan that breaks it
.PHONY: check-floorplan-case
check-floorplan-case:
	@if $(PYTHON) scripts/check_floorplan.py --level beam_port --def tests/cases/bad_floorplan.def \
	    | tee $(LAYOUT_ROOT)/check_floorplan_case.log; then \
	  echo "check_floorplan.py passed a bad floorplan"; exit 1; \
	elif ! grep -q '^FAIL spare flops' $(LAYOUT_ROOT)/check_floorplan_case.log; then \
	  echo "check_floorplan.py failed the bad floorplan, but not its spare flops"; exit 1; \
	else \
	  echo "check_floorplan.py failed the bad floorplan, as it must"; \
	fi

# Hold the spare coverage check to the partition's placement without the one cluster
# near some register
SPARE_CASE_STAGE ?= 4_global

.PHONY: spare-coverage-case
spare-coverage-case: $(beam_port_LAYOUT)/$(SPARE_CASE_STAGE).odb
	@if LEVEL=beam_port LAYOUT_DIR=$(beam_port_LAYOUT) THREADS=$(LAYOUT_THREADS) STAGE=$(SPARE_CASE_STAGE) \
	    $(PNR) -exit -no_init tests/cases/drop_spare_cluster.tcl 2>&1 | tee $(beam_port_LAYOUT)/logs/spare_coverage_case.log; then \
	  echo "spare_coverage.tcl passed a placement without a needed cluster"; exit 1; \
	elif ! grep -q 'registers have no spare cluster within' $(beam_port_LAYOUT)/logs/spare_coverage_case.log; then \
	  echo "spare_coverage.tcl failed, but not on coverage, see $(beam_port_LAYOUT)/logs/spare_coverage_case.log"; exit 1; \
	else \
	  echo "spare_coverage.tcl failed the placement without a needed cluster, as it must"; \
	fi
