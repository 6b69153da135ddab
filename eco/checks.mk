# OWN CHECKS ON THE ECO TOP
# The own checks of release 1.1 again, on the ECO's top database, chain data, sign-off netlist and parasitics, and on
# the patched RTL and benches. The partition is the 1.1 partition and is read from where make own-checks reads it.
# Pointed at build/dbc_top, build/signoff/dbc_top, designs/dbc_top.json and the frozen sources (ECO_TOP_SOURCES=.),
# every target but check-eco-register repeats make own-checks.
ECO_TOP_DIR ?= build/eco1
ECO_TOP_FINAL ?= build/signoff/dbc_top-eco1/layout/final.v
ECO_TOP_PARASITICS ?= build/signoff/dbc_top-eco1/parasitics
ECO_TOP_SYNTH ?= $(ECO_TOP_DIR)/synth.v
ECO_TOP_DESIGN ?= designs/dbc_top_eco1.json
ECO_TOP_SOURCES ?= $(ECO_TOP_DIR)/src
ECO_CHECKS ?= build/checks_eco

ECO_RESET_CASES = CASE_DIR=$(ECO_TOP_SOURCES)/tests/cases/reset TOP_DESIGN=$(ECO_TOP_DESIGN)

.PHONY: own-checks-eco check-floorplan-eco check-floorplan-faults-eco check-eco-register check-vt-eco reset-sim-eco \
	reset-sim-broken-eco reset-sim-final-eco shift-sim-eco shift-sim-part-eco shift-sim-top-eco shift-sim-cut-eco \
	mbist-sim-eco flat-timing-eco flat-timing-eco-SS flat-timing-eco-FF handoff-eco

own-checks-eco: check-floorplan-eco check-floorplan-faults-eco check-eco-register check-vt-eco reset-sim-eco \
	reset-sim-broken-eco reset-sim-final-eco shift-sim-eco shift-sim-cut-eco mbist-sim-eco flat-timing-eco

# FLOORPLAN AND CHAINS
# The ECO leaves no placed database, so the top is checked whole on its final one, chains and leaf order included.
# The partition is already filled there, which puts its utilization out of reach, so it gives its chains alone.
check-floorplan-eco:
	@mkdir -p $(ECO_CHECKS)
	@$(OPENROAD_PYTHON) scripts/check_floorplan.py $(PART)/final.odb --top $(ECO_TOP_DIR)/final.odb --chains --leaf-order \
	  --partition-chains-only > $(ECO_CHECKS)/floorplan.txt 2>&1; status=$$?; \
	  grep -v '^\[' $(ECO_CHECKS)/floorplan.txt; exit $$status

# The planted leaf-order fault on the final levels. The faults of the scan stage are planted on its databases, which
# the ECO does not touch, so make own-checks covers them.
check-floorplan-faults-eco:
	$(OPENROAD_PYTHON) scripts/floorplan_faults.py $(PART)/final.odb $(ECO_TOP_DIR)/final.odb --leaf \
	  --work $(ECO_CHECKS)/floorplan_faults_leaf

# ECO REGISTER IN ITS CHAIN
# Seen to fail: with the ECO's entry taken out of the chain data, the floorplan check, the chain definitions and the
# shift simulation each stop on the spare flop that stands in a chain. With the scan input of the ECO's flop left
# open, its chain alone fails to shift.
UNLISTED_SPARE := $(ECO_CHECKS)/unlisted_spare

