include tools/flow.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

LANES ?= 1
BUILD ?= build/flow
SIGNOFF_CONFIG = signoff/aec.toml
FLOW_SDC = constraints/aec_func.sdc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)

NETLIST = $(BUILD)/synth/aec.v
OUTLINE = $(BUILD)/outline.mk
FLOORPLAN = $(BUILD)/2_floorplan.odb
PLACED = $(BUILD)/3_place.odb
ORFS_RESULTS = $(BUILD)/orfs/results/ihp-sg13g2/aec/base
ORFS_LOGS = $(BUILD)/orfs/logs/ihp-sg13g2/aec/base
ORFS_REPORTS = $(BUILD)/orfs/reports/ihp-sg13g2/aec/base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD)/orfs AEC_FLOW=$(CURDIR)/flow AEC_OUTLINE=$(CURDIR)/$(OUTLINE) \
  AEC_NETLIST=$(CURDIR)/$(NETLIST) AEC_SDC=$(CURDIR)/$(FLOW_SDC) $(ORFS_TOOLS)

SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach size,2048x64 512x64 512x32 256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
KIT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach size,2048x64 512x64 512x32 256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)

# A stage runs again when the content of its inputs changes, never for a date alone: each
# stage depends on a sum file that is rewritten only when the sum of its inputs differs.
define input_sum
	@mkdir -p $(dir $@)
	@{ echo "$(2)"; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: all synth floorplan place cts route eco final views report early check-floorplan equivalence ci signoff-checks clean FORCE
all: place

# synthesis
$(BUILD)/sums/synth.sum: FORCE
	$(call input_sum,$(RTL_FILES) tools/synth.tcl constraints/*.sdc,lanes=$(LANES) $(RTL_FILES))

$(NETLIST): $(BUILD)/sums/synth.sum
	@mkdir -p $(dir $@)
	$(SYNTH_RUN) $@ $(LANES) $(FLOW_SDC) $(RTL_FILES) 2>&1 | tee $(BUILD)/synth/synth.log
	@cat $(BUILD)/synth/results-lanes$(LANES).txt

synth: $(NETLIST)

# outline, floorplan, macros, pins and power grid
$(BUILD)/sums/floorplan.sum: FORCE $(NETLIST)
	$(call input_sum,$(NETLIST) $(wildcard flow/outline.mk) flow/config.mk flow/outline.tcl flow/tracks.tcl flow/fastroute.tcl flow/macros.tcl flow/pins.tcl flow/rows.tcl flow/pdn.tcl flow/scan_swap.tcl flow/check_stage.tcl constraints/*.sdc,)

$(FLOORPLAN): $(BUILD)/sums/floorplan.sum
	rm -rf $(ORFS_RESULTS) $(ORFS_LOGS) $(ORFS_REPORTS)
	OUTLINE_NETLIST=$(NETLIST) OUTLINE_FILE=$(OUTLINE) OUTLINE_FROZEN=flow/outline.mk DESIGN_NAME=aec \
	  TECH_LEF="$(word 1,$(KIT_LEFS))" SC_LEF="$(word 2,$(KIT_LEFS))" ADDITIONAL_LEFS="$(wordlist 3,6,$(KIT_LEFS))" \
	  $(PNR_RUN) flow/outline.tcl | tee $(BUILD)/outline.log
	$(ORFS) do-yosys do-1_synth do-floorplan
	cp $(ORFS_RESULTS)/2_floorplan.odb $@
	cp $(ORFS_REPORTS)/pins.rpt $(BUILD)/pins.rpt
	DEF_DB=$@ DEF_FILE=$(BUILD)/2_floorplan.def $(PNR_RUN) flow/write_def.tcl > $(BUILD)/2_floorplan.def.log
	$(call stage_check,floorplan,$@)

floorplan: $(FLOORPLAN)

# global and detailed placement
$(BUILD)/sums/place.sum: FORCE $(FLOORPLAN)
	$(call input_sum,$(FLOORPLAN) flow/config.mk flow/scan_stitch.tcl flow/check_stage.tcl,)

$(PLACED): $(BUILD)/sums/place.sum
	$(ORFS) do-place
	cp $(ORFS_RESULTS)/3_3_place_gp.odb $(BUILD)/3_3_place_gp.odb
	cp $(ORFS_RESULTS)/3_place.odb $@
	DEF_DB=$(BUILD)/3_3_place_gp.odb DEF_FILE=$(BUILD)/3_3_place_gp.def $(PNR_RUN) flow/write_def.tcl > $(BUILD)/3_3_place_gp.def.log
	DEF_DB=$@ DEF_FILE=$(BUILD)/3_place.def DEF_NETLIST=$(BUILD)/3_place.v $(PNR_RUN) flow/write_def.tcl > $(BUILD)/3_place.def.log
	$(call stage_check,place,$@)

place: $(PLACED)

# clock tree, hold and setup repair
CTS_DB = $(BUILD)/4_cts.odb
$(BUILD)/sums/cts.sum: FORCE $(PLACED)
	$(call input_sum,$(PLACED) flow/config.mk flow/cts_pre.tcl flow/clock_trunk.tcl flow/cts_post.tcl flow/check_stage.tcl constraints/*.sdc,)

$(CTS_DB): $(BUILD)/sums/cts.sum
	rm -f $(ORFS_RESULTS)/4_* $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_* $(ORFS_LOGS)/4_* $(ORFS_LOGS)/5_* $(ORFS_LOGS)/6_*
	cp $(PLACED) $(ORFS_RESULTS)/3_place.odb
	cp $(ORFS_RESULTS)/2_floorplan.sdc $(ORFS_RESULTS)/3_place.sdc
	$(ORFS) do-cts
	cp $(ORFS_RESULTS)/4_cts.odb $@
	cp $(ORFS_RESULTS)/4_cts.sdc $(BUILD)/4_cts.sdc
	$(call stage_check,cts,$@)

cts: $(CTS_DB)

# global and detailed routing, antenna repair and filler cells
ROUTED = $(BUILD)/5_route.odb
$(BUILD)/sums/route.sum: FORCE $(CTS_DB)
	$(call input_sum,$(CTS_DB) flow/config.mk flow/fastroute.tcl flow/check_stage.tcl,)

$(ROUTED): $(BUILD)/sums/route.sum
	rm -f $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_* $(ORFS_LOGS)/5_* $(ORFS_LOGS)/6_*
	cp $(CTS_DB) $(ORFS_RESULTS)/4_cts.odb
	cp $(BUILD)/4_cts.sdc $(ORFS_RESULTS)/4_cts.sdc
	$(ORFS) do-route
	cp $(ORFS_RESULTS)/5_route.odb $@
	cp $(ORFS_RESULTS)/5_route.sdc $(BUILD)/5_route.sdc
	cp $(ORFS_REPORTS)/congestion.rpt $(BUILD)/congestion.rpt 2>/dev/null || true
	$(call stage_check,route,$@)

route: $(ROUTED)

# clock ECO: each SRAM's clock leaf, the register leaves and the buffers below them sized on
# extracted parasitics, with the resized cells routed again
CLOCK_ECO = $(BUILD)/5_eco.odb
$(BUILD)/sums/eco.sum: FORCE $(ROUTED)
	$(call input_sum,$(ROUTED) flow/clock_eco.tcl flow/kit_resistances.tcl flow/sram_registers.tcl flow/fastroute.tcl constraints/*.sdc,)

$(CLOCK_ECO): $(BUILD)/sums/eco.sum
	@mkdir -p $(BUILD)/eco
	ECO_DB_IN=$(ROUTED) ECO_DB_OUT=$@ ECO_SDC=$(FLOW_SDC) ECO_DIR=$(BUILD)/eco AEC_FLOW=flow FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	  $(PNR_RUN) flow/clock_eco.tcl > $(BUILD)/eco/eco.log 2>&1 || { tail -20 $(BUILD)/eco/eco.log; exit 1; }
	@grep 'clock eco: \(round\|after\|leaves\)' $(BUILD)/eco/eco.log

eco: $(CLOCK_ECO)

# metal fill, final report, netlist, DEF and the merged GDS
FINAL = $(BUILD)/6_final.odb
$(BUILD)/sums/final.sum: FORCE $(CLOCK_ECO)
	$(call input_sum,$(CLOCK_ECO) flow/config.mk flow/check_stage.tcl,)

$(FINAL): $(BUILD)/sums/final.sum
	rm -f $(ORFS_RESULTS)/6_* $(ORFS_LOGS)/6_*
	cp $(CLOCK_ECO) $(ORFS_RESULTS)/5_route.odb
	cp $(BUILD)/5_route.sdc $(ORFS_RESULTS)/5_route.sdc
	$(ORFS) do-finish do-gds
	for f in 6_final.def 6_final.v 6_final.sdc 6_final.gds; do cp $(ORFS_RESULTS)/$$f $(BUILD)/$$f; done
	cp $(ORFS_RESULTS)/6_final.odb $@
	$(call stage_check,final,$@)

final: $(FINAL)

# The check reads the committed constraints afresh on the stage's database.
define stage_check
	CHECK_STAGE=$(1) CHECK_DB=$(2) CHECK_SDC=$(FLOW_SDC) CHECK_REPORT=$(BUILD)/$(1).setup.rpt \
	  $(PNR_RUN) flow/check_stage.tcl > $(BUILD)/$(1).check.log 2>&1 || { cat $(BUILD)/$(1).check.log; exit 1; }
	@if grep -E '$(PNR_UNMATCHED)' $(BUILD)/$(1).check.log; then echo "constraints match nothing"; exit 1; fi
	@tail -1 $(BUILD)/$(1).check.log
endef

# timing report and pictures of the placed design
report: $(PLACED)
	REPORT_DB=$(PLACED) REPORT_SDC=$(FLOW_SDC) $(PNR_RUN) flow/report_place.tcl > $(BUILD)/3_place.timing.rpt 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/3_place.def PICTURE_LAYOUT=$(BUILD)/3_place.png \
	  PICTURE_DENSITY=$(BUILD)/3_place.density.png PICTURE_DENSITY_TABLE=$(BUILD)/3_place.density.csv \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/3_place.picture.log 2>&1
	@grep -E '^(worst slack|tns|wns)' $(BUILD)/3_place.timing.rpt

# early sign-off of the placed design
early: $(PLACED)
	signoff run -j 4 $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def --out build/signoff-early/early

# floorplan targets on the placed design, or on the layout that FLOORPLAN_DEF names
FLOORPLAN_DEF ?= $(BUILD)/3_place.def
check-floorplan: $(PLACED)
	status=0; CHECK_DEF=$(FLOORPLAN_DEF) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1 || status=$$?; \
	  grep '^floorplan' $(BUILD)/check_floorplan.log; exit $$status

# equivalence of the placed netlist with the RTL
EQUIV_DIR = $(BUILD)/equivalence
equivalence: $(PLACED)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REF) --top aec -G LANES=$(LANES) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	cp $(BUILD)/3_place.v $(EQUIV_DIR)/in/net.v
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	cp tools/equivalence.yaml $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_RUN) job.yaml > equivalence.log 2>&1 || { tail -40 equivalence.log; exit 1; }
	@tail -5 $(EQUIV_DIR)/equivalence.log

# What every landing runs, in one make so that every step sees the same sources. The proofs
# need no build and run beside the layout steps, after the bench, whose run time sign-off reads.
CI_STEPS = cases place equivalence early check-floorplan xcheck scan-shift sram-activity
ci:
	@mkdir -p $(CHECKS)
	@status=0; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	$(MAKE) --no-print-directory proofs > $(CHECKS)/proofs.log 2>&1 & proofs=$$!; \
	$(MAKE) --no-print-directory $(CI_STEPS) || status=1; \
	wait $$proofs || status=1; \
	cat $(CHECKS)/proofs.log; \
	exit $$status

# design, bench and mutants checks of the sign-off command
SIGNOFF_CHECKS = lock,design,bench,coverage,mutants
signoff-checks:
	signoff run -j 8 $(SIGNOFF_CONFIG) --only $(SIGNOFF_CHECKS) --out build/signoff-early/checks

# four-state and scan simulations with the kit's cell and SRAM models
.PHONY: xcheck scan-shift clock-check
CHECKS = build/checks
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS = $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach size,2048x64 512x64 512x32 256x32,$(SRAM_MODELS)/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)

# control outputs known after both resets, on the RTL and a netlist
XCHECK_NETLIST ?= $(BUILD)/3_place.v
xcheck: $(PLACED)
	@mkdir -p $(CHECKS)/xcheck
	printf '%s\n' $(RTL_FILES) $(SIM_MODELS) tests/reset_xcheck_tb.sv > $(CHECKS)/xcheck/rtl.f
	printf '%s\n' $(XCHECK_NETLIST) $(SIM_MODELS) tests/reset_xcheck_tb.sv > $(CHECKS)/xcheck/netlist.f
	$(call SIM_RUN,reset_xcheck_tb,$(CHECKS)/xcheck/rtl.f) > $(CHECKS)/xcheck/rtl.log 2>&1 || { tail -20 $(CHECKS)/xcheck/rtl.log; exit 1; }
	$(call SIM_RUN,reset_xcheck_tb,$(CHECKS)/xcheck/netlist.f) > $(CHECKS)/xcheck/netlist.log 2>&1 || { tail -20 $(CHECKS)/xcheck/netlist.log; exit 1; }
	@grep -H 'reset xcheck PASS' $(CHECKS)/xcheck/rtl.log $(CHECKS)/xcheck/netlist.log

# every chain shifts a pattern through in exactly its stitched length
SCAN_NETLIST ?= $(BUILD)/3_place.v
scan-shift: $(PLACED) check-floorplan
	@mkdir -p $(CHECKS)/scan
	printf '%s\n' $(SCAN_NETLIST) $(SIM_MODELS) tests/scan_shift_tb.sv > $(CHECKS)/scan/netlist.f
	lengths=$$(python3 scripts/scan_lengths.py $(BUILD)/check_floorplan.log); \
	  $(call SIM_RUN,scan_shift_tb,$(CHECKS)/scan/netlist.f) $$lengths > $(CHECKS)/scan/netlist.log 2>&1 || { tail -20 $(CHECKS)/scan/netlist.log; exit 1; }
	@grep 'scan shift' $(CHECKS)/scan/netlist.log

# SRAM activity of the lead run, counted by a monitor bound to the kit's SRAM cells, on the RTL and
# the placed netlist. The sign-off bench has no monitor, since it must not reach inside the design.
.PHONY: sram-activity
SRAM_ACTIVITY = $(CHECKS)/sram-activity
SRAM_ACTIVITY_RTL ?= $(RTL_FILES)
SRAM_ACTIVITY_NETLIST ?= $(BUILD)/3_place.v
SRAM_ACTIVITY_RUN = +test=lead +sram_monitor
sram-activity: $(PLACED)
	@mkdir -p $(SRAM_ACTIVITY)
	printf '%s\n' $(SRAM_ACTIVITY_RTL) $(SIM_MODELS) $(BENCH_FILES) tb/aec_sram_monitor.sv > $(SRAM_ACTIVITY)/rtl.f
	printf '%s\n' $(SRAM_ACTIVITY_NETLIST) $(SIM_MODELS) $(BENCH_FILES) tb/aec_sram_monitor.sv > $(SRAM_ACTIVITY)/netlist.f
	@for view in rtl netlist; do \
	  log=$(SRAM_ACTIVITY)/$$view.log; \
	  $(call SIM_RUN,aec_tb,$(SRAM_ACTIVITY)/$$view.f) $(SRAM_ACTIVITY_RUN) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep -H 'SRAM monitors\|u_spec expected\|without a read' $$log || true; \
	  grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL\|^BENCH ERROR' $$log || { tail -5 $$log; echo "sram-activity: $$view FAIL"; exit 1; }; \
	done

# The kit's extra DRC rules, which sign-off leaves out at this size, in flat mode on tiles of the
# final merged GDS that overlap by more than the rules' reach (20 um), so that the tiles run
# side by side. Only markers that touch a tile itself are counted; those in its border belong to a
# neighbour, which sees them with their whole context.
.PHONY: drc-extra
DRC_EXTRA = $(CHECKS)/drc-extra
DRC_EXTRA_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
DRC_EXTRA_COLUMNS = 8
DRC_EXTRA_ROWS = 2
DRC_EXTRA_BORDER_UM = 40
DRC_EXTRA_JOBS ?= 6
DRC_EXTRA_SECONDS = 14400
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
drc-extra: $(FINAL)
	rm -rf $(DRC_EXTRA)
	mkdir -p $(DRC_EXTRA)
	$(KLAYOUT_PYTHON) scripts/drc/tiles.py $(BUILD)/6_final.gds $(DRC_EXTRA) $(DRC_EXTRA_COLUMNS) $(DRC_EXTRA_ROWS) $(DRC_EXTRA_BORDER_UM)
	cut -d' ' -f1 $(DRC_EXTRA)/tiles.txt | xargs -P $(DRC_EXTRA_JOBS) -I{} sh -c 'start=$$(date +%s); \
	  timeout -s KILL $(DRC_EXTRA_SECONDS) klayout -b -r $(DRC_EXTRA_DECK) -rd input=$(abspath $(DRC_EXTRA))/{}.gds -rd topcell={} \
	    -rd report=$(abspath $(DRC_EXTRA))/{}.lyrdb -rd threads=1 -rd run_mode=flat -rd log=$(abspath $(DRC_EXTRA))/{}.log -rd no_recommended=false \
	    > $(DRC_EXTRA)/{}.out 2>&1; echo "{} exit $$? after $$(( $$(date +%s) - start )) s"' | tee $(DRC_EXTRA)/tiles.log
	$(KLAYOUT_PYTHON) scripts/drc/markers.py $(DRC_EXTRA) | tee $(DRC_EXTRA)/markers.txt

# The bench cases regenerated from the model must equal the committed ones, and the generator
# fails where a power run's measured hop does not adapt on every channel.
.PHONY: cases
cases:
	rm -rf $(CHECKS)/cases
	mkdir -p $(CHECKS)/cases
	python3 model/gen_cases.py --out $(CHECKS)/cases > $(CHECKS)/cases.log || { cat $(CHECKS)/cases.log; exit 1; }
	diff -r -q $(CHECKS)/cases tests/cases
	@echo "cases: every case equals its generator's output"

# stalls of the pass unit in every run of the bench, on the RTL; the step pass must never stall
.PHONY: engine-stalls
ENGINE_STALLS = $(CHECKS)/engine-stalls
ENGINE_STALLS_RUNS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')
ENGINE_STALLS_ARGS ?=
engine-stalls:
	@mkdir -p $(ENGINE_STALLS)
	printf '%s\n' $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) tests/engine_stall_probe.sv > $(ENGINE_STALLS)/rtl.f
	@failed=0; \
	for run in $(ENGINE_STALLS_RUNS); do \
	  log=$(ENGINE_STALLS)/$${run#+test=}.log; \
	  $(call SIM_RUN,aec_tb,$(ENGINE_STALLS)/rtl.f) $$run $(ENGINE_STALLS_ARGS) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL\|^BENCH ERROR' $$log || { tail -5 $$log; echo "engine-stalls: $$run bench FAIL"; exit 1; }; \
	  line=$$(grep '^engine stalls \(PASS\|FAIL\)' $$log) || { echo "engine-stalls: $$run gave no verdict"; exit 1; }; \
	  echo "$$run: output $$(grep -o 'pass 5 busy [0-9]* cycles, stalled [0-9]*' $$log); closest lane access $$(sed -n 's/.*memory \([0-9-]*\) cycles away/\1/p' $$log) cycles; $$line"; \
	  case "$$line" in *PASS*) ;; *) failed=1;; esac; \
	done; \
	test $$failed = 0 || { echo "engine-stalls FAIL"; exit 1; }; \
	echo "engine-stalls PASS"

# proofs that a surviving mutant changes no output of its module, with the inputs free under the
# assumptions that the module's users keep; each harness also runs a mutant that changes an output
# and must fail. The proofs run side by side.
.PHONY: proofs
PROOFS = pass_return_shift:pass_return:pass pass_return_stale:pass_return:fail \
  seq_pass_channel:seq:pass seq_pass_clear:seq:fail \
  fft_operand_load:fft:pass fft_operand_drop:fft:fail \
  twiddle_quadrant:twiddle:pass twiddle_sign:twiddle:fail
PROOF_RTL_pass_return = rtl/aec_pass_return.sv
PROOF_RTL_seq = rtl/aec_seq.sv
PROOF_RTL_fft = rtl/aec_fft.sv rtl/aec_fft_butterfly.sv rtl/aec_fft_twiddle.sv
PROOF_RTL_twiddle = $(PROOF_RTL_fft)
PROOF_SECONDS = 1800
PROOF_DIR = $(CHECKS)/proofs
proof_field = $(word $(2),$(subst :, ,$(1)))
proof_run = ( dir=$(PROOF_DIR)/$(1); mkdir -p $$dir; status=; start=$$(date +%s); \
  cat $(PROOF_RTL_$(2)) > $$dir/design.sv \
  && patch -s -p1 -o - $$(sed -n 's|^+++ b/||p' tests/formal/$(1).patch) < tests/formal/$(1).patch > $$dir/mutant.sv \
  && sed -i 's/^module \([a-z0-9_]*\)/module \1_mutant/' $$dir/mutant.sv \
  && cp tests/formal/$(2)_miter.sv $$dir/miter.sv && cp tests/formal/$(2).sby $$dir/proof.sby \
  && { (cd $$dir && timeout -k 60 $(PROOF_SECONDS) sby -f proof.sby > sby.log 2>&1) || true; status=$$(cut -d' ' -f1 $$dir/proof/status 2>/dev/null || true); }; \
  seconds=$$(( $$(date +%s) - start )); \
  case "$(3):$$status" in \
    pass:PASS|fail:FAIL) echo "proof $(1): $$status as expected, $$seconds s" > $$dir/result;; \
    *) echo "proof $(1): $${status:-no result}, not $(3), $$seconds s ($$dir/sby.log)" > $$dir/result;; \
  esac ) &
proofs:
	@rm -rf $(PROOF_DIR)
	@$(foreach proof,$(PROOFS),$(call proof_run,$(call proof_field,$(proof),1),$(call proof_field,$(proof),2),$(call proof_field,$(proof),3))) \
	wait; \
	failed=0; \
	for proof in $(foreach proof,$(PROOFS),$(call proof_field,$(proof),1)); do \
	  cat $(PROOF_DIR)/$$proof/result 2>/dev/null || { echo "proof $$proof: no result"; failed=1; }; \
	  grep -q ' as expected, ' $(PROOF_DIR)/$$proof/result 2>/dev/null || failed=1; \
	done; \
	test $$failed = 0 || { echo "proofs FAIL"; exit 1; }; \
	echo "proofs PASS"

# insertion delay and skew of both clocks, every mode at both corners
CLOCK_DB ?= $(BUILD)/4_cts.odb
clock-check:
	@mkdir -p $(CHECKS)/clock
	@status=0; for mode in func shift capture; do for corner in slow fast; do \
	  log=$(CHECKS)/clock/$$mode.$$corner.log; \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_SDC=constraints/aec_$$mode.sdc CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) \
	    $(PNR_RUN) scripts/check_clock_tree.tcl > $$log 2>&1 || status=1; \
	  grep '^clock tree' $$log || { tail -20 $$log; status=1; }; \
	done; done; exit $$status

# The whole level from the sources: the layout and its GDS, the sign-off command and the
# project's own checks on the final netlist and layout. It fails unless the verdict is SIGNOFF
# PASS and every own check passes, and runs every check however an earlier one ended. The power
# simulations need only the netlist, so they run beside the sign-off command; their analyses
# wait for its parasitics.
.PHONY: signoff
FINAL_NETLIST = $(BUILD)/6_final.v
SIGNOFF_ARGS ?=
SIGNOFF_SPEF = build/signoff/aec/parasitics
OWN_CHECKS = check-floorplan xcheck scan-shift sram-activity clock-check sram-lead power-compare proofs
OWN_CHECK_ARGS = FLOORPLAN_DEF=$(BUILD)/6_final.def \
  XCHECK_NETLIST=$(FINAL_NETLIST) SCAN_NETLIST=$(FINAL_NETLIST) SRAM_ACTIVITY_NETLIST=$(FINAL_NETLIST) \
  CLOCK_DB=$(FINAL) LEAD_DB=$(FINAL) CLOCK_SPEF_DIR=$(SIGNOFF_SPEF) LEAD_SPEF=$(SIGNOFF_SPEF)/slow_1p08V_125C.spef \
  POWER_NETLIST=$(FINAL_NETLIST) POWER_DB=$(FINAL) POWER_SPEF=$(SIGNOFF_SPEF)/slow_1p08V_125C.spef
signoff: $(FINAL)
	@status=0; \
	$(MAKE) --no-print-directory power-compare POWER_NETLIST=$(FINAL_NETLIST) POWER_DB=$(FINAL) POWER_ARGS=--simulate-only \
	  > build/power-simulate.log 2>&1 & power=$$!; \
	signoff run -j 8 $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) > build/signoff.log 2>&1 || status=1; \
	tail -1 build/signoff.log; grep -q '^SIGNOFF PASS' build/signoff.log || status=1; \
	wait $$power || { tail -5 build/power-simulate.log; echo "own check power-compare: simulation FAIL"; status=1; }; \
	for check in $(OWN_CHECKS); do \
	  echo "own check $$check"; \
	  $(MAKE) --no-print-directory $$check $(OWN_CHECK_ARGS) POWER_ARGS=--reuse || { echo "own check $$check FAIL"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "make signoff: not signed off"; fi; exit $$status

# each SRAM clock pin ahead of its own registers by 0.2 to 0.4 ns at the slow corner
.PHONY: sram-lead
LEAD_DB ?= $(BUILD)/6_final.odb
sram-lead:
	@mkdir -p $(CHECKS)/lead
	@LEAD_DB=$(LEAD_DB) LEAD_SDC=constraints/aec_func.sdc LEAD_CORNER=slow LEAD_SPEF=$(LEAD_SPEF) \
	  $(PNR_RUN) scripts/check_sram_lead.tcl > $(CHECKS)/lead/slow.log 2>&1 || status=1; \
	  grep '^sram lead' $(CHECKS)/lead/slow.log; exit $${status:-0}

# power of the virus and conference bursts and of the memory clear on the final netlist
.PHONY: power-compare
POWER_NETLIST ?= $(BUILD)/6_final.v
POWER_DB ?= $(BUILD)/6_final.odb
POWER_SPEF ?=
POWER_ARGS ?=
POWER_DIR = $(CHECKS)/power
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
power-compare:
	@mkdir -p $(POWER_DIR)
	printf '%s\n' $(POWER_NETLIST) $(SIM_MODELS) tests/power_window_tb.sv $(BENCH_FILES) > $(POWER_DIR)/netlist.f
	python3 scripts/power_compare.py --netlist $(POWER_NETLIST) --sim "$(call SIM_RUN,power_window_tb,$(POWER_DIR)/netlist.f)" \
	  --pnr "$(PNR_RUN)" --power-script $(POWER_SCRIPT) --db $(POWER_DB) --sdc $(FLOW_SDC) --libs "$(SLOW_LIBS)" --spef "$(POWER_SPEF)" \
	  --out $(POWER_DIR) $(POWER_ARGS) | tee $(POWER_DIR)/summary.log

# The chip's views of the block, all from the final database. Every session of the
# router reads one corner, since with several loaded the fast model takes the slow corner's
# clock-to-output, and the timing models are written without the neighbours' driving cells.
.PHONY: views
VIEWS = $(BUILD)/views
VIEWS_LAYOUT = $(BUILD)
VIEWS_FINAL = $(FINAL)
VIEWS_WORK = $(VIEWS)/work
VIEWS_COMMIT = $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- 2>/dev/null || echo -modified)
VIEWS_DATABASE_COMMIT ?= $(VIEWS_COMMIT)
VIEWS_MODES = func shift capture
VIEWS_CORNERS = slow typ fast
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
VIEWS_SRAMS = $(foreach size,2048x64 512x64 512x32 256x32,$(VIEWS_SRAM_LIB)/RM_IHPSG13_1P_$(size)_c2_bm_bist)
VIEWS_LIBS_slow = $(SLOW_LIBS)
VIEWS_LIBS_typ = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(addsuffix _typ_1p20V_25C.lib,$(VIEWS_SRAMS))
VIEWS_LIBS_fast = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(addsuffix _fast_1p32V_m55C.lib,$(VIEWS_SRAMS))

# The kit has one set of extraction rules. The slow corner takes 12% more capacitance and the
# fast one 12% less, as sign-off's own extraction does.
VIEWS_RC_RULES = $(VIEWS_PLATFORM)/rcx_patterns.rules
VIEWS_CAP_slow = 1.12
VIEWS_CAP_typ = 1
VIEWS_CAP_fast = 0.88

# supply taps and the IR limit from the locked limits, the activity from make power-compare
VIEWS_LIMITS = signoff/aec.limits.toml
VIEWS_TAPS = $(shell python3 -c 'import tomllib; s = tomllib.load(open("$(VIEWS_LIMITS)", "rb"))["power"]["sources"]; print(*(f"{n} {l} {x} {y}" for n in s for l, x, y in s[n]))')
VIEWS_IR_SCALE = 1.25
VIEWS_SUPPLY = 1.20
VIEWS_IR_LIMIT_MV = $(shell python3 -c 'import tomllib; print(round(tomllib.load(open("$(VIEWS_LIMITS)", "rb"))["limits"]["ir_drop_pct"] * $(VIEWS_IR_SCALE) * $(VIEWS_SUPPLY) * 10, 3))')
VIEWS_ACTIVITY ?= $(POWER_DIR)
VIEWS_SCOPE = power_window_tb/bench/dut
VIEWS_ENV = VIEWS_DB=$(VIEWS_FINAL) VIEWS_TECH_LEF=$(word 1,$(KIT_LEFS)) VIEWS_TAPS="$(VIEWS_TAPS)" VIEWS_WORK=$(VIEWS_WORK)

# the virus burst is simulated again only when the final database is newer than its log
$(VIEWS_ACTIVITY)/virus.sim.log: $(VIEWS_FINAL)
	$(MAKE) --no-print-directory power-compare POWER_DIR=$(VIEWS_ACTIVITY) POWER_NETLIST=$(VIEWS_LAYOUT)/6_final.v \
	  POWER_DB=$(VIEWS_FINAL) POWER_ARGS=--simulate-only

views: $(VIEWS_FINAL) $(VIEWS_ACTIVITY)/virus.sim.log
	rm -rf $(VIEWS_WORK) $(VIEWS)/spef $(VIEWS)/sdc $(VIEWS)/reports $(VIEWS)/aec* $(VIEWS)/MANIFEST
	mkdir -p $(VIEWS)/spef $(VIEWS)/sdc $(VIEWS)/reports $(VIEWS_WORK)/ir
	cp $(VIEWS_LAYOUT)/6_final.gds $(VIEWS)/aec.gds
	cp $(VIEWS_LAYOUT)/6_final.v $(VIEWS)/aec.v

	# layout: pin order and abstract
	$(VIEWS_ENV) VIEWS_OUT=$(VIEWS)/aec_pins.csv $(PNR_RUN) scripts/views/pins.tcl > $(VIEWS_WORK)/pins.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/pins.log; exit 1; }
	$(VIEWS_ENV) VIEWS_OUT=$(VIEWS)/aec.lef $(PNR_RUN) scripts/views/abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }

	# parasitics, one extraction scaled to each corner
	$(VIEWS_ENV) VIEWS_RC_RULES=$(VIEWS_RC_RULES) VIEWS_SPEF=$(VIEWS_WORK)/nominal.spef \
	  $(PNR_RUN) scripts/views/extract.tcl > $(VIEWS_WORK)/extract.log 2>&1 || { tail -20 $(VIEWS_WORK)/extract.log; exit 1; }
	$(foreach corner,$(VIEWS_CORNERS),sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(VIEWS_CAP_$(corner)) PF/' \
	  $(VIEWS_WORK)/nominal.spef > $(VIEWS)/spef/aec_$(corner).spef && grep -q '^\*C_UNIT $(VIEWS_CAP_$(corner)) PF$$' $(VIEWS)/spef/aec_$(corner).spef;)
	rm $(VIEWS_WORK)/nominal.spef

	# constraints and timing of every mode and corner, a timing model a corner
	@for corner in $(VIEWS_CORNERS); do \
	  case $$corner in slow) libs="$(VIEWS_LIBS_slow)";; typ) libs="$(VIEWS_LIBS_typ)";; fast) libs="$(VIEWS_LIBS_fast)";; esac; \
	  for mode in $(VIEWS_MODES); do \
	    sdc=$(VIEWS)/sdc/aec_$${mode}_$$corner.sdc; log=$(VIEWS_WORK)/$${mode}_$$corner; \
	    echo "views: $$mode at $$corner"; \
	    $(VIEWS_ENV) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_LIBS="$$libs" VIEWS_SPEF=$(VIEWS)/spef/aec_$$corner.spef \
	      VIEWS_OUT=$$sdc VIEWS_BUDGETS=$$log.budgets $(PNR_RUN) scripts/views/sdc.tcl > $$log.sdc.log 2>&1 \
	      || { tail -20 $$log.sdc.log; exit 1; }; \
	    $(VIEWS_ENV) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_LIBS="$$libs" VIEWS_SPEF=$(VIEWS)/spef/aec_$$corner.spef \
	      VIEWS_SDC=$$sdc VIEWS_BUDGETS=$$log.budgets $(PNR_RUN) scripts/views/report.tcl > $$log.report.log 2>&1 \
	      || { tail -20 $$log.report.log; exit 1; }; \
	    sed -n '/^aec timing/,$$p' $$log.report.log > $(VIEWS)/reports/timing_$${mode}_$$corner.rpt; \
	  done; \
	  $(VIEWS_ENV) VIEWS_CORNER=$$corner VIEWS_LIBS="$$libs" VIEWS_SPEF=$(VIEWS)/spef/aec_$$corner.spef \
	    VIEWS_SDC=$(VIEWS)/sdc/aec_func_$$corner.sdc VIEWS_OUT=$(VIEWS)/aec_$$corner.lib \
	    $(PNR_RUN) scripts/views/model.tcl > $(VIEWS_WORK)/model_$$corner.log 2>&1 || { tail -20 $(VIEWS_WORK)/model_$$corner.log; exit 1; }; \
	done

	# static IR drop of each rail at the virus burst, typical corner
	$(VIEWS_ENV) VIEWS_LIBS="$(VIEWS_LIBS_typ)" VIEWS_SPEF=$(VIEWS)/spef/aec_typ.spef VIEWS_SDC=$(VIEWS)/sdc/aec_func_typ.sdc \
	  VIEWS_ACTIVITY_LOG=$(VIEWS_ACTIVITY)/virus.sim.log VIEWS_VCD=$(VIEWS_ACTIVITY)/virus.vcd VIEWS_SCOPE=$(VIEWS_SCOPE) \
	  VIEWS_SUPPLY=$(VIEWS_SUPPLY) VIEWS_IR_SCALE=$(VIEWS_IR_SCALE) VIEWS_OUT=$(VIEWS_WORK)/ir \
	  $(PNR_RUN) scripts/views/ir.tcl > $(VIEWS_WORK)/ir.log 2>&1 || { tail -20 $(VIEWS_WORK)/ir.log; exit 1; }
	python3 scripts/views/ir_map.py --log $(VIEWS_WORK)/ir.log --dir $(VIEWS_WORK)/ir --supply $(VIEWS_SUPPLY) \
	  --limit-mv $(VIEWS_IR_LIMIT_MV) --scale $(VIEWS_IR_SCALE) --report $(VIEWS)/reports/ir.rpt --picture $(VIEWS)/reports/ir.png

	python3 scripts/views/manifest.py --folder $(VIEWS) --skip work --database $(VIEWS_FINAL) \
	  --database-commit $(VIEWS_DATABASE_COMMIT) --commit $(VIEWS_COMMIT) --copied aec.gds aec.v
	@grep -h 'worst setup slack\|worst hold slack' $(VIEWS)/reports/timing_func_*.rpt

# a few ports' arcs read from each timing model against the same arcs timed on the layout, with the
# constraints that the model was written from
.PHONY: views-compare
VIEWS_COMPARE_PORTS = beam_valid beam_data[0] apb_wdata[0] beam_ready out_data[0] out_valid apb_rdata[0]
views-compare:
	@test -f $(VIEWS)/MANIFEST || { echo "views-compare: no views in $(VIEWS); run make views"; exit 1; }
	@for corner in $(VIEWS_CORNERS); do \
	  case $$corner in slow) libs="$(VIEWS_LIBS_slow)";; typ) libs="$(VIEWS_LIBS_typ)";; fast) libs="$(VIEWS_LIBS_fast)";; esac; \
	  $(VIEWS_ENV) VIEWS_CORNER=$$corner VIEWS_LIBS="$$libs" VIEWS_SPEF=$(VIEWS)/spef/aec_$$corner.spef \
	    VIEWS_SDC=$(VIEWS_WORK)/model_$$corner.sdc VIEWS_PORTS="$(VIEWS_COMPARE_PORTS)" \
	    $(PNR_RUN) scripts/views/compare_model.tcl > $(VIEWS_WORK)/compare_$$corner.log 2>&1 || { tail -20 $(VIEWS_WORK)/compare_$$corner.log; exit 1; }; \
	done
	grep -h '^layout' $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/compare_$(corner).log) > $(VIEWS_WORK)/compare_layout.log
	test $$(wc -l < $(VIEWS_WORK)/compare_layout.log) -eq $$(( $(words $(VIEWS_COMPARE_PORTS)) * $(words $(VIEWS_CORNERS)) ))
	python3 scripts/views/compare_model.py $(VIEWS)/aec_CORNER.lib $(VIEWS_WORK)/compare_layout.log > $(VIEWS_WORK)/model_compare.txt
	@cat $(VIEWS_WORK)/model_compare.txt

clean:
	rm -rf $(BUILD) build/signoff-early

FORCE:
