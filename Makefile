TOP          := sru
THREADS      ?= 4
BUILD        ?= build/$(TOP)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES    ?= $(sort $(wildcard rtl/*.sv))
SYNTH_UNITS  := sru_input_link sru_luma_store sru_first_layer sru_ds_layer sru_output_layer sru_cubic sru_output_link
PYTHON       ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

include tools/tools.mk

export TOP THREADS PLATFORM_DIR RTL_FILES SYNTH_UNITS
export BUILD_DIR := $(BUILD)
export SDC_FUNC  := constraints/func.sdc

NETLIST   := $(BUILD)/synth/$(TOP).v
FLOORPLAN := $(BUILD)/floorplan.odb
PLACED    := $(BUILD)/place.odb
CLOCKED   := $(BUILD)/cts.odb
GROUTED   := $(BUILD)/groute.odb
ROUTED    := $(BUILD)/route.odb
ECO       := $(BUILD)/eco.odb
LAST_ECO  ?= $(ECO)
FINAL     := $(BUILD)/final.odb
GDS       := $(BUILD)/final.gds
VIEWS     := $(BUILD)/views

# slow corner alone up to placement, slow and fast from the clock tree on
CORNERS   := ss ff

.PHONY: synth floorplan place cts groute route eco final gds views handoff views-refresh views-faults vt-share clock_report image checks final-checks clean FORCE
.DELETE_ON_ERROR:

synth: $(NETLIST)
floorplan: $(FLOORPLAN)
place: $(PLACED)
cts: $(CLOCKED)
groute: $(GROUTED)
route: $(ROUTED)
eco: $(ECO)
final: $(GDS)
gds: $(GDS)
views: $(VIEWS)/$(TOP)_ss.lib $(VIEWS)/$(TOP)_ff.lib
image: $(BUILD)/place.png

# A stage runs again only when the content of its inputs changes: its stamp is
# rewritten only when the digest of those files and settings differs.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_INPUTS     := $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl
FLOORPLAN_INPUTS := $(NETLIST) $(SDC_FUNC) flow/setup.tcl flow/stage.tcl $(PNR_HOOKS) flow/floorplan.tcl flow/scan.tcl flow/power.tcl
PLACE_INPUTS     := $(FLOORPLAN) $(SDC_FUNC) flow/setup.tcl flow/stage.tcl $(PNR_HOOKS) flow/slices.tcl flow/place.tcl $(wildcard flow/scan_stitch.tcl)
CTS_INPUTS       := $(PLACED) $(SDC_FUNC) flow/setup.tcl flow/stage.tcl $(PNR_HOOKS) flow/clock.tcl flow/scan_order.tcl flow/report.tcl
GROUTE_INPUTS    := $(CLOCKED) $(SDC_FUNC) flow/setup.tcl flow/stage.tcl $(PNR_HOOKS) flow/global_route.tcl flow/report.tcl
ROUTE_INPUTS     := $(GROUTED) $(SDC_FUNC) flow/setup.tcl flow/stage.tcl $(PNR_HOOKS) flow/route.tcl flow/report.tcl
ECO_INPUTS       := $(ROUTED) $(SDC_FUNC) flow/setup.tcl flow/stage.tcl $(PNR_HOOKS) flow/eco.tcl flow/report.tcl
FINAL_INPUTS     := $(LAST_ECO) $(SDC_FUNC) flow/setup.tcl flow/stage.tcl $(PNR_HOOKS) flow/final.tcl scripts/gds_merge.py

$(BUILD)/synth.sum: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(TOP) $(SYNTH_UNITS))

$(BUILD)/floorplan.sum: $(NETLIST) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(PNR_VERSION))

$(BUILD)/place.sum: $(FLOORPLAN) FORCE
	$(call stamp,$(PLACE_INPUTS),$(PNR_VERSION))

$(BUILD)/cts.sum: $(PLACED) FORCE
	$(call stamp,$(CTS_INPUTS),$(PNR_VERSION) $(CORNERS))

$(BUILD)/groute.sum: $(CLOCKED) FORCE
	$(call stamp,$(GROUTE_INPUTS),$(PNR_VERSION) $(CORNERS))

$(BUILD)/route.sum: $(GROUTED) FORCE
	$(call stamp,$(ROUTE_INPUTS),$(PNR_VERSION) $(CORNERS))

$(BUILD)/eco.sum: $(ROUTED) FORCE
	$(call stamp,$(ECO_INPUTS),$(PNR_VERSION) $(CORNERS))

$(BUILD)/final.sum: $(LAST_ECO) FORCE
	$(call stamp,$(FINAL_INPUTS),$(PNR_VERSION) $(CORNERS))

# synthesis
$(NETLIST): $(BUILD)/synth.sum
	@mkdir -p $(BUILD)/synth
	SYNTH_DIR=$(BUILD)/synth $(SYNTH_RUN) > $(BUILD)/synth/synth.log 2>&1 || { tail -n 20 $(BUILD)/synth/synth.log; exit 1; }
	$(PYTHON) scripts/cell_counts.py --lef-dir $(PLATFORM_DIR)/lef $@ > $(BUILD)/synth/cells_by_unit.txt
	cat $(BUILD)/synth/cells_by_unit.txt

# outline, SRAMs, keep-out, taps, pins, scan flops and supply grid
$(FLOORPLAN): $(BUILD)/floorplan.sum
	STAGE=floorplan STAGE_INPUT=$(NETLIST) STAGE_SCRIPTS="flow/floorplan.tcl flow/scan.tcl flow/power.tcl" \
	  $(PNR_RUN) flow/stage.tcl > $(BUILD)/floorplan.log 2>&1 || { tail -n 20 $(BUILD)/floorplan.log; exit 1; }

# slices, global and detailed placement
$(PLACED): $(BUILD)/place.sum
	STAGE=place STAGE_INPUT=$(FLOORPLAN) STAGE_SCRIPTS="flow/slices.tcl flow/place.tcl" \
	  $(PNR_RUN) flow/stage.tcl > $(BUILD)/place.log 2>&1 || { tail -n 20 $(BUILD)/place.log; exit 1; }

# a later stage runs one layout session on the stage before, with its own scripts and reports
stage = STAGE=$(1) STAGE_INPUT=$(2) STAGE_SCRIPTS="$(3)" STAGE_REPORTS=flow/report.tcl PARASITICS=$(4) \
	  CORNERS="$(CORNERS)" CLOCK_TREE_BUILT=$(if $(filter cts,$(1)),0,1) $(PNR_RUN) flow/stage.tcl > $(BUILD)/$(1).log 2>&1 || { tail -n 20 $(BUILD)/$(1).log; exit 1; }
clock_report = CORNERS="$(2)" CLOCK_TREE_BUILT=1 STAGE_INPUT=$(1) PARASITICS=$(3) CLOCK_LIMITS=$(if $(filter final,$(notdir $(basename $(1)))),1,0) \
	  $(PNR_RUN) scripts/clock_report.tcl

# clock tree, SRAM clock arrivals, setup and hold repair
$(CLOCKED): $(BUILD)/cts.sum
	$(call stage,cts,$(PLACED),flow/clock.tcl,placement)
	$(call clock_report,$@,$(CORNERS),placement) > $(BUILD)/cts_clock.rpt 2>&1 || { tail -n 20 $(BUILD)/cts_clock.rpt; exit 1; }
	$(call clock_report,$@,tt,placement) >> $(BUILD)/cts_clock.rpt 2>&1 || { tail -n 20 $(BUILD)/cts_clock.rpt; exit 1; }
	grep -h '^clock:\|^timing:' $(BUILD)/cts.log $(BUILD)/cts_clock.rpt

# global route and repair on its parasitics
$(GROUTED): $(BUILD)/groute.sum
	$(call stage,groute,$(CLOCKED),flow/global_route.tcl,global_routing)
	grep -h 'GRT-9010\|^timing:' $(BUILD)/groute.log

# detailed route and fillers
$(ROUTED): $(BUILD)/route.sum
	$(call stage,route,$(GROUTED),flow/route.tcl,extracted)
	grep -h '^timing:' $(BUILD)/route.log

# last repairs on the routed layout
$(ECO): $(BUILD)/eco.sum
	$(call stage,eco,$(ROUTED),flow/eco.tcl,extracted)
	grep -h '^timing:' $(BUILD)/eco.log

# final database, netlist, abstract, constraints and GDS
$(FINAL): $(BUILD)/final.sum
	$(call stage,final,$(LAST_ECO),flow/final.tcl,extracted)
	$(call clock_report,$@,$(CORNERS),extracted) > $(BUILD)/final_clock.rpt 2>&1 || { tail -n 20 $(BUILD)/final_clock.rpt; exit 1; }
	$(call clock_report,$@,tt,extracted) >> $(BUILD)/final_clock.rpt 2>&1 || { tail -n 20 $(BUILD)/final_clock.rpt; exit 1; }

$(GDS): $(FINAL)
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(BUILD)/final.def --top $(TOP) \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  --lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
	  --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	  --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
	  --allow-empty 'fakeram7_.*' --output $@ > $(BUILD)/gds.log 2>&1 || { tail -n 20 $(BUILD)/gds.log; exit 1; }

# Timing views and parasitics by corner, each in a session of its own. The models come from the
# functional constraints without the drivers, which would be counted into every arc, and without
# the case analysis on the scan ports, which would leave those ports without arcs. The top level
# holds scan_en in its own functional constraints.
VIEW_NOTE := generated by make views-refresh from the routed layout; do not edit
export VIEW_NOTE

$(VIEWS)/func_model.sdc: $(SDC_FUNC)
	@mkdir -p $(VIEWS)
	grep -v '^set_driving_cell\|^set_case_analysis' $< > $@

$(VIEWS)/$(TOP)_%.lib: $(FINAL) $(VIEWS)/func_model.sdc flow/views.tcl
	CORNERS=$* CLOCK_TREE_BUILT=1 STAGE_INPUT=$(FINAL) SDC=$(VIEWS)/func_model.sdc \
	  $(PNR_RUN) flow/views.tcl > $(VIEWS)/$*.log 2>&1 || { tail -n 20 $(VIEWS)/$*.log; exit 1; }

# constraints by mode, with the port budgets on the routed clock tree and its SS wires
$(VIEWS)/$(TOP)_%.sdc: $(FINAL) $(VIEWS)/$(TOP)_ss.lib constraints/%.sdc flow/write_sdc.tcl
	CORNERS=ss CLOCK_TREE_BUILT=1 STAGE_INPUT=$(FINAL) SPEF=$(VIEWS)/$(TOP)_ss.spef SDC=constraints/$*.sdc SDC_OUTPUT=$@ \
	  $(PNR_RUN) flow/write_sdc.tcl > $(VIEWS)/sdc_$*.log 2>&1 || { tail -n 20 $(VIEWS)/sdc_$*.log; exit 1; }

# Hand-off views: GDS, abstract, Liberty and SPEF by corner, scan netlist and chains, constraints
# by mode. The abstract is obstructed over the die on every layer it uses, and opened over the
# monitor's keep-out on M1 to M4, which the top level fills.
HANDOFF := $(BUILD)/handoff
HANDOFF_FILES := $(TOP).gds $(TOP).lef $(TOP)_ss.lib $(TOP)_ff.lib $(TOP)_ss.spef $(TOP)_ff.spef \
  $(TOP)_scan.v $(TOP)_scan_chains.txt $(TOP)_func.sdc $(TOP)_shift.sdc
VIEW_CHECK = $(PYTHON) scripts/check_views.py --def $(BUILD)/final.def --lef-dir $(PLATFORM_DIR)/lef \
  --sdc $(VIEWS)/func_model.sdc --netlist $(HANDOFF)/$(TOP)_scan.v \
  --timing ss=$(VIEWS)/port_timing_ss.txt --timing ff=$(VIEWS)/port_timing_ff.txt
handoff: $(GDS) $(VIEWS)/$(TOP)_ss.lib $(VIEWS)/$(TOP)_ff.lib $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc \
  scripts/lef_keepout.py scripts/port_timing.tcl scripts/check_views.py
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(GDS) $(HANDOFF)/$(TOP).gds
	$(PYTHON) scripts/lef_keepout.py --def $(BUILD)/final.def --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --input $(VIEWS)/$(TOP).lef --output $(HANDOFF)/$(TOP).lef --note "$(VIEW_NOTE)"
	cp $(VIEWS)/$(TOP)_ss.lib $(VIEWS)/$(TOP)_ff.lib $(VIEWS)/$(TOP)_ss.spef $(VIEWS)/$(TOP)_ff.spef $(HANDOFF)/
	cp $(VIEWS)/$(TOP)_scan.v $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc $(HANDOFF)/
	cp $(BUILD)/scan_chains.txt $(HANDOFF)/$(TOP)_scan_chains.txt
	cd $(HANDOFF) && ls -l $(HANDOFF_FILES)
	for corner in $(CORNERS); do \
	  CORNERS=$$corner CLOCK_TREE_BUILT=1 STAGE_INPUT=$(FINAL) SDC=$(VIEWS)/func_model.sdc SPEF=$(HANDOFF)/$(TOP)_$$corner.spef \
	    TIMING_OUTPUT=$(VIEWS)/port_timing_$$corner.txt $(PNR_RUN) scripts/port_timing.tcl > $(VIEWS)/port_timing_$$corner.log 2>&1 \
	    || { tail -n 20 $(VIEWS)/port_timing_$$corner.log; exit 1; }; \
	done
	$(VIEW_CHECK) --lef $(HANDOFF)/$(TOP).lef --lib ss=$(HANDOFF)/$(TOP)_ss.lib --lib ff=$(HANDOFF)/$(TOP)_ff.lib \
	  --chains $(HANDOFF)/$(TOP)_scan_chains.txt

# the committed abstract and models, rebuilt from the routed layout
VIEWS_DIR ?= views/release-1.1
views-refresh: handoff
	mkdir -p $(VIEWS_DIR)
	cp $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP)_ss.lib $(HANDOFF)/$(TOP)_ff.lib $(VIEWS_DIR)/

# the view check refuses a renamed pin, a fast model with the slow arcs and two swapped flops
FAULTS := $(BUILD)/view_faults
define refused
	if $(VIEW_CHECK) $(2) > $(FAULTS)/$(1).log 2>&1; then echo "views-faults: the check passed $(1)"; exit 1; fi
	grep -m 2 '^FAIL.*$(3)' $(FAULTS)/$(1).log
endef
views-faults: handoff
	rm -rf $(FAULTS)
	mkdir -p $(FAULTS)
	sed 's/^\(  PIN\|  END\) in_valid$$/\1 in_valid_renamed/' $(HANDOFF)/$(TOP).lef > $(FAULTS)/renamed_pin.lef
	awk 'NR == FNR { if ($$1 == 0 && $$2 == 5) fifth = $$3; if ($$1 == 0 && $$2 == 6) sixth = $$3; next } \
	  $$1 == 0 && $$2 == 5 { $$3 = sixth } $$1 == 0 && $$2 == 6 { $$3 = fifth } 1' \
	  $(HANDOFF)/$(TOP)_scan_chains.txt $(HANDOFF)/$(TOP)_scan_chains.txt > $(FAULTS)/swapped_flops.txt
	$(call refused,renamed_pin,--lef $(FAULTS)/renamed_pin.lef --lib ss=$(HANDOFF)/$(TOP)_ss.lib --lib ff=$(HANDOFF)/$(TOP)_ff.lib --chains $(HANDOFF)/$(TOP)_scan_chains.txt,in_valid)
	$(call refused,slow_fast,--lef $(HANDOFF)/$(TOP).lef --lib ss=$(HANDOFF)/$(TOP)_ss.lib --lib ff=$(HANDOFF)/$(TOP)_ss.lib --chains $(HANDOFF)/$(TOP)_scan_chains.txt,ff: .* late)
	$(call refused,swapped_flops,--lef $(HANDOFF)/$(TOP).lef --lib ss=$(HANDOFF)/$(TOP)_ss.lib --lib ff=$(HANDOFF)/$(TOP)_ff.lib --chains $(FAULTS)/swapped_flops.txt,chain 0 position)

# layout picture
$(BUILD)/place.png: $(PLACED) flow/image.tcl
	DEF=$(BUILD)/place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -exit flow/image.tcl > $(BUILD)/image.log 2>&1 || { tail -n 20 $(BUILD)/image.log; exit 1; }

checks: $(PLACED)
	$(PYTHON) scripts/check_slices.py --def $(BUILD)/place.def --lef-dir $(PLATFORM_DIR)/lef
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/place.def --netlist $(NETLIST) --lef-dir $(PLATFORM_DIR)/lef --flow flow \
	  --chains $(BUILD)/scan_chains_place.txt

# hold buffer chains of the routed layout at FF, on the sign-off command's SPEF
HOLD_SPEF ?= build/signoff/$(TOP)/parasitics/FF.spef
.PHONY: hold-chains
hold-chains: $(FINAL) scripts/hold_chains.tcl
	CORNERS=ff CLOCK_TREE_BUILT=1 STAGE_INPUT=$(FINAL) SPEF=$(HOLD_SPEF) HOLD_CHAINS_OUTPUT=$(BUILD)/hold_chains.txt \
	  $(PNR_RUN) scripts/hold_chains.tcl > $(BUILD)/hold_chains.log 2>&1 || { tail -n 20 $(BUILD)/hold_chains.log; exit 1; }
	sed -n '/^hold chains:/,$$p' $(BUILD)/hold_chains.log

# slices again after the last ECO
final-checks: $(FINAL)
	$(PYTHON) scripts/check_slices.py --def $(BUILD)/final.def --lef-dir $(PLATFORM_DIR)/lef --columns $(BUILD)/final_slices.txt

clean:
	rm -rf $(BUILD)

# equivalence of the last netlist of the flow with the RTL
PLACED_NETLIST := $(BUILD)/place.v
FINAL_NETLIST  := $(BUILD)/final_logic.v

$(PLACED_NETLIST): $(PLACED) flow/write_netlist.tcl
	STAGE_INPUT=$(PLACED) NETLIST_OUTPUT=$@ $(PNR_RUN) flow/write_netlist.tcl > $(BUILD)/write_netlist.log 2>&1 || { tail -n 20 $(BUILD)/write_netlist.log; exit 1; }

$(FINAL_NETLIST): $(FINAL) flow/write_netlist.tcl
	STAGE_INPUT=$(FINAL) NETLIST_OUTPUT=$@ $(PNR_RUN) flow/write_netlist.tcl > $(BUILD)/write_final_netlist.log 2>&1 || { tail -n 20 $(BUILD)/write_final_netlist.log; exit 1; }

.PHONY: equivalence routed-checks test scan-sim reset-xcheck signoff
EQUIV_DESIGN ?= design.json
EQUIV_STAGES ?= $(BUILD)/synth/stages
equivalence: $(FINAL_NETLIST)
	STAGES_DIR=$(EQUIV_STAGES) DESIGN_JSON=$(EQUIV_DESIGN) THREADS=$(THREADS) $(EQUIV_RUN) $(FINAL_NETLIST) $(BUILD)/equivalence

# Vt mix of the final netlist
vt-share: $(FINAL_NETLIST)
	$(PYTHON) scripts/cell_counts.py --lef-dir $(PLATFORM_DIR)/lef --max-slvt 32 $(FINAL_NETLIST)

# supply feed points where the top level's M8 straps cross the block's M7 straps
.PHONY: sources
sources: signoff/$(TOP).sources.toml
signoff/$(TOP).sources.toml: $(FINAL) scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --def $(BUILD)/final.def --output $@

# The whole sign-off: the command on the routed layouts of releases 1.1 to 1.4, SIGNOFF_PARALLEL
# configurations at a time, then the project's own checks of what it does not measure on each. Every
# part runs, and the target fails if any part failed. One run takes up to 15 GB.
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
SIGNOFF_PARALLEL ?= 1
SIGNOFF_RUNS = "$(TOP) layout=$(BUILD)" "$(TOP)_range base=$(BUILD)" "$(TOP)_spare base=$(RANGE)" "$(TOP)_frame_end base=$(SPARE)"
signoff: $(GDS) handoff $(PLACED_NETLIST) $(FINAL_NETLIST) signoff/$(TOP).sources.toml
	status=0; \
	$(MAKE) --no-print-directory range-handoff THREADS=$(THREADS) || status=1; \
	$(MAKE) --no-print-directory spare-handoff THREADS=$(THREADS) || status=1; \
	$(MAKE) --no-print-directory frame-end-handoff THREADS=$(THREADS) || status=1; \
	mkdir -p build/signoff; \
	runs=""; \
	for run in $(SIGNOFF_RUNS) last; do \
	  if [ "$$run" != last ]; then \
	    set -- $$run; \
	    signoff run signoff/$$1.toml -D $$2 --out build/signoff/$$1 -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff/$$1.log 2>&1 & \
	    runs="$$runs $$1:$$!"; \
	  fi; \
	  while [ -n "$$runs" ] && { [ "$$run" = last ] || [ $$(echo $$runs | wc -w) -ge $(SIGNOFF_PARALLEL) ]; }; do \
	    set -- $$runs; \
	    wait $${1#*:} || status=1; \
	    cat build/signoff/$${1%%:*}.log; \
	    shift; runs="$$*"; \
	  done; \
	done; \
	for target in scan-sim reset-xcheck checks final-checks vt-share range-checks spare-checks spare-faults frame-end-checks \
	  frame-end-faults; do \
	  $(MAKE) --no-print-directory $$target THREADS=$(THREADS) || status=1; \
	done; \
	exit $$status

# CI rules on the routed layout
ROUTED_DRC ?= $(BUILD)/eco_drc.rpt
routed-checks: $(FINAL)
	CORNERS="$(CORNERS)" CLOCK_TREE_BUILT=1 STAGE_INPUT=$(FINAL) DRC_REPORT=$(ROUTED_DRC) \
	  $(PNR_RUN) scripts/check_routed.tcl

# scan shift through every chain of the placed netlist
scan-sim: $(FINAL_NETLIST)
	SIM_RUN="$(SIM_RUN)" scripts/scan_shift $(BUILD) $(FINAL_NETLIST)

# four-state simulation: no unknown control output after reset
reset-xcheck:
	SRU_XSIM="$(XSIM_RUN)" bash tb/reset_xcheck.sh

# the checks that CI runs
test:
	bash scripts/test.sh

# Release 1.2 adds the output range as a functional ECO on release 1.1's final database, which the
# targets above still build unchanged. The patches in eco/ are applied to a copy of the sources
# under the ECO's folder, where the cases are generated again, and the copy is synthesized with the
# same script. The range stage copies the changed cones into the base database.
RANGE       := build/$(TOP)_range
RANGE_SRC   := $(RANGE)/src
RANGE_BASE  ?= $(BUILD)
RANGE_MAKE   = $(MAKE) --no-print-directory BUILD=$(RANGE) RANGE_BASE=$(BUILD) LAST_ECO=$(RANGE)/range.odb EQUIV_DESIGN=eco/design.json \
  RTL_FILES="$(sort $(wildcard $(RANGE_SRC)/rtl/*.sv))" THREADS=$(THREADS)
RANGE_INPUTS := flow/setup.tcl flow/stage.tcl $(PNR_HOOKS) $(ECO_HOOKS) flow/range_eco.tcl flow/report.tcl flow/range_report.tcl \
  scripts/eco_cones.py $(SDC_FUNC)
CELL_LIBS    := $(foreach flavour,L SL,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)VT_SS_nldm_*.lib*)))))

.PHONY: range-src range-synth range range-final range-handoff range-checks range-equivalence range-routed-checks range-views-refresh range-frozen range-image

$(RANGE)/src.sum: FORCE
	$(call stamp,eco/rtl.patch eco/test.patch $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/*.sh tb/models/* tb/scan/* model/*.py tests/cases/*)),)

$(RANGE_SRC)/patched: $(RANGE)/src.sum
	rm -rf $(RANGE_SRC)
	mkdir -p $(RANGE_SRC)
	cp -r rtl tb model tests $(RANGE_SRC)/
	patch -d $(RANGE_SRC) -p1 --no-backup-if-mismatch < eco/rtl.patch
	patch -d $(RANGE_SRC) -p1 --no-backup-if-mismatch < eco/test.patch
	rm -f $(RANGE_SRC)/tests/cases/*.hex
	$(PYTHON) $(RANGE_SRC)/model/gen_cases.py --out $(RANGE_SRC)/tests/cases
	touch $@

range-src: $(RANGE_SRC)/patched

range-synth: range-src
	$(RANGE_MAKE) synth

# The range stage: the changed cones of the patched netlist, placed, clocked, stitched into the
# chains, repaired and routed on the base database.
$(BUILD)/range.sum: FORCE
	$(call stamp,$(RANGE_BASE)/final.odb $(RANGE_BASE)/scan_chains.txt $(RANGE_BASE)/synth/$(TOP).v $(NETLIST) $(RANGE_INPUTS),$(PNR_VERSION) $(CORNERS))

$(BUILD)/range.odb: $(BUILD)/range.sum
	$(PYTHON) scripts/eco_cones.py --old $(RANGE_BASE)/synth/$(TOP).v --new $(NETLIST) --lef-dir $(PLATFORM_DIR)/lef \
	  $(foreach lib,$(CELL_LIBS),--liberty $(lib)) --work $(BUILD)/cones --output $(BUILD)/range_cones.tcl \
	  > $(BUILD)/cones.log 2>&1 || { tail -n 20 $(BUILD)/cones.log; exit 1; }
	grep -h '^eco_cones:' $(BUILD)/cones.log | grep -v 'changed register'
	STAGE=range STAGE_INPUT=$(RANGE_BASE)/final.odb STAGE_SCRIPTS=flow/range_eco.tcl \
	  STAGE_REPORTS="flow/report.tcl flow/range_report.tcl" PARASITICS=extracted CORNERS="$(CORNERS)" CLOCK_TREE_BUILT=1 \
	  $(PNR_RUN) flow/stage.tcl > $(BUILD)/range.log 2>&1 || { tail -n 20 $(BUILD)/range.log; exit 1; }
	grep -h '^range:\|^timing:' $(BUILD)/range.log | grep -v 'clocked from\|^range: new flop'

range: range-synth $(FINAL)
	$(RANGE_MAKE) $(RANGE)/range.odb

range-final: range
	$(RANGE_MAKE) gds

range-handoff: range-final
	$(RANGE_MAKE) handoff

range-equivalence: range-final
	$(RANGE_MAKE) equivalence

# the frozen table of the ECO's sign-off configuration, from the cells that the range stage removed
range-frozen: range
	$(PYTHON) scripts/frozen_table.py --removed $(RANGE)/range_removed.txt --start '$$base/final.def' \
	  --output signoff/$(TOP)_range.frozen.toml

# the ECO's region with its added cells highlighted, and the whole layout
range-image: range-final flow/range_image.tcl flow/image.tcl
	awk '/^COMPONENTS/ { on = 1; next } /^END COMPONENTS/ { on = 0 } on && $$1 == "-" && $$3 !~ /^FILLER/ { print $$2 }' \
	  $(BUILD)/final.def | sort > $(RANGE)/start_cells.txt
	awk '/^COMPONENTS/ { on = 1; next } /^END COMPONENTS/ { on = 0 } on && $$1 == "-" && $$3 !~ /^FILLER/ { print $$2 }' \
	  $(RANGE)/final.def | sort | comm -13 $(RANGE)/start_cells.txt - > $(RANGE)/added_cells.txt
	DEF=$(RANGE)/final.def ADDED=$(RANGE)/added_cells.txt IMAGE=$(RANGE)/range.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -threads $(THREADS) -exit flow/range_image.tcl > $(RANGE)/range_image.log 2>&1 || { tail -n 20 $(RANGE)/range_image.log; exit 1; }
	grep '^range_image:' $(RANGE)/range_image.log
	DEF=$(RANGE)/final.def IMAGE=$(RANGE)/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads $(THREADS) -exit flow/image.tcl > $(RANGE)/image.log 2>&1 || { tail -n 20 $(RANGE)/image.log; exit 1; }

# release 1.2's views
range-views-refresh: range-handoff
	$(RANGE_MAKE) views-refresh VIEWS_DIR=views/release-1.2

range-routed-checks: range-final
	$(RANGE_MAKE) routed-checks ROUTED_DRC=$(RANGE)/range_drc.rpt

# the project's own checks on the ECO's layout: slices after its placement and on the final layout,
# floorplan and chains, Vt share, scan shift and the four-state reset run on the patched sources
range-checks: range-final
	$(PYTHON) scripts/check_slices.py --def $(RANGE)/range.def --lef-dir $(PLATFORM_DIR)/lef
	$(PYTHON) scripts/check_floorplan.py --def $(RANGE)/final.def --netlist $(RANGE)/synth/$(TOP).v --lef-dir $(PLATFORM_DIR)/lef \
	  --flow flow --chains $(RANGE)/scan_chains.txt
	$(RANGE_MAKE) final-checks vt-share scan-sim
	mkdir -p "$(RANGE)/xcheck/test=reset,seed=1,cases=tests" "$(RANGE)/xcheck/test=flat,cases=tests"
	SRU_XSIM="$(XSIM_RUN)" SRU_XCHECK_LOGS=$(CURDIR)/$(RANGE)/xcheck bash $(RANGE_SRC)/tb/reset_xcheck.sh \
	  "+test=reset +seed=1 +cases=tests/cases" "+test=flat +cases=tests/cases"

# Release 1.3 adds spare cells to release 1.2's final database as a base-layer change. The spare
# stage reads the clock leaves of that database at FF and TT, plans the grid, the cluster places,
# the spare flops' leaves and chain places, and then places, ties, stitches, repairs hold with added
# buffers only and routes the changed nets.
SPARE          := build/$(TOP)_spare
SPARE_BASE     ?= $(RANGE)
SPARE_PREVIOUS ?= $(BUILD)
SPARE_MAKE      = $(MAKE) --no-print-directory BUILD=$(SPARE) SPARE_BASE=$(RANGE) SPARE_PREVIOUS=$(BUILD) \
  LAST_ECO=$(SPARE)/spare.odb EQUIV_DESIGN=eco/design.json EQUIV_STAGES=$(RANGE)/synth/stages THREADS=$(THREADS)
SPARE_INPUTS   := flow/setup.tcl flow/stage.tcl $(PNR_HOOKS) $(ECO_HOOKS) flow/spare_leaves.tcl flow/spare.tcl flow/report.tcl \
  scripts/spare_plan.py $(SDC_FUNC)
SPARE_CHECK     = $(PYTHON) scripts/check_spares.py --chains $(SPARE)/scan_chains.txt --lef-dir $(PLATFORM_DIR)/lef
SPARE_FAULTS   := $(SPARE)/spare_faults

.PHONY: spare spare-final spare-handoff spare-checks spare-faults spare-equivalence spare-routed-checks spare-views-refresh \
  spare-frozen spare-image

$(BUILD)/spare.sum: FORCE
	$(call stamp,$(SPARE_BASE)/final.odb $(SPARE_BASE)/final.def $(SPARE_BASE)/scan_chains.txt $(SPARE_BASE)/final_slices.txt \
	  $(SPARE_PREVIOUS)/final.def $(SPARE_INPUTS),$(PNR_VERSION) $(CORNERS))

$(BUILD)/spare.odb: $(BUILD)/spare.sum
	for corner in ff tt; do \
	  CORNERS=$$corner CLOCK_TREE_BUILT=1 STAGE_INPUT=$(SPARE_BASE)/final.odb LEAVES_OUTPUT=$(BUILD)/spare_leaves_$$corner.txt \
	    $(PNR_RUN) flow/spare_leaves.tcl > $(BUILD)/spare_leaves_$$corner.log 2>&1 || { tail -n 20 $(BUILD)/spare_leaves_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/spare_plan.py --def $(SPARE_BASE)/final.def --previous-def $(SPARE_PREVIOUS)/final.def \
	  --leaves $(BUILD)/spare_leaves_ff.txt --slews $(BUILD)/spare_leaves_tt.txt --chains $(SPARE_BASE)/scan_chains.txt \
	  --slices $(SPARE_BASE)/final_slices.txt --lef-dir $(PLATFORM_DIR)/lef --plan $(BUILD)/spare_plan.tcl --list $(BUILD)/spares.txt \
	  > $(BUILD)/spare_plan.log 2>&1 || { tail -n 20 $(BUILD)/spare_plan.log; exit 1; }
	grep -v '^spare_plan: \(cluster\|flop\) ' $(BUILD)/spare_plan.log
	STAGE=spare STAGE_INPUT=$(SPARE_BASE)/final.odb STAGE_SCRIPTS=flow/spare.tcl STAGE_REPORTS=flow/report.tcl \
	  PARASITICS=extracted CORNERS="$(CORNERS)" CLOCK_TREE_BUILT=1 \
	  $(PNR_RUN) flow/stage.tcl > $(BUILD)/spare.log 2>&1 || { tail -n 20 $(BUILD)/spare.log; exit 1; }
	grep -h '^spare:\|^timing:' $(BUILD)/spare.log | grep -v '^spare: spare_\|^spare: leaf'

spare: range-final
	$(RANGE_MAKE) final-checks
	$(SPARE_MAKE) $(SPARE)/spare.odb

# port-register skew and clock slew of the clock script, before and after the spare stage
spare-final: spare
	$(SPARE_MAKE) gds
	grep -h '^clock: .*\(port registers\|slew at sink\)' $(RANGE)/final_clock.rpt | sed 's/^clock:/clock before:/'
	grep -h '^clock: .*\(port registers\|slew at sink\)' $(SPARE)/final_clock.rpt | sed 's/^clock:/clock after:/'

spare-handoff: spare-final
	$(SPARE_MAKE) handoff
	cp $(SPARE)/spares.txt $(SPARE)/handoff/$(TOP)_spares.txt

spare-equivalence: spare-final
	$(SPARE_MAKE) equivalence

spare-routed-checks: spare-final
	$(SPARE_MAKE) routed-checks ROUTED_DRC=$(SPARE)/spare_drc.rpt

# release 1.3's views and spare list, which are the hand-off
spare-views-refresh: spare-handoff
	$(SPARE_MAKE) views-refresh VIEWS_DIR=views/release-1.3
	cp $(SPARE)/spares.txt views/release-1.3/$(TOP)_spares.txt

# the spare check, and the project's own checks on the spare layout: slices on the stage's placement
# and on the final layout, Vt share and scan shift through every chain
spare-checks: spare-final
	$(SPARE_CHECK) --def $(SPARE)/final.def --spares $(SPARE)/spares.txt
	$(PYTHON) scripts/check_slices.py --def $(SPARE)/spare.def --lef-dir $(PLATFORM_DIR)/lef
	$(SPARE_MAKE) final-checks vt-share scan-sim

# the spare check refuses a spare input on a working net, a spare flop under an SRAM gate and two
# spare flops on one leaf
define spare_refused
	if $(SPARE_CHECK) --def $(SPARE_FAULTS)/$(1).def --spares $(SPARE_FAULTS)/$(1).txt > $(SPARE_FAULTS)/$(1).log 2>&1; \
	  then echo "spare-faults: the check passed $(1)"; exit 1; fi
	grep -m 2 '^FAIL.*$(2)' $(SPARE_FAULTS)/$(1).log
endef
spare-faults: spare-final
	rm -rf $(SPARE_FAULTS)
	$(PYTHON) scripts/spare_faults.py --def $(SPARE)/final.def --spares $(SPARE)/spares.txt --lef-dir $(PLATFORM_DIR)/lef \
	  --work $(SPARE_FAULTS)
	$(call spare_refused,working_net,input .* driven by)
	$(call spare_refused,sram_gate,SRAM clock gate)
	$(call spare_refused,shared_leaf,share the clock leaf)

# the frozen table of the spare configuration, with the spare cells, the relinked scan inputs and
# the repair buffers excepted by name
spare-frozen: spare
	$(PYTHON) scripts/frozen_table.py --spares $(SPARE)/spares.txt --relinked $(SPARE)/spare_plan.tcl \
	  --added $(SPARE)/spare_repair.txt --start '$$base/final.def' --output signoff/$(TOP)_spare.frozen.toml

# the layout with the spare clusters marked
spare-image: spare-final flow/range_image.tcl flow/image.tcl
	awk 'NR > 2 { print $$5 }' $(SPARE)/spares.txt > $(SPARE)/spare_cells.txt
	DEF=$(SPARE)/final.def ADDED=$(SPARE)/spare_cells.txt IMAGE=$(SPARE)/spare.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -threads $(THREADS) -exit flow/range_image.tcl > $(SPARE)/spare_image.log 2>&1 || { tail -n 20 $(SPARE)/spare_image.log; exit 1; }
	grep '^range_image:' $(SPARE)/spare_image.log
	DEF=$(SPARE)/final.def IMAGE=$(SPARE)/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads $(THREADS) -exit flow/image.tcl > $(SPARE)/image.log 2>&1 || { tail -n 20 $(SPARE)/image.log; exit 1; }

# Release 1.4 adds the frame-end flag on out_data[43] in metal alone, on release 1.3's final database
# with its spare cells. The RTL and test patches of eco/ are applied after release 1.2's to a copy of
# the sources, which is synthesized for the checks that read a synthesis. The edit stage moves pins
# only, its netlist is proved equal to the patched RTL, and the routing stage makes the same edit
# inside incremental global routing and routes the changed nets again on M2 to M7.
FRAME         := build/$(TOP)_frame_end
FRAME_SRC     := $(FRAME)/src
FRAME_MAKE     = $(MAKE) --no-print-directory BUILD=$(FRAME) LAST_ECO=$(FRAME)/frame_end.odb EQUIV_DESIGN=eco/frame_end.json \
  RTL_FILES="$(sort $(wildcard $(FRAME_SRC)/rtl/*.sv))" THREADS=$(THREADS)
FRAME_PATCHES := eco/rtl.patch eco/test.patch eco/frame_end_rtl.patch eco/frame_end_test.patch
METAL_LAYERS  := V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
METAL_CHECK    = $(KLAYOUT_PYTHON) scripts/check_metal_only.py --top $(TOP) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --changeable "$(METAL_LAYERS)" --landing M1
FRAME_INPUTS  := flow/setup.tcl flow/stage.tcl $(PNR_HOOKS) $(ECO_HOOKS) flow/frame_end.tcl flow/frame_end_route.tcl $(SDC_FUNC)

.PHONY: frame-end-src frame-end-synth frame-end frame-end-final frame-end-handoff frame-end-equivalence \
  frame-end-routed-checks frame-end-views-refresh frame-end-checks frame-end-faults frame-end-image

$(FRAME)/src.sum: FORCE
	$(call stamp,$(FRAME_PATCHES) $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/*.sh tb/models/* tb/scan/* model/*.py tests/cases/*)),)

$(FRAME_SRC)/patched: $(FRAME)/src.sum
	rm -rf $(FRAME_SRC)
	mkdir -p $(FRAME_SRC)
	cp -r rtl tb model tests $(FRAME_SRC)/
	for patch in $(FRAME_PATCHES); do patch -d $(FRAME_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	rm -f $(FRAME_SRC)/tests/cases/*.hex
	$(PYTHON) $(FRAME_SRC)/model/gen_cases.py --out $(FRAME_SRC)/tests/cases
	touch $@

frame-end-src: $(FRAME_SRC)/patched

frame-end-synth: frame-end-src
	$(FRAME_MAKE) synth

# the edit alone, its netlist, and that netlist's proof against the patched RTL
$(BUILD)/frame_end_edit.sum: FORCE
	$(call stamp,$(SPARE)/final.odb $(SPARE)/spares.txt $(NETLIST) $(FRAME_INPUTS),$(PNR_VERSION))

$(BUILD)/frame_end_edit.odb: $(BUILD)/frame_end_edit.sum
	STAGE=frame_end_edit STAGE_INPUT=$(SPARE)/final.odb STAGE_SCRIPTS=flow/frame_end.tcl SPARES=$(SPARE)/spares.txt \
	  $(PNR_RUN) flow/stage.tcl > $(BUILD)/frame_end_edit.log 2>&1 || { tail -n 20 $(BUILD)/frame_end_edit.log; exit 1; }
	grep -h '^frame_end:' $(BUILD)/frame_end_edit.log | cut -c 1-400
	STAGE_INPUT=$@ NETLIST_OUTPUT=$(BUILD)/frame_end_edit.v $(PNR_RUN) flow/write_netlist.tcl > $(BUILD)/frame_end_edit_netlist.log 2>&1 \
	  || { tail -n 20 $(BUILD)/frame_end_edit_netlist.log; exit 1; }
	STAGES_DIR=$(EQUIV_STAGES) DESIGN_JSON=$(EQUIV_DESIGN) THREADS=$(THREADS) $(EQUIV_RUN) $(BUILD)/frame_end_edit.v \
	  $(BUILD)/frame_end_proof > $(BUILD)/frame_end_proof.log 2>&1 || { tail -n 20 $(BUILD)/frame_end_proof.log; rm -f $@; exit 1; }
	tail -n 3 $(BUILD)/frame_end_proof.log

$(BUILD)/frame_end.odb: $(BUILD)/frame_end_edit.odb
	STAGE=frame_end STAGE_INPUT=$(SPARE)/final.odb STAGE_SCRIPTS=flow/frame_end_route.tcl SPARES=$(SPARE)/spares.txt \
	  PARASITICS=extracted CORNERS="$(CORNERS)" CLOCK_TREE_BUILT=1 \
	  $(PNR_RUN) flow/stage.tcl > $(BUILD)/frame_end.log 2>&1 || { tail -n 20 $(BUILD)/frame_end.log; exit 1; }
	grep -h '^frame_end:' $(BUILD)/frame_end.log | cut -c 1-400
	cp $(SPARE)/scan_chains.txt $(BUILD)/scan_chains.txt
	awk 'NR == FNR { used[$$1] = 1; next } FNR == 1 { print "# spare cells of release 1.4: release 1.3'"'"'s list, with the cells that make frame-end used marked; generated, do not edit"; next } \
	  FNR > 2 && ($$5 in used) { $$11 = "used" } { print }' OFS=' ' $(BUILD)/frame_end_used.txt $(SPARE)/spares.txt > $(BUILD)/spares.txt

frame-end: spare-final frame-end-synth
	$(FRAME_MAKE) $(FRAME)/frame_end.odb

# port-register skew and clock slew of the clock script, before and after the change
frame-end-final: frame-end
	$(FRAME_MAKE) gds
	grep -h '^clock: .*\(port registers\|slew at sink\)' $(SPARE)/final_clock.rpt | sed 's/^clock:/clock before:/'
	grep -h '^clock: .*\(port registers\|slew at sink\)' $(FRAME)/final_clock.rpt | sed 's/^clock:/clock after:/'

frame-end-handoff: frame-end-final
	$(FRAME_MAKE) handoff
	cp $(FRAME)/spares.txt $(FRAME)/handoff/$(TOP)_spares.txt

frame-end-equivalence: frame-end-final
	$(FRAME_MAKE) equivalence

frame-end-routed-checks: frame-end-final
	$(FRAME_MAKE) routed-checks ROUTED_DRC=$(FRAME)/frame_end_drc.rpt

# release 1.4's views and spare list, which are the hand-off
frame-end-views-refresh: frame-end-handoff
	$(FRAME_MAKE) views-refresh VIEWS_DIR=views
	cp $(FRAME)/spares.txt views/$(TOP)_spares.txt

# The metal-only check against release 1.3, with the mask layers that changed; the spare check with
# the used cells marked; and the project's own checks on the layout: slices and floorplan on the
# final layout, Vt share, scan shift, the release 1.4 bench on the final netlist, and the four-state
# reset run on the patched sources
FRAME_BENCH = SIM_RUN="$(SIM_RUN)" scripts/bench_netlist $(FRAME_SRC)
frame-end-checks: frame-end-final
	$(METAL_CHECK) --before-def $(SPARE)/final.def --after-def $(FRAME)/final.def \
	  --before-gds $(SPARE)/final.gds --after-gds $(FRAME)/final.gds > $(FRAME)/metal_only.log 2>&1; \
	  status=$$?; grep -v '^GDS top layer' $(FRAME)/metal_only.log; exit $$status
	$(SPARE_CHECK) --chains $(FRAME)/scan_chains.txt --def $(FRAME)/final.def --spares $(FRAME)/spares.txt > $(FRAME)/spare_check.log 2>&1; \
	  status=$$?; grep -v '^\(spare_\|cluster \)' $(FRAME)/spare_check.log; exit $$status
	$(PYTHON) scripts/check_floorplan.py --def $(FRAME)/final.def --netlist $(FRAME)/synth/$(TOP).v --lef-dir $(PLATFORM_DIR)/lef \
	  --flow flow --chains $(FRAME)/scan_chains.txt
	$(FRAME_MAKE) final-checks vt-share scan-sim $(FRAME)/final_logic.v
	$(FRAME_BENCH) $(FRAME)/bench_netlist $(FRAME)/final_logic.v +test=frame_end
	mkdir -p "$(FRAME)/xcheck/test=reset,seed=1,cases=tests" "$(FRAME)/xcheck/test=flat,cases=tests"
	SRU_XSIM="$(XSIM_RUN)" SRU_XCHECK_LOGS=$(CURDIR)/$(FRAME)/xcheck bash $(FRAME_SRC)/tb/reset_xcheck.sh \
	  "+test=reset +seed=1 +cases=tests/cases" "+test=flat +cases=tests/cases"

# Bad inputs that the checks of the change refuse: the stage's cell comparison on a moved, a resized
# and an unconnected cell; the proof on the flag with the wrong polarity (the port buffer on QN); the
# release 1.4 bench on release 1.3's netlist, whose bit 43 is always 0; and the metal-only check on
# the spare stage, a base-layer change.
FRAME_FAULTS := $(FRAME)/faults
frame-end-faults: frame-end-final
	rm -rf $(FRAME_FAULTS)
	mkdir -p $(FRAME_FAULTS)
	STAGE_INPUT=$(SPARE)/final.odb SPARES=$(SPARE)/spares.txt BUILD_DIR=$(FRAME_FAULTS) \
	  $(PNR_RUN) scripts/frame_end_faults.tcl > $(FRAME_FAULTS)/cells.log 2>&1 || { tail -n 20 $(FRAME_FAULTS)/cells.log; exit 1; }
	grep '^frame_end_faults:' $(FRAME_FAULTS)/cells.log | cut -c 1-200
	sed 's/\.A(frame_end_flag)/.A(\\u_output_link._0531_ )/' $(FRAME)/frame_end_edit.v > $(FRAME_FAULTS)/inverted.v
	! cmp -s $(FRAME)/frame_end_edit.v $(FRAME_FAULTS)/inverted.v
	if STAGES_DIR=$(FRAME)/synth/stages DESIGN_JSON=eco/frame_end.json THREADS=$(THREADS) $(EQUIV_RUN) $(FRAME_FAULTS)/inverted.v \
	  $(FRAME_FAULTS)/inverted_proof > $(FRAME_FAULTS)/inverted.log 2>&1; then echo "frame-end-faults: the proof passed the inverted flag"; exit 1; fi
	grep -m 1 -i 'verdict' $(FRAME_FAULTS)/inverted.log | cut -c 1-200
	if $(FRAME_BENCH) $(FRAME_FAULTS)/bench_1.3 $(SPARE)/final_logic.v +test=frame_end > $(FRAME_FAULTS)/bench_1.3.log 2>&1; \
	  then echo "frame-end-faults: the release 1.4 bench passed release 1.3's netlist"; exit 1; fi
	grep -m 3 -i 'frame-end\|FAIL' $(FRAME_FAULTS)/bench_1.3.log
	if $(METAL_CHECK) --before-def $(RANGE)/final.def --after-def $(SPARE)/final.def \
	  --before-gds $(RANGE)/final.gds --after-gds $(SPARE)/final.gds > $(FRAME_FAULTS)/metal_only_spare.log 2>&1; \
	  then echo "frame-end-faults: the metal-only check passed the spare stage"; exit 1; fi
	grep '^metal-only check: FAIL' $(FRAME_FAULTS)/metal_only_spare.log

# The DRC windows of the change: every net whose wires differ between the two final DEFs, as boxes
# of its new metal, against the windows that the drc runs named in FRAME_DRC checked. The release
# run's default sample and the further seeds of the run record are the usual list.
FRAME_DRC ?= build/signoff/$(TOP)_frame_end/drc $(foreach seed,4 6 8 22 62,build/signoff/fe-drc-s$(seed)/drc)
.PHONY: frame-end-drc-windows
$(FRAME)/wire_diff_nets.txt: $(FRAME)/final.def $(SPARE)/final.def scripts/wire_diff.py
	$(PYTHON) scripts/wire_diff.py --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SPARE)/final.def $(FRAME)/final.def \
	  --boxes $(FRAME)/wire_diff_boxes.txt --nets $@ > $(FRAME)/wire_diff.log 2>&1 || { tail -n 20 $(FRAME)/wire_diff.log; exit 1; }
	grep '^# nets with different routing\|^# net ' $(FRAME)/wire_diff_boxes.txt

frame-end-drc-windows: frame-end-final $(FRAME)/wire_diff_nets.txt
	$(KLAYOUT_PYTHON) scripts/drc_coverage.py --def $(FRAME)/final.def --boxes $(FRAME)/wire_diff_boxes.txt \
	  $(foreach folder,$(FRAME_DRC),--drc $(folder))

# the layout with the nets that the change routed again highlighted
frame-end-image: frame-end-final $(FRAME)/wire_diff_nets.txt flow/frame_end_image.tcl
	DEF=$(FRAME)/final.def NETS=$(FRAME)/wire_diff_nets.txt BOXES=$(FRAME)/wire_diff_boxes.txt IMAGE=$(FRAME)/frame_end.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -threads $(THREADS) -exit flow/frame_end_image.tcl > $(FRAME)/frame_end_image.log 2>&1 \
	  || { tail -n 20 $(FRAME)/frame_end_image.log; exit 1; }
	grep '^frame_end_image:' $(FRAME)/frame_end_image.log
