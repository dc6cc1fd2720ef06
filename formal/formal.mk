# proofs for the run records, outside CI
FORMAL_TOOLS := python3 sby yosys yosys-smtbmc z3 timeout

.PHONY: check-formal-tools proof-push-data proof-push-data-fails

check-formal-tools:
	@for tool in $(FORMAL_TOOLS); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# the walk's push data is zero whenever the sequencer is outside S_WALK, from a reset and from all zeros with the
# reset free; the sequencer, walk and queue are copied with each clock gate made its registers' load enable
PUSH_DATA_OUT := build/formal/push_data
PUSH_DATA_BAD := build/formal/push_data_bad
PUSH_DATA_RTL := rtl/rfc_pkg.sv rtl/update_queue.sv rtl/update_walk.sv rtl/update_seq.sv
PUSH_DATA_TASKS := reset zeros

define push_data_setup
rm -rf $(1) && mkdir -p $(1)
python3 formal/ungate.py --out $(1)/rtl $(PUSH_DATA_RTL) > $(1)/ungate.log
cp formal/push_data.sby formal/push_data_check.sv $(1)/
endef

# every task must end $(2), and a failing one on the claim; tasks run one at a time, because sby's own job limit
# (-j) left it hung after a task had timed out, and the wall limit stops any other hang
define push_data_run
@cd $(1) && { timeout 1500 sby -f --sequential push_data.sby > sby.log 2>&1; \
  grep -E "summary: +(Elapsed clock|successful|failed assertion)|DONE" sby.log; \
  status=0; for task in $(PUSH_DATA_TASKS); do \
    result=$$(awk '{ print $$1 }' push_data_$$task/status 2>/dev/null); \
    echo "push_data $$task: $${result:-no status}"; \
    test "$$result" = $(2) || status=1; \
    test $(2) = PASS || grep -q "\[push_data_$$task\] summary: *failed assertion .*push_data_zero" sby.log || status=1; \
  done; exit $$status; }
endef

proof-push-data: check-formal-tools
	$(call push_data_setup,$(PUSH_DATA_OUT))
	$(call push_data_run,$(PUSH_DATA_OUT),PASS)

# the same proof must fail with the walk's push data left at its next word outside a push
proof-push-data-fails: check-formal-tools
	$(call push_data_setup,$(PUSH_DATA_BAD))
	test "$$(grep -c "^    push_data = '0;" $(PUSH_DATA_BAD)/rtl/update_walk.sv)" = 1 \
	  || { echo "proof-push-data-fails: no single push data default in update_walk.sv"; exit 1; }
	sed -i "s/^    push_data = '0;/    push_data = word_next;/" $(PUSH_DATA_BAD)/rtl/update_walk.sv
	$(call push_data_run,$(PUSH_DATA_BAD),FAIL)
