# Read-back of the hand-off GDS

.PHONY: handoff-gds handoff-gds-emptied handoff-gds-moved handoff-gds-folded gds-fold-moved handoff-gds-cases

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

# Bad input: the top's GDS with one Metal2 shape of the pointer SRAM moved by 50 nm
# The release's GDS is folded, so the partitions and the top place one cell of it.
MOVED_GDS = $(HANDOFF_CHECK_DIR)/moved/cell_switch.gds

handoff-gds-moved:
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE is not set: the GDS is read with its klayout module"; exit 1; }
	@mkdir -p $(dir $(MOVED_GDS))
	$(PYTHON_EXE) tests/cases/move_gds_shape.py --gds $(HANDOFF_DIR)/cell_switch/cell_switch.gds \
	  --cell RM_IHPSG13_1P_256x16_c2_bm_bist --layer 10/0 --dy 50 --output $(MOVED_GDS)
	$(MAKE) --no-print-directory handoff-gds HANDOFF_GDS=$(MOVED_GDS)

# The top's GDS with the renamed copies folded, and its read-back
# The fold's report holds the flattened comparison with the unfolded GDS.
FOLDED_DIR = $(HANDOFF_CHECK_DIR)/folded

handoff-gds-folded:
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE is not set: the GDS is read with its klayout module"; exit 1; }
	@mkdir -p $(FOLDED_DIR)
	$(PYTHON_EXE) flow/fold_gds.py --input $(HANDOFF_DIR)/cell_switch/cell_switch.gds $(addprefix --kit ,$(GDS_CELLS)) \
	  --output $(FOLDED_DIR)/cell_switch.gds --report $(FOLDED_DIR)/cell_switch_fold.txt --threads $(THREADS)
	$(MAKE) --no-print-directory handoff-gds HANDOFF_GDS=$(FOLDED_DIR)/cell_switch.gds

# Bad input for the fold's flattened comparison: the partition's GDS with one Metal2 shape moved
FOLD_MOVED_GDS = $(HANDOFF_CHECK_DIR)/fold_moved/beam_port.gds

gds-fold-moved:
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE is not set: the GDS is read with its klayout module"; exit 1; }
	@mkdir -p $(dir $(FOLD_MOVED_GDS))
	$(PYTHON_EXE) tests/cases/move_gds_shape.py --gds $(HANDOFF_DIR)/beam_port/beam_port.gds \
	  --cell RM_IHPSG13_1P_256x16_c2_bm_bist --layer 10/0 --dy 50 --output $(FOLD_MOVED_GDS)
	$(PYTHON_EXE) flow/fold_gds.py --input $(HANDOFF_DIR)/beam_port/beam_port.gds --compare $(FOLD_MOVED_GDS) \
	  --report $(dir $(FOLD_MOVED_GDS))compare.txt --threads $(THREADS)

handoff-gds-cases:
	$(call expect_timing_failure,handoff-gds-emptied,'FAIL beam_port is empty')
	$(call expect_timing_failure,handoff-gds-moved,'FAIL RM_IHPSG13_1P_256x16_c2_bm_bist differs from its layout in RM_IHPSG13_1P_256x16_c2_bm_bist.gds on 10/0')
	$(call expect_timing_failure,gds-fold-moved,'FAIL the flattened layout differs on 10/0')
