# hand-off views for chip integration: one folder a revision, each read from that revision's final files
HANDOFF ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
EXTRACTOR = openroad -no_init -no_splash -threads $(THREADS) -exit

# the 893 MHz revisions in base and eco, each speed grade's, each outline's and each memory set's in a folder of
# its own below
HANDOFF_GRADES := 1g
HANDOFF_OUTLINES := compact
HANDOFF_MEMORIES := banked
GRADE_HANDOFF := $(HANDOFF)$(if $(GRADE),/$(GRADE))$(if $(OUTLINE),/$(OUTLINE))$(if $(MEMORIES),/$(MEMORIES))
GRADE_HANDOFF_WORK := $(HANDOFF_WORK)$(if $(GRADE),/$(GRADE))$(if $(OUTLINE),/$(OUTLINE))$(if $(MEMORIES),/$(MEMORIES))

# the final folders that the views are read from; another folder given here is read as it is and never rebuilt
HANDOFF_BASE_FINAL ?= $(BUILD)/final
HANDOFF_ECO_FINAL ?= $(ECO_BUILD)/final
HANDOFF_METAL_FINAL ?= $(METAL_BUILD)/final

.PHONY: handoff-base handoff-eco handoff-metal handoff-grades handoff-views check-pin-order-fails compare-spef

handoff: handoff-base handoff-eco $(if $(GRADE)$(OUTLINE)$(MEMORIES),,handoff-metal handoff-grades)

# every grade, outline and memory set by a make of its own; folders given on the command line reach it too, so
# point one at a time at other final folders
handoff-grades:
	for grade in $(HANDOFF_GRADES); do $(MAKE) --no-print-directory handoff GRADE=$$grade || exit 1; done
	for outline in $(HANDOFF_OUTLINES); do $(MAKE) --no-print-directory handoff OUTLINE=$$outline || exit 1; done
	for memories in $(HANDOFF_MEMORIES); do $(MAKE) --no-print-directory handoff MEMORIES=$$memories || exit 1; done

# each revision by a second make, given its final folder; neither builds the other's database
handoff-base:
	$(MAKE) --no-print-directory handoff-views REVISION=base REVISION_FINAL=$(HANDOFF_BASE_FINAL)

handoff-eco:
	$(MAKE) --no-print-directory handoff-views REVISION=eco REVISION_FINAL=$(HANDOFF_ECO_FINAL)

# the metal-only revision of the 893 MHz block, with the mask layers that differ from the base revision's GDS
handoff-metal:
	$(MAKE) --no-print-directory handoff-views REVISION=metal REVISION_FINAL=$(HANDOFF_METAL_FINAL)

# the final DEF and netlist have no recipe of their own, so within one run make keeps their old dates after the
# final stage reruns: the GDS and the copies follow the database
$(FINAL_GDS): $(FINAL_DB)

ifdef REVISION
VIEWS := $(GRADE_HANDOFF)/$(REVISION)
VIEW_WORK := $(GRADE_HANDOFF_WORK)/$(REVISION)
REVISION_DB := $(REVISION_FINAL)/$(TOP).odb
REVISION_DEF := $(REVISION_FINAL)/$(TOP).def
REVISION_SPEF := $(VIEW_WORK)/parasitics/$(TOP).spef

HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(VIEWS)/$(TOP)_$(mode).sdc)
HANDOFF_TIMING_SDC := $(foreach mode,$(HANDOFF_MODES),$(VIEW_WORK)/sdc/$(TOP)_$(mode).sdc)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)
HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(VIEWS)/$(TOP)_$(mode)_$(corner).lib))
HANDOFF_FILES := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(HANDOFF_SPEFS) $(HANDOFF_LIBS) $(HANDOFF_SDC) \
  $(VIEWS)/spare_map.tsv $(if $(filter metal,$(REVISION)),$(VIEWS)/changed_layers.txt)

handoff-views: $(VIEWS)/manifest.txt

# layout views, copied as built
$(VIEWS)/$(TOP).gds: $(REVISION_FINAL)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(TOP).v: $(REVISION_FINAL)/$(TOP).v $(REVISION_DB)
	@mkdir -p $(@D)
	cp $< $@