check-eco-register:
	@rm -rf $(UNLISTED_SPARE)
	@mkdir -p $(UNLISTED_SPARE)
	python3 tests/cases/unlisted_spare_chains.py $(ECO_TOP_DIR)/scan_chains.json --out $(UNLISTED_SPARE)/scan_chains.json
	@ln -s $(abspath $(ECO_TOP_DIR)/final.odb) $(UNLISTED_SPARE)/final.odb
	! $(OPENROAD_PYTHON) scripts/check_floorplan.py $(PART)/final.odb --top $(UNLISTED_SPARE)/final.odb --chains-only \
	  > $(UNLISTED_SPARE)/floorplan.txt 2>&1
	grep '^FAIL  dbc_top   scan flops in chains .* not ECO registers' $(UNLISTED_SPARE)/floorplan.txt
	! python3 flow/chain_defs.py $(UNLISTED_SPARE)/scan_chains.json $(ECO_TOP_FINAL) --partition $(PART_CHAINS) $(PART_FINAL) \
	  --out $(UNLISTED_SPARE)/dbc_top.chains > $(UNLISTED_SPARE)/chain_defs.txt 2>&1
	grep 'is left out of scan but stands in the chain' $(UNLISTED_SPARE)/chain_defs.txt
	! python3 scripts/scan_shift_sim.py $(ECO_TOP_FINAL) --chains $(UNLISTED_SPARE)/scan_chains.json --partition $(PART_FINAL) \
	  --partition-chains $(PART_CHAINS) --lef $(PART_LEF) --work $(UNLISTED_SPARE)/shift > $(UNLISTED_SPARE)/shift.txt 2>&1
	grep '^FAIL .* is left out of scan and is not an ECO register' $(UNLISTED_SPARE)/shift.txt
	@cut=$$(jq -r '.eco_registers[0] as $$flop | .chains[] | select(.chain == $$flop.chain) | "\(.chain):\(.order | index($$flop.name))"' \
	  $(ECO_TOP_DIR)/scan_chains.json); \
	  test -n "$$cut" || { echo "no ECO register in $(ECO_TOP_DIR)/scan_chains.json"; exit 1; }; \
	  echo "scan input of the ECO's flop left open, chain and flop $$cut"; \
	  ! python3 scripts/scan_shift_sim.py $(ECO_TOP_FINAL) --chains $(ECO_TOP_DIR)/scan_chains.json --partition $(PART_FINAL) \
	    --partition-chains $(PART_CHAINS) --lef $(PART_LEF) --cut $$cut --work $(ECO_CHECKS)/shift_cut_eco_register \
	    > $(ECO_CHECKS)/shift_cut_eco_register.txt 2>&1 || exit 1; \
	  grep "^FAIL  chain $${cut%:*}:" $(ECO_CHECKS)/shift_cut_eco_register.txt \
	    && grep '^FAIL  dbc_top: 35 of 36 chains shift' $(ECO_CHECKS)/shift_cut_eco_register.txt

# SLVT SHARE
# The partition at global placement and the patched top's synthesis, as in release 1.1, and the ECO top as built.
check-vt-eco:
	$(OPENROAD_PYTHON) scripts/check_vt_share.py $(PART)/gpl.odb
	python3 scripts/check_vt_share.py $(ECO_TOP_SYNTH)
	$(OPENROAD_PYTHON) scripts/check_vt_share.py $(ECO_TOP_DIR)/final.odb

# RESET
reset-sim-eco:
	OUT_DIR=$(ECO_CHECKS)/reset THREADS=$(CHECK_THREADS) $(ECO_RESET_CASES) scripts/reset_sim.sh all

reset-sim-broken-eco:
	OUT_DIR=$(ECO_CHECKS)/reset $(ECO_RESET_CASES) scripts/reset_sim.sh broken

reset-sim-final-eco:
	PART_NETLIST=$(PART_FINAL) TOP_NETLIST=$(ECO_TOP_FINAL) OUT_DIR=$(ECO_CHECKS)/reset_final $(ECO_RESET_CASES) \
	  scripts/reset_sim.sh broken
	PART_NETLIST=$(PART_FINAL) TOP_NETLIST=$(ECO_TOP_FINAL) OUT_DIR=$(ECO_CHECKS)/reset_final THREADS=$(CHECK_THREADS) \
	  RUN_LIMIT=2400 $(ECO_RESET_CASES) scripts/reset_sim.sh all

# SHIFT
shift-sim-eco: shift-sim-part-eco shift-sim-top-eco

shift-sim-part-eco:
	python3 scripts/scan_shift_sim.py $(PART_FINAL) --chains $(PART_CHAINS) --work $(ECO_CHECKS)/shift_part

shift-sim-top-eco:
	python3 scripts/scan_shift_sim.py $(ECO_TOP_FINAL) --chains $(ECO_TOP_DIR)/scan_chains.json --partition $(PART_FINAL) \
	  --partition-chains $(PART_CHAINS) --lef $(PART_LEF) --flat --work $(ECO_CHECKS)/shift_top

