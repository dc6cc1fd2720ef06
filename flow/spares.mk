# spare-cell islands of the final layout
SPARES_BAD := $(BUILD)/checks/spares_bad
SPARE_MAP := $(BUILD)/final/spare_map.tsv

.PHONY: check-spares check-spares-fails spare-map

# every island whole, every register within reach of one, hclk islands beside the fabric side; a metal-only
# revision's second make gives SPARE_CHECK_OPTIONS=--used-ok, so that islands its change rewired count as whole
SPARE_CHECK_OPTIONS :=

check-spares: $(FINAL_DEF)
	python3 scripts/check_spares.py --def $(FINAL_DEF) $(SPARE_CHECK_OPTIONS)

# the same check must fail on layouts made from the final one: island 0 without its nand1 and xor, island 0's
# nand0 input B off the tie, every island 40 um north, island 0's flip-flop moved onto the output of the first clock
# gate in the netlist, and the final layout against a demand of 99 hclk islands
check-spares-fails: $(FINAL_DEF)
	mkdir -p $(BUILD)/checks
	awk '/^COMPONENTS / { section = 1 } /^END COMPONENTS/ { section = 0 } \
	  { taken = section && $$1 == "-" && ($$2 == "spare_0_nand1" || $$2 == "spare_0_xor") } \
	  NR == FNR { removed += taken; next } /^COMPONENTS / { $$2 -= removed } !taken { print }' \
	  $(FINAL_DEF) $(FINAL_DEF) > $(SPARES_BAD)_removed.def
	sed 's/ ( spare_0_nand0 B )//' $(FINAL_DEF) > $(SPARES_BAD)_untied.def
	awk '/^UNITS DISTANCE MICRONS/ { unit = $$4 } /^COMPONENTS / { section = 1 } /^END COMPONENTS/ { section = 0 } \
	  section && $$1 == "-" && $$2 ~ /^spare_/ { for (i = 3; i + 3 <= NF; i++) if ($$i == "FIXED") $$(i + 3) += 40 * unit } \
	  { print }' $(FINAL_DEF) > $(SPARES_BAD)_moved.def
	sed 's/ ( spare_0_ff CLK )//' $(FINAL_DEF) | awk '!done && / GCLK \) / { sub(/ GCLK \) /, " GCLK ) ( spare_0_ff CLK ) "); \
	  done = 1 } { print }' > $(SPARES_BAD)_gated.def
	for case in removed untied moved gated; do \
	  ! cmp -s $(FINAL_DEF) $(SPARES_BAD)_$$case.def || { echo "spares: bad layout $$case equals the final one"; exit 1; }; \
	  python3 scripts/check_spares.py --def $(SPARES_BAD)_$$case.def > $(SPARES_BAD)_$$case.log; status=$$?; \
	  grep -E '^(FAIL|  island)' $(SPARES_BAD)_$$case.log; test $$status -ne 0 || exit 1; \
	done
	! python3 scripts/check_spares.py --def $(FINAL_DEF) --min-hclk-islands 99 > $(SPARES_BAD)_hclk.log
	grep '^FAIL' $(SPARES_BAD)_hclk.log
	grep -q '^  island 0: missing nand1 xor' $(SPARES_BAD)_removed.log
	grep -q '^  island 0: off the tie: nand0/B' $(SPARES_BAD)_untied.log
	grep -qE '^FAIL (near|far) cover' $(SPARES_BAD)_moved.log
	grep -q '^  island 0: CLK on a gated leaf' $(SPARES_BAD)_gated.log
	grep -q '^FAIL hclk islands' $(SPARES_BAD)_hclk.log

# island cells with place, clock and use, for chip integration
spare-map: $(SPARE_MAP)

$(SPARE_MAP): $(FINAL_DEF) scripts/spare_map.py scripts/check_spares.py scripts/def_reader.py
	python3 scripts/spare_map.py --def $(FINAL_DEF) --out $@
