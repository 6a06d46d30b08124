SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

LANES ?= 3
# Thread counts are pinned, since the placer's and the router's results
# repeat only at a fixed count. The router and the repair after routing
# take 7, which leaves the other cores to a sign-off run beside them.
NUM_CORES ?= 4
ROUTE_CORES ?= 7
PYTHON_EXE ?= python3
TIMING_DRIVEN ?= 1

ifeq ($(LANES),3)
BUILD_DIR ?= build/fme
else
BUILD_DIR ?= build/fme-lanes$(LANES)
endif

RTL_FILES := $(sort $(wildcard rtl/*.sv))
COMMON := flow/common.tcl

export LANES NUM_CORES ROUTE_CORES TIMING_DRIVEN BUILD_DIR RTL_FILES
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

OPENROAD := openroad -no_init -no_splash
LOGS := $(BUILD_DIR)/logs

.PHONY: synth floorplan pdn place cts route repair final gds eco views eco-views eco-picture signoff check flow-ci ci clean FORCE

# INPUT STAMPS
# A stage reruns when the content of its inputs changes, not their dates, so
# a fresh checkout over a kept build folder rebuilds nothing.
INPUTS := $(BUILD_DIR)/inputs

define stamp
$(INPUTS)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@{ echo "LANES=$(LANES)"; cat $(2); } | sha256sum > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

$(eval $(call stamp,synth,$(RTL_FILES) flow/synth.tcl))
$(eval $(call stamp,floorplan,flow/floorplan.tcl $(COMMON)))
$(eval $(call stamp,pdn,flow/pdn.tcl $(COMMON)))
$(eval $(call stamp,place,flow/place.tcl flow/spares.tcl flow/parasitics.tcl flow/fme_func.sdc $(COMMON)))
$(eval $(call stamp,cts,flow/cts.tcl flow/parasitics.tcl flow/fme_func.sdc $(COMMON)))
$(eval $(call stamp,route,flow/route.tcl flow/parasitics.tcl flow/fme_func.sdc $(COMMON)))
$(eval $(call stamp,extract,flow/extract.tcl $(COMMON)))
$(eval $(call stamp,repair,flow/repair.tcl flow/parasitics.tcl flow/guides.tcl flow/fme_func.sdc $(COMMON)))
$(eval $(call stamp,final,flow/final.tcl flow/parasitics.tcl flow/fme_func.sdc $(COMMON)))
$(eval $(call stamp,gds,flow/gds.py))
$(eval $(call stamp,views,flow/views.tcl flow/fme_func.sdc))
$(eval $(call stamp,eco,eco/eco.tcl eco/fme_eco.sdc flow/parasitics.tcl flow/guides.tcl flow/fme_func.sdc $(COMMON)))
$(eval $(call stamp,eco_views,flow/views.tcl flow/fme_func.sdc eco/fme_eco.sdc))
$(eval $(call stamp,eco_final,flow/final.tcl eco/report.tcl eco/fme_eco.sdc flow/parasitics.tcl flow/fme_func.sdc $(COMMON)))

ci:
	scripts/ci.sh

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/placed.odb
cts: $(BUILD_DIR)/cts.odb $(BUILD_DIR)/reports/tree_power.txt
route: $(BUILD_DIR)/routed.odb
repair: $(BUILD_DIR)/trimmed.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

flow-ci: place check

# The shift constraints are read in a session of their own, since the timer
# holds one set of constraints at a time.
check: $(BUILD_DIR)/placed.odb scripts/check_floorplan.tcl flow/fme_shift.sdc $(COMMON)
	$(OPENROAD) -db $< -exit scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check.log
	echo 'source $(COMMON); read_constraints flow/fme_shift.sdc; check_constraints' | \
	  $(OPENROAD) -db $< -exit /dev/stdin 2>&1 | tee $(LOGS)/shift.log

$(BUILD_DIR)/synth.v: $(INPUTS)/synth.sha
	@mkdir -p $(LOGS)
	yosys -c flow/synth.tcl 2>&1 | tee $(LOGS)/synth.log | grep -E '^(SYNTH|ERROR|Warning)'

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v $(INPUTS)/floorplan.sha
	$(OPENROAD) -exit flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/floorplan.odb $(INPUTS)/pdn.sha
	$(OPENROAD) -exit flow/pdn.tcl 2>&1 | tee $(LOGS)/pdn.log

$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/pdn.odb $(INPUTS)/place.sha
	$(OPENROAD) -exit flow/place.tcl 2>&1 | tee $(LOGS)/place.log

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/placed.odb $(INPUTS)/cts.sha
	$(OPENROAD) -exit flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log

# Power of the tree alone, judged at this stage before any routing.
$(BUILD_DIR)/reports/tree_power.txt: $(BUILD_DIR)/cts.odb scripts/tree_power.tcl
	DB=$< REPORT=$@.new $(OPENROAD) -exit scripts/tree_power.tcl 2>&1 | tee $(LOGS)/tree_power.log
	grep -q '^tree cells' $@.new
	mv $@.new $@

$(BUILD_DIR)/routed.odb: $(BUILD_DIR)/cts.odb $(INPUTS)/route.sha | $(BUILD_DIR)/reports/tree_power.txt
	$(OPENROAD) -exit flow/route.tcl 2>&1 | tee $(LOGS)/route.log

$(BUILD_DIR)/routed.spef: $(BUILD_DIR)/routed.odb $(INPUTS)/extract.sha
	$(OPENROAD) -exit flow/extract.tcl 2>&1 | tee $(LOGS)/extract.log

$(BUILD_DIR)/repaired.odb: $(BUILD_DIR)/routed.odb $(BUILD_DIR)/routed.spef $(INPUTS)/repair.sha
	$(OPENROAD) -exit flow/repair.tcl 2>&1 | tee $(LOGS)/repair.log

# The second repair round works on the first round's own extraction.
$(BUILD_DIR)/repaired.spef: $(BUILD_DIR)/repaired.odb $(INPUTS)/extract.sha
	EXTRACT_STAGE=repaired $(OPENROAD) -exit flow/extract.tcl 2>&1 | tee $(LOGS)/extract_repaired.log

$(BUILD_DIR)/retouched.odb: $(BUILD_DIR)/repaired.odb $(BUILD_DIR)/repaired.spef $(INPUTS)/repair.sha
	REPAIR_ROUND=2 $(OPENROAD) -exit flow/repair.tcl 2>&1 | tee $(LOGS)/retouch.log

# The third round works on the second round's own extraction.
$(BUILD_DIR)/retouched.spef: $(BUILD_DIR)/retouched.odb $(INPUTS)/extract.sha
	EXTRACT_STAGE=retouched $(OPENROAD) -exit flow/extract.tcl 2>&1 | tee $(LOGS)/extract_retouched.log

$(BUILD_DIR)/trimmed.odb: $(BUILD_DIR)/retouched.odb $(BUILD_DIR)/retouched.spef $(INPUTS)/repair.sha
	REPAIR_ROUND=3 $(OPENROAD) -exit flow/repair.tcl 2>&1 | tee $(LOGS)/trim.log

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/trimmed.odb $(INPUTS)/final.sha
	$(OPENROAD) -exit flow/final.tcl 2>&1 | tee $(LOGS)/final.log

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb $(INPUTS)/gds.sha
	$(PYTHON_EXE) flow/gds.py $(BUILD_DIR)/final.def $@ fme 2>&1 | tee $(LOGS)/gds.log

# AUTOMOTIVE STEPPING
# An ECO on the base's final database, in a folder of its own, in two
# rounds with an extraction between them. The base's extraction, final
# step and GDS writer serve it unchanged.
ECO_DIR := $(BUILD_DIR)_eco

eco: $(ECO_DIR)/final.gds

$(ECO_DIR)/routed.odb: $(BUILD_DIR)/final.odb $(INPUTS)/eco.sha
	@mkdir -p $(ECO_DIR)/logs
	ECO_INPUT=$(BUILD_DIR)/final.odb ECO_SPEF=$(BUILD_DIR)/final.spef ECO_OUTPUT=$@ BUILD_DIR=$(ECO_DIR) \
	  $(OPENROAD) -exit eco/eco.tcl 2>&1 | tee $(ECO_DIR)/logs/eco_routed.log

$(ECO_DIR)/routed.spef: $(ECO_DIR)/routed.odb $(INPUTS)/extract.sha
	BUILD_DIR=$(ECO_DIR) $(OPENROAD) -exit flow/extract.tcl 2>&1 | tee $(ECO_DIR)/logs/extract.log

$(ECO_DIR)/repaired.odb: $(ECO_DIR)/routed.odb $(ECO_DIR)/routed.spef $(INPUTS)/eco.sha
	ECO_INPUT=$(ECO_DIR)/routed.odb ECO_SPEF=$(ECO_DIR)/routed.spef ECO_OUTPUT=$@ BUILD_DIR=$(ECO_DIR) \
	  $(OPENROAD) -exit eco/eco.tcl 2>&1 | tee $(ECO_DIR)/logs/eco_repaired.log

$(ECO_DIR)/final.odb: $(ECO_DIR)/repaired.odb $(INPUTS)/eco_final.sha
	FINAL_INPUT=repaired BUILD_DIR=$(ECO_DIR) $(OPENROAD) -exit flow/final.tcl 2>&1 | tee $(ECO_DIR)/logs/final.log
	BUILD_DIR=$(ECO_DIR) $(OPENROAD) -exit eco/report.tcl 2>&1 | tee $(ECO_DIR)/logs/report.log

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb $(INPUTS)/gds.sha
	$(PYTHON_EXE) flow/gds.py $(ECO_DIR)/final.def $@ fme 2>&1 | tee $(ECO_DIR)/logs/gds.log

# HALF-PEL-ONLY REVISION
# Metal revision 1 of both steppings. The released sources stay as they
# are, and the revision is a copy of them with the patches in eco/ applied.
# Its RTL goes through the unchanged synthesis script into a folder of its
# own, for the equivalence check of the metal change.
HALF_ONLY_DIR := build/half_only
HALF_ONLY_PATCHES := eco/half_only_rtl.patch $(wildcard eco/half_only_tb.patch)
HALF_ONLY_SOURCES := $(sort $(wildcard rtl/*.sv model/*.py tb/* tests/*.py tests/cases/*/*))
M1_DIR := $(BUILD_DIR)_m1
M1_RTL_FILES := $(addprefix $(HALF_ONLY_DIR)/,$(RTL_FILES))

