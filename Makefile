TOP          := sru
THREADS      ?= 4
BUILD        ?= build/$(TOP)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES    ?= $(sort $(wildcard rtl/*.sv))
SYNTH_UNITS  := sru_input_link sru_luma_store sru_first_layer sru_ds_layer sru_output_layer sru_cubic sru_output_link
PYTHON       ?= python3

include tools/tools.mk

export TOP THREADS PLATFORM_DIR RTL_FILES SYNTH_UNITS
export BUILD_DIR := $(BUILD)
export SDC_FUNC  := constraints/func.sdc

NETLIST   := $(BUILD)/synth/$(TOP).v
FLOORPLAN := $(BUILD)/floorplan.odb
PLACED    := $(BUILD)/place.odb

.PHONY: synth floorplan place image checks clean FORCE
.DELETE_ON_ERROR:

synth: $(NETLIST)
floorplan: $(FLOORPLAN)
place: $(PLACED)
image: $(BUILD)/place.png

# A stage runs again only when the content of its inputs changes: its stamp is
# rewritten only when the digest of those files and settings differs.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_INPUTS     := $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl
FLOORPLAN_INPUTS := $(NETLIST) $(SDC_FUNC) flow/setup.tcl flow/stage.tcl flow/floorplan.tcl flow/scan.tcl flow/power.tcl
PLACE_INPUTS     := $(FLOORPLAN) $(SDC_FUNC) flow/setup.tcl flow/stage.tcl flow/slices.tcl flow/place.tcl

$(BUILD)/synth.sum: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(TOP) $(SYNTH_UNITS))

$(BUILD)/floorplan.sum: $(NETLIST) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(PNR_VERSION))

$(BUILD)/place.sum: $(FLOORPLAN) FORCE
	$(call stamp,$(PLACE_INPUTS),$(PNR_VERSION))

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

# layout picture
$(BUILD)/place.png: $(PLACED) flow/image.tcl
	DEF=$(BUILD)/place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -exit flow/image.tcl > $(BUILD)/image.log 2>&1 || { tail -n 20 $(BUILD)/image.log; exit 1; }

checks: $(PLACED)
	$(PYTHON) scripts/check_slices.py --def $(BUILD)/place.def --lef-dir $(PLATFORM_DIR)/lef
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/place.def --netlist $(NETLIST) --lef-dir $(PLATFORM_DIR)/lef --flow flow

clean:
	rm -rf $(BUILD)
