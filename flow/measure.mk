# measurements of a finished layout and of its hand-off views, for the run records; they read the files that are
# there and never build them, so that BUILD, HOLD_GAP_VIEWS and MEASURE_OUT can point them at a recorded build
MEASURE_OUT ?= $(BUILD)/checks
HOLD_GAP_VIEWS ?= $(GRADE_HANDOFF)/base

.PHONY: handoff-hold-gap count-row-gates count-row-gates-fails tree-nets tree-nets-fails

# hold at the key, tag and valid inputs at FF, through the hand-off Liberty view in a top of its own against flat
# timing of the hand-off netlist and SPEF, both with the constraints' port driver
handoff-hold-gap:
	TOP=$(TOP) scripts/hold_gap/run.sh $(HOLD_GAP_VIEWS) $(MEMORY_SET) $(MEASURE_OUT)/hold_gap_$(notdir $(HOLD_GAP_VIEWS))

# row gates of the class-match array with flip-flops on both sides of the phase-1 and bitmap columns
count-row-gates:
	@mkdir -p $(MEASURE_OUT)
	python3 scripts/count_row_gates.py --def $(FINAL_DEF) --memories $(MEMORY_SET) --out $(MEASURE_OUT)/row_gates.tsv \
	  > $(MEASURE_OUT)/row_gates.txt; status=$$?; cat $(MEASURE_OUT)/row_gates.txt; exit $$status

# the count stops on a layout whose macros the memory-set file does not give: here a 1 is put before the set's first count
count-row-gates-fails:
	@mkdir -p $(MEASURE_OUT)
	sed -E '0,/^MEMORY_COUNTS/s/=([0-9]+)/=1\1/' $(MEMORY_SET) > $(MEASURE_OUT)/miscounted_memories.mk
	! cmp -s $(MEMORY_SET) $(MEASURE_OUT)/miscounted_memories.mk
	! python3 scripts/count_row_gates.py --def $(FINAL_DEF) --memories $(MEASURE_OUT)/miscounted_memories.mk \
	  --out $(MEASURE_OUT)/row_gates_bad.tsv

# the tree builder's buffers split by clock net (the root tree and each gate's subtree) with their levels and sinks,
# from the tree stage's DEF, added up against the builder's own count in the stage log; and a picture of the clk
# tree over the placement (SVG)
TREE_DEF ?= $(BUILD)/clock_tree/clock_tree.def
TREE_LOG ?= $(BUILD)/clock_tree/clock_tree.log
TREE_LEFS = $(foreach master,$(MEMORY_MASTERS),$(FLOW_HOME)/platforms/asap7/lef/$(master).lef)
tree-nets:
	@mkdir -p $(MEASURE_OUT)
	python3 scripts/clock_tree_nets.py --def $(TREE_DEF) --log $(TREE_LOG) --macros $(TREE_LEFS) \
	  --out $(MEASURE_OUT)/tree_nets.tsv
	python3 scripts/tree_picture.py --def $(TREE_DEF) --macros $(TREE_LEFS) --title "$(CONFIG) clk tree" \
	  --out $(MEASURE_OUT)/tree.svg

# the split stops when it does not add up: here the log's first count is put one higher
tree-nets-fails:
	@mkdir -p $(MEASURE_OUT)
	awk '!done && /Created [0-9]+ clock buffers/ { $$4 = $$4 + 1; done = 1 } { print }' $(TREE_LOG) > $(MEASURE_OUT)/tree_bad.log
	! python3 scripts/clock_tree_nets.py --def $(TREE_DEF) --log $(MEASURE_OUT)/tree_bad.log --macros $(TREE_LEFS) \
	  --out $(MEASURE_OUT)/tree_nets_bad.tsv
