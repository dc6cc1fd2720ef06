# unit testbench of the banked table wrappers, on the bank model and the gate cell model
BANKED_SRAM_OUT := build/banked_sram
BANKED_SRAM_RTL := rtl/banked/sram_256x64.sv rtl/banked/sram_256x128.sv
BANKED_SRAM_MODELS := rtl/clock_gate.sv tb/unit/ICGx8DC_ASAP7_75t_L.sv tests/macros/fakeram7_128x64.sv
BANKED_SRAM_BENCH := tests/banked/banked_sram_tb.sv
BANKED_SRAM_SEED ?= 1

.PHONY: check-banked-sram check-banked-sram-fails

# $(1) folder, $(2) wrapper sources; the status is the simulator's
banked_sram_run = printf '%s\n' $(2) $(BANKED_SRAM_MODELS) $(BANKED_SRAM_BENCH) > $(1)/sources.f \
  && $(call UNIT_BENCH,$(1)/sources.f,banked_sram_tb) +seed=$(BANKED_SRAM_SEED) > $(1)/sim.log 2>&1

# passes on exit 0 with the bench's own pass line last
check-banked-sram:
	@mkdir -p $(BANKED_SRAM_OUT)
	@{ $(call banked_sram_run,$(BANKED_SRAM_OUT),$(BANKED_SRAM_RTL)); }; status=$$?; \
	  grep -E "^(seed|cycles|BENCH)|: [0-9]+ failures|[Ee]rror" $(BANKED_SRAM_OUT)/sim.log | head -40; \
	  test $$status -eq 0 && test "$$(grep -E '^BENCH (PASS|FAIL)' $(BANKED_SRAM_OUT)/sim.log | tail -1)" = "BENCH PASS" \
	    || { echo "check-banked-sram: FAIL (exit $$status, log $(BANKED_SRAM_OUT)/sim.log)"; exit 1; }
	@echo "check-banked-sram: PASS"

# broken copies of the wrappers, one for each check of the bench, and the message that check must give on it
BROKEN_access_FILE := sram_256x128
BROKEN_access_EDIT := s/{bank_rdata_d1_high, bank_rdata_d1_low}/{bank_rdata_d1_low, bank_rdata_d1_high}/
BROKEN_access_MESSAGE := access: sram_256x128 rdata

BROKEN_adjacent_FILE := sram_256x64
BROKEN_adjacent_EDIT := s/assign rdata = depth_select ?/assign rdata = addr[0] ?/
BROKEN_adjacent_MESSAGE := adjacent: sram_256x64 rdata

BROKEN_hold_FILE := sram_256x128
BROKEN_hold_EDIT := s/if (ce) begin/if (ce | ~ce) begin/
BROKEN_hold_MESSAGE := hold: sram_256x128 rdata

BROKEN_scan_gates_FILE := sram_256x128
BROKEN_scan_gates_EDIT := 0,/\.test_enable(scan_en)/s//.test_enable(1'b0)/
BROKEN_scan_gates_MESSAGE := scan gates: sram_256x128 gate d0 low

BROKEN_bank_enable_FILE := sram_256x128
BROKEN_bank_enable_EDIT := /u_cg_d1_high/,/gated_clk/s/\.enable(bank_ce_d1)/.enable(bank_ce_d0)/
BROKEN_bank_enable_MESSAGE := bank enable: sram_256x128 gate d1 high

BROKEN_bank_ce_in_FILE := sram_256x64
BROKEN_bank_ce_in_EDIT := s/\.ce_in(bank_ce_d0)/.ce_in(ce)/
BROKEN_bank_ce_in_MESSAGE := bank enable: sram_256x64 rdata

# mutant 109 of the banked configuration's mutant run, which no port of the block can show: ce stuck at 1 in a
# depth's chip enable clocks the bank while ce is low and changes the held output
BROKEN_ce_stuck_FILE := sram_256x64
BROKEN_ce_stuck_EDIT := s/assign bank_ce_d1 = ce \& addr\[0\];/assign bank_ce_d1 = 1'b1 \& addr[0];/
BROKEN_ce_stuck_MESSAGE := hold: sram_256x64 rdata

BANKED_SRAM_BROKEN := access adjacent hold scan_gates bank_enable bank_ce_in ce_stuck

# $(1) case: the edit must change the wrapper, the bench must exit with an error and give the case's message
define banked_sram_broken
{ folder=$(BANKED_SRAM_OUT)/broken_$(1); rm -rf $$folder && mkdir -p $$folder && cp $(BANKED_SRAM_RTL) $$folder/ \
  && sed -i "$(BROKEN_$(1)_EDIT)" $$folder/$(BROKEN_$(1)_FILE).sv \
  && ! cmp -s rtl/banked/$(BROKEN_$(1)_FILE).sv $$folder/$(BROKEN_$(1)_FILE).sv \
  || { echo "broken_$(1): the edit did not apply"; false; }; } \
  && { if $(call banked_sram_run,$$folder,$$folder/sram_256x64.sv $$folder/sram_256x128.sv); then \
    echo "broken_$(1): the bench passes"; false; fi; } \
  && { grep -m 3 "$(BROKEN_$(1)_MESSAGE)" $$folder/sim.log \
    || { echo "broken_$(1): no message '$(BROKEN_$(1)_MESSAGE)'"; false; }; } \
  && echo "broken_$(1): fails as it must"
endef

check-banked-sram-fails:
	@mkdir -p $(BANKED_SRAM_OUT)
	@status=0; \
	$(foreach case,$(BANKED_SRAM_BROKEN),$(call banked_sram_broken,$(case)) || status=1;) \
	exit $$status
