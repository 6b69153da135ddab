# MUTATION PROBE OF THE ECO LOGIC
# Each patch in tests/cases/eco/mutants plants one fault in the ECO's new logic. The probe passes when the unplanted
# copy passes every bench run and every planted copy fails one. A copy builds on one thread, so make -j4 eco-mutants
# keeps four going.
ECO_MUTANTS := build/eco1_mutants
ECO_MUTANT_CASES := tests/cases/eco/mutants
ECO_MUTANT_NAMES = $(sort $(basename $(notdir $(wildcard $(ECO_MUTANT_CASES)/*.patch))))
ECO_MUTANT_DESIGN := designs/dbc_top_eco1.json
ECO_MUTANT_KIT := $(PLATFORM)/verilog/stdcell
ECO_MUTANT_RUN_LIMIT ?= 300    # seconds for one run

.PHONY: eco-mutants

# The recipe writes one line per run: the run's plusargs and pass, fail or hang. It stops with an error only when
# the copy cannot be made or built.
define eco_mutant_recipe
	@rm -rf $(@D)
	@mkdir -p $(@D)/runs
	@cp -r $(ECO1)/src $(@D)/src
	@if [ -n "$(1)" ]; then \
	  patch -d $(@D)/src -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- -i $(abspath $(1)) \
	    > $(@D)/patch.log 2>&1 || { cat $(@D)/patch.log; echo "$(1) does not apply"; exit 1; }; \
	fi
	@files=$$(jq -r '.files[], .bench.files[]' $(ECO_MUTANT_DESIGN) | sed 's|^$(ECO1)/src/|$(@D)/src/|'); \
	  test -n "$$files" || { echo "no sources in $(ECO_MUTANT_DESIGN)"; exit 1; }; \
	  timeout 1800 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 1 --top-module $$(jq -r '.bench.top' $(ECO_MUTANT_DESIGN)) \
	    --Mdir $(@D)/obj -o bench $(@D)/src/tb/models/*.v \
	    $(ECO_MUTANT_KIT)/asap7sc7p5t_AO_RVT_TT_201020.v $(ECO_MUTANT_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	    $(ECO_MUTANT_KIT)/asap7sc7p5t_OA_RVT_TT_201020.v $(ECO_MUTANT_KIT)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	    $$files > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; echo "bench build failed in $(@D)"; exit 1; }
	@period=$$(jq -r '.clocks[0].period_ns' $(ECO_MUTANT_DESIGN)); index=0; \
	  jq -r '.bench.plusargs[]' $(ECO_MUTANT_DESIGN) > $(@D)/plusargs.txt; \
	  test -s $(@D)/plusargs.txt || { echo "no runs in $(ECO_MUTANT_DESIGN)"; exit 1; }; \
	  while read -r args; do \
	    log=$(@D)/runs/$$index.log; \
	    timeout $(ECO_MUTANT_RUN_LIMIT) $(@D)/obj/bench $$args +period_ns=$$period < /dev/null > $$log 2>&1; status=$$?; \
	    name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
	    if [ $$status -eq 124 ]; then verdict=hang; \
	    elif [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|^ERROR \|^%Error' $$log; then \
	      verdict=pass; \
	    else verdict=fail; fi; \
	    echo "$$name $$verdict" >> $@.tmp; \
	    index=$$((index + 1)); \
	  done < $(@D)/plusargs.txt
	@mv $@.tmp $@
endef

$(ECO_MUTANTS)/unmutated/verdict.txt: $$(ECO1)/sources.txt $(ECO_MUTANT_DESIGN) eco/mutants.mk
	$(call eco_mutant_recipe,)

$(ECO_MUTANTS)/%/verdict.txt: $$(ECO1)/sources.txt $(ECO_MUTANT_CASES)/%.patch $(ECO_MUTANT_DESIGN) eco/mutants.mk
	$(call eco_mutant_recipe,$(ECO_MUTANT_CASES)/$*.patch)

# VERDICT
eco-mutants: $(ECO_MUTANTS)/unmutated/verdict.txt $(foreach name,$(ECO_MUTANT_NAMES),$(ECO_MUTANTS)/$(name)/verdict.txt)
	@test -n "$(ECO_MUTANT_NAMES)" || { echo "ECO MUTANTS FAIL: no mutant in $(ECO_MUTANT_CASES)"; exit 1; }
	@status=0; \
	  runs=$$(wc -l < $(ECO_MUTANTS)/unmutated/verdict.txt); \
	  passed=$$(grep -c ' pass$$' $(ECO_MUTANTS)/unmutated/verdict.txt || true); \
	  echo "unmutated: $$passed of $$runs runs pass"; \
	  if [ "$$passed" -ne "$$runs" ]; then \
	    grep -v ' pass$$' $(ECO_MUTANTS)/unmutated/verdict.txt | sed 's/^/unmutated: /'; status=1; \
	  fi; \
	  caught=0; \
	  for name in $(ECO_MUTANT_NAMES); do \
	    verdict=$(ECO_MUTANTS)/$$name/verdict.txt; \
	    if [ "$$(wc -l < $$verdict)" -ne "$$runs" ]; then \
	      echo "$$name: $$(wc -l < $$verdict) runs, not $$runs"; status=1; continue; \
	    fi; \
	    tests=$$(awk '$$2 != "pass" { printf "%s%s (%s)", sep, $$1, $$2; sep = ", " }' $$verdict); \
	    if [ -n "$$tests" ]; then \
	      echo "$$name: caught by $$tests"; caught=$$((caught + 1)); \
	    else \
	      echo "$$name: SURVIVED, every run passes"; status=1; \
	    fi; \
	  done; \
	  total=$$(echo $(ECO_MUTANT_NAMES) | wc -w); \
	  if [ $$status -eq 0 ]; then echo "ECO MUTANTS PASS: $$caught of $$total mutants caught"; \
	  else echo "ECO MUTANTS FAIL: $$caught of $$total mutants caught, see $(ECO_MUTANTS)"; fi; \
	  exit $$status