# every island cell with its place, clock and use
$(VIEWS)/spare_map.tsv: $(REVISION_DEF) scripts/spare_map.py scripts/def_reader.py
	@mkdir -p $(@D)
	python3 scripts/spare_map.py --def $(REVISION_DEF) --out $@

# mask layers of the metal-only revision against the base revision, layer by layer
$(VIEWS)/changed_layers.txt: $(REVISION_FINAL)/$(TOP).gds $(HANDOFF_BASE_FINAL)/$(TOP).gds scripts/compare_gds_layers.py
	@mkdir -p $(@D)
	python3 scripts/compare_gds_layers.py --before $(HANDOFF_BASE_FINAL)/$(TOP).gds --after $(REVISION_FINAL)/$(TOP).gds \
	  --top $(TOP) --threads $(THREADS) --out $@
	cat $@

# abstract LEF
$(VIEW_WORK)/abstract/inputs.sha: $(REVISION_DB) $(FLOW_COMMON) flow/handoff.tcl tools/tools.mk $(SDC_ALL) FORCE
	$(call stamp,abstract)

$(VIEWS)/$(TOP).lef: $(VIEW_WORK)/abstract/inputs.sha
	@mkdir -p $(@D)
	$(STAGE_ENV) STAGE_INPUT=$(REVISION_DB) STAGE_DIR=$(@D) HANDOFF_VIEW=abstract \
	  $(ROUTER) flow/handoff.tcl > $(<D)/handoff.log 2>&1 || { tail -30 $(<D)/handoff.log; exit 1; }
	grep "^handoff:" $(<D)/handoff.log

# the team's pin order, edge by edge, read back from the LEF
$(VIEW_WORK)/pin_order.ok: $(VIEWS)/$(TOP).lef flow/pin_order.cfg scripts/check_pin_order.py
	python3 scripts/check_pin_order.py --lef $< --pins flow/pin_order.cfg
	touch $@

# parasitics of the final DEF, extracted once: the rules hold one RC model, so every corner gets the same file
$(VIEW_WORK)/parasitics/inputs.sha: $(REVISION_DEF) flow/handoff.tcl FORCE
	$(call stamp,$(MACROS))

$(REVISION_SPEF): $(VIEW_WORK)/parasitics/inputs.sha
	TOP=$(TOP) MACROS="$(MACROS)" STAGE_INPUT=$(REVISION_DEF) STAGE_DIR=$(@D) HANDOFF_VIEW=parasitics \
	  $(EXTRACTOR) flow/handoff.tcl > $(<D)/handoff.log 2>&1 || { tail -30 $(<D)/handoff.log; exit 1; }
	grep "^handoff:" $(<D)/handoff.log
	sha256sum $(REVISION_DEF) > $(@D)/def.sha256

$(HANDOFF_SPEFS): $(REVISION_SPEF)
	@mkdir -p $(@D)
	cp $< $@

# constraints of each mode as one file, with the port budgets' mean clock arrival resolved for this layout,
# so that they read without the sign-off installation
$(VIEW_WORK)/constraints_%/inputs.sha: $(REVISION_DB) $(REVISION_SPEF) $(FLOW_COMMON) flow/handoff.tcl tools/tools.mk \
		$(SDC_ALL) FORCE
	$(call stamp,$* $(HANDOFF_CORNERS))

$(HANDOFF_SDC): $(VIEWS)/$(TOP)_%.sdc: $(VIEW_WORK)/constraints_%/inputs.sha
	@mkdir -p $(@D)
	TOP=$(TOP) SDC=$(filter %_$*.sdc,$(SDC_FUNC) $(SDC_SHIFT)) CORNERS="$(HANDOFF_CORNERS)" MEMORY_SET=$(MEMORY_SET) \
	  STAGE_INPUT=$(REVISION_DB) STAGE_DIR=$(@D) HANDOFF_MODE=$* HANDOFF_SPEF=$(REVISION_SPEF) HANDOFF_VIEW=constraints \
	  $(ROUTER) flow/handoff.tcl > $(<D)/handoff.log 2>&1 || { tail -30 $(<D)/handoff.log; exit 1; }
	grep "^handoff:" $(<D)/handoff.log

