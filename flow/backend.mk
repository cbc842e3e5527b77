PYTHON_EXE ?= python3
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_NAME = RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# the memory's bit cells are empty in its own GDS
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

.PHONY: scan-chains cts global-route detailed-route fill eco final gds check-scan-balance check-skew test-scan test-skew flush bist-netlist equiv

scan-chains: $(BUILD)/3_3_scan_chains.odb
cts: $(BUILD)/4_1_cts.odb
global-route: $(BUILD)/5_1_global_route.odb
detailed-route: $(BUILD)/5_2_detailed_route.odb
fill: $(BUILD)/6_1_fill.odb
eco: $(BUILD)/6_2_eco.odb
final: $(BUILD)/final.odb $(BUILD)/final.gds

# stages after detailed placement
$(BUILD)/3_3_scan_chains.odb: $(call stamp,flow/scan_chains.tcl flow/synchronizers.tcl) $(BUILD)/3_2_detail_place.odb $(STAGE_INPUTS)
	$(RUN_STAGE)

$(BUILD)/4_1_cts.odb: $(call stamp,flow/cts.tcl flow/clock_groups.tcl flow/skew_trim.tcl flow/report_corners.tcl) $(BUILD)/3_3_scan_chains.odb $(STAGE_INPUTS)
	$(RUN_STAGE)

$(BUILD)/5_1_global_route.odb: $(call stamp,flow/global_route.tcl) $(BUILD)/4_1_cts.odb $(STAGE_INPUTS)
	$(RUN_STAGE)

$(BUILD)/5_2_detailed_route.odb: $(call stamp,flow/detail_route.tcl) $(BUILD)/5_1_global_route.odb $(STAGE_INPUTS)
	$(RUN_STAGE)

$(BUILD)/6_1_fill.odb: $(call stamp,flow/fill.tcl) $(BUILD)/5_2_detailed_route.odb $(STAGE_INPUTS)
	$(RUN_STAGE)

# ECO on the routed block
# The repair reads parasitics extracted from the filled block, which the
# extraction writes in a session of its own.
$(BUILD)/6_1_fill.spef: $(call stamp,flow/extract.tcl) $(BUILD)/6_1_fill.odb $(STAGE_INPUTS)
	mkdir -p $(BUILD)/logs && STAGE=6_1_fill $(OPENROAD) -log $(BUILD)/logs/6_1_extract.log flow/extract.tcl > /dev/null

# The ECO runs up to ECO_ROUNDS times, each round from a new extraction of the
# previous round's routes: the second round repairs what the routes of the
# first left (B7's rerouted BIST enable nets reached 2.3 ns edges at slow), and
# B7e's two rounds, which ended at -0.106 ns in the ECO's own timing, gave
# -0.382 ns at sign-off once rerouted (the worst path lost 0.17 ns to its new
# routes). Setup at sign-off's scale before each round of B7f and B7g: -1.131,
# -0.575, -0.461 and -0.274 ns, and -0.076 ns after the fourth; B7m, the
# best layout, met setup after its seventh (+0.046 ns), with the rounds' scripts
# changing between rounds. A round whose input meets setup and hold keeps it,
# and the rounds stop there.
ECO_ROUNDS ?= 7
$(BUILD)/6_2_eco.odb: $(call stamp,flow/eco.tcl flow/clock_eco.tcl flow/net_eco.tcl flow/extract.tcl) $(BUILD)/6_1_fill.odb $(BUILD)/6_1_fill.spef $(STAGE_INPUTS)
	mkdir -p $(BUILD)/logs; \
	in=6_1_fill; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  if [ $$round = $(ECO_ROUNDS) ]; then out=6_2_eco; else out=6_2_eco_$$round; fi; \
	  if [ $$round != 1 ]; then \
	    STAGE=$$in $(OPENROAD) -log $(BUILD)/logs/6_2_extract_$$((round - 1)).log flow/extract.tcl > /dev/null || exit 1; \
	  fi; \
	  ECO_IN=$$in ECO_OUT=$$out $(OPENROAD) -log $(BUILD)/logs/$$out.log flow/eco.tcl > /dev/null || exit 1; \
	  if grep -q "the round keeps it unchanged" $(BUILD)/logs/$$out.log; then \
	    if [ $$out != 6_2_eco ]; then cp $(BUILD)/$$out.odb $@; fi; \
	    break; \
	  fi; \
	  in=$$out; \
	done

$(BUILD)/final.odb: $(call stamp,flow/final.tcl) $(BUILD)/6_2_eco.odb $(STAGE_INPUTS)
	$(RUN_STAGE)

$(BUILD)/final.def: $(BUILD)/final.odb

# GDS
# KLayout reads the LEF paths of the .lyt relative to the DEF's folder, and a
# DEF streamed from elsewhere loses its vias with only a warning, so the .lyt
# is written beside the DEF.
$(BUILD)/final.gds: $(BUILD)/final.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/sg13g2.lyt --output $(BUILD)/klayout.lyt \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_VIEWS)/lef/$(SRAM_NAME).lef \
	  --reference-dir $(BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map
	klayout -zz -rd design_name=krems_fpf -rd in_def=$(BUILD)/final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_VIEWS)/gds/$(SRAM_NAME).gds" \
	  -rd seal_file="" -rd layer_map="" -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/6_gds.log 2>&1

# checks
check-scan-balance: $(BUILD)/final.odb
	$(OPENROAD) scripts/check_scan_balance.tcl

check-skew: $(BUILD)/final.odb
	$(OPENROAD) scripts/check_skew.tcl

# chain flush and capture on the final netlist, and their self-tests with a wrong
# chain length and with scan enables that bypass the shift enable register
flush: $(BUILD)/final.odb
	tests/flush/run.sh $(BUILD)/final.v $(BUILD)/scan_chains.txt
	SELFTEST=1 tests/flush/run.sh $(BUILD)/final.v $(BUILD)/scan_chains.txt
	SELFTEST=bypass tests/flush/run.sh $(BUILD)/final.v $(BUILD)/scan_chains.txt

# memory BIST through the TAP on the final netlist, and its self-test with the
# R7 memory that ignores its bit mask
bist-netlist: $(BUILD)/final.odb
	tests/bist_netlist/run.sh $(BUILD)/final.v
	SELFTEST=1 tests/bist_netlist/run.sh $(BUILD)/final.v

# functional-mode equivalence of the final netlist with the synthesized one, and
# its self-test on a netlist with one gate changed
equiv: $(BUILD)/final.odb
	tests/equiv/run.sh $(BUILD)/synth.v $(BUILD)/final.v
	SELFTEST=1 tests/equiv/run.sh $(BUILD)/synth.v $(BUILD)/final.v

test-scan: $(BUILD)/3_3_scan_chains.odb
	tests/scan/run.sh

test-skew: $(BUILD)/final.odb
	tests/skew/run.sh
