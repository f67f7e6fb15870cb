LEVEL ?= crx_lane
LEVELS := crx_lane crx_top
BUILD := build/$(LEVEL)
DESIGN := designs/$(LEVEL).json
SETTINGS := flow/settings/$(LEVEL).tcl
FLOW_HOME ?= /opt/orfs/flow
export LEVEL BUILD FLOW_HOME SETTINGS

SHELL := /bin/bash
YOSYS ?= yosys
OPENROAD ?= openroad -no_splash -exit
SIGNOFF ?= signoff

design_key = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(DESIGN) $(1))
VERILOG_FILES = $(call design_key,files)
VERILOG_INCLUDE = $(call design_key,inc)
HEADERS = $(foreach dir,$(VERILOG_INCLUDE),$(wildcard $(dir)/*.vh))
TOOL_VERSIONS := $(shell $(YOSYS) -V; openroad -version 2>/dev/null)

# Warnings that mean a constraint names nothing
FATAL := WARNING STA-0[0-9]{3}\] .*(not found|no valid objects)

# STAGE RUNNER
# A stage runs when the hash of its inputs differs from the one that its last
# good run left in BUILD, or when its checkpoint is missing. File dates are
# never read, so a build folder restored beside a fresh checkout stays valid.
# Arguments: name, input files, settings sections, command, checkpoint.
define stage
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@sum=$$( { echo "$(TOOL_VERSIONS)"; \
	  for file in $(2); do echo "== $$file"; cat $$file; done; \
	  awk '/^# [A-Z ]+$$/ { keep = ($$0 ~ /^# ($(3))$$/) } keep' $(SETTINGS); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(5) ] && [ "$$sum" = "$$(cat $(BUILD)/$(1).sum 2>/dev/null)" ]; then \
	  echo "$(LEVEL) $(1): inputs unchanged"; \
	else \
	  rm -f $(BUILD)/$(1).sum; \
	  echo "$(LEVEL) $(1): running, log in $(BUILD)/logs/$(1).log"; \
	  start=$$(date +%s); \
	  if ! ( $(4) ) > $(BUILD)/logs/$(1).log 2>&1; then tail -n 30 $(BUILD)/logs/$(1).log; exit 1; fi; \
	  if grep -E '$(FATAL)' $(BUILD)/logs/$(1).log; then echo "$(LEVEL) $(1): a constraint matches nothing"; exit 1; fi; \
	  echo $$sum > $(BUILD)/$(1).sum; \
	  echo "$(LEVEL) $(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: synth floorplan pdn global_place place views early check-floorplan count-cells check-selftest ci-flow clean

# FLOW STAGES
synth:
	$(call stage,synth,$(DESIGN) $(VERILOG_FILES) $(HEADERS) flow/synth.tcl,SYNTHESIS,\
	  VERILOG_FILES="$(VERILOG_FILES)" VERILOG_INCLUDE="$(VERILOG_INCLUDE)" $(YOSYS) -c flow/synth.tcl,$(BUILD)/synth.v)

ifeq ($(LEVEL),crx_top)
BLOCK_VIEWS := build/crx_lane/views.sum
floorplan: synth
	$(MAKE) LEVEL=crx_lane BUILD=build/crx_lane DESIGN=designs/crx_lane.json views
else
BLOCK_VIEWS :=
floorplan: synth
endif
	$(call stage,floorplan,$(BUILD)/synth.sum $(BLOCK_VIEWS) flow/common.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan.tcl,FLOORPLAN|MACROS|PINS|SCAN,\
	  $(OPENROAD) flow/floorplan.tcl,$(BUILD)/floorplan.odb)

pdn: floorplan
	$(call stage,pdn,$(BUILD)/floorplan.sum flow/common.tcl flow/pdn.tcl,POWER,\
	  $(OPENROAD) flow/pdn.tcl,$(BUILD)/pdn.odb)

global_place: pdn
	$(call stage,global_place,$(BUILD)/pdn.sum flow/common.tcl flow/global_place.tcl flow/pins.tcl flow/scan.tcl constraints/$(LEVEL)_func.sdc,PINS|SCAN|PLACEMENT,\
	  $(OPENROAD) flow/global_place.tcl,$(BUILD)/global_place.odb)

place: global_place
	$(call stage,place,$(BUILD)/global_place.sum flow/common.tcl flow/place.tcl constraints/$(LEVEL)_func.sdc,PLACEMENT,\
	  $(OPENROAD) flow/place.tcl,$(BUILD)/place.odb)

views: place
	$(call stage,views,$(BUILD)/place.sum flow/common.tcl flow/views.tcl constraints/$(LEVEL)_func.sdc,VIEWS,\
	  VIEW_CORNER=ss $(OPENROAD) flow/views.tcl && VIEW_CORNER=tt $(OPENROAD) flow/views.tcl && VIEW_CORNER=ff $(OPENROAD) flow/views.tcl,$(BUILD)/$(LEVEL).lef)

crx_lane-%:
	$(MAKE) LEVEL=crx_lane $*

crx_top-%:
	$(MAKE) LEVEL=crx_top $*

# CHECKS
check-floorplan: $(addsuffix -check-floorplan,$(LEVELS))

%-check-floorplan:
	LEVEL=$* BUILD=build/$* SETTINGS=flow/settings/$*.tcl $(OPENROAD) scripts/check_floorplan.tcl

count-cells:
	python3 scripts/count_cells.py $(LEVELS)

# Each own check must fail on a copy of its settings with one target broken.
check-selftest: check-reset-selftest
	@mkdir -p build/flowtest/selftest
	sed 's/^set target_utilization_pct .*/set target_utilization_pct 60/' flow/settings/crx_lane.tcl > build/flowtest/selftest/crx_lane.tcl
	@if LEVEL=crx_lane BUILD=build/crx_lane SETTINGS=build/flowtest/selftest/crx_lane.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl > build/flowtest/selftest/check_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a utilization target of 60%"; exit 1; \
	else grep FAIL build/flowtest/selftest/check_floorplan.log; echo "check_floorplan failed as it must"; fi
	sed 's/^set cell_estimate .*/set cell_estimate 12000/' flow/settings/crx_lane.tcl > build/flowtest/selftest/crx_lane.tcl
	@if python3 scripts/count_cells.py --settings build/flowtest/selftest/crx_lane.tcl crx_lane > build/flowtest/selftest/count_cells.log 2>&1; then \
	  echo "count_cells passed an estimate of 12,000 cells"; exit 1; \
	else grep FAIL build/flowtest/selftest/count_cells.log; echo "count_cells failed as it must"; fi

early:
	@for level in $(LEVELS); do \
	  for database in build/$$level/place.odb build/$$level/global_place.odb build/$$level/synth.v; do \
	    [ -f $$database ] && break; \
	  done; \
	  echo "$$level: early sign-off on $$database"; \
	  $(SIGNOFF) run signoff/$$level.toml --early $$database --out build/signoff/$$level.early || exit 1; \
	done

# The lane views let the early run of the top time the paths through the lanes.
ci-flow:
	$(MAKE) LEVEL=crx_lane views
	$(MAKE) crx_lane-check-floorplan
	python3 scripts/count_cells.py crx_lane

clean:
	rm -rf $(BUILD)

# CONTINUOUS INTEGRATION
# The README's test command: the function checks of both levels, the lane
# through placement, early sign-off of both levels and the project's own
# checks. Each signoff run gets its own folder, since a run empties it.
.PHONY: ci ci-function ci-top-synth fourstate check-reset check-reset-selftest
ci: ci-function fourstate check-reset ci-flow ci-top-synth early check-selftest

ci-function:
	$(SIGNOFF) run signoff/crx_lane.toml --only lock,design,bench,mutants --out build/signoff/crx_lane.function -j 8
	$(SIGNOFF) run signoff/crx_top.toml --only lock,design,bench,mutants --out build/signoff/crx_top.function -j 8

fourstate:
	sh scripts/fourstate.sh

ci-top-synth:
	$(MAKE) LEVEL=crx_top synth

check-reset:
	sh scripts/check_reset_path.sh

# The reset path check must fail on a copy of the RTL whose core reset skips
# the two plain flops.
check-reset-selftest:
	rm -rf build/checks/bad_rtl
	mkdir -p build/checks/bad_rtl
	cp rtl/*.v rtl/*.vh build/checks/bad_rtl/
	sed -i 's/core_reset <= ~reset_pipe_n;/core_reset <= ~reset_sync_n;/' build/checks/bad_rtl/crx_top.v
	@if sh scripts/check_reset_path.sh build/checks/bad_rtl; then \
	  echo "check_reset_path passed a core reset taken straight from the synchronizer"; exit 1; \
	else echo "check_reset_path failed as it must"; fi
