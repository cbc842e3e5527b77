BUILD ?= build/krems_fpf
VIEWS_DIR ?= $(BUILD)/views
VIEWS_CHECK_DIR ?= $(BUILD)/tests/views
NUM_CORES ?= 2
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
OPENROAD ?= openroad -no_init -no_splash -threads $(NUM_CORES) -exit
export BUILD VIEWS_DIR VIEWS_CHECK_DIR FLOW_HOME PDK_ROOT NUM_CORES
export TMPDIR ?= /tmp
ifndef STAMPS
include flow/stamps.mk
endif

VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift capture mbist

# The platform holds one set of extraction rules, which the flow and sign-off
# both use, so every corner is extracted with it unless a corner is given its own.
RCX_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
RCX_RULES_slow ?= $(RCX_RULES)
RCX_RULES_typ ?= $(RCX_RULES)
RCX_RULES_fast ?= $(RCX_RULES)

VIEW_FILES = $(addprefix $(VIEWS_DIR)/krems_fpf,.gds .lef .v _pg.v _scan.json \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),_$(mode).sdc))
VIEW_CONSTRAINTS = $(call stamp,$(wildcard constraints/*.tcl) $(wildcard constraints/*.sdc))
VIEW_SESSION = $(OPENROAD) -log $(VIEWS_DIR)/logs/$(@F).log

.PHONY: views check-views

views: $(VIEW_FILES)

$(VIEWS_DIR)/krems_fpf.gds: $(BUILD)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/krems_fpf.lef: $(call stamp,flow/views_abstract.tcl) $(BUILD)/final.odb
	mkdir -p $(VIEWS_DIR)/logs
	$(VIEW_SESSION) $(source) > /dev/null

$(VIEWS_DIR)/krems_fpf.v $(VIEWS_DIR)/krems_fpf_pg.v &: $(call stamp,flow/views_netlist.tcl) $(BUILD)/final.odb
	mkdir -p $(VIEWS_DIR)/logs
	$(VIEW_SESSION) $(source) > /dev/null

$(VIEWS_DIR)/krems_fpf_scan.json: $(call stamp,flow/views_scan.tcl) $(BUILD)/scan_chains.txt $(BUILD)/final.odb
	mkdir -p $(VIEWS_DIR)/logs
	$(VIEW_SESSION) $(source) > /dev/null

# parasitics, models and constraints
# Each corner is extracted and modelled in a session of its own: with several
# corners loaded, every model would get the slow clock-to-output delays.
$(VIEWS_DIR)/krems_fpf_%.spef: $(call stamp,flow/views_extract.tcl) $(BUILD)/final.odb
	mkdir -p $(VIEWS_DIR)/logs
	CORNER=$* RCX_RULES=$(RCX_RULES_$*) $(VIEW_SESSION) $(source) > /dev/null

$(VIEWS_DIR)/krems_fpf_%.lib: $(call stamp,flow/views_model.tcl flow/views_common.tcl) $(VIEWS_DIR)/krems_fpf_%.spef $(BUILD)/final.odb $(VIEW_CONSTRAINTS)
	mkdir -p $(VIEWS_DIR)/logs
	CORNER=$* $(VIEW_SESSION) $(source) > /dev/null

$(VIEWS_DIR)/krems_fpf_%.sdc: $(call stamp,flow/views_sdc.tcl flow/views_common.tcl) $(VIEWS_DIR)/krems_fpf_slow.spef $(BUILD)/final.odb $(VIEW_CONSTRAINTS)
	mkdir -p $(VIEWS_DIR)/logs
	MODE=$* $(VIEW_SESSION) $(source) > /dev/null

# model against the flat block, and its self-test on a model with one arc moved
check-views: $(VIEWS_DIR)/krems_fpf.lef $(VIEWS_DIR)/krems_fpf_slow.lib $(VIEWS_DIR)/krems_fpf_slow.spef
	tests/views/run.sh
	SELFTEST=1 tests/views/run.sh
