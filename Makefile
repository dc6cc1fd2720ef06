include tools/tools.mk

TOP := rfc_engine

# speed grade: empty for the 893 MHz revisions, GRADE=1g for the 1 GHz grade with its own constraints, design
# description, flow settings and build folders
GRADE ?=
# outline: empty for the release's die, OUTLINE=compact for the compact derivative of the 893 MHz block, with its
# own floorplan settings and build folders
OUTLINE ?=
# memories: empty for the release's 13 macros, MEMORIES=banked for the banked derivative of the 893 MHz block on
# the release die; the memory-set file gives the macro masters and counts, the design description, the
# simulation models, the macro arrangement and any settings of its own
MEMORIES ?=
ifneq ($(filter-out banked,$(MEMORIES)),)
$(error MEMORIES=$(MEMORIES): the memory sets are the release's (MEMORIES empty) and banked)
endif
ifneq ($(MEMORIES),)
ifneq ($(GRADE)$(OUTLINE),)
$(error MEMORIES=$(MEMORIES) is a derivative of the 893 MHz block on the release die, and takes no GRADE or OUTLINE)
endif
endif
MEMORY_SET := flow/memories_$(or $(MEMORIES),release).mk
include $(MEMORY_SET)

CONFIG := $(TOP)$(if $(GRADE),_$(GRADE))$(if $(OUTLINE),_$(OUTLINE))$(if $(MEMORIES),_$(MEMORIES))
BUILD ?= build/$(CONFIG)
DESIGN := $(if $(GRADE),design_$(GRADE).json,$(MEMORY_DESIGN))
RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))
MACROS := $(MEMORY_MASTERS)
SDC_FUNC := constraints/$(TOP)$(if $(GRADE),_$(GRADE))_func.sdc
SDC_SHIFT := constraints/$(TOP)$(if $(GRADE),_$(GRADE))_shift.sdc
SDC_ALL := constraints/rfc_engine_common.sdc $(SDC_FUNC) $(SDC_SHIFT)
GRADE_SETTINGS := $(if $(GRADE),flow/grade_$(GRADE).tcl)
OUTLINE_SETTINGS := $(if $(OUTLINE),flow/outline_$(OUTLINE).tcl)
MACRO_SCRIPT := flow/$(if $(OUTLINE),macros_$(OUTLINE).tcl,$(MEMORY_MACRO_SCRIPT))
FLOW_COMMON := flow/settings.tcl flow/setup.tcl flow/memories.tcl $(MEMORY_SET) $(MEMORY_SETTINGS) $(GRADE_SETTINGS) \
  $(OUTLINE_SETTINGS)

SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN_DB := $(BUILD)/floorplan/floorplan.odb
GLOBAL_DB := $(BUILD)/global_place/global_place.odb
PLACE_DB := $(BUILD)/detail_place/detail_place.odb
PLACE_DEF := $(BUILD)/detail_place/detail_place.def
GLOBAL_DEF := $(BUILD)/global_place/global_place.def
TREE_DB := $(BUILD)/clock_tree/clock_tree.odb
GROUTE_DB := $(BUILD)/global_route/global_route.odb
ROUTE_DB := $(BUILD)/detail_route/detail_route.odb
FINAL_DB := $(BUILD)/final/$(TOP).odb
FINAL_DEF := $(BUILD)/final/$(TOP).def
FINAL_NETLIST := $(BUILD)/final/$(TOP).v
FINAL_GDS := $(BUILD)/final/$(TOP).gds

SPARE_DB := $(BUILD)/spares/spares.odb
SPARE_TABLE := $(BUILD)/spares/islands.tsv

STAGE_ENV = TOP=$(TOP) SDC="$(SDC_FUNC)" GRADE_SETTINGS="$(GRADE_SETTINGS)" OUTLINE_SETTINGS="$(OUTLINE_SETTINGS)" \
  MEMORY_SET=$(MEMORY_SET) SPARE_TABLE=$(SPARE_TABLE)
# from the clock tree on, hold is repaired at the fast corner beside setup at the slow one
LATE_STAGE_ENV = $(STAGE_ENV) CORNERS="SS FF" $(ROUTER_HOOKS)

.PHONY: spares ci-grade ir-estimate signoff-grade all synth floorplan place clock-tree global-route route final gds signoff signoff-base check-scan check-four-state \
	check-targets check-scan-fails check-four-state-fails check-targets-fails check-clock-slew check-clock-slew-fails layout-picture cell-units report-paths sram-checks sram-checks-fails ci-flow ci-flow-fails equivalence early check-floorplan check-floorplan-fails picture tool-versions clean FORCE \
	ci check-tools check-patch-change check-patch-change-fails check-model check-cases cases ci-signoff ci-eco model handoff
.DELETE_ON_ERROR:

all: place

# input stamps: a stage reruns only when the content of its inputs changes, not their dates
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@D) changed"; fi
endef

# synthesis
synth: $(SYNTH_NETLIST)

$(BUILD)/synth/inputs.sha: $(RTL) tools/synth.tcl tools/tools.mk $(SDC_ALL) FORCE
	$(call stamp,$(TOP) $(MACROS) $(THREADS))

$(SYNTH_NETLIST): $(BUILD)/synth/inputs.sha
	rm -rf $(@D)/stages
	TOP=$(TOP) SYNTH_DIR=$(@D) THREADS=$(THREADS) MACROS="$(MACROS)" RTL_FILES="$(RTL)" SDC="$(SDC_FUNC)" \
	  $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-040|Chip area" $(@D)/synth.log

# floorplan: outline, macros, pins, taps, power grid, scan flops
floorplan: $(FLOORPLAN_DB)

$(BUILD)/floorplan/inputs.sha: $(SYNTH_NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/macro_common.tcl $(MACRO_SCRIPT) flow/pins.tcl \
		flow/pin_order.cfg flow/power.tcl flow/scan.tcl tools/tools.mk $(SDC_ALL) FORCE
	$(call stamp,$(THREADS))

$(FLOORPLAN_DB): $(BUILD)/floorplan/inputs.sha
	$(STAGE_ENV) STAGE_INPUT=$(SYNTH_NETLIST) STAGE_DIR=$(@D) \
	  $(ROUTER) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -30 $(@D)/floorplan.log; exit 1; }
	grep -E "^floorplan:|^power:|^scan:" $(@D)/floorplan.log

# global placement with scan chains stitched by location
$(BUILD)/global_place/inputs.sha: $(FLOORPLAN_DB) $(FLOW_COMMON) flow/global_place.tcl flow/scan.tcl tools/tools.mk $(SDC_ALL) FORCE
	$(call stamp,$(THREADS))

$(GLOBAL_DB): $(BUILD)/global_place/inputs.sha
	$(STAGE_ENV) STAGE_INPUT=$(FLOORPLAN_DB) STAGE_DIR=$(@D) \
	  $(ROUTER) flow/global_place.tcl > $(@D)/global_place.log 2>&1 || { tail -30 $(@D)/global_place.log; exit 1; }
	grep -E "^scan:" $(@D)/global_place.log

# spare islands on a grid over the rows, placed from the registers' places, then the chains stitched again
spares: $(SPARE_DB)

$(BUILD)/spares/inputs.sha: $(GLOBAL_DB) $(FLOW_COMMON) flow/spares.tcl flow/spare_places.py flow/scan.tcl flow/report.tcl \
		scripts/check_spares.py scripts/def_reader.py \
		tools/tools.mk $(SDC_ALL) FORCE
	$(call stamp,$(THREADS))

$(SPARE_DB): $(BUILD)/spares/inputs.sha
	$(STAGE_ENV) STAGE_INPUT=$(GLOBAL_DB) STAGE_DIR=$(@D) \
	  $(ROUTER) flow/spares.tcl > $(@D)/spares.log 2>&1 || { tail -30 $(@D)/spares.log; exit 1; }
	grep -E "^spares:|^scan:|^(PASS|FAIL) " $(@D)/spares.log

# repair and detailed placement at the slow corner
place: $(PLACE_DB)

$(BUILD)/detail_place/inputs.sha: $(SPARE_DB) $(FLOW_COMMON) flow/detail_place.tcl flow/report.tcl tools/tools.mk $(SDC_ALL) FORCE
	$(call stamp,$(THREADS))

$(PLACE_DB): $(BUILD)/detail_place/inputs.sha
	$(STAGE_ENV) STAGE_INPUT=$(SPARE_DB) STAGE_DIR=$(@D) \
	  $(ROUTER) flow/detail_place.tcl > $(@D)/detail_place.log 2>&1 || { tail -30 $(@D)/detail_place.log; exit 1; }
	grep -E "^worst slack|^tns|^Design area|^cells:|^spares:" $(@D)/detail_place.log

$(PLACE_DEF): $(PLACE_DB)
$(GLOBAL_DEF): $(GLOBAL_DB)

# clock trees for clk and hclk, SRAM clocks on the register tree, then repair of setup at SS and hold at FF
clock-tree: $(TREE_DB)

$(BUILD)/clock_tree/inputs.sha: $(PLACE_DB) $(FLOW_COMMON) flow/clock_tree.tcl flow/report.tcl tools/tools.mk \
		$(ROUTER_HOOK_FILES) $(SDC_ALL) FORCE
	$(call stamp,$(THREADS))

$(TREE_DB): $(BUILD)/clock_tree/inputs.sha
	$(LATE_STAGE_ENV) STAGE_INPUT=$(PLACE_DB) STAGE_DIR=$(@D) \
	  $(ROUTER) flow/clock_tree.tcl > $(@D)/clock_tree.log 2>&1 || { tail -30 $(@D)/clock_tree.log; exit 1; }
	grep -E "^timing:|^clock:|^scan_en:|^spares:" $(@D)/clock_tree.log

# global routing on M2 to M7 with no overflow, repair on the routes, congestion over the macros
global-route: $(GROUTE_DB)

$(BUILD)/global_route/inputs.sha: $(TREE_DB) $(FLOW_COMMON) flow/global_route.tcl flow/report.tcl tools/tools.mk $(SDC_ALL) FORCE
	$(call stamp,$(THREADS))

$(GROUTE_DB): $(BUILD)/global_route/inputs.sha
	$(LATE_STAGE_ENV) STAGE_INPUT=$(TREE_DB) STAGE_DIR=$(@D) \
	  $(ROUTER) flow/global_route.tcl > $(@D)/global_route.log 2>&1 || { tail -30 $(@D)/global_route.log; exit 1; }
	grep -E "^timing:|^congestion:|GRT-9038|GRT-9011|^Total |^spares:" $(@D)/global_route.log

# detailed routing, clean by the router's own check
route: $(ROUTE_DB)

$(BUILD)/detail_route/inputs.sha: $(GROUTE_DB) $(FLOW_COMMON) flow/detail_route.tcl flow/report.tcl tools/tools.mk $(SDC_ALL) FORCE
	$(call stamp,$(THREADS))

$(ROUTE_DB): $(BUILD)/detail_route/inputs.sha
	$(LATE_STAGE_ENV) STAGE_INPUT=$(GROUTE_DB) STAGE_DIR=$(@D) \
	  $(ROUTER) flow/detail_route.tcl > $(@D)/detail_route.log 2>&1 || { tail -30 $(@D)/detail_route.log; exit 1; }
	grep -E "^timing:|^clock:|^route:|^spares:" $(@D)/detail_route.log

# fill, final database, DEF and netlist
final: $(FINAL_DEF)

$(BUILD)/final/inputs.sha: $(ROUTE_DB) $(FLOW_COMMON) flow/finish.tcl flow/report.tcl tools/tools.mk FORCE
	$(call stamp,$(THREADS))

$(FINAL_DB): $(BUILD)/final/inputs.sha
	$(STAGE_ENV) STAGE_INPUT=$(ROUTE_DB) STAGE_DIR=$(@D) \
	  $(ROUTER) flow/finish.tcl > $(@D)/finish.log 2>&1 || { tail -30 $(@D)/finish.log; exit 1; }
	grep -E "^finish:|^Design area|^spares:" $(@D)/finish.log

# the final stage writes these beside its database; their dates follow it so that the GDS and sign-off see a rerun
$(FINAL_DEF) $(FINAL_NETLIST): $(FINAL_DB)
	test -s $@
	touch $@

# GDS: the cells' layouts merged under the final DEF by KLayout
gds: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_DEF) flow/merge_gds.py $(MEMORY_SET)
	klayout -zz -r flow/merge_gds.py -rd def_file=$(FINAL_DEF) -rd gds_file=$@ -rd memory_set=$(MEMORY_SET) \
	  > $(@D)/merge_gds.log 2>&1 \
	  || { tail -20 $(@D)/merge_gds.log; exit 1; }
	grep "^gds:" $(@D)/merge_gds.log

# layout picture, drawn by OpenROAD from the DEF
picture: $(BUILD)/detail_place/detail_place.png

# picture of the routed design for the documents, committed
LAYOUT_PICTURE := doc/layout$(if $(GRADE),_$(GRADE))$(if $(OUTLINE),_$(OUTLINE))$(if $(MEMORIES),_$(MEMORIES)).png

layout-picture: $(LAYOUT_PICTURE)

$(LAYOUT_PICTURE): $(FINAL_DEF) flow/picture.tcl flow/memories.tcl $(MEMORY_SET)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE=$@ PICTURE_WIDTH=800 MEMORY_SET=$(MEMORY_SET) \
	  openroad -no_init -gui -threads $(THREADS) -exit flow/picture.tcl > $(BUILD)/final/picture.log 2>&1
	test -s $@

$(BUILD)/detail_place/detail_place.png: $(PLACE_DEF) flow/picture.tcl flow/memories.tcl $(MEMORY_SET)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACE_DEF) PICTURE=$@ MEMORY_SET=$(MEMORY_SET) \
	  openroad -no_init -gui -threads $(THREADS) -exit flow/picture.tcl > $(@D)/picture.log 2>&1
	test -s $@

# static drop of the placed design before routing, at TT, for the grid's sizing; sign-off's drop is the figure
ir-estimate: $(PLACE_DB) flow/ir_estimate.tcl
	@mkdir -p $(BUILD)/ir_estimate
	$(STAGE_ENV) CORNERS=TT STAGE_INPUT=$(PLACE_DB) \
	  STAGE_DIR=$(BUILD)/ir_estimate $(ROUTER) flow/ir_estimate.tcl > $(BUILD)/ir_estimate/ir_estimate.log 2>&1 \
	  || { tail -20 $(BUILD)/ir_estimate/ir_estimate.log; exit 1; }
	grep "^ir_estimate:" $(BUILD)/ir_estimate/ir_estimate.log

# free sites beside the allocator for the ECO's new cells, on the final layout
.PHONY: eco-room
eco-room: $(FINAL_DB) flow/eco_room.tcl
	$(STAGE_ENV) STAGE_INPUT=$(FINAL_DB) $(ROUTER) flow/eco_room.tcl > $(BUILD)/final/eco_room.log 2>&1 \
	  || { tail -20 $(BUILD)/final/eco_room.log; exit 1; }
	grep "^eco_room:" $(BUILD)/final/eco_room.log

# continuous integration: synthesis through global placement, then the constraint, macro and supply checks
ci-flow: $(BUILD)/ci/checks.ok

$(BUILD)/ci/checks.ok: $(GLOBAL_DB) $(FLOW_COMMON) flow/checks.tcl $(SDC_ALL)
	mkdir -p $(@D)
	$(STAGE_ENV) STAGE_INPUT=$(GLOBAL_DB) $(ROUTER) flow/checks.tcl > $(@D)/checks.log 2>&1 || { grep -E "^FAIL|^checks|Error" $(@D)/checks.log; exit 1; }
	grep "^checks:" $(@D)/checks.log
	touch $@

# the same checks with outputs left unconstrained and a name that matches nothing must fail
ci-flow-fails: $(GLOBAL_DB)
	mkdir -p $(BUILD)/ci
	! TOP=$(TOP) SDC="$(SDC_FUNC) tests/cases/unconstrained.sdc" MEMORY_SET=$(MEMORY_SET) STAGE_INPUT=$(GLOBAL_DB) \
	  $(ROUTER) flow/checks.tcl > $(BUILD)/ci/checks_fail.log 2>&1
	grep -E "^FAIL sdc" $(BUILD)/ci/checks_fail.log | head -3
	grep -E "^FAIL check_setup" $(BUILD)/ci/checks_fail.log | head -3

# equivalence of the last netlist of ci-flow with the RTL, scan held off
equivalence: $(BUILD)/equivalence/equivalence.ok

$(BUILD)/equivalence/equivalence.ok: $(GLOBAL_DB) $(RTL) tools/equivalence_job.py
	rm -rf $(@D) && mkdir -p $(@D)
	$(EQUIVALENCE_JOB) --top $(TOP) --netlist $(BUILD)/global_place/global_place.v --stages $(BUILD)/synth/stages \
	  --macros "$(MACROS)" --out $(@D) $(RTL)
	cd $$(realpath $(@D)) && $(EQUIVALENCE) job.yaml > equivalence.log 2>&1; status=$$?; tail -5 equivalence.log; exit $$status
	touch $@

# early sign-off: constraints and taps of a placed design (CI may give EARLY_DEF=$(GLOBAL_DEF))
EARLY_DEF ?= $(PLACE_DEF)
early: $(EARLY_DEF)
	signoff run signoff/$(CONFIG).toml --early $(EARLY_DEF) --out build/signoff_early -j $(THREADS)

# floorplan and scan targets held against the placed design, with an outline's own figures and rules where one
# is set; CI may give FLOORPLAN_DEF=$(GLOBAL_DEF), where cells not yet legalized may stand in a macro's keep-out
OUTLINE_CHECK := $(if $(OUTLINE),--outline $(OUTLINE_SETTINGS))
FLOORPLAN_DEF ?= $(PLACE_DEF)

check-floorplan: $(FLOORPLAN_DEF)
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --settings flow/settings.tcl --pins flow/pin_order.cfg \
	  --memories $(MEMORY_SET) $(OUTLINE_CHECK) $(if $(filter $(GLOBAL_DEF),$(FLOORPLAN_DEF)),--global-placement)

# the same check must fail on a bad layout: the release's small case, or for an outline three made from its
# placement (phase-1 table 2 under the phase-0 stack, phase-0 table 3 a row off its pitch, the core grown to 340
# rows), each on its own rule; for the banked memories three made from the checked layout (a phase-2 bank turned
# to face west, a phase-3 bank out of its column, the bitmap_b banks off the south edge)
ifneq ($(MEMORIES),)
BAD_FLOORPLAN := $(BUILD)/checks/bad_floorplan
check-floorplan-fails: $(FLOORPLAN_DEF)
	mkdir -p $(BUILD)/checks
	awk '$$1 == "-" && $$2 == "p2_table.u_bank_d1_low" { $$10 = "N" } { print }' $(FLOORPLAN_DEF) > $(BAD_FLOORPLAN)_turned.def
	awk '$$1 == "-" && $$2 == "p3_table.u_bank_d0_high" { $$7 -= 4320 } { print }' $(FLOORPLAN_DEF) > $(BAD_FLOORPLAN)_apart.def
	awk '$$1 == "-" && $$2 ~ /^bitmap_b\.u_bank/ { $$8 += 2160 } { print }' $(FLOORPLAN_DEF) > $(BAD_FLOORPLAN)_south.def
	for case in turned apart south; do \
	  python3 scripts/check_floorplan.py --def $(BAD_FLOORPLAN)_$$case.def --settings flow/settings.tcl \
	    --pins flow/pin_order.cfg --memories $(MEMORY_SET) $(if $(filter $(GLOBAL_DEF),$(FLOORPLAN_DEF)),--global-placement) \
	    > $(BAD_FLOORPLAN)_$$case.log; status=$$?; \
	  grep '^FAIL' $(BAD_FLOORPLAN)_$$case.log; test $$status -ne 0 || exit 1; \
	done
	grep -q '^FAIL p2_table banks all MY' $(BAD_FLOORPLAN)_turned.log
	grep -q '^FAIL p3_table banks in one column' $(BAD_FLOORPLAN)_apart.log
	grep -q '^FAIL bitmap columns on the south edge' $(BAD_FLOORPLAN)_south.log