$(eval $(call stamp,half_only,$(HALF_ONLY_SOURCES) $(HALF_ONLY_PATCHES)))
$(eval $(call stamp,m1_synth,$(M1_RTL_FILES) flow/synth.tcl))

.PHONY: half-only
half-only: $(HALF_ONLY_DIR)/patched

# A patch must apply without fuzz, so that a change to a released file
# stops the build instead of landing somewhere else. The patched model
# then writes the copy's cases, half-only results beside the released ones.
$(HALF_ONLY_DIR)/patched: $(INPUTS)/half_only.sha
	rm -rf $@ $(addprefix $(HALF_ONLY_DIR)/,rtl model tb tests)
	mkdir -p $(HALF_ONLY_DIR)
	cp -r rtl model tb tests $(HALF_ONLY_DIR)/
	for patch in $(HALF_ONLY_PATCHES); do \
	  patch -p1 -s -F0 --no-backup-if-mismatch -d $(HALF_ONLY_DIR) < $$patch || exit 1; \
	done
	cd $(HALF_ONLY_DIR) && python3 tests/gen_cases.py >/dev/null
	touch $@

# The stamp reads the patched copy, so it waits for the copy.
$(INPUTS)/m1_synth.sha: $(HALF_ONLY_DIR)/patched

$(M1_DIR)/synth.v: $(INPUTS)/m1_synth.sha
	@mkdir -p $(M1_DIR)/logs
	BUILD_DIR=$(M1_DIR) RTL_FILES="$(M1_RTL_FILES)" yosys -c flow/synth.tcl 2>&1 | \
	  tee $(M1_DIR)/logs/synth.log | grep -E '^(SYNTH|ERROR|Warning)'

