# Revisions eco1 and final

# Each revision's RTL is the revision before it with a patch from eco/, and the base's flow lays it out
# in its own folder at the base's period, with the base's floorplan, outline and pin scripts. Its
# sign-off configuration holds the outline and every pin to the base layout's.
REVISIONS := eco1 final
ECO_BASE_RTL := $(RTL)
ECO_SOURCE_eco1 := rtl
ECO_SOURCE_final := build/eco1/rtl
ECO_PATCH_eco1 := eco/eco1.patch
ECO_PATCH_final := eco/final.patch
REVISION_DEFINES_eco1 := REVISION_ECO1
REVISION_DEFINES_final := REVISION_ECO1 REVISION_FINAL

# Patch the revision before into the revision's own RTL folder
# Each patch is redone when the content of its inputs changes, not their dates, as the flow's stages
# are (record_inputs). The 150 MHz grade patches the final revision's RTL by the same rule.
define eco_rtl_rule
build/$(1)/round_stamps/rtl.inputs: $(ECO_PATCH_$(1)) $(patsubst rtl/%,$(ECO_SOURCE_$(1))/%,$(ECO_BASE_RTL)) FORCE
	$$(record_inputs)
build/$(1)/rtl/.patched: build/$(1)/round_stamps/rtl.inputs
	rm -rf build/$(1)/rtl
	mkdir -p build/$(1)/rtl
	cp $(patsubst rtl/%,$(ECO_SOURCE_$(1))/%,$(ECO_BASE_RTL)) build/$(1)/rtl/
	cd build/$(1) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH_$(1))
	touch $$@
$(patsubst rtl/%,build/$(1)/rtl/%,$(ECO_BASE_RTL)): build/$(1)/rtl/.patched
endef
$(foreach revision,$(REVISIONS),$(eval $(call eco_rtl_rule,$(revision))))

# Run a base target on a revision's folder, RTL and sign-off configuration
# The patch rules read the base's RTL list, which the revision's RTL must not replace.
REVISION_RTL = $(patsubst rtl/%,build/$(1)/rtl/%,$(ECO_BASE_RTL))
REVISION_MAKE = $(MAKE) BUILD=build/$(1) RTL="$(call REVISION_RTL,$(1))" ECO_BASE_RTL="$(RTL)" \
                SIGNOFF_CONFIG=signoff/$(DESIGN)-$(1).toml HANDOFF_RTL=build/$(1)/rtl
REVISION_SIMULATION = $(MAKE) $(2) SIM_RTL="$(call REVISION_RTL,$(1))" SIM_BUILD=build/$(1)/tb \
                      SIM_DEFINES="$(REVISION_DEFINES_$(1))"

# Targets of one revision
# flow: the layout as continuous integration runs it, with sign-off's reading of its parasitics, routing
# rules, timing by mode and the equivalence proof of its last netlist. checks: the project's checks on the layout. simulation: the
# four-state check and the simulator's runs of the bench with the revision's defines. bench: lock,
# design and bench of its sign-off configuration, which need its RTL alone.
define revision_rules
.PHONY: $(1)-rtl $(1)-layout $(1)-flow $(1)-early $(1)-frozen $(1)-checks $(1)-simulation $(1)-bench $(1)-handoff \
        $(1)-signoff $(1)-release $(1)-port-timing
$(1)-rtl: build/$(1)/rtl/.patched
$(1)-layout: $(1)-rtl
	$(call REVISION_MAKE,$(1)) final gds
$(1)-flow: $(1)-layout
	$(call REVISION_MAKE,$(1)) check-parasitics route-checks timing equiv
$(1)-early: $(1)-rtl
	$(call REVISION_MAKE,$(1)) early check-targets
$(1)-frozen: $(1)-layout
	$(SIGNOFF) run signoff/$(DESIGN)-$(1).toml --only lock,design,frozen --out build/$(1)/signoff-frozen -v
$(1)-checks: $(1)-layout
	$(call REVISION_MAKE,$(1)) -k checks check-idle-power
$(1)-simulation: $(1)-rtl
	$(call REVISION_SIMULATION,$(1),sim-xcheck)
	$(call REVISION_SIMULATION,$(1),sim-runs)
	$(call REVISION_SIMULATION,$(1),sim-bench-four-state SIM_FOUR_STATE_RUN=eco)
$(1)-bench: $(1)-rtl
	$(SIGNOFF) run signoff/$(DESIGN)-$(1).toml --only lock,design,bench --out build/$(1)/signoff-bench-ci \
	  $$(if $$(SIGNOFF_JOBS),-j $$(SIGNOFF_JOBS))
$(1)-handoff: $(1)-layout
	$(call REVISION_MAKE,$(1)) handoff
$(1)-port-timing: $(1)-layout
	$(call REVISION_MAKE,$(1)) port-timing
$(1)-signoff: $(1)-layout
	$(SIGNOFF) run signoff/$(DESIGN)-$(1).toml --record
$(1)-release: $(1)-layout
	$(SIGNOFF) run signoff/$(DESIGN)-$(1).toml --release
endef
$(foreach revision,$(REVISIONS),$(eval $(call revision_rules,$(revision))))
