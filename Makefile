NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
BUILD ?= build/krems_fpf
VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
TIMING_DRIVEN ?= 0
export FLOW_HOME PDK_ROOT BUILD TIMING_DRIVEN
export TMPDIR ?= /tmp
export QT_QPA_PLATFORM ?= offscreen
include flow/stamps.mk

# A build folder made before the stamps, or stage by stage by hand, is adopted
# as made from the present sources: each stamp is written with the date 0, so
# that only a later change of content redoes a stage. Adopting a folder whose
# results came from other sources is a claim that this target cannot check.
STAMPED = $(VERILOG_FILES) flow/config.mk $(wildcard flow/*.tcl) $(wildcard constraints/*.sdc constraints/*.tcl)
.PHONY: adopt-build
adopt-build:
	@for f in $(STAMPED); do \
	  mkdir -p $(STAMPS)/$$(dirname $$f) && sha256sum < $$f | cut -c1-64 > $(STAMPS)/$$f.sum && touch -d @0 $(STAMPS)/$$f.sum || exit 1; \
	done
	@echo "$(VERILOG_FILES)" > $(STAMPS)/verilog_files.list && touch -d @0 $(STAMPS)/verilog_files.list
	@echo "$(BUILD): $(words $(STAMPED)) sources adopted"

OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
ORFS_WORK = $(CURDIR)/$(BUILD)/orfs
ORFS_NETLIST = $(ORFS_WORK)/results/ihp-sg13g2/krems_fpf/base/1_2_yosys.v
CONSTRAINTS = $(wildcard constraints/*.tcl) $(wildcard constraints/*.sdc)
MODES = func shift capture mbist

# one OpenROAD run at a time, each on NUM_CORES threads
.NOTPARALLEL:

.PHONY: synth floorplan place report route-estimate check-floorplan test-floorplan check-place test-flow-checks fourstate ci signoff clean

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/2_5_pdn.odb
place: $(BUILD)/3_2_detail_place.odb
report: $(foreach mode,$(MODES),$(BUILD)/reports/$(mode)_slow.txt $(BUILD)/reports/$(mode)_fast.txt)

# synthesis
# ORFS runs from scratch whenever the RTL or its settings change, so that its
# own bookkeeping never keeps a netlist from older settings. The list of RTL
# files counts too, so that an added or removed file counts as a change.
$(BUILD)/synth.v: $(call stamp,$(VERILOG_FILES) flow/config.mk) $(STAMPS)/verilog_files.list
	rm -rf $(ORFS_WORK)
	mkdir -p $(BUILD)/logs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	  NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(abspath $(VERILOG_FILES))" $(ORFS_NETLIST) \
	  > $(BUILD)/logs/1_synth.log 2>&1
	cp $(ORFS_NETLIST) $@

# layout stages
# Each stage reads the previous stage's database and writes its own.
# The stages read the flow's constraints only; the sign-off modes' files are
# not their inputs.
FLOW_CONSTRAINTS = $(addprefix constraints/,flow.sdc clocks.tcl ports.tcl crossings.tcl select_pins.tcl)
STAGE_INPUTS = $(call stamp,flow/setup.tcl $(FLOW_CONSTRAINTS))
RUN_STAGE = mkdir -p $(BUILD)/logs && $(OPENROAD) -log $(BUILD)/logs/$(basename $(@F)).log $(source) > /dev/null

$(BUILD)/2_1_floorplan.odb: $(call stamp,flow/floorplan.tcl) $(BUILD)/synth.v $(STAGE_INPUTS)
	$(RUN_STAGE)

$(BUILD)/2_2_macros.odb: $(call stamp,flow/macros.tcl) $(BUILD)/2_1_floorplan.odb $(STAGE_INPUTS)
	$(RUN_STAGE)

$(BUILD)/2_3_pins.odb: $(call stamp,flow/pins.tcl) $(BUILD)/2_2_macros.odb $(STAGE_INPUTS)
	$(RUN_STAGE)

$(BUILD)/2_4_scan.odb: $(call stamp,flow/scan.tcl) $(BUILD)/2_3_pins.odb $(STAGE_INPUTS)
	$(RUN_STAGE)

$(BUILD)/2_5_pdn.odb: $(call stamp,flow/pdn.tcl) $(BUILD)/2_4_scan.odb $(STAGE_INPUTS)
	$(RUN_STAGE)

$(BUILD)/3_1_place.odb: $(call stamp,flow/place.tcl) $(BUILD)/2_5_pdn.odb $(STAGE_INPUTS)
	$(RUN_STAGE)

$(BUILD)/3_2_detail_place.odb: $(call stamp,flow/detail_place.tcl) $(BUILD)/3_1_place.odb $(STAGE_INPUTS)
	$(RUN_STAGE)

# timing of each mode at each corner
$(BUILD)/reports/%.txt: $(BUILD)/3_2_detail_place.odb $(call stamp,flow/report_mode.tcl $(CONSTRAINTS))
	mkdir -p $(BUILD)/reports
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) -log $@ flow/report_mode.tcl > /dev/null

# congestion after placement, by global routing alone
route-estimate: $(BUILD)/3_2_detail_place.odb flow/route_estimate.tcl
	mkdir -p $(BUILD)/reports
	$(OPENROAD) -log $(BUILD)/reports/route_estimate.log flow/route_estimate.tcl > /dev/null

# the floorplan and flow checks judge the legalized placement, and CI's global
# placement with PLACED=$(BUILD)/3_1_place.odb
PLACED ?= $(BUILD)/3_2_detail_place.odb
export PLACED_DB = $(PLACED)

check-floorplan: $(PLACED)
	$(OPENROAD) scripts/check_floorplan.tcl

test-floorplan: $(PLACED)
	tests/floorplan/run.sh

# four-state reset check on the synthesized netlist, and its self-test
fourstate: $(BUILD)/synth.v
	tests/fourstate/run.sh $(BUILD)/synth.v
	SELFTEST=1 tests/fourstate/run.sh $(BUILD)/synth.v

clean:
	rm -rf $(BUILD)

check-place: $(PLACED)
	for mode in $(MODES); do MODE=$$mode $(OPENROAD) flow/check_place.tcl || exit 1; done

test-flow-checks: $(PLACED)
	tests/flow/run.sh

# continuous integration: model, bench and mutants, the flow through global
# placement with its checks, the capture-mode check and the mutant proofs with
# their self-tests, and the early sign-off on the placed database.
# The checks on the RTL need nothing from the flow, so they run beside it on
# CI_RTL_JOBS cores, into build/ci_rtl.log, which is printed once both are
# done; the target fails if either part failed. Run one after the other, the
# two parts took 1,211 s on CI at commit ca1daaf.
CI_RTL_JOBS ?= 6
ci:
	mkdir -p build
	( set -e; \
	  python3 -m pytest -q model/test_model.py; \
	  signoff run signoff/krems_fpf.toml --only lock,design,bench,coverage,mutants -j $(CI_RTL_JOBS) --out build/signoff/ci; \
	  BENCH_JOBS=$(CI_RTL_JOBS) tb/run_bench.sh; \
	  tests/capture/run.sh; \
	  tests/mutants/run.sh; \
	  if SELFTEST=1 tests/mutants/run.sh > build/mutants_selftest.log 2>&1; then exit 1; fi; \
	  grep -q "MUTANTS FAIL" build/mutants_selftest.log ) > build/ci_rtl.log 2>&1 & rtl=$$!; \
	echo "CI: checks on the RTL started beside the flow, into build/ci_rtl.log"; \
	status=0; \
	$(MAKE) $(BUILD)/3_1_place.odb \
	  && $(MAKE) check-place check-floorplan test-floorplan test-flow-checks fourstate PLACED=$(BUILD)/3_1_place.odb \
	  && signoff run signoff/krems_fpf.toml --early $(BUILD)/3_1_place.odb --out build/signoff/early \
	  || { echo "CI: the flow part failed"; status=1; }; \
	wait $$rtl || { rtl_failed=1; status=1; }; \
	echo "CI: checks on the RTL (build/ci_rtl.log):"; cat build/ci_rtl.log; \
	[ -z "$$rtl_failed" ] || echo "CI: the checks on the RTL failed"; \
	exit $$status

include flow/backend.mk
include flow/views.mk

# sign-off
# Every result is rebuilt, then both power variants are signed off and the
# project's own checks and the hand-off views follow. A failing step does not
# stop the later ones, so that one run lists every miss; the target fails if
# any step failed. The two variants run one after the other, on four cores
# each: side by side, and on eight cores beside a 12 GB ECO run, the shift run
# took the 48 GB machine out of memory on B7 (several 15 GB analysis processes
# at once), and B7f's two variants side by side on four cores each, with the
# chain flush beside them, did the same to the func run. The project's checks
# run beside the func variant, one after the other, into their own log: on
# B7m the two together used 30.3 GB at most.
SIGNOFF_JOBS ?= 4
# extra arguments of both variants' runs, such as --record after a change that
# moves the main figures (sign-off's record check compares them with
# runs/signoff.csv)
SIGNOFF_ARGS ?=
SIGNOFF_CHECKS = check-scan-balance check-skew flush bist-netlist equiv fourstate test-scan test-skew \
  check-floorplan test-floorplan views check-views
signoff: final
	mkdir -p build/signoff $(BUILD)/logs
	status=0; \
	( failed=0; for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) $$check || { echo "CHECK FAILED: $$check"; failed=1; }; \
	  done; exit $$failed ) > $(BUILD)/logs/signoff_checks.log 2>&1 & checks=$$!; \
	signoff run signoff/krems_fpf.toml -D layout=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/krems_fpf-func || status=1; \
	wait $$checks || status=1; \
	grep "CHECK FAILED\|PASS\|FAIL" $(BUILD)/logs/signoff_checks.log; \
	signoff run signoff/krems_fpf.toml -D layout=$(BUILD) -D variant=shift -D power_run=test=shift -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  --out build/signoff/krems_fpf-shift || status=1; \
	exit $$status
