# metal-only revision of the 893 MHz base: a late change mapped onto the base layout's spare cells
METAL_BUILD ?= build/$(CONFIG)_metal
METAL_PATCH := eco_metal/$(TOP)_metal.patch
METAL_SOURCE := $(METAL_BUILD)/src
METAL_SYNTH_NETLIST := $(METAL_BUILD)/synth/$(TOP).v
METAL_FINAL_DB := $(METAL_BUILD)/final/$(TOP).odb
METAL_FINAL_DEF := $(METAL_BUILD)/final/$(TOP).def
METAL_FINAL_NETLIST := $(METAL_BUILD)/final/$(TOP).v
METAL_FINAL_GDS := $(METAL_BUILD)/final/$(TOP).gds
METAL_SIGNOFF_OUT := build/signoff/$(CONFIG)_metal

.PHONY: metal-source metal-synth eco-metal metal-gds signoff-metal ci-metal

ifneq ($(abspath $(METAL_BUILD)),$(abspath $(BUILD)))

# patched copy of the sources, as for the ECO revision
metal-source: $(METAL_SOURCE)/design.json

$(METAL_BUILD)/source.sha: $(METAL_PATCH) design.json $(ECO_SOURCE_FILES) scripts/eco_design.py FORCE
	$(call stamp,$(ECO_FOLDERS))

$(METAL_SOURCE)/design.json: $(METAL_BUILD)/source.sha
	rm -rf $(METAL_SOURCE) && mkdir -p $(METAL_SOURCE)
	cp -r $(ECO_FOLDERS) design.json $(METAL_SOURCE)/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(METAL_SOURCE) -i $(abspath $(METAL_PATCH)) \
	  > $(METAL_BUILD)/patch.log 2>&1 || { cat $(METAL_BUILD)/patch.log; exit 1; }
	! grep -iE "fuzz|reject|hunk .*FAILED" $(METAL_BUILD)/patch.log
	test -z "$$(find $(METAL_SOURCE) -name '*.rej' -o -name '*.orig')"
	python3 scripts/eco_design.py --copy $(METAL_SOURCE) --folders "$(ECO_FOLDERS)"
	python3 $(METAL_SOURCE)/model/gen_cases.py --check

# synthesis of the patched RTL with the base revision's script and settings: the reference for equivalence
metal-synth: $(METAL_SYNTH_NETLIST)

$(METAL_BUILD)/synth/inputs.sha: $(METAL_SOURCE)/design.json $(METAL_BUILD)/source.sha tools/synth.tcl tools/tools.mk $(SDC_ALL) FORCE
	$(call stamp,$(TOP) $(MACROS) $(THREADS))

$(METAL_SYNTH_NETLIST): $(METAL_BUILD)/synth/inputs.sha
	rm -rf $(@D)/stages
	TOP=$(TOP) SYNTH_DIR=$(@D) THREADS=$(THREADS) MACROS="$(MACROS)" SDC="$(SDC_FUNC)" \
	  RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(METAL_SOURCE)/$(DESIGN))" \
	  $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-040|Chip area" $(@D)/synth.log

# the change on the base revision's final database: spare cells rewired, the changed nets routed on their own
eco-metal: $(METAL_FINAL_DEF) $(METAL_FINAL_NETLIST)

$(METAL_BUILD)/final/inputs.sha: $(METAL_SYNTH_NETLIST) $(FINAL_DB) $(FINAL_DEF) $(FLOW_COMMON) flow/eco_metal.tcl flow/metal_route.tcl \
		flow/metal_finish.tcl flow/report.tcl scripts/eco_patch.py scripts/metal_map.py scripts/def_splice.py tools/tools.mk \
		$(SDC_ALL) FORCE
	$(call stamp,$(THREADS))

# edit on the database, the changed nets routed in a session of their own from the DEF, their wiring put back into
# the edited DEF, and the final database read from it
$(METAL_FINAL_DB): $(METAL_BUILD)/final/inputs.sha
	$(LATE_STAGE_ENV) STAGE_INPUT=$(FINAL_DB) STAGE_DIR=$(@D) ECO_NETLIST=$(METAL_SYNTH_NETLIST) \
	  $(ROUTER) flow/eco_metal.tcl > $(@D)/eco_metal.log 2>&1 || { tail -30 $(@D)/eco_metal.log; exit 1; }
	grep -E "^metal:|^spares:" $(@D)/eco_metal.log
	$(STAGE_ENV) STAGE_INPUT=$(@D)/edited.def STAGE_DIR=$(@D) CHANGED_NETS=$(@D)/changed_nets.txt \
	  $(ROUTER) flow/metal_route.tcl > $(@D)/metal_route.log 2>&1 || { tail -30 $(@D)/metal_route.log; exit 1; }
	grep -E "^metal:|DRT-0199|Number of violations" $(@D)/metal_route.log | tail -4
	python3 scripts/def_splice.py --edited $(@D)/edited.def --routed $(@D)/routed.def --changed $(@D)/changed_nets.txt \
	  --base $(FINAL_DEF) --out $(@D)/$(TOP).def
	$(LATE_STAGE_ENV) STAGE_INPUT=$(@D)/$(TOP).def STAGE_DIR=$(@D) \
	  $(ROUTER) flow/metal_finish.tcl > $(@D)/metal_finish.log 2>&1 || { tail -30 $(@D)/metal_finish.log; exit 1; }
	grep -E "^timing:|^route:|^spares:" $(@D)/metal_finish.log

$(METAL_FINAL_DEF) $(METAL_FINAL_NETLIST): $(METAL_FINAL_DB)
	test -s $@
	touch $@

metal-gds: $(METAL_FINAL_GDS)

$(METAL_FINAL_GDS): $(METAL_FINAL_DEF) flow/merge_gds.py $(MEMORY_SET)
	klayout -zz -r flow/merge_gds.py -rd def_file=$(METAL_FINAL_DEF) -rd gds_file=$@ -rd memory_set=$(MEMORY_SET) \
	  > $(@D)/merge_gds.log 2>&1 \
	  || { tail -20 $(@D)/merge_gds.log; exit 1; }
	grep "^gds:" $(@D)/merge_gds.log

# sign-off of the metal revision against the base's final layout, then the project's own checks on its files
signoff-metal: $(METAL_FINAL_GDS) $(METAL_FINAL_NETLIST)
	status=0; \
	$(SIGNOFF_RUN) signoff/$(CONFIG)_metal.toml -D build=$(METAL_BUILD) -D base=$(BUILD) --out $(METAL_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) \
	  $(SIGNOFF_FLAGS) || status=1; \
	for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check BUILD=$(METAL_BUILD) SIGNOFF_OUT=$(METAL_SIGNOFF_OUT) FINAL_DB=$(METAL_FINAL_DB) \
	    FINAL_DEF=$(METAL_FINAL_DEF) FINAL_NETLIST=$(METAL_FINAL_NETLIST) SRAM_MODELS="$(addprefix $(METAL_SOURCE)/,$(MEMORY_MODELS))" \
	    SPARE_CHECK_OPTIONS=--used-ok \
	    -o $(METAL_FINAL_DB) -o $(METAL_FINAL_DEF) -o $(METAL_FINAL_NETLIST) || status=1; \
	done; \
	exit $$status

# the metal patch applies to the base sources without fuzz, and the bench passes on the patched copy
ci-metal: metal-source
	cd $(METAL_SOURCE) && python3 -m unittest discover -s tests -p 'test_*.py'
	signoff run signoff/$(CONFIG)_metal.toml --only lock,design,bench --out build/ci/signoff_metal -j $(THREADS)

endif
