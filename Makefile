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

.PHONY: ir-top cts-top grt-top route-top hold-report derates all synth-part floorplan-part pdn-part gpl-part place-part cts-part grt-part route-part abstract-part size-part \
	synth-top floorplan-top pdn-top gpl-top place-top picture-part picture-top model test test-part test-top signoff \
	abstract-top handoff handoff-part handoff-top FORCE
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

# Repair stages load the slow and fast corners and timing reports name theirs, so layout stages take every corner.
KIT_CORNERS := $(foreach corner,$(CORNERS),kit-$(corner))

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
$(1)/$(2).odb: $(1)/$(2).stamp | $(KIT_CORNERS)
	@echo "$(2) of $(1)"
	@$(5) $(6) -log $(1)/$(2).log $(4) > /dev/null || { tail -20 $(1)/$(2).log; exit 1; }
endef

# Each mode is timed in a session of its own, from the stage's database, at SS unless the name gives a corner
# (reports/final.func.FF.rpt).
define timing_rule
$(1)/reports/%.rpt: $(1)/$$$$(word 1,$$$$(subst ., ,$$$$*)).odb flow/timing.tcl flow/extract.tcl $(3) | $(KIT_CORNERS)
	@mkdir -p $$(@D)
	@$(2) STAGE=$$(word 1,$$(subst ., ,$$*)) MODE=$$(word 2,$$(subst ., ,$$*)) CORNER=$$(or $$(word 3,$$(subst ., ,$$*)),SS) \
	  SDC=constraints/$(notdir $(1))/$$(word 2,$$(subst ., ,$$*)).sdc \
	  $$(OPENROAD) -log $$(@:.rpt=.log) flow/timing.tcl > /dev/null || { tail -20 $$(@:.rpt=.log); exit 1; }
	@head -6 $$@ | tr '\n' ' '; echo
endef

