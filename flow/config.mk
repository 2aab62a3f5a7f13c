PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME = gau
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/gau_func.sdc
export SHIFT_SDC_FILE = $(PROJECT_ROOT)/constraints/gau_shift.sdc

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# DFFHQx4 has no scan twin, so it joins the platform's list. The list is
# passed on make's command line, because the platform assigns it.
export FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

# macros
export MACROS = fakeram7_128x64 fakeram_256x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# views of the openroad stages
cell_lib_names = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
                 SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
cell_libs = $(foreach vt,$(ASAP7_USE_VT),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(subst %,$(vt)_$(1),$(cell_lib_names))))
export CORNERS = slow fast
export SLOW_LIB_FILES = $(call cell_libs,SS) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(call cell_libs,FF) $(ADDITIONAL_LIBS)
export STAGE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                    $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
                    $(ADDITIONAL_LEFS)
export TAP_CELL = TAPCELL_ASAP7_75t_$(subst VT,,$(firstword $(ASAP7_USE_VT)))

# floorplan
export OUTLINE_ASPECT = 1.4
# The outline was fixed at RTL freeze, 1.4 tall by 1 wide, on steps of
# 1.35 x 1.89 um that stay on the site and row grid.
export DIE_WIDTH = 139.05
export DIE_HEIGHT = 194.67
export CORE_UTILIZATION = 52
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# scan
export SCAN_CHAINS = 16
