THREADS ?= 8

PLATFORM := $(FLOW_HOME)/platforms/asap7
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_PYTHON := openroad -python -no_splash -exit -threads $(THREADS)
STAMP := flow/stamp.sh

PART := build/dbc_part
TOP := build/dbc_top
KIT := build/kit

design_files = $(shell jq -r '.files[]' designs/$(1).json)
PART_FILES ?= $(call design_files,dbc_part)
TOP_FILES ?= $(call design_files,dbc_top)
MACRO_LIBS := $(PLATFORM)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM)/lib/NLDM/fakeregfile_64x64.lib
MODES := func shift capture mbist
CORNERS := SS TT FF

.PHONY: all synth-part floorplan-part pdn-part gpl-part place-part abstract-part size-part \
	synth-top floorplan-top pdn-top gpl-top place-top picture-part picture-top model test test-part test-top signoff FORCE
.DELETE_ON_ERROR:
.SECONDEXPANSION:

all: place-part place-top

# KIT LIBERTY
# The kit ships most Liberty files compressed. Unpacked copies for each corner go under build/kit for Yosys and ABC.
# The fast RVT SIMPLE group also comes in a later release, which is left out so that every flavour uses one set.
KIT_GROUPS := AO INVBUF OA SIMPLE SEQ
kit_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,$(KIT_GROUPS),$(KIT)/$(1)/$(group)_$(vt).lib))

$(KIT)/%.lib:
	@mkdir -p $(@D)
	@corner=$(notdir $(@D)); name=$(notdir $*); group=$${name%_*}; vt=$${name#*_}; \
	  source=$$(ls $(PLATFORM)/lib/NLDM/asap7sc7p5t_$${group}_$${vt}_$${corner}_nldm_2*.lib* | grep -v 250407 | head -1); \
	  test -n "$$source"; \
	  case $$source in *.gz) zcat $$source > $@.tmp ;; *) cp $$source $@.tmp ;; esac; \
	  mv $@.tmp $@

$(foreach corner,$(CORNERS),$(eval kit-$(corner): $(call kit_libs,$(corner))))

# SYNTHESIS
# Synthesis maps at the slow corner for the 1.0 ns clock.
define synth_rule
$(1)/synth.stamp: FORCE
	@$$(STAMP) $$@ $(2) flow/synth.tcl $$(MACRO_LIBS) -- $(3) $(4) $(5)

$(1)/synth.v: $(1)/synth.stamp | kit-SS
	@echo "synthesis of $(3) $(4) in $(1)"
	@DESIGN=$(3) OUT_DIR=$(1) RTL_FILES="$(2)" PARAMS="$(4)" BLACKBOXES="$(5)" CLOCK_PS=1000 \
	  KIT_LIBS="$$(call kit_libs,SS)" MACRO_LIBS="$$(MACRO_LIBS)" yosys -q -l $(1)/synth.log -c flow/synth.tcl
	@grep -m1 -E 'cells$$$$' $(1)/synth_stat.txt
endef

$(eval $(call synth_rule,$(PART),$(PART_FILES),dbc_part,,))
$(eval $(call synth_rule,$(TOP),$(TOP_FILES),dbc_top,,dbc_part))

synth-part: $(PART)/synth.v
synth-top: $(TOP)/synth.v

# DELAY LINE SIZING
# DELAY_DEPTH is overridden here alone, to find the depth that comes nearest the planned partition size.
SIZING_DEPTHS := 20 24 32
$(foreach depth,$(SIZING_DEPTHS),$(eval $(call synth_rule,$(PART)/sizing/depth$(depth),$(PART_FILES),dbc_part,DELAY_DEPTH=$(depth),)))

size-part: $(foreach depth,$(SIZING_DEPTHS),$(PART)/sizing/depth$(depth)/synth.v)
	@for depth in $(SIZING_DEPTHS); do \
	  printf 'DELAY_DEPTH %s: ' $$depth; grep -m1 -E 'cells$$' $(PART)/sizing/depth$$depth/synth_stat.txt; \
	done

