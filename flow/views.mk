# Hand-off views of A0 (the flow's database) and B0 (the ECO's), each in
# build/views/a0 or b0. Nothing here is committed.
VIEWS_BUILD ?= build/views
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift
VIEWS_FROM_a0 = $(FLOW_BUILD)/6_final
VIEWS_FROM_b0 = $(ECO_FINAL)
VIEWS_SDC_a0 = constraints/gau_$(1).sdc
VIEWS_SDC_b0 = constraints/gau_$(1)_b0.sdc
VIEWS_OPENROAD = nice openroad -exit -no_init -threads 1
VIEWS_FILES = gau.gds gau.lef gau.v gau_pins.csv $(foreach corner,$(VIEWS_CORNERS),gau_$(corner).lib gau_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),gau_$(mode).sdc)

.PHONY: views views-a0 views-b0
views: views-a0 views-b0
views-a0: $(addprefix $(VIEWS_BUILD)/a0/,$(VIEWS_FILES))
views-b0: $(addprefix $(VIEWS_BUILD)/b0/,$(VIEWS_FILES))

define views_of
$(VIEWS_BUILD)/$(1)/gau.gds: $(VIEWS_FROM_$(1)).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_BUILD)/$(1)/gau.v: $(VIEWS_FROM_$(1)).odb
	@mkdir -p $$(@D)
	cp $(VIEWS_FROM_$(1)).v $$@

$(VIEWS_BUILD)/$(1)/gau.lef: $(VIEWS_FROM_$(1)).odb flow/views_lef.tcl
	@mkdir -p $$(@D)
	VIEW_DB=$$< VIEW_OUT=$$@ $(VIEWS_OPENROAD) flow/views_lef.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }

$(VIEWS_BUILD)/$(1)/gau_pins.csv: $(VIEWS_FROM_$(1)).odb flow/views_pins.tcl
	@mkdir -p $$(@D)
	VIEW_DB=$$< VIEW_OUT=$$@ $(VIEWS_OPENROAD) flow/views_pins.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }

# ASAP7 has one set of extraction rules, so every corner takes the same
# parasitics.
$(VIEWS_BUILD)/$(1)/gau_%.spef: $(VIEWS_FROM_$(1)).odb
	@mkdir -p $$(@D)
	cp $(VIEWS_FROM_$(1)).spef $$@

# one session per corner
$(VIEWS_BUILD)/$(1)/gau_%.lib: $(VIEWS_FROM_$(1)).odb flow/views_liberty.tcl $(call VIEWS_SDC_$(1),func)
	@mkdir -p $$(@D)
	VIEW_CORNER=$$* VIEW_DB=$$< VIEW_SPEF=$(VIEWS_FROM_$(1)).spef VIEW_SDC=$(call VIEWS_SDC_$(1),func) VIEW_OUT=$$@ \
	  $(VIEWS_OPENROAD) flow/views_liberty.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }

$(VIEWS_BUILD)/$(1)/gau_%.sdc: $(VIEWS_FROM_$(1)).odb flow/views_sdc.tcl
	@mkdir -p $$(@D)
	VIEW_CORNER=TT VIEW_DB=$$< VIEW_SPEF=$(VIEWS_FROM_$(1)).spef VIEW_SDC=$$(call VIEWS_SDC_$(1),$$*) VIEW_OUT=$$@ \
	  $(VIEWS_OPENROAD) flow/views_sdc.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
endef

$(foreach design,a0 b0,$(eval $(call views_of,$(design))))
