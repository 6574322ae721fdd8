# Woldgate-TAP build

DESIGN := woldgate_tap
SYMBOLS_PER_CYCLE ?= 4
FLOW_THREADS ?= 8
HOLD_BUFFER_BOUND ?= 6000
BUILD := build/flow
FLOW_BUILD := $(abspath $(BUILD))
export FLOW_BUILD FLOW_THREADS SYMBOLS_PER_CYCLE

include tools/tools.mk

RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/$(DESIGN)_func.sdc
SHIFT_SDC := constraints/$(DESIGN)_shift.sdc
COMMON := flow/settings.tcl flow/common.tcl flow/extract.tcl flow/slew_check.tcl $(FUNC_SDC) $(SHIFT_SDC)

STAGES := floorplan pdn scan place cts groute route eco final
.PHONY: all synth $(STAGES) signoff checks check-placed check-routed equiv views datasheet ci clean digest FORCE
all: final checks

# Content of each stage's inputs
# A stage runs again only when the sum over its inputs changes, so a date
# alone never restarts the flow.
$(BUILD)/hash/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "SYMBOLS_PER_CYCLE=$(SYMBOLS_PER_CYCLE)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

$(BUILD)/hash/synth.sha: $(RTL_FILES) tools/synth.tcl $(FUNC_SDC)
$(BUILD)/hash/floorplan.sha: flow/floorplan.tcl scripts/spare_plan.py flow/abstract/woldgate_tap_abstract.tcl $(COMMON) $(BUILD)/synth/$(DESIGN).v
$(BUILD)/hash/pdn.sha: flow/pdn.tcl $(COMMON) $(BUILD)/1_floorplan.odb
$(BUILD)/hash/scan.sha: flow/scan.tcl $(COMMON) $(BUILD)/2_pdn.odb
$(BUILD)/hash/place.sha: flow/place.tcl $(COMMON) $(BUILD)/3_scan.odb
$(BUILD)/hash/cts.sha: flow/cts.tcl $(COMMON) $(BUILD)/4_place.odb
$(BUILD)/hash/groute.sha: flow/groute.tcl $(COMMON) $(BUILD)/5_cts.odb
$(BUILD)/hash/route.sha: flow/route.tcl $(COMMON) $(BUILD)/6_groute.odb
$(BUILD)/hash/eco.sha: flow/eco.tcl $(COMMON) $(BUILD)/7_route.odb
$(BUILD)/hash/final.sha: flow/final.tcl flow/gds.py $(COMMON) $(BUILD)/8_eco.odb

# Synthesis
synth: $(BUILD)/synth/$(DESIGN).v
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/hash/synth.sha
	@mkdir -p $(BUILD)/logs $(@D)
	@echo "synthesis, SYMBOLS_PER_CYCLE=$(SYMBOLS_PER_CYCLE)"
	$(call synth_run,$(BUILD)/synth,$(BUILD)/logs/synth.log)
	@tail -n 3 $(BUILD)/logs/synth.log

# Layout stages, each saving its database and DEF
define stage
$(1): $(BUILD)/$(2).odb
$(BUILD)/$(2).odb: $(BUILD)/hash/$(1).sha
	@mkdir -p $(BUILD)/logs
	@echo "stage $(1)"
	@$$(call pnr_run,flow/$(1).tcl,$(BUILD)/logs/$(1).log) || { tail -n 20 $(BUILD)/logs/$(1).log; exit 1; }
	@grep -h "^stage \|^saved \|WARNING: \|^core " $(BUILD)/logs/$(1).log || true
endef
$(eval $(call stage,floorplan,1_floorplan))
$(eval $(call stage,pdn,2_pdn))
$(eval $(call stage,scan,3_scan))
$(eval $(call stage,place,4_place))
$(eval $(call stage,cts,5_cts))
$(eval $(call stage,groute,6_groute))
$(eval $(call stage,route,7_route))
$(eval $(call stage,eco,8_eco))
$(eval $(call stage,final,9_final))

# Project checks
CHECKS := floorplan route slvt_share gray_report clock_report hold_buffers spare_reach
check.floorplan = python3 scripts/check_floorplan.py $(BUILD)
check.route = python3 scripts/check_route.py $(BUILD)
check.slvt_share = python3 scripts/slvt_share.py $(BUILD)/8_eco.v
check.gray_report = python3 scripts/gray_report.py $(BUILD)
check.clock_report = python3 scripts/clock_report.py $(BUILD)
check.hold_buffers = python3 scripts/hold_buffers.py $(BUILD)/final/$(DESIGN).v --max $(HOLD_BUFFER_BOUND)
check.spare_reach = python3 scripts/spare_reach.py $(BUILD)/final/$(DESIGN).def --fixed-as $(BUILD)/1_floorplan.def --out $(BUILD)/reports/spare_reach.rst