else ifeq ($(OUTLINE),)
check-floorplan-fails:
	! python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan.def --settings flow/settings.tcl \
	  --pins flow/pin_order.cfg --memories $(MEMORY_SET)
else
BAD_FLOORPLAN := $(BUILD)/checks/bad_floorplan
check-floorplan-fails: $(PLACE_DEF)
	mkdir -p $(BUILD)/checks
	awk '$$1 == "-" && $$2 ~ /^p1_table.\[2.\]/ { $$7 = 2160 } { print }' $(PLACE_DEF) > $(BAD_FLOORPLAN)_west.def
	awk '$$1 == "-" && $$2 ~ /^p0_table.\[3.\]/ { $$8 += 270 } { print }' $(PLACE_DEF) > $(BAD_FLOORPLAN)_pitch.def
	awk '/^DIEAREA/ { $$8 += 270 } /^ROW/ { last = $$0 } !/^ROW/ && last != "" { line = $$0; $$0 = last; \
	  $$2 = $$2 "_grown"; $$5 += 270; print; $$0 = line; last = "" } { print }' $(PLACE_DEF) > $(BAD_FLOORPLAN)_rows.def
	for case in west pitch rows; do \
	  python3 scripts/check_floorplan.py --def $(BAD_FLOORPLAN)_$$case.def --settings flow/settings.tcl \
	    --pins flow/pin_order.cfg --memories $(MEMORY_SET) $(OUTLINE_CHECK) > $(BAD_FLOORPLAN)_$$case.log; status=$$?; \
	  grep '^FAIL' $(BAD_FLOORPLAN)_$$case.log; test $$status -ne 0 || exit 1; \
	done
	grep -q '^FAIL west column: phase-1 table 2' $(BAD_FLOORPLAN)_west.log
	grep -q '^FAIL west column: phase-0 tables 0 to 5' $(BAD_FLOORPLAN)_pitch.log
	grep -q '^FAIL core rows 340' $(BAD_FLOORPLAN)_rows.log
endif

# sign-off of both revisions: for each, the command in full, both modes and all corners, then the project's own
# checks of the final layout and the path report; every part runs, and the target fails if any part does
SIGNOFF_OUT := build/signoff/$(CONFIG)
SIGNOFF_JOBS := 5
# sign-off runs side by side across the builds of make signoff: five at once ran out of memory in release 1.4
SIGNOFF_SLOTS := 3
SIGNOFF_RUN = scripts/run_in_slot.sh $(SIGNOFF_SLOTS) build/signoff_slots signoff run
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS :=
SRAM_MODELS := $(MEMORY_MODELS)

# the 893 MHz block, the 1 GHz grade, the compact outline and the banked memories side by side, each in a make
# of its own with its log under build/signoff_logs
SIGNOFF_GRADES := 893 1g compact banked
SIGNOFF_LOGS := build/signoff_logs
signoff_variables = $(if $(filter 893,$(1)),,$(if $(filter compact,$(1)),OUTLINE=$(1),$(if $(filter banked,$(1)),MEMORIES=$(1),GRADE=$(1))))

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	status=0; pids=""; \
	$(foreach grade,$(SIGNOFF_GRADES),$(MAKE) --no-print-directory signoff-grade $(call signoff_variables,$(grade)) \
	    > $(SIGNOFF_LOGS)/$(grade).log 2>&1 & pids="$$pids $$!"; ) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for grade in $(SIGNOFF_GRADES); do \
	  echo "== grade $$grade"; grep -E "^SIGNOFF|^[a-z-]+: (PASS|FAIL)|^make.*Error" $(SIGNOFF_LOGS)/$$grade.log; \
	done; \
	exit $$status

# one grade: its base revision, then the ECO revision on the base's final layout, and for the 893 MHz block with
# the release's memories the metal-only revision on it too
signoff-grade:
	status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(if $(GRADE)$(OUTLINE)$(MEMORIES),,$(MAKE) --no-print-directory signoff-metal || status=1;) \
	exit $$status

signoff-base: $(FINAL_GDS) $(FINAL_NETLIST)
	status=0; \
	$(SIGNOFF_RUN) signoff/$(CONFIG).toml -D build=$(BUILD) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-scan || status=1; \
	$(MAKE) --no-print-directory check-four-state || status=1; \
	$(MAKE) --no-print-directory check-targets || status=1; \
	$(MAKE) --no-print-directory check-clock-slew || status=1; \
	$(MAKE) --no-print-directory check-spares || status=1; \
	$(MAKE) --no-print-directory report-paths || status=1; \
	$(MAKE) --no-print-directory sram-checks || status=1; \
	exit $$status

# scan shift through every chain of the final netlist
check-scan: $(FINAL_NETLIST)
	python3 scripts/check_scan.py --netlist $(FINAL_NETLIST) --macros $(SRAM_MODELS) --out $(BUILD)/checks/scan