# LAYOUT STAGES
# One database per stage. A stage reruns when the hash of its inputs changes: the upstream database, its scripts,
# the constraints, the partition's views and the stage's settings.
LAYOUT_INPUTS := flow/kit.tcl flow/checks.tcl

define stage_rule
$(1)/$(2).stamp: $(3) FORCE
	@$$(STAMP) $$@ $(3) $(4) $(7) $$(LAYOUT_INPUTS) -- $(5)
$(1)/$(2).odb: $(1)/$(2).stamp | kit-SS
	@echo "$(2) of $(1)"
	@$(5) $(6) -log $(1)/$(2).log $(4) > /dev/null || { tail -20 $(1)/$(2).log; exit 1; }
endef

# Each mode is timed in a session of its own, from the stage's database.
define timing_rule
$(1)/reports/%.rpt: $(1)/$$$$(word 1,$$$$(subst ., ,$$$$*)).odb flow/timing.tcl $(3)
	@mkdir -p $$(@D)
	@$(2) STAGE=$$(word 1,$$(subst ., ,$$*)) MODE=$$(word 2,$$(subst ., ,$$*)) \
	  SDC=constraints/$(notdir $(1))/$$(word 2,$$(subst ., ,$$*)).sdc \
	  $$(OPENROAD) -log $$(@:.rpt=.log) flow/timing.tcl > /dev/null || { tail -20 $$(@:.rpt=.log); exit 1; }
	@head -6 $$@ | tr '\n' ' '; echo
endef