# HAND-OFF VIEWS
# Liberty for each corner and the abstract LEF, then the netlists,
# parasitics, constraints and GDS beside them.
VIEW_CORNERS := slow typ fast
VIEWS := $(BUILD_DIR)/views

REPORT_SETS := $(foreach mode,func shift,$(foreach corner,slow fast,$(mode)_$(corner)))

views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/fme_$(corner).lib) \
       $(foreach set,$(REPORT_SETS),$(VIEWS)/timing_$(set)_hold.rpt) \
       $(VIEWS)/ir_VDD.rpt $(VIEWS)/ir_VSS.rpt
	cp $(BUILD_DIR)/final.v $(BUILD_DIR)/final_pg.v $(BUILD_DIR)/final.spef $(BUILD_DIR)/final.gds $(VIEWS)/
	cp flow/fme_func.sdc flow/fme_shift.sdc $(VIEWS)/
	ls -l $(VIEWS)

$(VIEWS)/fme_%.lib: $(BUILD_DIR)/final.gds $(INPUTS)/views.sha
	VIEW_CORNER=$* $(OPENROAD) -exit flow/views.tcl 2>&1 | tee $(LOGS)/views_$*.log

# STATIC IR
# The drop of each rail is the one that sign-off's own run solved, so the
# report is taken from that run's log and the target fails without it.
SIGNOFF_OUT := build/signoff