# no control output unknown after reset, in a four-state simulation of the final netlist
check-four-state: $(FINAL_NETLIST)
	python3 scripts/check_four_state.py --netlist $(FINAL_NETLIST) --macros $(SRAM_MODELS) \
	  --simulator $(FOUR_STATE_SIM) --out $(BUILD)/checks/four_state

# utilization, outline, SLVT share and cell count of the final layout
check-targets: $(FINAL_DEF)
	python3 scripts/check_targets.py --def $(FINAL_DEF) $(OUTLINE_CHECK)

# worst paths by group at SS (setup) and FF (hold) in func mode, on sign-off's parasitics, for the run records
PATHS_OUT := $(BUILD)/checks/paths

report-paths: $(FINAL_NETLIST)
	@mkdir -p $(PATHS_OUT)
	for corner in SS FF; do \
	  NETLIST=$(FINAL_NETLIST) SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef CORNER=$$corner SDC=$(SDC_FUNC) MEMORY_SET=$(MEMORY_SET) \
	    OUT=$(PATHS_OUT)/func_$$corner.tsv sta -no_init -exit scripts/report_paths.tcl > $(PATHS_OUT)/func_$$corner.log 2>&1 \
	    || { grep -i error $(PATHS_OUT)/func_$$corner.log; exit 1; }; \
	  cat $(PATHS_OUT)/func_$$corner.tsv; \
	done

# setup and hold at the SRAM inputs of a final layout in func mode at both corners, on sign-off's parasitics: the
# worst slack of each check and the library check time on its path, for the run records
SRAM_CHECKS_OUT := $(BUILD)/checks/sram
sram-checks: $(FINAL_NETLIST)
	@mkdir -p $(SRAM_CHECKS_OUT)
	@for corner in SS FF; do \
	  NETLIST=$(FINAL_NETLIST) SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef CORNER=$$corner SDC=$(SDC_FUNC) \
	    MODE=func MEMORY_SET=$(MEMORY_SET) OUT=$(SRAM_CHECKS_OUT)/func_$$corner.tsv \
	    sta -no_init -exit scripts/sram_checks.tcl > $(SRAM_CHECKS_OUT)/func_$$corner.log 2>&1 \
	    || { grep -i error $(SRAM_CHECKS_OUT)/func_$$corner.log; exit 1; }; \
	  cat $(SRAM_CHECKS_OUT)/func_$$corner.tsv; \
	done

# the same report on a memory set of one kit macro that the netlist does not hold must fail
SRAM_CHECKS_ABSENT := $(if $(filter fakeram7_128x64,$(MACROS)),fakeram_256x128,fakeram7_128x64)
sram-checks-fails: $(FINAL_NETLIST)
	@mkdir -p $(SRAM_CHECKS_OUT)
	sed -e 's/^MEMORY_MASTERS :=.*/MEMORY_MASTERS := $(SRAM_CHECKS_ABSENT)/' \
	  -e 's/^MEMORY_COUNTS :=.*/MEMORY_COUNTS := $(SRAM_CHECKS_ABSENT)=1/' $(MEMORY_SET) > $(SRAM_CHECKS_OUT)/absent.mk
	! NETLIST=$(FINAL_NETLIST) SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef CORNER=SS SDC=$(SDC_FUNC) MODE=func \
	  MEMORY_SET=$(SRAM_CHECKS_OUT)/absent.mk OUT=$(SRAM_CHECKS_OUT)/bad.tsv \
	  sta -no_init -exit scripts/sram_checks.tcl > $(SRAM_CHECKS_OUT)/bad.log 2>&1
	grep "sram_checks: no macro" $(SRAM_CHECKS_OUT)/bad.log

# cells of the synthesized and the final netlist by design unit
cell-units: $(SYNTH_NETLIST) $(FINAL_NETLIST)
	python3 scripts/cell_units.py $(SYNTH_NETLIST)
	python3 scripts/cell_units.py $(FINAL_NETLIST)

# each check fails on a bad input: one flip-flop's scan enable tied low, the core reset cut off,
# every cell in SLVT
check-scan-fails: $(FINAL_NETLIST)
	mkdir -p $(BUILD)/checks
	sed '0,/\.SE(net[0-9]*)/s//.SE(1'"'"'b0)/' $(FINAL_NETLIST) > $(BUILD)/checks/scan_enable_cut.v
	! python3 scripts/check_scan.py --netlist $(BUILD)/checks/scan_enable_cut.v --macros $(SRAM_MODELS) \
	  --out $(BUILD)/checks/scan_fails

check-four-state-fails: $(FINAL_NETLIST)
	mkdir -p $(BUILD)/checks
	sed 's/\.A(rst_n)/.A(1'"'"'bx)/' $(FINAL_NETLIST) > $(BUILD)/checks/reset_cut.v
	! python3 scripts/check_four_state.py --netlist $(BUILD)/checks/reset_cut.v --macros $(SRAM_MODELS) \
	  --simulator $(FOUR_STATE_SIM) --out $(BUILD)/checks/four_state_fails

