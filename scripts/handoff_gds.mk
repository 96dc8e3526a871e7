# Read-back of the hand-off GDS

.PHONY: handoff-gds handoff-gds-emptied handoff-gds-cases

# Every partition and SRAM that the netlists place, resolved in the top's GDS
HANDOFF_GDS ?= $(HANDOFF_DIR)/cell_switch/cell_switch.gds

handoff-gds:
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE is not set: the GDS is read with its klayout module"; exit 1; }
	$(PYTHON_EXE) scripts/check_gds_cells.py --gds $(HANDOFF_GDS) --top cell_switch \
	  --netlist cell_switch=$(HANDOFF_DIR)/cell_switch/cell_switch.v --netlist beam_port=$(HANDOFF_DIR)/beam_port/beam_port.v \
	  $(addprefix --macro ,$(SRAM_MASTERS)) $(addprefix --allow-empty ,$(addsuffix *,$(GDS_ALLOW_EMPTY)))

# Bad input: the top's GDS with the partition's cell emptied
EMPTIED_GDS = $(HANDOFF_CHECK_DIR)/emptied/cell_switch.gds

handoff-gds-emptied:
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE is not set: the GDS is read with its klayout module"; exit 1; }
	@mkdir -p $(dir $(EMPTIED_GDS))
	$(PYTHON_EXE) tests/cases/empty_gds_cell.py --gds $(HANDOFF_DIR)/cell_switch/cell_switch.gds --cell beam_port \
	  --output $(EMPTIED_GDS)
	$(MAKE) --no-print-directory handoff-gds HANDOFF_GDS=$(EMPTIED_GDS)

handoff-gds-cases:
	$(call expect_timing_failure,handoff-gds-emptied,'FAIL beam_port is empty')