define ir_report
	@mkdir -p $(@D)
	sed -n '/^Supply voltage/,/^SCRIPT FINISHED/p' $< | grep -v '^SCRIPT FINISHED' > $@.new
	grep -q '^Percentage drop' $@.new
	mv $@.new $@
endef

$(VIEWS)/ir_%.rpt: $(SIGNOFF_OUT)/fme/ir/%.log
	$(ir_report)

# Setup and hold reports of each mode at each corner, one session each.
$(VIEWS)/timing_%_hold.rpt: $(BUILD_DIR)/final.gds $(INPUTS)/views.sha flow/reports.tcl
	REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) -exit flow/reports.tcl 2>&1 | tee $(LOGS)/reports_$*.log

# The automotive stepping's views carry its own transition limit.
ECO_VIEWS := $(ECO_DIR)/views

eco-views: $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/fme_$(corner).lib) \
           $(foreach set,$(REPORT_SETS),$(ECO_VIEWS)/timing_$(set)_hold.rpt) \
           $(ECO_VIEWS)/ir_VDD.rpt $(ECO_VIEWS)/ir_VSS.rpt
	cp $(ECO_DIR)/final.v $(ECO_DIR)/final_pg.v $(ECO_DIR)/final.spef $(ECO_DIR)/final.gds $(ECO_VIEWS)/
	cp flow/fme_func.sdc flow/fme_shift.sdc eco/fme_eco.sdc $(ECO_VIEWS)/
	ls -l $(ECO_VIEWS)

$(ECO_VIEWS)/fme_%.lib: $(ECO_DIR)/final.gds $(INPUTS)/eco_views.sha
	VIEW_CORNER=$* BUILD_DIR=$(ECO_DIR) STEPPING_SDC=eco/fme_eco.sdc $(OPENROAD) -exit flow/views.tcl 2>&1 | \
	  tee $(ECO_DIR)/logs/views_$*.log

$(ECO_VIEWS)/ir_%.rpt: $(SIGNOFF_OUT)/fme_eco/ir/%.log
	$(ir_report)

$(ECO_VIEWS)/timing_%_hold.rpt: $(ECO_DIR)/final.gds $(INPUTS)/eco_views.sha flow/reports.tcl
	REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(word 2,$(subst _, ,$*)) BUILD_DIR=$(ECO_DIR) \
	  STEPPING_SDC=eco/fme_eco.sdc $(OPENROAD) -exit flow/reports.tcl 2>&1 | tee $(ECO_DIR)/logs/reports_$*.log

