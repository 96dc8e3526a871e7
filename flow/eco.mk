# Metal-only ECO of the partition

# The stage reads the routed partition in ECO_BASE and writes its edits, routes, final
# database, GDS and reports into a folder of its own. The base is no prerequisite of any
# rule here, so that no layout stage starts from this file, and its content goes into
# the stamp instead.
ECO_BASE ?= $(RESULT_beam_port)
ECO_SCRIPTS := flow/eco_edit.tcl flow/eco_route.tcl flow/eco_splice.py flow/eco_finish.tcl \
  flow/beam_port/eco_settings.tcl flow/beam_port/settings.tcl $(LAYOUT_COMMON) \
  $(LAYOUT_SDC_beam_port)$(if $(PRODUCT), flow/beam_port/settings_$(PRODUCT).tcl)

# Run one ECO script of the partition in the router
#   $(1) ECO folder, $(2) base folder, $(3) change list, $(4) script, $(5) log name
define run_eco_step
	@test -n "$(PNR)" || { echo "PNR is not set: the router's command line comes from tools/tools.mk"; exit 1; }
	@mkdir -p $(1)/logs
	LEVEL=beam_port LAYOUT_DIR=$(1) BASE_DIR=$(2) CHANGES=$(3) THREADS=$(LAYOUT_THREADS) SDC=$(LAYOUT_SDC_beam_port) \
	  bash -o pipefail -c '$(PNR) -exit -no_init flow/$(4).tcl 2>&1 | tee $(1)/logs/$(5).log'
endef

# ECO stage in folder $(1) with change list $(2)
#
# The edits, the routing of the changed nets, the splice and the final database take
# minutes, so they form one rule, and each leaves its database or DEF in the folder.
define eco_stage
$(1)/inputs.sha256: FORCE
	$$(call content_stamp,$$(ECO_BASE)/final.odb $$(ECO_BASE)/final.spef $(2) $$(ECO_SCRIPTS),$$(abspath $$(ECO_BASE)) $$(LAYOUT_THREADS))

$(1)/final.odb: $(1)/inputs.sha256
	rm -f $(1)/1_edit.* $(1)/2_route.def $(1)/3_splice.def $(1)/final.*
	@echo "eco: $(2) on $$(ECO_BASE)/final.odb into $(1)"
	$$(call run_eco_step,$(1),$$(ECO_BASE),$(2),eco_edit,1_edit)
	$$(call run_eco_step,$(1),$$(ECO_BASE),$(2),eco_route,2_route)
	$$(PYTHON) flow/eco_splice.py --edited $(1)/1_edit.def --routed $(1)/2_route.def \
	  --changed $(1)/changed_nets.txt --output $(1)/3_splice.def | tee $(1)/logs/3_splice.log
	$$(call run_eco_step,$(1),$$(ECO_BASE),$(2),eco_finish,final)

$(1)/final.gds: $(1)/final.odb flow/merge_gds.py
	$$(PYTHON) flow/merge_gds.py --def $(1)/final.def --map $$(LAYER_MAP) \
	  $$(addprefix --lef ,$$(GDS_LEFS)) $$(addprefix --gds ,$$(GDS_CELLS)) \
	  $$(addprefix --allow-empty ,$$(GDS_ALLOW_EMPTY)) --output $$@
endef

# Trial change on the routed partition
#
# The trial takes one spare flop and one spare gate and changes nothing at the ports.
# It is no release: it shows that the stage and the ECO sign-off configuration work on
# a spare flop. Give ECO_BASE to run it on another release's routed partition.
ECO_TRIAL_DIR ?= $(BUILD)/beam_port/eco_trial
ECO_TRIAL_CHANGES := tests/cases/eco_trial_beam_port.changes
ECO_SIGNOFF_DIR ?= $(BUILD)/signoff/beam_port_eco
ECO_SIGNOFF_CHECKS := frozen,placement,antenna,goals,routing,lvs,drc

$(eval $(call eco_stage,$(ECO_TRIAL_DIR),$(ECO_TRIAL_CHANGES)))

.PHONY: eco-trial signoff-eco-trial
eco-trial: $(ECO_TRIAL_DIR)/final.gds

signoff-eco-trial: $(ECO_TRIAL_DIR)/final.gds
	$(call signoff_only_recipe,beam_port_eco,$(ECO_SIGNOFF_CHECKS),$(ECO_SIGNOFF_DIR),\
	  -D base=$(ECO_BASE) -D eco=$(ECO_TRIAL_DIR))

# Bad input: the trial's change list on the base with spare_1_flop_0's D driven by logic
ECO_CASE_DIR = $(CHECKS_DIR)/eco_driven_flop

.PHONY: eco-driven-flop eco-case
eco-driven-flop:
	@mkdir -p $(ECO_CASE_DIR)/base/logs
	LEVEL=beam_port LAYOUT_DIR=$(ECO_CASE_DIR)/base BASE_DIR=$(ECO_BASE) THREADS=$(LAYOUT_THREADS) \
	  bash -o pipefail -c '$(PNR) -exit -no_init tests/cases/drive_spare_flop.tcl 2>&1 | tee $(ECO_CASE_DIR)/base/logs/case.log'
	$(call run_eco_step,$(ECO_CASE_DIR),$(ECO_CASE_DIR)/base,$(ECO_TRIAL_CHANGES),eco_edit,1_edit)

eco-case:
	$(call expect_failure,eco-driven-flop,'Error: spare_1_flop_0 is not free' 'its D input is on u_counters')
