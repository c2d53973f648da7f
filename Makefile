# Lampung-BIST implementation

DESIGN := lampung_bist
BUILD ?= build/flow
RTL ?= $(if $(wildcard rtl/files.f),$(shell grep -v '^\#' rtl/files.f),$(sort $(wildcard rtl/*.sv)))
SDC := constraints/flow.sdc
CONSTRAINTS := $(wildcard constraints/*.sdc)
SETTINGS := flow/settings.tcl
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
STAMPS := $(BUILD)/stamps

include tools/flow.mk

export FLOW_RESULTS := $(BUILD)
export FLOW_NETLIST := $(BUILD)/$(DESIGN).v
export FLOW_SDC := $(SDC)

.PHONY: all synth floorplan place early check-targets picture clean FORCE
all: place

# Record the content of a stage's inputs; the file changes only when they do
define record_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# Synthesis
$(STAMPS)/synth.inputs: $(RTL) tools/synth.tcl tools/flow.mk $(CONSTRAINTS) FORCE
	$(record_inputs)
$(BUILD)/$(DESIGN).v: $(STAMPS)/synth.inputs
	@mkdir -p $(BUILD)/synth
	$(SYNTHESIZE) $@ $(BUILD)/synth $(SDC) $(RTL) > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; false)
	@grep -E "^(cells|registers|area|worst slack|total negative slack)" $(BUILD)/synth/synth.log
synth: $(BUILD)/$(DESIGN).v

# Layout stages, each redone when its script, the settings or the stage before it change
$(STAMPS)/1_floorplan.inputs: $(BUILD)/$(DESIGN).v flow/floorplan.tcl $(SETTINGS) $(CONSTRAINTS) tools/flow.mk FORCE
	$(record_inputs)
$(STAMPS)/2_scan_swap.inputs: $(BUILD)/1_floorplan.def flow/scan_swap.tcl $(SETTINGS) FORCE
	$(record_inputs)
$(STAMPS)/3_power_grid.inputs: $(BUILD)/2_scan_swap.def flow/power_grid.tcl $(SETTINGS) FORCE
	$(record_inputs)
$(STAMPS)/4_global_place.inputs: $(BUILD)/3_power_grid.def flow/global_place.tcl $(SETTINGS) FORCE
	$(record_inputs)
$(STAMPS)/5_scan_stitch.inputs: $(BUILD)/4_global_place.def flow/scan_stitch.tcl $(SETTINGS) FORCE
	$(record_inputs)
$(STAMPS)/6_place.inputs: $(BUILD)/5_scan_stitch.def flow/detail_place.tcl $(SETTINGS) FORCE
	$(record_inputs)

$(BUILD)/1_floorplan.def: $(STAMPS)/1_floorplan.inputs
	$(LAYOUT) flow/floorplan.tcl > $(BUILD)/1_floorplan.log 2>&1 || (tail -20 $(BUILD)/1_floorplan.log; false)
$(BUILD)/2_scan_swap.def: $(STAMPS)/2_scan_swap.inputs
	$(LAYOUT) flow/scan_swap.tcl > $(BUILD)/2_scan_swap.log 2>&1 || (tail -20 $(BUILD)/2_scan_swap.log; false)
$(BUILD)/3_power_grid.def: $(STAMPS)/3_power_grid.inputs
	$(LAYOUT) flow/power_grid.tcl > $(BUILD)/3_power_grid.log 2>&1 || (tail -20 $(BUILD)/3_power_grid.log; false)
$(BUILD)/4_global_place.def: $(STAMPS)/4_global_place.inputs
	$(LAYOUT) flow/global_place.tcl > $(BUILD)/4_global_place.log 2>&1 || (tail -20 $(BUILD)/4_global_place.log; false)
$(BUILD)/5_scan_stitch.def: $(STAMPS)/5_scan_stitch.inputs
	$(LAYOUT) flow/scan_stitch.tcl > $(BUILD)/5_scan_stitch.log 2>&1 || (tail -20 $(BUILD)/5_scan_stitch.log; false)
$(BUILD)/6_place.def: $(STAMPS)/6_place.inputs
	$(LAYOUT) flow/detail_place.tcl > $(BUILD)/6_place.log 2>&1 || (tail -20 $(BUILD)/6_place.log; false)
	@grep -E "^(worst slack|tns|Design area)" $(BUILD)/6_place.log

floorplan: $(BUILD)/3_power_grid.def
place: $(BUILD)/6_place.def

# Picture of the placed layout
picture: $(BUILD)/6_place.png
$(BUILD)/6_place.png: $(BUILD)/6_place.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(OPENROAD) flow/picture.tcl > $(BUILD)/picture.log 2>&1 || (tail -20 $(BUILD)/picture.log; false)

# Constraints and taps of the placed layout against the locked limits
early: $(BUILD)/6_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $< --out $(BUILD)/signoff-early

# Floorplan and scan targets of the placed layout and the settings
check-targets: $(BUILD)/6_place.def
	CHECK_DEF=$< $(OPENROAD) scripts/check_targets.tcl

clean:
	rm -rf $(BUILD)