# PICTURE OF THE STEPPING'S CHANGES
# The instances of both final databases, compared by name, master and box.
eco-picture: $(ECO_DIR)/reports/eco_changes.png

$(BUILD_DIR)/reports/instances.txt: $(BUILD_DIR)/final.odb scripts/instance_list.tcl
	@mkdir -p $(@D)
	DB=$< LIST=$@ $(OPENROAD) -exit scripts/instance_list.tcl 2>&1 | tee $(LOGS)/instance_list.log

$(ECO_DIR)/reports/instances.txt: $(ECO_DIR)/final.odb scripts/instance_list.tcl
	@mkdir -p $(@D)
	DB=$< LIST=$@ $(OPENROAD) -exit scripts/instance_list.tcl 2>&1 | tee $(ECO_DIR)/logs/instance_list.log

$(ECO_DIR)/reports/eco_changes.png: $(BUILD_DIR)/reports/instances.txt $(ECO_DIR)/reports/instances.txt \
                                    scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py $(word 1,$^) $(word 2,$^) $@ $(@D)/eco_changes.txt

# POWER BREAKDOWN
# Sign-off's power table by kind of cell and by unit, with the clock gates'
# open share from sign-off's activity file.
.PHONY: power-breakdown
power-breakdown: $(BUILD_DIR)/reports/power_breakdown.rst

$(BUILD_DIR)/reports/power_breakdown.rst: $(SIGNOFF_OUT)/fme/power/instances.tsv $(BUILD_DIR)/final.v \
                                          $(SIGNOFF_OUT)/fme/activity/activity.tcl scripts/power_breakdown.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/power_breakdown.py $(word 1,$^) $(word 2,$^) $@ --activity $(word 3,$^)

# METAL REVISIONS
# The half-pel-only change is mapped onto the spares of each stepping's
# final database, in metal alone, in two rounds with an extraction
# between them. The stepping's revision keeps its hold and transition
# constraints, and its final step adds the stepping's report.
ECO_M1_DIR := $(BUILD_DIR)_eco_m1
METAL_CHANGE := eco/half_only.tcl

$(eval $(call stamp,metal,eco/metal.tcl $(METAL_CHANGE) flow/parasitics.tcl flow/guides.tcl flow/fme_func.sdc \
  eco/fme_eco.sdc $(COMMON)))

.PHONY: metal
metal: $(M1_DIR)/final.gds $(ECO_M1_DIR)/final.gds

define metal_revision
$(2)/routed.odb: $(1)/final.odb $(INPUTS)/metal.sha
	@mkdir -p $(2)/logs
	METAL_INPUT=$(1)/final.odb METAL_SPEF=$(1)/final.spef METAL_OUTPUT=$$@ METAL_CHANGE=$(METAL_CHANGE) \
	  BUILD_DIR=$(2) $(3) $(OPENROAD) -exit eco/metal.tcl 2>&1 | tee $(2)/logs/metal_routed.log

$(2)/routed.spef: $(2)/routed.odb $(INPUTS)/extract.sha
	BUILD_DIR=$(2) $(OPENROAD) -exit flow/extract.tcl 2>&1 | tee $(2)/logs/extract.log

$(2)/repaired.odb: $(2)/routed.odb $(2)/routed.spef $(INPUTS)/metal.sha
	METAL_ROUND=repaired METAL_INPUT=$(2)/routed.odb METAL_SPEF=$(2)/routed.spef METAL_OUTPUT=$$@ \
	  METAL_CHANGE=$(METAL_CHANGE) BUILD_DIR=$(2) $(3) $(OPENROAD) -exit eco/metal.tcl 2>&1 | \
	  tee $(2)/logs/metal_repaired.log