# Run one step whatever the earlier ones gave, and keep its verdict
# $(call step,NAME,COMMAND) inside a recipe that starts with failed= and summary=
step = echo "run $(1): $(2)"; \
  if $(2); then verdict=pass; else verdict=FAIL; failed="$$failed $(1)"; fi; \
  echo "check $(1): $$verdict"; summary="$$summary  check $(1): $$verdict\n";

# Print the verdicts and fail if any step failed
verdicts = echo; echo "$(1) summary:"; printf "$$summary"; \
  if [ -n "$$failed" ]; then echo "$(1): FAIL:$$failed"; exit 1; fi; \
  echo "$(1): every check passed"

checks: final
	@failed=; summary=; \
	$(foreach check,$(CHECKS),$(call step,$(check),$(check.$(check)))) \
	$(call verdicts,checks)

check-placed: place
	python3 scripts/check_floorplan.py $(BUILD)

check-routed: eco
	python3 scripts/check_route.py $(BUILD)

# Equivalence of the routed netlist against the RTL
equiv: eco
	@echo "equivalence of $(BUILD)/8_eco.v against the RTL"
	$(call equiv_run,$(BUILD)/8_eco.v)

# Hand-off views
# Each corner's Liberty comes from a session of its own. views_run takes the
# folder whose final/ holds the layout, its database, the SRAM views and the
# folders of recorded stage inputs.
define views_run
	@rm -rf $(1)/views && mkdir -p $(1)/views
	cp $(1)/final/$(DESIGN).gds $(1)/final/$(DESIGN).lef $(1)/final/$(DESIGN).v \
	  $(1)/final/$(DESIGN).spef $(1)/final/$(DESIGN)_func.sdc $(1)/final/$(DESIGN)_shift.sdc $(1)/views/
	python3 scripts/sdc_standalone.py $(1)/views/$(DESIGN)_func.sdc $(1)/views/$(DESIGN)_shift.sdc
	python3 scripts/scan_chains.py $(1)/views/$(DESIGN).v --out $(1)/views/$(DESIGN)_scan_chains.rst
	@for corner in slow fast; do \
	  echo "timing view at $$corner"; \
	  FLOW_BUILD=$(abspath $(1)) VIEW_DB=$(abspath $(2)) VIEW_LIBERTY=$(abspath $(3)) VIEW_CORNER=$$corner \
	    $(call pnr_run,flow/views.tcl,$(1)/logs/views_$$corner.log) || { tail -n 20 $(1)/logs/views_$$corner.log; exit 1; }; \
	done
	python3 scripts/gray_report.py $(1) --out $(1)/views/$(DESIGN)_gray.rst
	python3 scripts/views_manifest.py $(1)/views --run $(1) $(foreach dir,$(4),--hash $(dir))
	@ls -l $(1)/views
endef

# Lane-port data sheet, from the views and the routed block
# The clock report's output and exit status are kept for the data sheet, which
# states its verdicts. A failing report does not stop the data sheet, because
# make checks and make signoff judge it.
define datasheet_run
	@echo "clock report into $(1)/views/clock_report.txt"
	@{ python3 scripts/clock_report.py $(1) 2>&1; echo "clock_report.py exit status $$?"; } | tee $(1)/views/clock_report.txt
	python3 scripts/lane_datasheet.py $(1) --clock-report $(1)/views/clock_report.txt --run $(RUN) --out $(1)/views/lane_datasheet.rst
endef

RUN ?= $(notdir $(BUILD))
views: final
	$(call views_run,$(BUILD),$(BUILD)/9_final.odb,$(BUILD)/liberty,$(BUILD)/hash)
datasheet: views
	$(call datasheet_run,$(BUILD))

# Full rebuild and sign-off
# The sign-off command runs first, then every project check, each even after
# one fails, and the target fails if any did.
SIGNOFF_ARGS ?= --record
SIGNOFF_RUN = signoff run signoff/$(DESIGN).toml -j 4 $(SIGNOFF_ARGS)
signoff:
	$(MAKE) clean
	$(MAKE) final
	@failed=; summary=; \
	$(call step,signoff,$(SIGNOFF_RUN)) \
	$(foreach check,$(CHECKS),$(call step,$(check),$(check.$(check)))) \
	$(call step,scan_sim,$(MAKE) scan-sim SCAN_NETLIST=$(BUILD)/final/$(DESIGN).v) \
	$(call step,xprop_netlist,$(MAKE) xprop-netlist XPROP_NETLIST=$(BUILD)/final/$(DESIGN).v) \
	$(call verdicts,signoff)

