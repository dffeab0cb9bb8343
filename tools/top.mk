# ======================================================================
#  top.mk
#  Synthesis and layout commands of the top level
# ======================================================================

# Included by the Makefile after tools.mk, which gives GATESYN, LAYPNR,
# tool_versions and layout; the Makefile gives BUILD, PLATFORM_DIR,
# slow_liberty and stamp.

TOP          := $(BUILD)/fpr
TOP_RTL      := $(shell cat rtl/files.f)
TOP_SDC      := $(wildcard constraints/fpr/*.sdc)
TOP_FLOW     := flow/common/libraries.tcl flow/top/macros.tcl
TILE_VIEWS   ?= $(BUILD)/fpr_tile/views
export TILE_VIEWS

# The SRAM views are typical only and serve the slow corner too; the
# tile is a black box timed by its placed view. Macros come last, as the
# first library sets the units.
top_liberty := $(slow_liberty) \
               $(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeregfile_64x64.lib fakeram7_64x256.lib fakeram7_128x64.lib) \
               $(TILE_VIEWS)/fpr_tile_ss.lib

# Synthesis of the top: $(call synthesize_top,LOG)
synthesize_top = LIBERTY_FILES="$(top_liberty)" RESET_INPUTS="rst_n trst_n" \
                 $(GATESYN) tools/synth.tcl fpr rtl/files.f constraints/fpr/func.sdc $(TOP) > $(1) 2>&1 \
                 || { tail -20 $(1); exit 1; }

.PHONY: top-synth top-floorplan top-pdn top-place top-bumps

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/1_floorplan.odb
top-pdn: $(TOP)/2_pdn.odb
top-place: $(TOP)/3_place.odb
top-bumps: signoff/fpr_bumps.toml

# Synthesis
$(TOP)/stamps/synth: rtl/files.f $(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/top.mk \
                     $(TILE_VIEWS)/fpr_tile_ss.lib FORCE
	$(call stamp,$(filter-out FORCE,$^),$(top_liberty))

$(TOP)/synth.v: $(TOP)/stamps/synth
	@mkdir -p $(TOP)/logs
	rm -rf $(TOP)/synth_stages
	$(call synthesize_top,$(TOP)/logs/0_synth.log)

# Floorplan, power grid and placement
$(TOP)/stamps/floorplan: $(TOP)/synth.v flow/top/floorplan.tcl $(TOP_FLOW) $(TILE_VIEWS)/fpr_tile.lef FORCE
	$(call stamp,$(filter-out FORCE,$^),$(VT_LIST))

$(TOP)/1_floorplan.odb: $(TOP)/stamps/floorplan
	$(call layout,flow/top/floorplan.tcl,$(TOP)/logs/1_floorplan.log)

$(TOP)/stamps/pdn: $(TOP)/1_floorplan.odb flow/top/pdn.tcl flow/top/bumps.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP)/2_pdn.odb: $(TOP)/stamps/pdn
	$(call layout,flow/top/pdn.tcl,$(TOP)/logs/2_pdn.log)

$(TOP)/stamps/place: $(TOP)/2_pdn.odb flow/top/place.tcl $(TOP_FLOW) $(TOP_SDC) \
                     $(TILE_VIEWS)/fpr_tile_ss.lib FORCE
	$(call stamp,$(filter-out FORCE,$^),$(VT_LIST))

$(TOP)/3_place.odb: $(TOP)/stamps/place
	$(call layout,flow/top/place.tcl,$(TOP)/logs/3_place.log)

# Bump feed points for the sign-off's power sources, from the placed die
signoff/fpr_bumps.toml: $(TOP)/3_place.odb flow/top/bumps.tcl
	tclsh flow/top/bumps.tcl $(TOP)/3_place.def $@
