# Release 1.1: metal-only ECO on the routed release 1.0

# The ECO of each level starts from that level's routed release 1.0 database in
# build/LEVEL/layout and writes its own stages, final database, GDS and views into
# build/LEVEL/eco. Release 1.0's stages and views stay as they are, because the
# top's release 1.0 layout is built on the partition's release 1.0 views.
ECO_DIR_beam_port := $(BUILD)/beam_port/eco
ECO_DIR_cell_switch := $(BUILD)/cell_switch/eco
ECO_VIEWS_beam_port := $(ECO_DIR_beam_port)/views
ECO_VIEWS_cell_switch := $(ECO_DIR_cell_switch)/views
ECO_SOURCES_STAMP := $(BUILD)/eco/src.sha256
ECO_PARTITION_VIEW_FILES := $(ECO_VIEWS_beam_port)/beam_port.lef $(ECO_VIEWS_beam_port)/beam_port_slow.lib \
  $(ECO_VIEWS_beam_port)/beam_port_typ.lib $(ECO_VIEWS_beam_port)/beam_port_fast.lib
ECO_ENV_beam_port :=
ECO_ENV_cell_switch := PARTITION_VIEWS=$(ECO_VIEWS_beam_port)
ECO_DEPENDS_beam_port :=
ECO_DEPENDS_cell_switch := $(ECO_PARTITION_VIEW_FILES) $(ECO_VIEWS_beam_port)/beam_port.gds

# Run one ECO script of a level in the router
#   $(1) level, $(2) script, $(3) log name, $(4) extra environment
define run_eco_step
	@test -n "$(PNR)" || { echo "PNR is not set: the router's command line comes from tools/tools.mk"; exit 1; }
	@mkdir -p $(ECO_DIR_$(1))/logs
	LEVEL=$(1) LAYOUT_DIR=$(ECO_DIR_$(1)) BASE_DIR=$(BUILD)/$(1)/layout CHANGES=eco/$(1).changes \
	  THREADS=$(LAYOUT_THREADS) SDC=constraints/$(1)_func.sdc $(ECO_ENV_$(1)) $(4) \
	  bash -o pipefail -c '$(PNR) -exit -no_init flow/$(2).tcl 2>&1 | tee $(ECO_DIR_$(1))/logs/$(3).log'
endef

# Synthesis of release 1.1's RTL, the reference of the equivalence checks
define eco_synthesis
$(ECO_DIR_$(1))/synth/inputs.sha256: $(ECO_SOURCES_STAMP) $(2) FORCE
	$$(call content_stamp,$$(call design_files,$(1)_eco) constraints/$(1)_func.sdc /opt/signoff/sdc.tcl \
	  tools/synth.tcl tools/tools.mk $$(SLOW_LIBS) $(2),$$(TOOL_VERSIONS) $(3) $$(THREADS))

$(ECO_DIR_$(1))/synth/$(1).v: $(ECO_DIR_$(1))/synth/inputs.sha256
	$$(call synth_recipe,$(1),$(2),$(3),$(ECO_DIR_$(1))/synth,$$(call design_files,$(1)_eco))
endef

$(eval $(call eco_synthesis,beam_port,,))
$(eval $(call eco_synthesis,cell_switch,$(ECO_VIEWS_beam_port)/beam_port_slow.lib,beam_port))

# ECO stage of one level
#
# The edits, the routing of the changed nets, the splice and the final database take
# seconds, so they form one rule, and each leaves its database or DEF in the level's
# eco folder. The rule reruns when the content of its inputs changes.
define eco_layout_level
$(ECO_DIR_$(1))/inputs.sha256: $(BUILD)/$(1)/layout/final.odb $(ECO_DEPENDS_$(1)) FORCE
	$$(call content_stamp,$(BUILD)/$(1)/layout/final.odb $(BUILD)/$(1)/layout/final.spef eco/$(1).changes \
	  flow/eco_edit.tcl flow/eco_route.tcl flow/eco_splice.py flow/eco_finish.tcl flow/$(1)/eco_settings.tcl \
	  flow/$(1)/settings.tcl $(LAYOUT_COMMON) constraints/$(1)_func.sdc $(ECO_DEPENDS_$(1)),$(LAYOUT_THREADS))

