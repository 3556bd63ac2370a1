THREADS ?= 8
DESIGN_JSON ?= design.json
BUILD ?= build/flow
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
CHECK_DB ?= $(BUILD)/gpl.odb

# Synthesis parameter overrides count in the synthesis stamp
SYNTH_PARAMETERS ?=

export THREADS SYNTH_PARAMETERS
export BUILD_DIR := $(BUILD)
export RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))" 2>/dev/null)
export RTL_INCLUDES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)')).get('inc') or []))" 2>/dev/null)

SDC := constraints/rebun_tas.sdc /opt/signoff/sdc.tcl flow/flow_constraints.tcl
OPENROAD = /usr/bin/time -f "$(1) %e s %M kB" -a -o $(REPORTS)/runtimes.txt \
	openroad -exit -no_init -threads $(THREADS) -log $(LOGS)/$(1).log flow/$(1).tcl > /dev/null \
	|| { tail -n 30 $(LOGS)/$(1).log; exit 1; }

.PHONY: synth floorplan scan pdn gpl place check-floorplan unit-areas clean-flow FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
gpl: $(BUILD)/gpl.odb
place: $(BUILD)/place.odb

# HASH STAMPS
# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes, so a stage reruns when
# the content of its inputs changes and never for a date alone. Settings count by section: COMMON and the stage's own.
settings = awk '/^\# [A-Z ]+$$/ { keep = index(" COMMON $(1) ", " " substr($$0, 3) " ") > 0 } keep' flow/settings.tcl
define stamp
	@mkdir -p $(STAMPS) $(LOGS) $(REPORTS)
	@{ sha256sum $(1); $(call settings,$(2)); echo "$(3)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

$(STAMPS)/synth.hash: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files in $(DESIGN_JSON)"; exit 1; }
	$(call stamp,flow/synth.tcl flow/tech.tcl $(RTL_FILES),SYNTHESIS,SYNTH_PARAMETERS $(SYNTH_PARAMETERS))

$(STAMPS)/floorplan.hash: $(BUILD)/synth.v FORCE
	$(call stamp,flow/floorplan.tcl flow/tech.tcl $<,FLOORPLAN)

$(STAMPS)/scan.hash: $(BUILD)/floorplan.odb FORCE
	$(call stamp,flow/scan.tcl flow/tech.tcl $<,SCAN FLOORPLAN)

$(STAMPS)/pdn.hash: $(BUILD)/scan.odb FORCE
	$(call stamp,flow/pdn.tcl flow/tech.tcl $<,POWER GRID)

$(STAMPS)/gpl.hash: $(BUILD)/pdn.odb FORCE
	$(call stamp,flow/gpl.tcl flow/stitch.tcl flow/tech.tcl flow/rc.tcl $(SDC) $<,PARASITICS FLOORPLAN SCAN PLACEMENT)

$(STAMPS)/place.hash: $(BUILD)/gpl.odb FORCE
	$(call stamp,flow/place.tcl flow/repair.tcl flow/tech.tcl flow/rc.tcl $(SDC) $<,PARASITICS PLACEMENT SPREADING REPAIR CLOCK GATES)

# STAGES
$(BUILD)/synth.v: $(STAMPS)/synth.hash
	/usr/bin/time -f "synth %e s %M kB" -a -o $(REPORTS)/runtimes.txt yosys -q -l $(LOGS)/synth.log -c flow/synth.tcl

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.hash
	$(call OPENROAD,floorplan)

$(BUILD)/scan.odb: $(STAMPS)/scan.hash
	$(call OPENROAD,scan)

$(BUILD)/pdn.odb: $(STAMPS)/pdn.hash
	$(call OPENROAD,pdn)

$(BUILD)/gpl.odb: $(STAMPS)/gpl.hash
	$(call OPENROAD,gpl)

$(BUILD)/place.odb: $(STAMPS)/place.hash
	$(call OPENROAD,place)

# CHECKS
check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) openroad -exit -no_init -threads $(THREADS) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl

# Unit areas for the floorplan, from the synthesized netlist
unit-areas: $(BUILD)/synth.v
	python3 scripts/unit_areas.py $<

clean-flow:
	rm -rf $(BUILD)

# SIGN-OFF
SIGNOFF_CONFIG := signoff/rebun_tas.toml
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: bench early ci power-sources signoff
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(THREADS)

early: $(BUILD)/gpl.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/gpl.odb --out build/signoff/early -j $(THREADS)

# Proofs of logic that no bench run reaches. Each proof has a changed copy that must fail, and the bounded
# counterexample has one that must pass.
.PHONY: proofs
proofs:
	tests/cases/proofs/run.sh build/proofs

# The chip's feed points follow the outline and the TopMetal1 straps, so they are generated from the final database.
# The committed fragment is compared with a fresh one before the whole sign-off runs.
POWER_SOURCES := signoff/rebun_tas.power.toml

power-sources: $(BUILD)/final.odb
	POWER_DB=$< POWER_SOURCES=$(BUILD)/power_sources.toml openroad -exit -no_init -threads 2 \
	  -log $(LOGS)/power_sources.log scripts/power_sources.tcl > /dev/null
	@if diff -q -I '^#' $(BUILD)/power_sources.toml $(POWER_SOURCES) > /dev/null; then echo "feed points unchanged"; \
	else cp $(BUILD)/power_sources.toml $(POWER_SOURCES); echo "feed points changed: commit $(POWER_SOURCES)"; exit 1; fi

# WHOLE SIGN-OFF
# Every stage to the hand-off views, the whole sign-off, then the project's own checks, among them the two measured
# results (RC fit and stage margins) and the LEF view. Each step runs even when an earlier one fails, and the summary
# line counts them.
signoff: final views
	@passed=0; failed=0; \
	for step in "$(MAKE) --no-print-directory power-sources" \
	            "signoff run $(SIGNOFF_CONFIG) -j $(THREADS)" \
	            "$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(BUILD)/final.odb" \
	            "$(MAKE) --no-print-directory scan-shift NETLIST=$(BUILD)/final.v" \
	            "$(MAKE) --no-print-directory four-state NETLIST=$(BUILD)/final.v" \
	            "$(MAKE) --no-print-directory four-state-rtl" \
	            "$(MAKE) --no-print-directory sram-pins" \
	            "$(MAKE) --no-print-directory rc-correlation" \
	            "$(MAKE) --no-print-directory margin-check" \
	            "$(MAKE) --no-print-directory check-lef"; do \
	  echo "== $$step"; \
	  if $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# CI
# Each step runs even when an earlier one fails, and the summary line counts them.
ci:
	@passed=0; failed=0; \
	for step in "signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff/function -j $(THREADS)" \
	            "$(MAKE) --no-print-directory proofs" \
	            "$(MAKE) --no-print-directory sram-pins" \
	            "$(MAKE) --no-print-directory gpl" \
	            "$(MAKE) --no-print-directory early" \
	            "$(MAKE) --no-print-directory check-floorplan"; do \
	  echo "== $$step"; \
	  if $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
include flow/back_end.mk
include scripts/own_checks.mk
