# ECO revision folders and files
ECO_BUILD ?= build/$(CONFIG)_eco
ECO_PATCH := eco/$(TOP)_eco.patch
ECO_FOLDERS := rtl tb model tests doc
ECO_SOURCE := $(ECO_BUILD)/src

# the ECO starts from the base revision's final database, with its fill, so that only the fill beside new cells
# changes; BUILD=FOLDER points it at another base build
ECO_BASE_DB := $(FINAL_DB)
ECO_SYNTH_NETLIST := $(ECO_BUILD)/synth/$(TOP).v
ECO_FINAL_DB := $(ECO_BUILD)/final/$(TOP).odb
ECO_FINAL_DEF := $(ECO_BUILD)/final/$(TOP).def
ECO_FINAL_NETLIST := $(ECO_BUILD)/final/$(TOP).v
ECO_FINAL_GDS := $(ECO_BUILD)/final/$(TOP).gds
ECO_SIGNOFF_OUT := build/signoff/$(CONFIG)_eco

# the project's own checks of a final layout and the path report, run on the ECO revision's files by a second make
ECO_CHECKS := check-scan check-four-state check-targets check-spares \
  $(foreach target,check-clock-slew report-paths sram-checks,$(if $(shell grep -s '^$(target):' Makefile),$(target)))

.PHONY: eco-source eco-synth eco eco-gds signoff-eco check-eco-patch-fails

# the base stages name their files after BUILD, so the ECO rules stand only where the two folders differ;
# the checks' second make runs with BUILD set to the ECO folder and reads its files as they are
ifneq ($(abspath $(ECO_BUILD)),$(abspath $(BUILD)))

# patched copy of the sources, with its design description pointing into the copy; a grade's or a memory set's
# own description is generated again from the patched one
eco-source: $(ECO_SOURCE)/design.json

# the layout pictures have a rule of their own that would rebuild the base, and the patch does not read them
ECO_SOURCE_FILES := $(filter-out doc/layout%.png,$(sort $(shell find $(ECO_FOLDERS) -type f)))

$(ECO_BUILD)/source.sha: $(ECO_PATCH) design.json $(ECO_SOURCE_FILES) scripts/eco_design.py $(if $(GRADE),scripts/grade_design.py) \
		$(if $(MEMORIES),scripts/banked_design.py) FORCE
	$(call stamp,$(ECO_FOLDERS))

# patch refuses fuzz and stops on a rejected hunk; an offset alone is taken
$(ECO_SOURCE)/design.json: $(ECO_BUILD)/source.sha
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_FOLDERS) design.json $(ECO_SOURCE)/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) -i $(abspath $(ECO_PATCH)) \
	  > $(ECO_BUILD)/patch.log 2>&1 || { cat $(ECO_BUILD)/patch.log; exit 1; }
	! grep -iE "fuzz|reject|hunk .*FAILED" $(ECO_BUILD)/patch.log
	test -z "$$(find $(ECO_SOURCE) -name '*.rej' -o -name '*.orig')"
	python3 scripts/eco_design.py --copy $(ECO_SOURCE) --folders "$(ECO_FOLDERS)"
	$(if $(GRADE),python3 scripts/grade_design.py --grade $(GRADE) --design $(ECO_SOURCE)/design.json \
	  --out $(ECO_SOURCE)/$(DESIGN))
	$(if $(GRADE),python3 $(ECO_SOURCE)/model/gen_grade_cases.py --grade $(GRADE) --cases $(ECO_SOURCE)/tests/cases --check)
	$(if $(MEMORIES),python3 scripts/banked_design.py --design $(ECO_SOURCE)/design.json --out $(ECO_SOURCE)/$(DESIGN))

# synthesis of the patched RTL with the base revision's script and settings
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_BUILD)/synth/inputs.sha: $(ECO_SOURCE)/design.json $(ECO_BUILD)/source.sha tools/synth.tcl tools/tools.mk $(SDC_ALL) FORCE
	$(call stamp,$(TOP) $(MACROS) $(THREADS))

$(ECO_SYNTH_NETLIST): $(ECO_BUILD)/synth/inputs.sha
	rm -rf $(@D)/stages
	TOP=$(TOP) SYNTH_DIR=$(@D) THREADS=$(THREADS) MACROS="$(MACROS)" SDC="$(SDC_FUNC)" \
	  RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SOURCE)/$(DESIGN))" \
	  $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-040|Chip area" $(@D)/synth.log