# the timing views read the constraints without set_driving_cell, because write_timing_model can count the
# clock port's driver into every arc
$(HANDOFF_TIMING_SDC): $(VIEW_WORK)/sdc/%.sdc: $(VIEWS)/%.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -n set_driving_cell $@

# Liberty of one mode and corner a session: with several corners loaded, every view gets the slow clock-to-output
$(VIEW_WORK)/timing_%/inputs.sha: $(REVISION_DB) $(REVISION_SPEF) $(FLOW_COMMON) flow/handoff.tcl tools/tools.mk \
		$(HANDOFF_TIMING_SDC) FORCE
	$(call stamp,$*)

$(HANDOFF_LIBS): $(VIEWS)/$(TOP)_%.lib: $(VIEW_WORK)/timing_%/inputs.sha
	@mkdir -p $(@D)
	TOP=$(TOP) SDC=$(VIEW_WORK)/sdc/$(TOP)_$(word 1,$(subst _, ,$*)).sdc CORNERS=$(word 2,$(subst _, ,$*)) \
	  HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_SPEF=$(REVISION_SPEF) MEMORY_SET=$(MEMORY_SET) \
	  STAGE_INPUT=$(REVISION_DB) STAGE_DIR=$(@D) \
	  HANDOFF_VIEW=timing $(ROUTER) flow/handoff.tcl > $(<D)/handoff.log 2>&1 || { tail -30 $(<D)/handoff.log; exit 1; }
	grep "^handoff:" $(<D)/handoff.log

# every view with its sha256, in the form that sha256sum -c reads
$(VIEWS)/manifest.txt: $(HANDOFF_FILES) $(VIEW_WORK)/pin_order.ok
	cd $(@D) && sha256sum $(notdir $(HANDOFF_FILES)) > $(@F)
	cat $@
else
handoff-views:
	@echo "handoff-views is made by handoff-base and handoff-eco, which give it REVISION and REVISION_FINAL"; exit 1
endif

# the pin-order check on the base LEF with the first two key pins swapped must fail
check-pin-order-fails: $(GRADE_HANDOFF)/base/$(TOP).lef
	mkdir -p $(GRADE_HANDOFF_WORK)/checks
	sed -e 's/lookup_key\[47\]/SWAPPED/' -e 's/lookup_key\[46\]/lookup_key[47]/' -e 's/SWAPPED/lookup_key[46]/' \
	  $(GRADE_HANDOFF)/base/$(TOP).lef > $(GRADE_HANDOFF_WORK)/checks/swapped_pins.lef
	! python3 scripts/check_pin_order.py --lef $(GRADE_HANDOFF_WORK)/checks/swapped_pins.lef --pins flow/pin_order.cfg

# the base SPEF against sign-off's extraction of the DEF that it was extracted from; not part of the hand-off
SPEF_SIGNOFF_OUT := build/hand_sig$(if $(GRADE),_$(GRADE))$(if $(OUTLINE),_$(OUTLINE))$(if $(MEMORIES),_$(MEMORIES))
SPEF_SOURCE := $(GRADE_HANDOFF_WORK)/base/parasitics/def.sha256

compare-spef:
	sha256sum --quiet -c $(SPEF_SOURCE)
	def=$$(cut -d' ' -f3 $(SPEF_SOURCE)); \
	signoff run signoff/$(CONFIG).toml -D build=$$(dirname $$(dirname $$def)) --only parasitics --out $(SPEF_SIGNOFF_OUT) \
	  -j $(SIGNOFF_JOBS) && \
	sha256sum --quiet -c $(SPEF_SOURCE) && \
	python3 scripts/compare_spef.py --spef $(GRADE_HANDOFF)/base/$(TOP)_SS.spef --reference $(SPEF_SIGNOFF_OUT)/parasitics/SS.spef \
	  --report $(SPEF_SIGNOFF_OUT)/report.json --def $$def