check-targets-fails: $(FINAL_DEF)
	mkdir -p $(BUILD)/checks
	sed 's/_ASAP7_75t_[RL] /_ASAP7_75t_SL /' $(FINAL_DEF) > $(BUILD)/checks/all_slvt.def
	! python3 scripts/check_targets.py --def $(BUILD)/checks/all_slvt.def $(OUTLINE_CHECK)

# slew at every clock-tree pin of the final layout, both modes and every corner, on the sign-off run's parasitics
CLOCK_SLEW_MODES := --mode func=$(SDC_FUNC) --mode shift=$(SDC_SHIFT)

check-clock-slew: $(FINAL_DEF)
	python3 scripts/check_clock_slew.py --def $(FINAL_DEF) --parasitics $(SIGNOFF_OUT)/parasitics $(CLOCK_SLEW_MODES) \
	  --macros $(MACROS) --jobs $(SIGNOFF_JOBS) --out $(BUILD)/checks/clock_slew

# the same check must fail with the capacitance of the clk root net ten times over at SS
CLOCK_SLEW_BAD := $(BUILD)/checks/clock_slew_bad

check-clock-slew-fails: $(FINAL_DEF)
	rm -rf $(CLOCK_SLEW_BAD) && mkdir -p $(CLOCK_SLEW_BAD)/parasitics $(CLOCK_SLEW_BAD)/layout
	ln -s $(abspath $(SIGNOFF_OUT)/layout/final.def) $(CLOCK_SLEW_BAD)/layout/final.def
	awk '/^\*[0-9]/ && $$2 == "clknet_0_clk" { id = $$1 } \
	  $$1 == "*D_NET" { hit = $$2 == id; if (hit) $$3 *= 10 } /^\*CAP/ { cap = 1 } /^\*(RES|END)/ { cap = 0 } \
	  hit && cap && /^[0-9]/ { $$NF *= 10 } { print }' $(SIGNOFF_OUT)/parasitics/SS.spef > $(CLOCK_SLEW_BAD)/parasitics/SS.spef
	! python3 scripts/check_clock_slew.py --def $(FINAL_DEF) --parasitics $(CLOCK_SLEW_BAD)/parasitics $(CLOCK_SLEW_MODES) \
	  --corners SS --macros $(MACROS) --jobs $(SIGNOFF_JOBS) --out $(CLOCK_SLEW_BAD)/check > $(CLOCK_SLEW_BAD)/check.log
	grep -E "^clock-slew: FAIL .* over" $(CLOCK_SLEW_BAD)/check.log | head -3

tool-versions:
	$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD) build/signoff_early $(SIGNOFF_OUT)

# continuous integration, as .ci/run calls it
REQUIRED_TOOLS := signoff $(TOOL_COMMANDS) openroad verilator python3 sha256sum

ci: check-tools check-model check-cases ci-signoff ci-grade ci-eco ci-flow equivalence early check-floorplan check-floorplan-fails ci-compact \
  ci-banked

check-tools:
	@for tool in $(REQUIRED_TOOLS); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@echo "tools: all of $(REQUIRED_TOOLS) found"

# reference model against its own brute-force matcher
check-model:
	python3 -m unittest discover -s tests -p 'test_*.py'

# the committed traces and the grade's and the banked memories' design descriptions equal what their generators
# write
check-cases:
	python3 model/gen_cases.py --check
	python3 model/gen_grade_cases.py --grade 1g --check
	python3 scripts/grade_design.py --grade 1g --design design.json --out design_1g.json --check
	python3 scripts/banked_design.py --design design.json --out design_banked.json --check

# the grade checks must fail on a scratch copy of the 1 GHz cases with one byte changed, and on a grade design
# description that keeps the base period; the banked check on a banked description with one file path changed
CASES_BAD ?= build/cases_bad