# the ECO on the base revision's final database: changed cones copied in, placed, routed and filled
eco: $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST)

$(ECO_BUILD)/final/inputs.sha: $(ECO_SYNTH_NETLIST) $(ECO_BASE_DB) $(FLOW_COMMON) flow/eco.tcl flow/scan.tcl flow/report.tcl \
		scripts/eco_patch.py tools/tools.mk $(ECO_EQUIVALENCE_FILES) $(ECO_SOURCE)/design.json $(SDC_ALL) FORCE
	$(call stamp,$(THREADS))

$(ECO_FINAL_DB): $(ECO_BUILD)/final/inputs.sha
	$(LATE_STAGE_ENV) STAGE_INPUT=$(ECO_BASE_DB) STAGE_DIR=$(@D) ECO_NETLIST=$(ECO_SYNTH_NETLIST) \
	  ECO_EQUIVALENCE="$(ECO_EQUIVALENCE_HOOK) $(ECO_SOURCE)/$(DESIGN) $(ECO_BUILD)/synth/stages" \
	  $(ROUTER) flow/eco.tcl > $(@D)/eco.log 2>&1 || { tail -30 $(@D)/eco.log; exit 1; }
	grep -E "^eco_patch:|^eco:|^eco_equivalence:|^timing:|^route:|^spares:" $(@D)/eco.log

$(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST): $(ECO_FINAL_DB)
	test -s $@
	touch $@

# GDS by the base revision's merge
eco-gds: $(ECO_FINAL_GDS)

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) flow/merge_gds.py $(MEMORY_SET)
	klayout -zz -r flow/merge_gds.py -rd def_file=$(ECO_FINAL_DEF) -rd gds_file=$@ -rd memory_set=$(MEMORY_SET) \
	  > $(@D)/merge_gds.log 2>&1 \
	  || { tail -20 $(@D)/merge_gds.log; exit 1; }
	grep "^gds:" $(@D)/merge_gds.log

# the patch's compare-tree check stops a patch of a netlist in which the gate that takes the compare tree into the
# allocation term's cone computes another function, so that its output pairs with no database net. make signoff
# runs it on the build whose ECO rebuilds that cone (the banked memories): on the 1 GHz ECO revision the broken
# netlist's neighbours still pair by value, so the patch never reaches the compare tree there (run 015)
ECO_COMPARE_REGISTERS := u_class_match.g_row[,u_class_match.cand_bitmap[
check-eco-patch-fails: $(ECO_FINAL_DB)
	python3 tests/eco/break_select.py --netlist $(ECO_SYNTH_NETLIST) --endpoint u_class_match.alloc_term \
	  --compare-registers "$(ECO_COMPARE_REGISTERS)" --out $(ECO_BUILD)/final/broken_select.v
	! python3 scripts/eco_patch.py --base $(ECO_BUILD)/final/base_netlist.tsv --netlist $(ECO_BUILD)/final/broken_select.v \
	  --top $(TOP) --compare-registers "$(ECO_COMPARE_REGISTERS)" --out $(ECO_BUILD)/final/broken_patch.tsv \
	  > $(ECO_BUILD)/final/broken_patch.log 2>&1
	grep "copies .* gates of the compare tree" $(ECO_BUILD)/final/broken_patch.log

# sign-off of the ECO revision, then the project's own checks on its final files; every part runs
signoff-eco: $(ECO_FINAL_GDS) $(ECO_FINAL_NETLIST)
	status=0; \
	$(SIGNOFF_RUN) signoff/$(CONFIG)_eco.toml -D build=$(ECO_BUILD) -D base=$(BUILD) --out $(ECO_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) \
	  $(SIGNOFF_FLAGS) || status=1; \
	$(if $(MEMORIES),$(MAKE) --no-print-directory check-eco-patch-fails || status=1;) \
	for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check BUILD=$(ECO_BUILD) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) FINAL_DB=$(ECO_FINAL_DB) \
	    FINAL_DEF=$(ECO_FINAL_DEF) FINAL_NETLIST=$(ECO_FINAL_NETLIST) SRAM_MODELS="$(addprefix $(ECO_SOURCE)/,$(MEMORY_MODELS))" \
	    -o $(ECO_FINAL_DB) -o $(ECO_FINAL_DEF) -o $(ECO_FINAL_NETLIST) || status=1; \
	done; \
	exit $$status

endif
