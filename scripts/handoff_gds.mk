# Read-back of the hand-off GDS

.PHONY: handoff-gds handoff-gds-emptied handoff-gds-moved handoff-gds-cases

# Every partition and SRAM that the netlists place, with the shapes of its own layout in the top's GDS
HANDOFF_GDS ?= $(HANDOFF_DIR)/cell_switch/cell_switch.gds
HANDOFF_GDS_SOURCES = $(foreach master,$(SRAM_MASTERS),$(master)=$(KIT_DIR)/sg13g2_sram/gds/$(master).gds) \
  beam_port=$(HANDOFF_DIR)/beam_port/beam_port.gds

handoff-gds:
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE is not set: the GDS is read with its klayout module"; exit 1; }
	$(PYTHON_EXE) scripts/check_gds_cells.py --gds $(HANDOFF_GDS) --top cell_switch \
	  --netlist cell_switch=$(HANDOFF_DIR)/cell_switch/cell_switch.v --netlist beam_port=$(HANDOFF_DIR)/beam_port/beam_port.v \
	  $(addprefix --macro ,$(SRAM_MASTERS)) $(addprefix --source ,$(HANDOFF_GDS_SOURCES)) \
	  $(addprefix --allow-empty ,$(addsuffix *,$(GDS_ALLOW_EMPTY)))

# Bad input: the top's GDS with the partition's cell emptied
EMPTIED_GDS = $(HANDOFF_CHECK_DIR)/emptied/cell_switch.gds

handoff-gds-emptied:
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE is not set: the GDS is read with its klayout module"; exit 1; }
	@mkdir -p $(dir $(EMPTIED_GDS))
	$(PYTHON_EXE) tests/cases/empty_gds_cell.py --gds $(HANDOFF_DIR)/cell_switch/cell_switch.gds --cell beam_port \
	  --output $(EMPTIED_GDS)
	$(MAKE) --no-print-directory handoff-gds HANDOFF_GDS=$(EMPTIED_GDS)

# Bad input: the top's GDS with one Metal2 shape of the partitions' pointer SRAM moved by 50 nm
MOVED_GDS = $(HANDOFF_CHECK_DIR)/moved/cell_switch.gds

handoff-gds-moved:
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE is not set: the GDS is read with its klayout module"; exit 1; }
	@mkdir -p $(dir $(MOVED_GDS))
	$(PYTHON_EXE) tests/cases/move_gds_shape.py --gds $(HANDOFF_DIR)/cell_switch/cell_switch.gds \
	  --cell 'RM_IHPSG13_1P_256x16_c2_bm_bist$$1' --layer 10/0 --dy 50 --output $(MOVED_GDS)
	$(MAKE) --no-print-directory handoff-gds HANDOFF_GDS=$(MOVED_GDS)

handoff-gds-cases:
	$(call expect_timing_failure,handoff-gds-emptied,'FAIL beam_port is empty')
	$(call expect_timing_failure,handoff-gds-moved,'FAIL RM_IHPSG13_1P_256x16_c2_bm_bist[$$]1 differs from its layout in RM_IHPSG13_1P_256x16_c2_bm_bist.gds on 10/0')