# PARTITION LAYOUT
PART_SDC := $(wildcard constraints/dbc_part/*.sdc)
PART_RUN := LEVEL_DIR=$(PART) TOP_LAYER=M6 PLACE_DENSITY=0.62 TIMING_DRIVEN=1 MAX_DISPLACEMENT="500 100" \
  SDC=constraints/dbc_part/func.sdc

$(eval $(call stage_rule,$(PART),floorplan,$(PART)/synth.v,flow/part_floorplan.py,$(PART_RUN),$(OPENROAD_PYTHON),flow/pins.py flow/scan_swap.py flow/session.py $(PART_SDC)))
$(eval $(call stage_rule,$(PART),pdn,$(PART)/floorplan.odb,flow/pdn.tcl,$(PART_RUN),$(OPENROAD),$(PART_SDC)))
$(eval $(call stage_rule,$(PART),gpl,$(PART)/pdn.odb,flow/gpl.tcl,$(PART_RUN),$(OPENROAD),$(PART_SDC)))
$(eval $(call stage_rule,$(PART),place,$(PART)/gpl.odb,flow/place.tcl,$(PART_RUN),$(OPENROAD),$(PART_SDC)))
$(eval $(call timing_rule,$(PART),$(PART_RUN),$(PART_SDC)))

floorplan-part: $(PART)/floorplan.odb
pdn-part: $(PART)/pdn.odb
gpl-part: $(foreach mode,$(MODES),$(PART)/reports/gpl.$(mode).rpt)
place-part: $(foreach mode,$(MODES),$(PART)/reports/place.$(mode).rpt)

# PARTITION VIEWS
# The abstract LEF and one Liberty view per corner, each from a session with that corner alone.
$(PART)/dbc_part_%.lib: $(PART)/place.odb flow/abstract.tcl constraints/dbc_part/model.sdc | kit-$$*
	@echo "$* view of the partition"
	@LEVEL_DIR=$(PART) CORNER=$* $(OPENROAD) -log $(PART)/abstract_$*.log flow/abstract.tcl > /dev/null \
	  || { tail -20 $(PART)/abstract_$*.log; exit 1; }
$(PART)/dbc_part.lef: $(PART)/dbc_part_SS.lib

abstract-part: $(PART)/dbc_part.lef $(foreach corner,$(CORNERS),$(PART)/dbc_part_$(corner).lib)

# TOP LAYOUT
TOP_SDC := $(wildcard constraints/dbc_top/*.sdc)
TOP_VIEWS := $(PART)/dbc_part.lef $(PART)/dbc_part_SS.lib
TOP_RUN := LEVEL_DIR=$(TOP) TOP_LAYER=M7 PLACE_DENSITY=0.62 TIMING_DRIVEN=0 MAX_DISPLACEMENT="2000 400" \
  SDC=constraints/dbc_top/func.sdc \
  BLOCKS=$(PART)/dbc_part

$(eval $(call stage_rule,$(TOP),floorplan,$(TOP)/synth.v $(TOP_VIEWS),flow/top_floorplan.py,$(TOP_RUN),$(OPENROAD_PYTHON),flow/pins.py flow/scan_swap.py flow/session.py $(TOP_SDC)))
$(eval $(call stage_rule,$(TOP),pdn,$(TOP)/floorplan.odb,flow/top_pdn.tcl,$(TOP_RUN),$(OPENROAD),$(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call stage_rule,$(TOP),gpl,$(TOP)/pdn.odb,flow/gpl.tcl,$(TOP_RUN),$(OPENROAD),$(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call stage_rule,$(TOP),place,$(TOP)/gpl.odb,flow/place.tcl,$(TOP_RUN),$(OPENROAD),$(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call timing_rule,$(TOP),$(TOP_RUN),$(TOP_SDC) $(TOP_VIEWS)))

floorplan-top: $(TOP)/floorplan.odb
pdn-top: $(TOP)/pdn.odb
gpl-top: $(foreach mode,$(MODES),$(TOP)/reports/gpl.$(mode).rpt)
place-top: $(foreach mode,$(MODES),$(TOP)/reports/place.$(mode).rpt)

# PICTURES
# A placed level drawn by unit, with klayout's Python module.
runs/%_place.png: build/$$*/place.odb flow/layout_boxes.py flow/picture.py
	@mkdir -p build/$*/pictures
	@LEVEL_DIR=build/$* STAGE=place OUT=build/$*/pictures/place.boxes BLOCKS=$(if $(filter dbc_top,$*),$(PART)/dbc_part) \
	  $(OPENROAD_PYTHON) -log build/$*/pictures/boxes.log flow/layout_boxes.py > /dev/null
	$(PYTHON_EXE) flow/picture.py build/$*/pictures/place.boxes $@

picture-part: runs/dbc_part_place.png
picture-top: runs/dbc_top_place.png

# MODEL, TESTS AND SIGN-OFF
model:
	model/run_murphi.sh

# Both levels run side by side with make -j2, each in its own output folder.
MUTANT_CORES ?= 4

test: test-part test-top

test-part:
	signoff run signoff/dbc_part.toml --only lock,design,bench,mutants -j $(MUTANT_CORES) --out build/signoff/test_part

test-top:
	signoff run signoff/dbc_top.toml --only lock,design,bench,mutants -j $(MUTANT_CORES) --out build/signoff/test_top

# The layout after placement is not yet complete, so the whole run fails until the routed levels exist.
signoff: place-part place-top
	@status=0; \
	for level in dbc_part dbc_top; do \
	  signoff run signoff/$$level.toml || status=1; \
	done; \
	exit $$status

# OWN CHECKS
# What the sign-off command does not measure: floorplan and scan targets, SLVT share, the four-state reset
# simulation, MBIST on netlists and flat timing across the hierarchy.
CHECK_THREADS ?= 3

.PHONY: check-floorplan check-vt reset-sim reset-sim-broken mbist-sim flat-timing

check-floorplan: $(PART)/gpl.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(PART)/gpl.odb

check-vt: $(PART)/gpl.odb $(TOP)/synth.v
	$(OPENROAD_PYTHON) scripts/check_vt_share.py $(PART)/gpl.odb
	python3 scripts/check_vt_share.py $(TOP)/synth.v

reset-sim:
	THREADS=$(CHECK_THREADS) scripts/reset_sim.sh all

reset-sim-broken:
	scripts/reset_sim.sh broken

mbist-sim: $(PART)/synth.v $(TOP)/synth.v
	PART_NETLIST=$(PART)/synth.v TOP_NETLIST=$(TOP)/synth.v scripts/mbist_sim.sh

flat-timing-%: $(PART)/synth.v $(TOP)/synth.v | kit-$$*
	CORNER=$* sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl

flat-timing: flat-timing-SS flat-timing-FF