$(2)/final.odb: $(2)/repaired.odb $(INPUTS)/eco_final.sha
	FINAL_INPUT=repaired BUILD_DIR=$(2) $(OPENROAD) -exit flow/final.tcl 2>&1 | tee $(2)/logs/final.log
	$(if $(3),BUILD_DIR=$(2) $(OPENROAD) -exit eco/report.tcl 2>&1 | tee $(2)/logs/report.log)

$(2)/final.gds: $(2)/final.odb $(INPUTS)/gds.sha
	$(PYTHON_EXE) flow/gds.py $(2)/final.def $$@ fme 2>&1 | tee $(2)/logs/gds.log
endef

$(eval $(call metal_revision,$(BUILD_DIR),$(M1_DIR),))
$(eval $(call metal_revision,$(ECO_DIR),$(ECO_M1_DIR),STEPPING_SDC=eco/fme_eco.sdc))

# Picture of the spares over the floorplan, the used ones marked.
.PHONY: spare-pictures
spare-pictures: $(M1_DIR)/reports/spares.png $(ECO_M1_DIR)/reports/spares.png

define spare_picture
$(1)/reports/instances.txt: $(1)/final.odb scripts/instance_list.tcl
	DB=$$< LIST=$$@ $(OPENROAD) -exit scripts/instance_list.tcl 2>&1 | tee $(1)/logs/instance_list.log

$(1)/reports/spares.png: $(1)/reports/instances.txt $(1)/final.odb scripts/spare_picture.py
	$(PYTHON_EXE) scripts/spare_picture.py $$< $(1)/reports/spares_used.txt $$@ $(1)/reports/spares.txt
endef

$(eval $(call spare_picture,$(M1_DIR)))
$(eval $(call spare_picture,$(ECO_M1_DIR)))

# Hand-off views of a revision, as for its stepping.
.PHONY: m1-views eco-m1-views

define metal_views
$(1): $(foreach corner,$(VIEW_CORNERS),$(2)/views/fme_$(corner).lib) \
      $(foreach set,$(REPORT_SETS),$(2)/views/timing_$(set)_hold.rpt) \
      $(2)/views/ir_VDD.rpt $(2)/views/ir_VSS.rpt
	cp $(2)/final.v $(2)/final_pg.v $(2)/final.spef $(2)/final.gds $(2)/views/
	cp flow/fme_func.sdc flow/fme_shift.sdc $(4) $(2)/views/
	ls -l $(2)/views

$(2)/views/fme_%.lib: $(2)/final.gds $(INPUTS)/$(3).sha
	VIEW_CORNER=$$* BUILD_DIR=$(2) $(if $(4),STEPPING_SDC=$(4)) $(OPENROAD) -exit flow/views.tcl 2>&1 | \
	  tee $(2)/logs/views_$$*.log

$(2)/views/ir_%.rpt: $(SIGNOFF_OUT)/$(notdir $(2))/ir/%.log
	$$(ir_report)

$(2)/views/timing_%_hold.rpt: $(2)/final.gds $(INPUTS)/$(3).sha flow/reports.tcl
	REPORT_MODE=$$(word 1,$$(subst _, ,$$*)) REPORT_CORNER=$$(word 2,$$(subst _, ,$$*)) BUILD_DIR=$(2) \
	  $(if $(4),STEPPING_SDC=$(4)) $(OPENROAD) -exit flow/reports.tcl 2>&1 | tee $(2)/logs/reports_$$*.log
endef

$(eval $(call metal_views,m1-views,$(M1_DIR),views,))
$(eval $(call metal_views,eco-m1-views,$(ECO_M1_DIR),eco_views,eco/fme_eco.sdc))

# SIGN-OFF
# The whole sign-off run, then the project's own checks on the routed
# design. Each runs even when an earlier one fails, and the target fails
# if any did.
# The automotive stepping and the metal revisions are built inside the
# script, beside the previous level's run. The revisions' runs read the
# patched copy and its netlist.
signoff: $(BUILD_DIR)/final.gds $(M1_DIR)/synth.v
	scripts/signoff.sh

clean:
	rm -rf $(BUILD_DIR)
