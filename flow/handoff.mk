# hand-off views for chip integration, read from the final database of $(BUILD)
HANDOFF ?= build/handoff
HANDOFF_WORK := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF

HANDOFF_TIMING_SDC := $(patsubst constraints/%,$(HANDOFF_WORK)/sdc/%,$(SDC_ALL))
HANDOFF_STAMPS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(corner)/inputs.sha)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib)
HANDOFF_SPEFS := $(HANDOFF_LIBS:.lib=.spef)
HANDOFF_SDC := $(patsubst constraints/%,$(HANDOFF)/%,$(SDC_ALL))
HANDOFF_FILES := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(HANDOFF_LIBS) $(HANDOFF)/$(TOP).v $(HANDOFF_SPEFS) $(HANDOFF_SDC)

handoff: $(HANDOFF)/manifest.txt

# layout views, copied as built; the final DEF and netlist have no recipe of their own, so within one run
# make keeps their old dates after the final stage reruns: the GDS and the copies follow the database
$(FINAL_GDS): $(FINAL_DB)

$(HANDOFF)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).v: $(FINAL_NETLIST) $(FINAL_DB)
	@mkdir -p $(@D)
	cp $< $@

# constraints of every mode, as sign-off reads them
$(HANDOFF_SDC): $(HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# abstract LEF
$(HANDOFF_WORK)/abstract/inputs.sha: $(FINAL_DB) $(FLOW_COMMON) flow/handoff.tcl tools/tools.mk $(SDC_ALL) FORCE
	$(call stamp,$(THREADS))

$(HANDOFF)/$(TOP).lef: $(HANDOFF_WORK)/abstract/inputs.sha
	@mkdir -p $(@D)
	$(STAGE_ENV) STAGE_INPUT=$(FINAL_DB) STAGE_DIR=$(@D) HANDOFF_VIEW=abstract \
	  $(ROUTER) flow/handoff.tcl > $(<D)/handoff.log 2>&1 || { tail -30 $(<D)/handoff.log; exit 1; }
	grep "^handoff:" $(<D)/handoff.log

# the timing views read the constraints without set_driving_cell, because write_timing_model can count the
# clock port's driver into every arc
$(HANDOFF_TIMING_SDC): $(HANDOFF_WORK)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -n set_driving_cell $@

# SPEF and Liberty of one corner a session: with several corners loaded, every view gets the slow clock-to-output
$(HANDOFF_STAMPS): $(HANDOFF_WORK)/%/inputs.sha: $(FINAL_DB) $(FLOW_COMMON) flow/handoff.tcl tools/tools.mk \
		$(HANDOFF_TIMING_SDC) FORCE
	$(call stamp,$* $(THREADS))

$(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/$(TOP)_%.spef: $(HANDOFF_WORK)/%/inputs.sha
	@mkdir -p $(@D)
	TOP=$(TOP) SDC="$(HANDOFF_WORK)/sdc/$(notdir $(SDC_FUNC))" CORNERS=$* STAGE_INPUT=$(FINAL_DB) STAGE_DIR=$(@D) \
	  HANDOFF_VIEW=timing $(ROUTER) flow/handoff.tcl > $(<D)/handoff.log 2>&1 || { tail -30 $(<D)/handoff.log; exit 1; }
	grep "^handoff:" $(<D)/handoff.log

# every view with its sha256, in the form that sha256sum -c reads
$(HANDOFF)/manifest.txt: $(HANDOFF_FILES)
	cd $(@D) && sha256sum $(notdir $^) > $(@F)
	cat $@
