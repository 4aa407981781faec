# Hand-off views of the frozen block (tpg), its kit-update ECO (tpg_eco),
# release 1.1 (tpg_eco2), release 1.2 (tpg_eco3), release 1.3 (tpg_eco4)
# and release 1.4 (tpg_eco5), each level in a folder of its own under
# $(HANDOFF). Every Liberty view and every
# SPEF comes from a session with only its own corner loaded, since with
# several the fast view takes the slow corner's clock-to-output.

HANDOFF ?= build/handoff
ECO_BUILD ?= $(patsubst %/,%,$(dir $(BUILD)))/tpg_eco
ECO2_BUILD ?= $(patsubst %/,%,$(dir $(BUILD)))/tpg_eco2
ECO3_BUILD ?= $(patsubst %/,%,$(dir $(BUILD)))/tpg_eco3
ECO4_BUILD ?= $(patsubst %/,%,$(dir $(BUILD)))/tpg_eco4
ECO5_BUILD ?= $(patsubst %/,%,$(dir $(BUILD)))/tpg_eco5
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift

# Extraction rules of each level, % standing for the corner where a level
# has a file for each, and the capacitance scale of each corner. Both levels'
# rules are nominal, the ECO's with the update's Metal1 to Metal5
# capacitance, so both take sign-off's spread of 1.12 and 0.88.
KIT_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
TPG_RCX_RULES ?= $(KIT_RCX_RULES)
TPG_ECO_RCX_RULES ?= $(ECO_BUILD)/rcx/IHP_rcx_patterns.rules
TPG_ECO2_RCX_RULES ?= $(ECO2_BUILD)/rcx/IHP_rcx_patterns.rules
TPG_ECO3_RCX_RULES ?= $(ECO3_BUILD)/rcx/IHP_rcx_patterns.rules
TPG_ECO4_RCX_RULES ?= $(ECO4_BUILD)/rcx/IHP_rcx_patterns.rules
TPG_ECO5_RCX_RULES ?= $(ECO5_BUILD)/rcx/IHP_rcx_patterns.rules
HANDOFF_RC_SCALE ?= slow=1.12 typ=1.0 fast=0.88

.PHONY: handoff handoff-tpg handoff-tpg_eco handoff-tpg_eco2 handoff-tpg_eco3 handoff-tpg_eco4 handoff-tpg_eco5 check-handoff

# level, database folder, extraction rules, capacitance scales
define handoff_level
HANDOFF_VIEWS_$(1) = $(addprefix $(HANDOFF)/$(1)/tpg_top,.gds .v .lef \
    $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_shift_%.lib) \
    $(HANDOFF_MODES:%=_%.sdc))
HANDOFF_ENV_$(1) = HANDOFF_DB=$(2)/final.odb HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_WORK=$(HANDOFF)/objects/$(1)

$(HANDOFF)/$(1)/tpg_top.gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@.tmp && mv $$@.tmp $$@

$(HANDOFF)/$(1)/tpg_top.v: $(2)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@.tmp && mv $$@.tmp $$@

$(HANDOFF)/$(1)/tpg_top.lef: $(2)/final.odb flow/handoff.tcl
	@mkdir -p $(HANDOFF)/logs
	$$(HANDOFF_ENV_$(1)) HANDOFF_VIEW=lef \
	    $$(OPENROAD) -log $(HANDOFF)/logs/$(1)_lef.log flow/handoff.tcl

$(HANDOFF)/$(1)/tpg_top_%.spef: $(2)/final.odb $(3) flow/handoff.tcl
	@mkdir -p $(HANDOFF)/logs
	$$(HANDOFF_ENV_$(1)) HANDOFF_VIEW=spef HANDOFF_CORNER=$$* \
	    HANDOFF_RULES=$$(subst %,$$*,$(3)) HANDOFF_RC_SCALE=$$(patsubst $$*=%,%,$$(filter $$*=%,$(4))) \
	    $$(OPENROAD) -log $(HANDOFF)/logs/$(1)_spef_$$*.log flow/handoff.tcl

$(HANDOFF)/$(1)/tpg_top_%.lib: $(HANDOFF)/$(1)/tpg_top_%.spef constraints/func.sdc flow/handoff.tcl
	@mkdir -p $(HANDOFF)/logs
	$$(HANDOFF_ENV_$(1)) HANDOFF_VIEW=lib HANDOFF_MODE=func HANDOFF_CORNER=$$* \
	    $$(OPENROAD) -log $(HANDOFF)/logs/$(1)_lib_$$*.log flow/handoff.tcl

# Shift-mode models of the scan ports. Make takes this rule before the one
# above for tpg_top_shift_*.lib, since its stem is the shorter.
$(HANDOFF)/$(1)/tpg_top_shift_%.lib: $(HANDOFF)/$(1)/tpg_top_%.spef constraints/shift.sdc flow/handoff.tcl
	@mkdir -p $(HANDOFF)/logs
	$$(HANDOFF_ENV_$(1)) HANDOFF_VIEW=lib HANDOFF_MODE=shift HANDOFF_CORNER=$$* \
	    $$(OPENROAD) -log $(HANDOFF)/logs/$(1)_lib_shift_$$*.log flow/handoff.tcl

# Both modes' constraints are written against the slow corner's parasitics
$(HANDOFF)/$(1)/tpg_top_%.sdc: $(HANDOFF)/$(1)/tpg_top_slow.spef constraints/%.sdc flow/handoff.tcl
	@mkdir -p $(HANDOFF)/logs
	$$(HANDOFF_ENV_$(1)) HANDOFF_VIEW=sdc HANDOFF_MODE=$$* \
	    $$(OPENROAD) -log $(HANDOFF)/logs/$(1)_sdc_$$*.log flow/handoff.tcl

# The views' own check, then their acceptance as the chip reads them
handoff-$(1): $$(HANDOFF_VIEWS_$(1))
	scripts/check_handoff.sh $(HANDOFF) $(1)
	ACCEPT_OPENROAD="$$(OPENROAD)" scripts/check_handoff_accept.sh $(HANDOFF) $(1) $(2)
endef

$(eval $(call handoff_level,tpg,$(BUILD),$(TPG_RCX_RULES),$(HANDOFF_RC_SCALE)))
$(eval $(call handoff_level,tpg_eco,$(ECO_BUILD),$(TPG_ECO_RCX_RULES),$(HANDOFF_RC_SCALE)))
$(eval $(call handoff_level,tpg_eco2,$(ECO2_BUILD),$(TPG_ECO2_RCX_RULES),$(HANDOFF_RC_SCALE)))
$(eval $(call handoff_level,tpg_eco3,$(ECO3_BUILD),$(TPG_ECO3_RCX_RULES),$(HANDOFF_RC_SCALE)))
$(eval $(call handoff_level,tpg_eco4,$(ECO4_BUILD),$(TPG_ECO4_RCX_RULES),$(HANDOFF_RC_SCALE)))
$(eval $(call handoff_level,tpg_eco5,$(ECO5_BUILD),$(TPG_ECO5_RCX_RULES),$(HANDOFF_RC_SCALE)))

handoff: handoff-tpg handoff-tpg_eco handoff-tpg_eco2 handoff-tpg_eco3 handoff-tpg_eco4 handoff-tpg_eco5

check-handoff:
	scripts/check_handoff.sh $(HANDOFF) tpg tpg_eco tpg_eco2 tpg_eco3 tpg_eco4 tpg_eco5
