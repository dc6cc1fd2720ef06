# measurements of a finished layout and of its hand-off views, for the run records; they read the files that are
# there and never build them, so that BUILD, HOLD_GAP_VIEWS and MEASURE_OUT can point them at a recorded build
MEASURE_OUT ?= $(BUILD)/checks
HOLD_GAP_VIEWS ?= $(GRADE_HANDOFF)/base

.PHONY: handoff-hold-gap count-row-gates

# hold at the key, tag and valid inputs at FF, through the hand-off Liberty view in a top of its own against flat
# timing of the hand-off netlist and SPEF, both with the constraints' port driver
handoff-hold-gap:
	TOP=$(TOP) scripts/hold_gap/run.sh $(HOLD_GAP_VIEWS) $(MEMORY_SET) $(MEASURE_OUT)/hold_gap_$(notdir $(HOLD_GAP_VIEWS))

# row gates of the class-match array with flip-flops on both sides of the phase-1 and bitmap columns
count-row-gates:
	@mkdir -p $(MEASURE_OUT)
	python3 scripts/count_row_gates.py --def $(FINAL_DEF) --out $(MEASURE_OUT)/row_gates.tsv > $(MEASURE_OUT)/row_gates.txt; \
	  status=$$?; cat $(MEASURE_OUT)/row_gates.txt; exit $$status