# Continuous integration, stopping at the first failure
ci:
	@echo "ci: unit tests"
	@for test in tests/unit/*/run.sh; do echo "ci: $$test"; bash $$test || exit 1; done
	@echo "ci: tests/unit/rs_decoder/run.py"
	python3 tests/unit/rs_decoder/run.py
	@echo "ci: model tests"
	python3 -m pytest -q tests/model
	@echo "ci: bench cases against the model"
	python3 model/make_cases.py --check
	@echo "ci: sign-off of lock, design, bench, coverage and mutants"
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j 6
	@echo "ci: bench at 2 and 3 symbols a cycle"
	bash tests/bench/run_bench.sh -s 2 workload deskew resets config errors review cable_skew lane_stop
	bash tests/bench/run_bench.sh -s 3 workload deskew resets config errors review cable_skew lane_stop
	@echo "ci: elastic buffer checks at 4 symbols a cycle"
	bash tests/bench/run_bench.sh -s 4 deskew
	@echo "ci: unit tests against the survivors of the mutant runs"
	python3 tests/mutants/run.py
	@echo "ci: reset X check"
	$(MAKE) xprop
	@echo "ci: layout through detailed routing and routed repair"
	$(MAKE) eco
	@echo "ci: router violations and slack"
	python3 scripts/check_route.py $(BUILD)
	@echo "ci: equivalence of the routed netlist"
	$(MAKE) equiv
	@echo "ci: early sign-off of the placed layout"
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/4_place.def --out build/signoff/ci-early
	@echo "ci: floorplan and scan"
	python3 scripts/check_floorplan.py $(BUILD)
	@echo "ci: final layout"
	$(MAKE) final
	@echo "ci: sign-off's supply and routing checks of the final layout"
	signoff run signoff/$(DESIGN).toml --only grid,routing --out build/signoff/ci-routed -j 2

clean:
	rm -rf $(BUILD)

FORCE:

# GDS of the final layout
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
final: $(BUILD)/final/$(DESIGN).gds
$(BUILD)/final/$(DESIGN).gds: $(BUILD)/9_final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def=$(BUILD)/final/$(DESIGN).def -rd out=$@ -rd platform=$(PLATFORM_DIR) -rd lefs="$(KIT_LEFS)" > $(BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(BUILD)/logs/gds.log; exit 1; }
	@grep "^gds:" $(BUILD)/logs/gds.log

# Digest of the base layers
# A metal-only change may start only from a base whose digest equals the
# released one.
digest: $(BUILD)/final/$(DESIGN).gds
	python3 scripts/base_digest.py $(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).gds --out $(BUILD)/final/base_digest.txt

# Scan shift and reset simulations
# These read the flow's results as they stand and never remake them, so a
# missing netlist fails the check.
DFT_BUILD := build/dft
SCAN_NETLIST ?= $(BUILD)/final/$(DESIGN).v
XPROP_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
XPROP_REPLACE ?=
.PHONY: scan-sim scan-sim-stage xprop xprop-netlist

scan-sim:
	python3 scripts/scan_sim.py $(SCAN_NETLIST) --work $(DFT_BUILD)/scan --sim "$(SIM_RUN)"

scan-sim-stage:
	@mkdir -p $(DFT_BUILD)/scan_stage
	@test -f $(BUILD)/3_scan.odb || { echo "FAIL: no $(BUILD)/3_scan.odb"; exit 1; }
	$(call stage_netlist_run,$(BUILD)/3_scan.odb,$(DFT_BUILD)/scan_stage/3_scan.v,$(DFT_BUILD)/scan_stage/netlist.log) || { echo "FAIL: no netlist from 3_scan.odb"; exit 1; }
	python3 scripts/scan_sim.py $(DFT_BUILD)/scan_stage/3_scan.v --work $(DFT_BUILD)/scan_stage --sim "$(SIM_RUN)"

xprop:
	python3 scripts/xprop_sim.py --work $(DFT_BUILD)/xprop/rtl --sim "$(SIM_RUN)" $(addprefix --replace ,$(XPROP_REPLACE))

xprop-netlist:
	python3 scripts/xprop_sim.py --netlist $(XPROP_NETLIST) --work $(DFT_BUILD)/xprop/netlist --sim "$(SIM_RUN)"

# Layout picture for the README
picture: $(BUILD)/final/$(DESIGN).def
	@mkdir -p $(BUILD)/logs
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< PICTURE=runs/layout.png openroad -no_init -exit -threads $(FLOW_THREADS) scripts/layout_picture.tcl > $(BUILD)/logs/picture.log 2>&1 || { tail -n 20 $(BUILD)/logs/picture.log; exit 1; }
	python3 scripts/unit_picture.py shrink runs/layout.png runs/layout_small.png --width 800
	python3 scripts/unit_picture.py units $< runs/units.png --lef $(KIT_LEFS)
	@echo "picture: runs/layout.png runs/layout_small.png runs/units.png"