$(ECO_DIR_$(1))/final.odb: $(ECO_DIR_$(1))/inputs.sha256
	rm -f $(ECO_DIR_$(1))/1_edit.* $(ECO_DIR_$(1))/2_route.def $(ECO_DIR_$(1))/3_splice.def $(ECO_DIR_$(1))/final.*
	$$(call run_eco_step,$(1),eco_edit,1_edit)
	$$(call run_eco_step,$(1),eco_route,2_route)
	$(PYTHON) flow/eco_splice.py --edited $(ECO_DIR_$(1))/1_edit.def --routed $(ECO_DIR_$(1))/2_route.def \
	  --changed $(ECO_DIR_$(1))/changed_nets.txt --output $(ECO_DIR_$(1))/3_splice.def \
	  | tee $(ECO_DIR_$(1))/logs/3_splice.log
	$$(call run_eco_step,$(1),eco_finish,final)

.PHONY: eco-$(1) eco-gds-$(1) eco-views-$(1)
eco-$(1): $(ECO_DIR_$(1))/final.odb
eco-gds-$(1): $(ECO_DIR_$(1))/final.gds
endef

$(eval $(call eco_layout_level,beam_port))
$(eval $(call eco_layout_level,cell_switch))

# GDS of each level, the top's with the partition's ECO layout
$(ECO_DIR_beam_port)/final.gds: $(ECO_DIR_beam_port)/final.odb flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py --def $(ECO_DIR_beam_port)/final.def --map $(LAYER_MAP) \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	  $(addprefix --allow-empty ,$(GDS_ALLOW_EMPTY)) --output $@

# The top's merge renames the cells that the partition's GDS and the kit's layouts both
# define, so the copies that equal their originals are folded back into them.
$(ECO_DIR_cell_switch)/merged.gds: $(ECO_DIR_cell_switch)/final.odb flow/merge_gds.py $(ECO_VIEWS_beam_port)/beam_port.gds
	$(PYTHON) flow/merge_gds.py --def $(ECO_DIR_cell_switch)/final.def --map $(LAYER_MAP) \
	  $(addprefix --lef ,$(GDS_LEFS) $(abspath $(ECO_VIEWS_beam_port)/beam_port.lef)) \
	  $(addprefix --gds ,$(GDS_CELLS) $(ECO_VIEWS_beam_port)/beam_port.gds) \
	  $(addprefix --allow-empty ,$(GDS_ALLOW_EMPTY)) --output $@

$(ECO_DIR_cell_switch)/final.gds: $(ECO_DIR_cell_switch)/merged.gds flow/fold_gds.py
	$(PYTHON) flow/fold_gds.py --input $< $(addprefix --kit ,$(GDS_CELLS)) --output $@ \
	  --report $(ECO_DIR_cell_switch)/fold_report.txt --threads $(LAYOUT_THREADS)

# Views of each level, one corner a session
$(ECO_VIEWS_beam_port)/beam_port.lef: $(ECO_DIR_beam_port)/final.odb flow/views.tcl
	$(call run_eco_step,beam_port,views,views_abstract,VIEW=abstract VIEW_DIR=$(ECO_VIEWS_beam_port))

$(ECO_VIEWS_beam_port)/beam_port_%.lib: $(ECO_DIR_beam_port)/final.odb flow/views.tcl
	$(call run_eco_step,beam_port,views,views_$*,VIEW=$* VIEW_DIR=$(ECO_VIEWS_beam_port))

$(ECO_VIEWS_beam_port)/beam_port.gds: $(ECO_DIR_beam_port)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS_cell_switch)/cell_switch.lef: $(ECO_DIR_cell_switch)/final.odb flow/views.tcl $(ECO_PARTITION_VIEW_FILES)
	$(call run_eco_step,cell_switch,views,views_abstract,VIEW=abstract VIEW_DIR=$(ECO_VIEWS_cell_switch))

