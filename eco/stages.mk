# ECO LAYOUT
# The ECO reads the release 1.1 top's final database and changes only the metal layers: spare cells are connected
# by eco/spare_eco.py, the changed nets are routed again in sessions of their own by eco/route.tcl, and the fill of
# release 1.1 is kept.
ECO1_RUN := LEVEL_DIR=$(ECO1) START_DIR=$(TOP) SYNTH=$(ECO1)/synth.v TOP_LAYER=M7 SDC=constraints/dbc_top/flow.sdc \
  BLOCKS=$(PART)/dbc_part

.PHONY: eco-release-1-1 eco-top

# The rebuilt 1.1 databases must be those of release 1.1, or the metal change would not fit its base masks.
$(ECO1)/release_1_1.txt: $(PART)/final.gds $(TOP)/final.gds eco/release_1_1.sha256
	@mkdir -p $(@D)
	@sha256sum -c eco/release_1_1.sha256 > $@.tmp 2>&1 || { cat $@.tmp; rm -f $@.tmp; \
	  echo "the rebuilt databases differ from release 1.1"; exit 1; }
	@mv $@.tmp $@
	@cat $@

eco-release-1-1: $(ECO1)/release_1_1.txt

$(eval $(call stage_rule,$(ECO1),eco_edit,$(TOP)/final.odb $(ECO1)/release_1_1.txt,eco/spare_eco.py,$(ECO1_RUN),\
  $(OPENROAD_PYTHON),$(ECO1)/synth.v eco/netfn.py flow/session.py flow/corners.tcl $(TOP)/scan_chains.json $(TOP)/synth.log \
  $(TOP_FLOW_SDC) $(TOP_REPAIR_VIEWS)))
# The edit reads the patched netlist, which only synth-eco makes.
$(ECO1)/eco_edit.stamp: $(ECO1)/synth.v
$(ECO1)/scan_chains.json: $(ECO1)/eco_edit.odb ;
$(eval $(call stage_rule,$(ECO1),eco,$(ECO1)/eco_edit.odb,eco/route.tcl,$(ECO1_RUN) THREADS=$(THREADS),$(OPENROAD),\
  flow/eco_route.tcl flow/corners.tcl flow/extract.tcl $(TOP_FLOW_SDC) $(TOP_REPAIR_VIEWS)))
$(eval $(call stage_rule,$(ECO1),final,$(ECO1)/eco.odb,flow/fill.tcl,$(ECO1_RUN),$(OPENROAD),flow/corners.tcl \
  $(TOP_REPAIR_VIEWS)))

$(ECO1)/gds.stamp: $(ECO1)/final.odb $(PART)/dbc_part.lef $(PART)/final.gds FORCE
	@$(STAMP) $@ $(ECO1)/final.odb $(ECO1)/final.def flow/gds.py $(PART)/dbc_part.lef $(PART)/final.gds

$(ECO1)/final.gds: $(ECO1)/gds.stamp
	$(PYTHON_EXE) flow/gds.py dbc_top $(ECO1)/final.def $@ $(PART)/dbc_part.lef $(PART)/final.gds > $(ECO1)/gds.log \
	  || { tail -20 $(ECO1)/gds.log; exit 1; }

eco-top: $(ECO1)/final.gds $(ECO1)/synth.v

# TESTS OF THE ECO
# The patched RTL and bench under the ECO's configuration. Its mutants run in the ECO top's sign-off.
.PHONY: test-eco

test: test-eco

test-eco: eco-sources
	signoff run signoff/dbc_top_eco1.toml --only lock,design,bench --out build/signoff/test_eco