# PARTITION LAYOUT
PART_SDC := $(wildcard constraints/dbc_part/*.sdc) constraints/macro_derates.sdc
PART_RUN := LEVEL_DIR=$(PART) TOP_LAYER=M6 PLACE_DENSITY=0.62 TIMING_DRIVEN=1 MAX_DISPLACEMENT="500 100" \
  SDC=constraints/dbc_part/flow.sdc

$(eval $(call stage_rule,$(PART),floorplan,$(PART)/synth.v,flow/part_floorplan.py,$(PART_RUN),$(OPENROAD_PYTHON),flow/pins.py flow/scan_swap.py flow/session.py $(PART_SDC)))
$(eval $(call stage_rule,$(PART),pdn,$(PART)/floorplan.odb,flow/pdn.tcl,$(PART_RUN),$(OPENROAD),$(PART_SDC)))
$(eval $(call stage_rule,$(PART),gpl,$(PART)/pdn.odb,flow/gpl.tcl,$(PART_RUN),$(OPENROAD),$(PART_SDC)))
$(eval $(call stage_rule,$(PART),scan,$(PART)/gpl.odb,flow/scan_stitch.py,$(PART_RUN),$(OPENROAD_PYTHON),flow/session.py))
$(eval $(call stage_rule,$(PART),place,$(PART)/scan.odb,flow/place.tcl,$(PART_RUN),$(OPENROAD),$(PART_SDC)))
$(eval $(call stage_rule,$(PART),spares,$(PART)/place.odb,flow/spares.py,$(PART_RUN),$(OPENROAD_PYTHON),flow/session.py))
$(eval $(call stage_rule,$(PART),tree,$(PART)/spares.odb,flow/cts.tcl,$(PART_RUN),$(OPENROAD),flow/corners.tcl flow/balance.tcl $(PART_SDC)))
$(eval $(call stage_rule,$(PART),stitch,$(PART)/tree.odb,flow/scan_stitch.py,$(PART_RUN) SCAN_ORDER=leaf,$(OPENROAD_PYTHON),flow/session.py flow/checks.tcl $(PART)/scan_chains_place.json $(PART_SDC)))
# The partition's register files need delay cells for hold, so its repair after the tree allows them. It repairs
# hold to 10 ps above the constraints, as global route does. At 15 ps, on the first rebuild of release 1.1, it put
# cells on 380 of the 670 scan connections between leaves, 156 of them at 10 to 15 ps, and on 68 within a leaf, all
# at 14 ps or more.
$(eval $(call stage_rule,$(PART),cts,$(PART)/stitch.odb,flow/cts_repair.tcl,$(PART_RUN) REPAIR_DESIGN=1 HOLD_DELAY_CELLS=1 HOLD_MARGIN=10 HOLD_BUFFER_PERCENT=30,$(OPENROAD),flow/corners.tcl $(PART_SDC)))
$(eval $(call stage_rule,$(PART),grt,$(PART)/cts.odb,flow/grt.tcl,$(PART_RUN) HOLD_MARGIN=10,$(OPENROAD),flow/corners.tcl $(PART_SDC)))
$(eval $(call stage_rule,$(PART),route,$(PART)/grt.odb,flow/route.tcl,$(PART_RUN),$(OPENROAD),flow/corners.tcl))
$(eval $(call stage_rule,$(PART),eco,$(PART)/route.odb,flow/eco.tcl,$(PART_RUN) THREADS=$(THREADS),$(OPENROAD),flow/eco_route.tcl flow/corners.tcl flow/extract.tcl $(PART_SDC)))
$(eval $(call stage_rule,$(PART),final,$(PART)/eco.odb,flow/fill.tcl,$(PART_RUN),$(OPENROAD),flow/corners.tcl))
$(eval $(call timing_rule,$(PART),$(PART_RUN),$(PART_SDC)))

# The views and the GDS follow the content of the final database and of their scripts, not their dates.
$(PART)/gds.stamp: $(PART)/final.odb FORCE
	@$(STAMP) $@ $(PART)/final.odb $(PART)/final.def flow/gds.py

$(PART)/final.gds: $(PART)/gds.stamp
	$(PYTHON_EXE) flow/gds.py dbc_part $(PART)/final.def $@ > $(PART)/gds.log || { tail -20 $(PART)/gds.log; exit 1; }

# The chain files come with the stages that stitch.
$(PART)/scan_chains_place.json: $(PART)/scan.odb ;
$(PART)/scan_chains.json: $(PART)/stitch.odb ;
$(TOP)/scan_chains_place.json: $(TOP)/scan.odb ;
$(TOP)/scan_chains.json: $(TOP)/stitch.odb ;

floorplan-part: $(PART)/floorplan.odb
pdn-part: $(PART)/pdn.odb
gpl-part: $(foreach mode,$(MODES),$(PART)/reports/gpl.$(mode).rpt)
place-part: $(foreach mode,$(MODES),$(PART)/reports/place.$(mode).rpt)
cts-part: $(foreach mode,$(MODES),$(PART)/reports/cts.$(mode).rpt)
grt-part: $(foreach mode,$(MODES),$(PART)/reports/grt.$(mode).rpt)
route-part: $(foreach mode,$(MODES),$(PART)/reports/final.$(mode).rpt $(PART)/reports/final.$(mode).FF.rpt) $(PART)/final.gds

# PARTITION VIEWS
# The abstract LEF and one Liberty view per corner, each from a session with that corner alone. Each session also
# writes the registers' clock arrivals (dbc_part_CORNER.clock), to which the top's trunk is balanced.
$(PART)/views.stamp: $(PART)/final.odb FORCE
	@$(STAMP) $@ $(PART)/final.odb flow/abstract.tcl flow/extract.tcl constraints/dbc_part/model.sdc $(LAYOUT_INPUTS)

$(PART)/dbc_part_%.lib: $(PART)/views.stamp | kit-$$*
	@echo "$* view of the partition"
	@LEVEL_DIR=$(PART) DESIGN=dbc_part MODEL_SDC=constraints/dbc_part/model.sdc CORNER=$* \
	  $(OPENROAD) -log $(PART)/abstract_$*.log flow/abstract.tcl > /dev/null || { tail -20 $(PART)/abstract_$*.log; exit 1; }
$(PART)/dbc_part.lef: $(PART)/dbc_part_SS.lib
$(PART)/dbc_part_%.clock: $(PART)/dbc_part_%.lib ;

abstract-part: $(PART)/dbc_part.lef $(foreach corner,$(CORNERS),$(PART)/dbc_part_$(corner).lib)

# TOP LAYOUT
TOP_SDC := $(wildcard constraints/dbc_top/*.sdc) constraints/macro_derates.sdc
# The layout stages read the flow's constraints alone, so the mode files are not their inputs.
TOP_FLOW_SDC := $(addprefix constraints/dbc_top/,flow.sdc clocks.sdc drive.sdc axi.sdc ports.sdc crossings.sdc) \
  constraints/macro_derates.sdc
TOP_VIEWS := $(PART)/dbc_part.lef $(PART)/dbc_part_SS.lib
TOP_RUN := LEVEL_DIR=$(TOP) TOP_LAYER=M7 PLACE_DENSITY=0.55 TIMING_DRIVEN=0 MAX_DISPLACEMENT="500 40" \
  SDC=constraints/dbc_top/flow.sdc \
  BLOCKS=$(PART)/dbc_part

$(eval $(call stage_rule,$(TOP),floorplan,$(TOP)/synth.v $(TOP_VIEWS),flow/top_floorplan.py,$(TOP_RUN),$(OPENROAD_PYTHON),flow/pins.py flow/scan_swap.py flow/session.py $(TOP_FLOW_SDC)))
$(eval $(call stage_rule,$(TOP),pdn,$(TOP)/floorplan.odb,flow/top_pdn.tcl,$(TOP_RUN),$(OPENROAD),$(TOP_FLOW_SDC) $(TOP_VIEWS)))
$(eval $(call stage_rule,$(TOP),gpl,$(TOP)/pdn.odb,flow/gpl.tcl,$(TOP_RUN),$(OPENROAD),$(TOP_FLOW_SDC) $(TOP_VIEWS)))
$(eval $(call stage_rule,$(TOP),scan,$(TOP)/gpl.odb,flow/scan_stitch.py,$(TOP_RUN),$(OPENROAD_PYTHON),flow/session.py $(PART)/scan_chains.json))
$(eval $(call stage_rule,$(TOP),place,$(TOP)/scan.odb,flow/top_place.tcl,$(TOP_RUN),$(OPENROAD),flow/top_clock.tcl $(TOP_FLOW_SDC) $(TOP_VIEWS)))
$(eval $(call stage_rule,$(TOP),spares,$(TOP)/place.odb,flow/spares.py,$(TOP_RUN),$(OPENROAD_PYTHON),flow/session.py $(TOP_VIEWS)))
TOP_REPAIR_VIEWS := $(TOP_VIEWS) $(PART)/dbc_part_FF.lib $(PART)/dbc_part_SS.clock $(PART)/dbc_part_FF.clock
$(eval $(call stage_rule,$(TOP),tree,$(TOP)/spares.odb,flow/top_cts.tcl,$(TOP_RUN),$(OPENROAD),flow/corners.tcl flow/top_clock.tcl flow/balance.tcl $(TOP_FLOW_SDC) $(TOP_REPAIR_VIEWS)))
$(eval $(call stage_rule,$(TOP),stitch,$(TOP)/tree.odb,flow/scan_stitch.py,$(TOP_RUN) SCAN_ORDER=leaf,$(OPENROAD_PYTHON),flow/session.py flow/checks.tcl $(TOP)/scan_chains_place.json $(TOP_FLOW_SDC) $(TOP_REPAIR_VIEWS)))
# The top's hold repair after the tree places no delay cells, which it takes at global route alone. Its cap on
# buffers is 40% of the instances: at the default of 20% repair stopped at 6,664 buffers with -177 ps left (RSZ-0060),
# on the 250 ps that the scan inputs after the clock generators needed before their chain end took a latch.
$(eval $(call stage_rule,$(TOP),cts,$(TOP)/stitch.odb,flow/cts_repair.tcl,$(TOP_RUN) REPAIR_DESIGN=0 HOLD_DELAY_CELLS=0 HOLD_MARGIN=5 HOLD_BUFFER_PERCENT=40,$(OPENROAD),flow/corners.tcl flow/top_clock.tcl $(TOP_FLOW_SDC) $(TOP_REPAIR_VIEWS)))
# The top's global route places no delay cells of its own on hold endpoints and keeps a wider slew margin (see
# flow/grt.tcl).
$(eval $(call stage_rule,$(TOP),grt,$(TOP)/cts.odb,flow/grt.tcl,$(TOP_RUN) HOLD_DELAY_CELLS=0 SLEW_MARGIN=20 HOLD_MARGIN=5,$(OPENROAD),flow/corners.tcl $(TOP_FLOW_SDC) $(TOP_REPAIR_VIEWS)))
$(eval $(call stage_rule,$(TOP),route,$(TOP)/grt.odb,flow/route.tcl,$(TOP_RUN),$(OPENROAD),flow/corners.tcl $(TOP_REPAIR_VIEWS)))
# The top's ECO also repairs, on routed parasitics, every slew over 90% of the limit (ECO_SLEW_MARGIN).
$(eval $(call stage_rule,$(TOP),eco,$(TOP)/route.odb,flow/eco.tcl,$(TOP_RUN) ECO_SLEW_MARGIN=10 THREADS=$(THREADS),$(OPENROAD),flow/eco_route.tcl flow/corners.tcl flow/extract.tcl flow/top_clock.tcl flow/balance.tcl $(TOP_FLOW_SDC) $(TOP_REPAIR_VIEWS)))
$(eval $(call stage_rule,$(TOP),final,$(TOP)/eco.odb,flow/fill.tcl,$(TOP_RUN),$(OPENROAD),flow/corners.tcl $(TOP_REPAIR_VIEWS)))
$(eval $(call timing_rule,$(TOP),$(TOP_RUN),$(TOP_SDC) $(TOP_VIEWS)))

$(TOP)/gds.stamp: $(TOP)/final.odb $(PART)/dbc_part.lef $(PART)/final.gds FORCE
	@$(STAMP) $@ $(TOP)/final.odb $(TOP)/final.def flow/gds.py $(PART)/dbc_part.lef $(PART)/final.gds

$(TOP)/final.gds: $(TOP)/gds.stamp
	$(PYTHON_EXE) flow/gds.py dbc_top $(TOP)/final.def $@ $(PART)/dbc_part.lef $(PART)/final.gds > $(TOP)/gds.log \
	  || { tail -20 $(TOP)/gds.log; exit 1; }

# HOLD CELLS
# Where the hold cells of a stage's database sit: by master, by the sinks they reach, on the scan connections, and
# the clock arrivals of the hundred worst chains (reports/hold_cells.STAGE.txt).
$(PART)/reports/hold_cells.%.txt: $(PART)/%.odb flow/hold_cells.py | $(KIT_CORNERS)
	@mkdir -p $(@D)
	@$(PART_RUN) STAGE=$* $(OPENROAD_PYTHON) -log $(@:.txt=.log) flow/hold_cells.py | grep -v '^\[' | head -12

$(TOP)/reports/hold_cells.%.txt: $(TOP)/%.odb flow/hold_cells.py $(TOP_REPAIR_VIEWS) | $(KIT_CORNERS)
	@mkdir -p $(@D)
	@$(TOP_RUN) STAGE=$* $(OPENROAD_PYTHON) -log $(@:.txt=.log) flow/hold_cells.py | grep -v '^\[' | head -16

hold-report: $(PART)/reports/hold_cells.final.txt $(TOP)/reports/hold_cells.final.txt

# REGISTER-FILE DERATES
# constraints/macro_derates.sdc is generated from the kit's Liberty and committed. This rewrites it; CI checks that
# the committed file is what the kit gives.
derates:
	python3 flow/macro_derates.py

# BUMPS AND TOP IR
# The bump map is read off the built grid. Sign-off reads the committed copy, which must equal the built one.
$(TOP)/dbc_top_power.toml: $(TOP)/pdn.odb flow/bumps.py
	@LEVEL_DIR=$(TOP) $(OPENROAD_PYTHON) -log $(TOP)/bumps.log flow/bumps.py > /dev/null || { tail -20 $(TOP)/bumps.log; exit 1; }
	@cmp -s $@ signoff/dbc_top_power.toml || echo "signoff/dbc_top_power.toml differs from $@"

ir-top: $(TOP)/pdn.odb flow/top_ir.tcl | kit-SS
	QT_QPA_PLATFORM=offscreen LEVEL_DIR=$(TOP) BLOCKS=$(PART)/dbc_part openroad -gui -no_splash -exit -threads $(THREADS) \
	  -log $(TOP)/ir.log flow/top_ir.tcl

floorplan-top: $(TOP)/floorplan.odb
pdn-top: $(TOP)/pdn.odb
gpl-top: $(foreach mode,$(MODES),$(TOP)/reports/gpl.$(mode).rpt)
place-top: $(foreach mode,$(MODES),$(TOP)/reports/place.$(mode).rpt)
cts-top: $(foreach mode,$(MODES),$(TOP)/reports/cts.$(mode).rpt)
grt-top: $(foreach mode,$(MODES),$(TOP)/reports/grt.$(mode).rpt)
route-top: $(foreach mode,$(MODES),$(TOP)/reports/final.$(mode).rpt $(TOP)/reports/final.$(mode).FF.rpt) $(TOP)/final.gds \
  $(TOP)/dbc_top_power.toml

# HAND-OFF
# What chip integration takes from each level, all from its final database: GDS, abstract LEF, Liberty at every
# corner, netlist, SPEF, the SDC of each mode, the pin order and the chain definitions. Every file lands in
# $(HANDOFF)/LEVEL and is listed with its hash in $(HANDOFF)/handoff.list.
HANDOFF ?= build/handoff

# The top has no model SDC, so its own views are written from the functional mode. They therefore carry the clock
# port's driving cell in every arc and have no scan arcs, and the AXI4-Lite ports, which are timed against a clock
# generated inside the top, get no arcs at all. These views are for the chip team alone.
TOP_MODEL_SDC := constraints/dbc_top/func.sdc

# The hand-off reads each level's final database as it stands and never rebuilds it, so route-part and route-top
# come first. The stamp follows the content of that database and of the chain file, not their dates.
# Arguments: level folder, design, model SDC, the partition's hand-off views, chain options
define handoff_rule
$(HANDOFF)/$(2)/handoff.stamp: FORCE
	@$$(STAMP) $$@ $(1)/final.odb $(1)/final.def $(1)/scan_chains.json

# GDS
$(HANDOFF)/$(2)/$(2).gds: $(HANDOFF)/$(2)/handoff.stamp flow/gds.py $(if $(4),$(4).lef $(4).gds)
	@echo "GDS of $(2)"
	@$$(PYTHON_EXE) flow/gds.py $(2) $(1)/final.def $$@ $(if $(4),$(4).lef $(4).gds) > $(HANDOFF)/$(2)/gds.log \
	  || { tail -20 $(HANDOFF)/$(2)/gds.log; exit 1; }

# ABSTRACT AND LIBERTY
# flow/abstract.tcl writes beside the database it reads, so the hand-off folder holds a link to the final database.
$(HANDOFF)/$(2)/$(2)_%.lib: $(HANDOFF)/$(2)/handoff.stamp flow/abstract.tcl flow/extract.tcl $(3) $(if $(4),$(4).lef $(4)_%.lib) | kit-$$$$*
	@echo "$$* view of $(2)"
	@ln -sfn $(abspath $(1)/final.odb) $(HANDOFF)/$(2)/final.odb
	@LEVEL_DIR=$(HANDOFF)/$(2) DESIGN=$(2) MODEL_SDC=$(3) CORNER=$$* BLOCKS="$(4)" \
	  $$(OPENROAD) -log $(HANDOFF)/$(2)/abstract_$$*.log flow/abstract.tcl > /dev/null \
	  || { tail -20 $(HANDOFF)/$(2)/abstract_$$*.log; exit 1; }
$(HANDOFF)/$(2)/$(2).lef: $(HANDOFF)/$(2)/$(2)_SS.lib

# NETLIST, SPEF AND MODE SDC
# The netlist and the SPEF come from the functional session. Each mode's SDC is read on the extracted layout and
# written out whole, in a session of its own.
$(HANDOFF)/$(2)/$(2).%.sdc: $(HANDOFF)/$(2)/handoff.stamp flow/handoff.tcl flow/extract.tcl $$(wildcard constraints/$(2)/*.sdc) \
  constraints/macro_derates.sdc \
  $(if $(4),$(4).lef $(4)_SS.lib) | kit-SS
	@echo "$$* mode of $(2)"
	@LEVEL_DIR=$(1) DESIGN=$(2) OUT_DIR=$(HANDOFF)/$(2) MODE=$$* BLOCKS="$(4)" \
	  $$(OPENROAD) -log $(HANDOFF)/$(2)/$$*.log flow/handoff.tcl > /dev/null || { tail -20 $(HANDOFF)/$(2)/$$*.log; exit 1; }
$(HANDOFF)/$(2)/$(2).v $(HANDOFF)/$(2)/$(2).spef: $(HANDOFF)/$(2)/$(2).func.sdc

# PIN ORDER
$(HANDOFF)/$(2)/$(2).pins: $(HANDOFF)/$(2)/handoff.stamp flow/pin_order.py flow/session.py
	@LEVEL_DIR=$(1) DESIGN=$(2) OUT_DIR=$(HANDOFF)/$(2) \
	  $$(OPENROAD_PYTHON) -log $(HANDOFF)/$(2)/pins.log flow/pin_order.py > $(HANDOFF)/$(2)/pins.txt \
	  || { tail -20 $(HANDOFF)/$(2)/pins.log; exit 1; }
	@grep '^$(2):' $(HANDOFF)/$(2)/pins.txt

# CHAIN DEFINITIONS
$(HANDOFF)/$(2)/$(2).chains: $(HANDOFF)/$(2)/$(2).v $(1)/scan_chains.json flow/chain_defs.py $(filter-out --%,$(5))
	python3 flow/chain_defs.py $(1)/scan_chains.json $(HANDOFF)/$(2)/$(2).v $(5) --out $$@

handoff_$(2) := $(addprefix $(HANDOFF)/$(2)/$(2),.gds .lef $(foreach corner,$(CORNERS),_$(corner).lib) .v .spef \
  $(foreach mode,$(MODES),.$(mode).sdc) .pins .chains)
endef

HANDOFF_PART := $(HANDOFF)/dbc_part/dbc_part
$(eval $(call handoff_rule,$(PART),dbc_part,constraints/dbc_part/model.sdc,,))
$(eval $(call handoff_rule,$(TOP),dbc_top,$(TOP_MODEL_SDC),$(HANDOFF_PART),\
  --partition $(PART)/scan_chains.json $(HANDOFF_PART).v))

# The listing names every file with its size and SHA-256, relative to $(HANDOFF).
$(HANDOFF)/handoff.list: $(handoff_dbc_part) $(handoff_dbc_top) flow/handoff_list.py
	python3 flow/handoff_list.py $(HANDOFF) $(patsubst $(HANDOFF)/%,%,$(handoff_dbc_part) $(handoff_dbc_top))

abstract-top: $(HANDOFF)/dbc_top/dbc_top.lef $(foreach corner,$(CORNERS),$(HANDOFF)/dbc_top/dbc_top_$(corner).lib)
handoff-part: $(handoff_dbc_part)
handoff-top: $(handoff_dbc_top)
handoff: $(HANDOFF)/handoff.list

# PICTURES
# A placed level drawn by unit, with klayout's Python module.
runs/%_place.png: build/$$*/place.odb flow/layout_boxes.py flow/picture.py
	@mkdir -p build/$*/pictures
	@LEVEL_DIR=build/$* STAGE=place OUT=build/$*/pictures/place.boxes BLOCKS=$(if $(filter dbc_top,$*),$(PART)/dbc_part) \
	  $(OPENROAD_PYTHON) -log build/$*/pictures/boxes.log flow/layout_boxes.py > /dev/null
	$(PYTHON_EXE) flow/picture.py build/$*/pictures/place.boxes $@

# The routed top, drawn the same way from its final database.
runs/dbc_top_final.png: $(TOP)/final.odb flow/layout_boxes.py flow/picture.py
	@mkdir -p $(TOP)/pictures
	@LEVEL_DIR=$(TOP) STAGE=final OUT=$(TOP)/pictures/final.boxes BLOCKS=$(PART)/dbc_part \
	  $(OPENROAD_PYTHON) -log $(TOP)/pictures/final_boxes.log flow/layout_boxes.py > /dev/null
	$(PYTHON_EXE) flow/picture.py $(TOP)/pictures/final.boxes $@

picture-part: runs/dbc_part_place.png
picture-top: runs/dbc_top_place.png runs/dbc_top_final.png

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

# Both levels are rebuilt to GDS, the top with the partition's views, and each is signed off whole in its own folder.
# With make -j2 the partition is signed off while the top is laid out, the checks that read no sign-off netlist run
# beside the top's sign-off, and the rest of the own checks then run three at a time. Each step keeps its exit status
# under build/signoff/status, so every failure is reported and the target fails if any did.
SIGNOFF_STATUS := build/signoff/status
# A release whose figures move is signed off with SIGNOFF_FLAGS=--record, which writes runs/signoff.csv for a commit.
SIGNOFF_FLAGS ?=
OWN_CHECKS_LAYOUT := check-floorplan-top check-floorplan-faults check-chains check-vt reset-sim reset-sim-broken \
	mbist-status-sim
OWN_CHECKS_FINAL := reset-sim-final shift-sim shift-sim-cut mbist-sim flat-timing

.PHONY: signoff-part signoff-top own-checks-layout own-checks-final

signoff-part: route-part
	@mkdir -p $(SIGNOFF_STATUS)
	@signoff run signoff/dbc_part.toml $(SIGNOFF_FLAGS) --out build/signoff/dbc_part; echo $$? > $(SIGNOFF_STATUS)/dbc_part

signoff-top: route-top abstract-part signoff-part
	@mkdir -p $(SIGNOFF_STATUS)
	@signoff run signoff/dbc_top.toml $(SIGNOFF_FLAGS) --out build/signoff/dbc_top; echo $$? > $(SIGNOFF_STATUS)/dbc_top

own-checks-layout: route-part route-top
	@mkdir -p $(SIGNOFF_STATUS)
	@$(MAKE) -k $(OWN_CHECKS_LAYOUT); echo $$? > $(SIGNOFF_STATUS)/own_checks_layout

own-checks-final: signoff-part signoff-top
	@mkdir -p $(SIGNOFF_STATUS)
	@$(MAKE) -k -j3 $(OWN_CHECKS_FINAL); echo $$? > $(SIGNOFF_STATUS)/own_checks_final

signoff: signoff-part signoff-top own-checks-layout own-checks-final
	@status=0; \
	for step in dbc_part dbc_top own_checks_layout own_checks_final; do \
	  read result < $(SIGNOFF_STATUS)/$$step || result=missing; \
	  if [ "$$result" != 0 ]; then echo "make signoff: $$step failed ($$result)"; status=1; fi; \
	done; \
	exit $$status

# OWN CHECKS
# What the sign-off command does not measure: floorplan and scan targets, SLVT share, the four-state reset
# simulation, the shift and MBIST simulations on the final netlists, and flat timing across the hierarchy.
CHECK_THREADS ?= 3
CHECKS := build/checks
PART_FINAL ?= build/signoff/dbc_part/layout/final.v
TOP_FINAL ?= build/signoff/dbc_top/layout/final.v

.PHONY: own-checks check-floorplan check-floorplan-top check-floorplan-faults check-chains check-vt reset-sim reset-sim-broken \
	reset-sim-final shift-sim shift-sim-part shift-sim-top shift-sim-cut mbist-sim mbist-status-sim flat-timing

own-checks: $(OWN_CHECKS_LAYOUT) $(OWN_CHECKS_FINAL)

# FLOORPLAN AND CHAINS
# CI checks the partition alone after stitching, as it places no top. Both levels are checked once legalized.
check-floorplan: $(PART)/scan.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(PART)/scan.odb --chains --chain-file scan_chains_place.json

check-floorplan-top: $(PART)/place.odb $(TOP)/place.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(PART)/place.odb --top $(TOP)/place.odb --chains \
	  --chain-file scan_chains_place.json

check-floorplan-faults: $(PART)/scan.odb $(TOP)/scan.odb $(PART)/final.odb $(TOP)/final.odb
	$(OPENROAD_PYTHON) scripts/floorplan_faults.py $(PART)/scan.odb $(TOP)/scan.odb --work $(CHECKS)/floorplan_faults
	$(OPENROAD_PYTHON) scripts/floorplan_faults.py $(PART)/final.odb $(TOP)/final.odb --leaf \
	  --work $(CHECKS)/floorplan_faults_leaf

# The chains as they stand after the last leaf move, held to their clock leaves too.
check-chains: $(PART)/final.odb $(TOP)/final.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(PART)/final.odb --top $(TOP)/final.odb --chains-only --leaf-order

check-vt: $(PART)/gpl.odb $(TOP)/synth.v
	$(OPENROAD_PYTHON) scripts/check_vt_share.py $(PART)/gpl.odb
	python3 scripts/check_vt_share.py $(TOP)/synth.v

# RESET
reset-sim:
	OUT_DIR=$(CHECKS)/reset THREADS=$(CHECK_THREADS) scripts/reset_sim.sh all

reset-sim-broken:
	OUT_DIR=$(CHECKS)/reset scripts/reset_sim.sh broken

# FINAL NETLISTS
# These read the netlists that sign-off writes from the routed levels and fail while those are missing.
PART_CHAINS ?= $(PART)/scan_chains.json
TOP_CHAINS ?= $(TOP)/scan_chains.json
PART_LEF ?= $(PART)/dbc_part.lef

reset-sim-final:
	PART_NETLIST=$(PART_FINAL) TOP_NETLIST=$(TOP_FINAL) OUT_DIR=$(CHECKS)/reset_final scripts/reset_sim.sh broken
	PART_NETLIST=$(PART_FINAL) TOP_NETLIST=$(TOP_FINAL) OUT_DIR=$(CHECKS)/reset_final THREADS=$(CHECK_THREADS) \
	  RUN_LIMIT=2400 scripts/reset_sim.sh all

shift-sim: shift-sim-part shift-sim-top

shift-sim-part:
	python3 scripts/scan_shift_sim.py $(PART_FINAL) --chains $(PART_CHAINS) --work $(CHECKS)/shift_part

shift-sim-top:
	python3 scripts/scan_shift_sim.py $(TOP_FINAL) --chains $(TOP_CHAINS) --partition $(PART_FINAL) \
	  --partition-chains $(PART_CHAINS) --lef $(PART_LEF) --flat --work $(CHECKS)/shift_top

# A flop with its scan input left open must fail its own chain alone.
shift-sim-cut:
	@mkdir -p $(CHECKS)
	-python3 scripts/scan_shift_sim.py $(PART_FINAL) --chains $(PART_CHAINS) --cut 1:1500 \
	  --work $(CHECKS)/shift_cut > $(CHECKS)/shift_cut.txt
	grep '^FAIL  chain 1:' $(CHECKS)/shift_cut.txt
	grep '^FAIL  dbc_part: 3 of 4 chains shift' $(CHECKS)/shift_cut.txt

mbist-sim:
	PART_NETLIST=$(PART_FINAL) TOP_NETLIST=$(TOP_FINAL) OUT_DIR=$(CHECKS)/mbist scripts/mbist_sim.sh

# MBIST_STATUS captured around the end of runs on the RTL, with a random crossing delay in every synchronizer.
mbist-status-sim:
	OUT_DIR=$(CHECKS)/mbist_status scripts/mbist_status_sim.sh

# Each level's SPEF for the corner is read from build/signoff too. Each mode is timed in a session of its own, one
# after the other, and the corner fails when any mode does.
FLAT_MODES ?= $(MODES)
FLAT_TIMING_DIR ?= $(CHECKS)/flat_timing

flat-timing-%: | kit-$$*
	status=0; for mode in $(FLAT_MODES); do \
	  MODE=$$mode CORNER=$* TOP_NETLIST=$(TOP_FINAL) PART_NETLIST=$(PART_FINAL) OUT_DIR=$(FLAT_TIMING_DIR) \
	    sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl || status=1; \
	done; exit $$status

flat-timing:
	status=0; for corner in SS FF; do $(MAKE) --no-print-directory flat-timing-$$corner || status=1; done; exit $$status