shift-sim-cut-eco:
	@mkdir -p $(ECO_CHECKS)
	-python3 scripts/scan_shift_sim.py $(PART_FINAL) --chains $(PART_CHAINS) --cut 1:1500 \
	  --work $(ECO_CHECKS)/shift_cut > $(ECO_CHECKS)/shift_cut.txt
	grep '^FAIL  chain 1:' $(ECO_CHECKS)/shift_cut.txt
	grep '^FAIL  dbc_part: 3 of 4 chains shift' $(ECO_CHECKS)/shift_cut.txt

# MBIST
mbist-sim-eco:
	PART_NETLIST=$(PART_FINAL) TOP_NETLIST=$(ECO_TOP_FINAL) OUT_DIR=$(ECO_CHECKS)/mbist \
	  HARNESS=$(ECO_TOP_SOURCES)/tests/cases/mbist/mbist_tap_tb.sv scripts/mbist_sim.sh

# FLAT TIMING
# The ECO top's netlist and parasitics with the 1.1 partition's in all eight instances.
flat-timing-eco-SS flat-timing-eco-FF: flat-timing-eco-%: | kit-$$*
	status=0; for mode in $(FLAT_MODES); do \
	  MODE=$$mode CORNER=$* TOP_NETLIST=$(ECO_TOP_FINAL) TOP_SPEF=$(ECO_TOP_PARASITICS)/$*.spef PART_NETLIST=$(PART_FINAL) \
	    OUT_DIR=$(ECO_CHECKS)/flat_timing sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl \
	    || status=1; \
	done; exit $$status

flat-timing-eco:
	status=0; for corner in SS FF; do $(MAKE) --no-print-directory flat-timing-eco-$$corner || status=1; done; exit $$status

# HAND-OFF OF THE ECO TOP
# The ECO top's views beside the 1.1 partition's, made by the release's hand-off rule and listed with their SHA-256
# in $(ECO_HANDOFF)/handoff.list. The rule writes under $(HANDOFF) when it is called, so HANDOFF points at the ECO's
# folder for the two calls and is then set back, as are the release's lists of views.
ECO_HANDOFF ?= build/handoff_eco1

# The ECO top is read through links to its database, DEF and chain data. Its chain data is made by the ECO stages,
# and the rule's dependence on it would otherwise reach back through them into every layout stage of both levels,
# whose stamps hold the thread count: a hand-off at another THREADS would rebuild the partition's and the top's ECO.
ECO_HANDOFF_LEVEL := $(ECO_HANDOFF)/level
ECO_HANDOFF_LINKS := $(addprefix $(ECO_HANDOFF_LEVEL)/,final.odb final.def scan_chains.json)

$(ECO_HANDOFF_LINKS): $(ECO_HANDOFF_LEVEL)/%: FORCE
	@test -s $(ECO_TOP_DIR)/$* || { echo "no $(ECO_TOP_DIR)/$*, the ECO comes first"; exit 1; }
	@mkdir -p $(@D)
	@ln -sfn $(abspath $(ECO_TOP_DIR)/$*) $@

$(ECO_HANDOFF)/dbc_top/handoff.stamp: $(ECO_HANDOFF_LINKS)

handoff_release := $(HANDOFF)
handoff_release_part := $(handoff_dbc_part)
handoff_release_top := $(handoff_dbc_top)
override HANDOFF := $(ECO_HANDOFF)
$(eval $(call handoff_rule,$(PART),dbc_part,constraints/dbc_part/model.sdc,,))
$(eval $(call handoff_rule,$(ECO_HANDOFF_LEVEL),dbc_top,$(TOP_MODEL_SDC),$(ECO_HANDOFF)/dbc_part/dbc_part,\
  --partition $(PART)/scan_chains.json $(ECO_HANDOFF)/dbc_part/dbc_part.v))
handoff_eco_part := $(handoff_dbc_part)
handoff_eco_top := $(handoff_dbc_top)
override HANDOFF := $(handoff_release)
handoff_dbc_part := $(handoff_release_part)
handoff_dbc_top := $(handoff_release_top)

$(ECO_HANDOFF)/handoff.list: $(handoff_eco_part) $(handoff_eco_top) flow/handoff_list.py
	python3 flow/handoff_list.py $(ECO_HANDOFF) $(patsubst $(ECO_HANDOFF)/%,%,$(handoff_eco_part) $(handoff_eco_top))

handoff-eco: $(ECO_HANDOFF)/handoff.list

# Release 1.2 hands off the ECO top. handoff-1-1 gives release 1.1's views of both levels.
handoff: handoff-eco