$(ECO_VIEWS_cell_switch)/cell_switch_%.lib: $(ECO_DIR_cell_switch)/final.odb flow/views.tcl $(ECO_PARTITION_VIEW_FILES)
	$(call run_eco_step,cell_switch,views,views_$*,VIEW=$* VIEW_DIR=$(ECO_VIEWS_cell_switch))

.PHONY: eco eco-views eco-views-beam_port eco-views-cell_switch eco-synth
eco-views-beam_port: $(ECO_PARTITION_VIEW_FILES) $(ECO_VIEWS_beam_port)/beam_port.gds
eco-views-cell_switch: $(ECO_VIEWS_cell_switch)/cell_switch.lef $(foreach corner,slow typ fast,$(ECO_VIEWS_cell_switch)/cell_switch_$(corner).lib)
eco-synth: $(ECO_DIR_beam_port)/synth/beam_port.v $(ECO_DIR_cell_switch)/synth/cell_switch.v
eco: eco-views-beam_port eco-views-cell_switch eco-gds-beam_port eco-gds-cell_switch eco-synth

# Equivalence of each level's ECO netlist with release 1.1's RTL
define eco_equivalence
$(ECO_DIR_$(1))/equivalence.sha256: $(ECO_DIR_$(1))/synth/$(1).v $(ECO_DIR_$(1))/final.odb FORCE
	$$(call content_stamp,$(ECO_DIR_$(1))/synth/reference.v $(ECO_DIR_$(1))/final.v \
	  tools/equivalence_$(1).yaml tools/tools.mk,$$(TOOL_VERSIONS) $(THREADS))

$(ECO_DIR_$(1))/equivalence.pass: $(ECO_DIR_$(1))/equivalence.sha256
	$$(call equivalence_recipe,$(1),$(ECO_DIR_$(1))/final.v,eco,$(ECO_DIR_$(1))/synth)
	cp $$< $$@

.PHONY: equivalence-eco-$(1)
equivalence-eco-$(1): $(ECO_DIR_$(1))/equivalence.pass
endef

$(eval $(call eco_equivalence,beam_port))
$(eval $(call eco_equivalence,cell_switch))

.PHONY: equivalence-eco
equivalence-eco: equivalence-eco-beam_port equivalence-eco-cell_switch

# Bad input: the partition's ECO netlist against release 1.0's RTL, which it must differ from
#
# The top's ECO netlist against release 1.0's RTL ended undecided after seven minutes,
# since the top's job finds no relation between the registers without a reset, so the
# top's job keeps its own bad input, the netlist with one gate changed.
.PHONY: equivalence-eco-old-beam_port equivalence-eco-old-cell_switch equivalence-eco-case
equivalence-eco-old-beam_port equivalence-eco-old-cell_switch: equivalence-eco-old-%:
	$(MAKE) --no-print-directory $(BUILD)/$*/synth/$*.v $(ECO_DIR_$*)/final.odb
	$(call equivalence_recipe,$*,$(ECO_DIR_$*)/final.v,eco_old,$(BUILD)/$*/synth)

equivalence-eco-case:
	$(call expect_failure,equivalence-eco-old-beam_port,$(EQUIVALENCE_REJECTED))

# Timing of the changed endpoints at sign-off, before and after the ECO
#
# A sign-off run of release 1.0's layout, slack alone, stands for the timing before,
# and the release's whole run for the timing after. Each corner is read in a session of
# its own, from the run's database, parasitics and effective constraints.
ECO_PATHS_DIR := $(BUILD)/checks/eco_paths
ECO_PATHS_ENV_beam_port :=
ECO_PATHS_ENV_cell_switch_before := PARTITION_VIEWS=$(BUILD)/beam_port/views
ECO_PATHS_ENV_cell_switch_after := PARTITION_VIEWS=$(ECO_VIEWS_beam_port)
eco_paths_run_before = $(BUILD)/signoff/$(1)_base_slack
eco_paths_run_after = $(BUILD)/signoff/$(SIGNOFF_NAME_$(1))