.PHONY: check-cases-fails
check-cases-fails:
	rm -rf $(CASES_BAD) && mkdir -p $(CASES_BAD)/cases
	cp tests/cases/*_1g_*.hex $(CASES_BAD)/cases/
	sed -i '2s/^0/1/;t;2s/^./0/' $(CASES_BAD)/cases/dense_1g_cmds.hex
	! python3 model/gen_grade_cases.py --grade 1g --cases $(CASES_BAD)/cases --check > $(CASES_BAD)/cases.log
	grep "^differs from the generator: dense_1g_cmds.hex" $(CASES_BAD)/cases.log
	sed 's/"period_ns": 1.0,/"period_ns": 1.119,/' design_1g.json > $(CASES_BAD)/design_1g.json
	! python3 scripts/grade_design.py --grade 1g --design design.json --out $(CASES_BAD)/design_1g.json --check \
	  > $(CASES_BAD)/design.log
	grep "^FAIL" $(CASES_BAD)/design.log
	sed 's|"rtl/banked/sram_256x64.sv"|"rtl/sram_256x64.sv"|' design_banked.json > $(CASES_BAD)/design_banked.json
	! cmp -s design_banked.json $(CASES_BAD)/design_banked.json
	! python3 scripts/banked_design.py --design design.json --out $(CASES_BAD)/design_banked.json --check \
	  > $(CASES_BAD)/design_banked.log
	grep "^FAIL" $(CASES_BAD)/design_banked.log

cases:
	python3 model/gen_cases.py
	python3 model/gen_grade_cases.py --grade 1g
	python3 scripts/grade_design.py --grade 1g --design design.json --out design_1g.json
	python3 scripts/banked_design.py --design design.json --out design_banked.json

# bench, design description, lock and mutants, as sign-off judges them
CI_CHECKS ?= lock,design,bench,coverage,mutants
ci-signoff:
	signoff run signoff/$(CONFIG).toml --only $(CI_CHECKS) --out build/ci/signoff$(if $(GRADE),_$(GRADE))$(if $(MEMORIES),_$(MEMORIES)) \
	  -j $(THREADS)

# the 1 GHz grade's design description and bench, on its own trace cases
ci-grade:
	signoff run signoff/$(TOP)_1g.toml --only lock,design,bench --out build/ci/signoff_1g -j $(THREADS)

# the compact outline through placement, with the constraint, macro and supply checks and its floorplan check
.PHONY: ci-compact
ci-compact:
	$(MAKE) --no-print-directory ci-flow check-floorplan check-floorplan-fails OUTLINE=compact

# the banked memories: their design description and bench, then the flow through global placement with the
# constraint, macro and supply checks and the floorplan check on the global placement; every part runs
.PHONY: ci-banked
ci-banked:
	status=0; \
	signoff run signoff/$(TOP)_banked.toml --only lock,design,bench --out build/ci/signoff_banked -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory ci-flow check-floorplan check-floorplan-fails MEMORIES=banked \
	  FLOORPLAN_DEF=build/$(TOP)_banked/global_place/global_place.def || status=1; \
	$(MAKE) --no-print-directory check-banked-sram check-banked-sram-fails || status=1; \
	exit $$status

# the spare-cell cover of a placed layout, and the check failing on bad layouts made from it
.PHONY: ci-spares
ci-spares: $(PLACE_DEF)
	$(MAKE) --no-print-directory check-spares check-spares-fails FINAL_DEF=$(PLACE_DEF) -o $(PLACE_DEF)

# the ECO patch applies to the base sources without fuzz, and the bench passes on the patched copy
ci-eco: eco-source
	signoff run signoff/$(CONFIG)_eco.toml --only lock,design,bench \
	  --out build/ci/signoff$(if $(GRADE),_$(GRADE))$(if $(MEMORIES),_$(MEMORIES))_eco -j $(THREADS)

# the revision patches make the same change as at release 1.3, where they were last cut against other sources
PATCH_REFERENCE := 93cfdff
PATCHES := eco/$(TOP)_eco.patch eco_metal/$(TOP)_metal.patch

check-patch-change:
	@mkdir -p build/ci
	@status=0; for patch in $(PATCHES); do \
	  python3 scripts/patch_change.py --old-ref $(PATCH_REFERENCE) --patch $$patch > build/ci/patch_change.log || status=1; \
	  grep -v '^PASS' build/ci/patch_change.log; \
	done; exit $$status

# one added line of the ECO patch changed must fail the comparison, and so must one word changed in an added
# line that the working tree words differently
check-patch-change-fails:
	@mkdir -p build/ci
	@sed '0,/^+  /{/^+  /s/$$/ changed/}' eco/$(TOP)_eco.patch > build/ci/changed_eco.patch
	@if python3 scripts/patch_change.py --old-ref $(PATCH_REFERENCE) --patch eco/$(TOP)_eco.patch \
	    --new-patch build/ci/changed_eco.patch > build/ci/patch_change_fails.log; then \
	  echo "FAIL: a changed patch passed the comparison"; exit 1; \
	else grep FAIL build/ci/patch_change_fails.log | head -2; echo "patch change check fails on a changed patch: PASS"; fi
	@sed '/^+ .*CTRL.RESERVE`` to 4/s/to 4/to 5/' eco/$(TOP)_eco.patch > build/ci/changed_word_eco.patch
	@if cmp -s eco/$(TOP)_eco.patch build/ci/changed_word_eco.patch; then echo "FAIL: the reworded-line case changed nothing"; exit 1; fi
	@if python3 scripts/patch_change.py --old-ref $(PATCH_REFERENCE) --patch eco/$(TOP)_eco.patch \
	    --new-patch build/ci/changed_word_eco.patch > build/ci/patch_change_word_fails.log; then \
	  echo "FAIL: a changed word in a reworded line passed the comparison"; exit 1; \
	else grep FAIL build/ci/patch_change_word_fails.log | head -2; \
	  echo "patch change check fails on a changed word in a reworded line: PASS"; fi

# protocol models, outside CI
model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur gcc; }
	bash murphi/run.sh

# hand-off views for chip integration
include flow/handoff.mk

# proofs for the run records
include formal/formal.mk

# the ECO revision
include flow/eco.mk

# the metal-only revision
include flow/eco_metal.mk

# spare-cell checks and maps
include flow/spares.mk

# unit bench of the banked table wrappers
include tests/banked/banked.mk

# measurements of a layout and its hand-off views for the run records
include flow/measure.mk