.PHONY: eco-paths eco-paths-base-beam_port eco-paths-base-cell_switch
eco-paths-base-beam_port eco-paths-base-cell_switch: eco-paths-base-%:
	$(call signoff_only_recipe,$*,slack,$(call eco_paths_run_before,$*))

# Time the endpoints of level $(1) in run $(2) (before or after) at corner $(3)
define eco_paths_session
	LEVEL=$(1) LAYOUT_DIR=$(ECO_DIR_$(1)) THREADS=$(THREADS) RUN_DIR=$(call eco_paths_run_$(2),$(1)) CORNER=$(3) LABEL=$(2) \
	  ENDPOINTS=$(ECO_DIR_$(1))/changed_endpoints.txt OUTPUT=$(ECO_PATHS_DIR)/$(1)_$(2)_$(3).rpt \
	  $(ECO_PATHS_ENV_$(1)) $(ECO_PATHS_ENV_$(1)_$(2)) \
	  bash -o pipefail -c '$(PNR) -exit -no_init scripts/changed_paths.tcl 2>&1 | tee $(ECO_PATHS_DIR)/$(1)_$(2)_$(3).log'
endef

ECO_PATHS_SESSIONS := $(foreach level,beam_port cell_switch,$(foreach run,before after,$(foreach corner,slow fast,\
  eco-paths-$(level)-$(run)-$(corner))))

$(foreach level,beam_port cell_switch,$(foreach run,before after,$(foreach corner,slow fast,\
  $(eval eco-paths-$(level)-$(run)-$(corner): ; $$(call eco_paths_session,$(level),$(run),$(corner))))))

.PHONY: $(ECO_PATHS_SESSIONS)
eco-paths: eco-paths-base-beam_port eco-paths-base-cell_switch
	@mkdir -p $(ECO_PATHS_DIR)
	$(MAKE) --no-print-directory $(ECO_PATHS_SESSIONS)
	cat $(ECO_PATHS_DIR)/*.rpt | grep '^Endpoint ' | sort | tee $(ECO_PATHS_DIR)/endpoints.txt

# Bad input: an endpoint that the partition's layout lacks
.PHONY: eco-paths-missing eco-paths-case
eco-paths-missing:
	@mkdir -p $(ECO_PATHS_DIR)/case
	LEVEL=beam_port LAYOUT_DIR=$(ECO_DIR_beam_port) THREADS=$(THREADS) RUN_DIR=$(call eco_paths_run_after,beam_port) \
	  CORNER=slow LABEL=after ENDPOINTS=tests/cases/eco_missing_endpoint.txt OUTPUT=$(ECO_PATHS_DIR)/case/missing.rpt \
	  bash -o pipefail -c '$(PNR) -exit -no_init scripts/changed_paths.tcl 2>&1 | tee $(ECO_PATHS_DIR)/case/missing.log'

eco-paths-case:
	$(call expect_failure,eco-paths-missing,'Error: no pin u_counters.sticky_missing')

# Pictures of the changed nets over the placement, one a level
define eco_picture
$(ECO_DIR_$(1))/$(1)_eco.png: $(ECO_DIR_$(1))/final.odb flow/eco_picture.tcl $(ECO_DEPENDS_$(1))
	rm -f $$@
	LEVEL=$(1) LAYOUT_DIR=$(ECO_DIR_$(1)) $(ECO_ENV_$(1)) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init flow/eco_picture.tcl 2>&1 | tee $(ECO_DIR_$(1))/logs/picture.log
	@test -s $$@
endef

$(eval $(call eco_picture,beam_port))
$(eval $(call eco_picture,cell_switch))

.PHONY: eco-pictures
eco-pictures: $(ECO_DIR_beam_port)/beam_port_eco.png $(ECO_DIR_cell_switch)/cell_switch_eco.png
