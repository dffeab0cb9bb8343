# ======================================================================
#  top.mk
#  Synthesis and layout commands of the top level
# ======================================================================

# Included by the Makefile after tools.mk, which gives GATESYN, LAYPNR,
# tool_versions and layout; the Makefile gives BUILD, PLATFORM_DIR,
# slow_liberty and stamp.

# TOP holds the signed-off top: the new RTL's netlist and the ECO's
# result. START holds release 1.3's layout, the ECO's start, built by the
# top's flow from release 1.3's netlist.
TOP          := $(BUILD)/fpr
START        := $(BUILD)/fpr_start
START_NETLIST := eco/release-1.3/fpr.v
export TOP_BUILD := $(START)
TOP_RTL      := $(shell cat rtl/files.f)
TOP_SDC      := $(wildcard constraints/fpr/*.sdc)
TOP_FLOW     := flow/common/libraries.tcl flow/top/macros.tcl
# The tile's products are prerequisites, so make first brings the tile's
# own stages up to date. Given as absolute paths, TILE_VIEWS, TILE_NETLIST
# and TILE_GDS take the tile's files as they stand.
TILE_VIEWS   ?= $(BUILD)/fpr_tile/views
TILE_CHAINS  ?= $(BUILD)/fpr_tile/reports/scan_chains.rpt
TILE_CLOCK   ?= $(BUILD)/fpr_tile/reports/clock_insertion.rpt
TILE_GDS     ?= $(BUILD)/fpr_tile/final.gds
TILE_NETLIST ?= $(BUILD)/fpr_tile/final.v
export TILE_VIEWS TILE_CHAINS TILE_CLOCK

# Views of the tile at every corner, and the stage scripts that time them
tile_views    := $(foreach corner,ss tt ff,$(TILE_VIEWS)/fpr_tile_$(corner).lib)
TOP_TIMED     := flow/common/corners.tcl flow/top/macros.tcl flow/top/clock_report.tcl flow/top/slack_report.tcl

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

.PHONY: top-synth top-floorplan top-pdn top-place top-bumps top-cts top-groute top-route top-eco top-eco-case \
        top-finish start-gds top-gds \
        top-check top-check-fails top-scan-sim top-scan-sim-fails

top-synth: $(TOP)/synth.v
top-floorplan: $(START)/1_floorplan.odb
top-pdn: $(START)/2_pdn.odb
top-place: $(START)/3_place.odb
top-bumps: signoff/fpr_bumps.toml
top-cts: $(START)/4_cts.odb
top-groute: $(START)/5_1_groute.odb
top-route: $(START)/5_route.odb
top-eco: $(START)/5_eco.odb
top-finish: $(START)/final.odb
start-gds: $(START)/final.gds

# The layout stages build release 1.3's layout, the ECO's start; top-gds
# is the signed-off top, the ECO's result (Makefile).

# Synthesis
$(TOP)/stamps/synth: rtl/files.f $(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/top.mk \
                     $(TILE_VIEWS)/fpr_tile_ss.lib FORCE
	$(call stamp,$(filter-out FORCE,$^),$(top_liberty))

$(TOP)/synth.v: $(TOP)/stamps/synth
	@mkdir -p $(TOP)/logs
	rm -rf $(TOP)/synth_stages
	$(call synthesize_top,$(TOP)/logs/0_synth.log)

# Release 1.3's netlist, the start's, is taken as committed
$(START)/synth.v: $(START_NETLIST)
	@mkdir -p $(@D)/logs
	cp $< $@

# Floorplan, power grid and placement
$(START)/stamps/floorplan: $(START)/synth.v flow/top/floorplan.tcl flow/top/scan_swap.tcl $(TOP_FLOW) \
                         $(TILE_VIEWS)/fpr_tile.lef FORCE
	$(call stamp,$(filter-out FORCE,$^),$(VT_LIST))

$(START)/1_floorplan.odb: $(START)/stamps/floorplan
	$(call layout,flow/top/floorplan.tcl,$(START)/logs/1_floorplan.log)

$(START)/stamps/pdn: $(START)/1_floorplan.odb flow/top/pdn.tcl flow/top/bumps.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(START)/2_pdn.odb: $(START)/stamps/pdn
	$(call layout,flow/top/pdn.tcl,$(START)/logs/2_pdn.log)

$(START)/stamps/place: $(START)/2_pdn.odb flow/top/place.tcl flow/top/scan_stitch.tcl flow/common/spares.tcl $(TOP_FLOW) $(TOP_SDC) \
                     $(TILE_VIEWS)/fpr_tile_ss.lib $(TILE_CHAINS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(VT_LIST))

$(START)/3_place.odb: $(START)/stamps/place
	$(call layout,flow/top/place.tcl,$(START)/logs/3_place.log)

# Bump feed points for the sign-off's power sources, from the placed die
signoff/fpr_bumps.toml: $(START)/3_place.odb flow/top/bumps.tcl
	tclsh flow/top/bumps.tcl $(START)/3_place.def $@

# Clock tree and timing repair at every corner
$(START)/stamps/cts: $(START)/3_place.odb flow/top/cts.tcl $(TOP_TIMED) $(TOP_SDC) $(tile_views) $(TILE_CLOCK) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(VT_LIST) $(THREADS))

$(START)/4_cts.odb: $(START)/stamps/cts
	$(call layout,flow/top/cts.tcl,$(START)/logs/4_cts.log)

# Global route and repair on its wires
$(START)/stamps/groute: $(START)/4_cts.odb flow/top/groute.tcl $(TOP_TIMED) $(TOP_SDC) $(tile_views) $(TILE_CLOCK) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(VT_LIST) $(THREADS))

$(START)/5_1_groute.odb: $(START)/stamps/groute
	$(call layout,flow/top/groute.tcl,$(START)/logs/5_1_groute.log)

# Detailed route and repair on extracted wires
$(START)/stamps/route: $(START)/5_1_groute.odb flow/top/route.tcl $(TOP_TIMED) $(TOP_SDC) $(tile_views) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(VT_LIST) $(THREADS))

$(START)/5_route.odb: $(START)/stamps/route
	$(call layout,flow/top/route.tcl,$(START)/logs/5_route.log)

# ECO: findings of every mode and corner on extracted wires, repaired on
# the routed layout
$(START)/stamps/eco: $(START)/5_route.odb flow/top/eco.tcl flow/common/eco.tcl $(TOP_TIMED) $(TOP_SDC) $(tile_views) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(VT_LIST) $(THREADS))

$(START)/5_eco.odb: $(START)/stamps/eco
	$(call layout,flow/top/eco.tcl,$(START)/logs/5_eco.log)

# The ECO on a damaged routed copy; eco_case is in the Makefile.
top-eco-case: $(START)/5_route.odb
	@$(call eco_case,top,$(START),flow/top/eco.tcl,TOP_BUILD)

# Fill, final database, netlist, the top's own stream and parasitics
$(START)/stamps/finish: $(START)/5_eco.odb flow/top/finish.tcl $(TOP_TIMED) $(TOP_SDC) $(tile_views) $(TILE_CLOCK) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(VT_LIST))

$(START)/final.odb $(START)/final.def $(START)/final.v $(START)/final.spef $(START)/top_only.gds &: $(START)/stamps/finish
	$(call layout,flow/top/finish.tcl,$(START)/logs/6_finish.log)

# GDS with the routed tile merged in
$(START)/final.gds: $(START)/top_only.gds $(TILE_GDS) flow/top/merge_gds.py
	$(PYTHON_EXE) flow/top/merge_gds.py $(START)/top_only.gds $(TILE_GDS) $@ > $(START)/logs/7_merge_gds.log 2>&1 \
	    || { tail -5 $(START)/logs/7_merge_gds.log; exit 1; }

# Floorplan and scan targets of the placed top
# TOP_CHECKED may name a later stage's database; the chain file and the
# report lie in its folder. Sign-off checks the ECO's result.
TOP_CHECKED ?= $(START)/3_place.odb
top_check = export CHECK_PLACED=$(1) CHECK_CHAINS=$(3) CHECK_FLOW=flow/top; \
            $(LAYPNR) -threads $(THREADS) -no_splash -exit scripts/check_top.tcl > $(2) 2>&1

top-check: $(TOP_CHECKED)
	@mkdir -p $(dir $(TOP_CHECKED))reports
	@$(call top_check,$(TOP_CHECKED),$(dir $(TOP_CHECKED))reports/check_top.rpt,$(dir $(TOP_CHECKED))scan_chains.txt); status=$$?; \
	    grep -E '^(PASS|FAIL|check_top)' $(dir $(TOP_CHECKED))reports/check_top.rpt; exit $$status

# The check must fail on each planted fault, on the item that the fault breaks.
TOP_FAULTS := latch:lockup_latches orientation:tile_orientation channel:channels chain:scan_chains

top-check-fails: $(START)/3_place.odb
	@mkdir -p $(START)/faults
	@for entry in $(TOP_FAULTS); do \
	    fault=$${entry%%:*}; item=$${entry##*:}; \
	    export CHECK_PLACED=$(START)/3_place.odb FAULT=$$fault FAULT_OUT=$(START)/faults/$$fault.odb; \
	    $(LAYPNR) -no_splash -exit scripts/check_top_faults.tcl > $(START)/faults/$$fault.log 2>&1 \
	        || { echo "fault $$fault: not planted"; tail -5 $(START)/faults/$$fault.log; exit 1; }; \
	    if $(call top_check,$(START)/faults/$$fault.odb,$(START)/faults/$$fault.rpt,$(START)/scan_chains.txt); then \
	        echo "fault $$fault: the check passed"; exit 1; \
	    fi; \
	    grep -q "^FAIL $$item " $(START)/faults/$$fault.rpt \
	        || { echo "fault $$fault: $$item did not fail"; grep -E '^(PASS|FAIL)' $(START)/faults/$$fault.rpt; exit 1; }; \
	    echo "fault $$fault: $$(grep "^FAIL $$item " $(START)/faults/$$fault.rpt)"; \
	done

# Shift through every chain of the routed netlist, with the tile's routed
# netlist and cell models read from Liberty
SCAN_NETLIST ?= $(TOP)/final.v
SCAN_SIM     := $(TOP)/scan_sim
POPPY        ?= poppy

$(SCAN_SIM)/cells.v: scripts/scan_shift_models.sh $(slow_liberty)
	@mkdir -p $(@D)
	scripts/scan_shift_models.sh $@ $(slow_liberty)

top-scan-sim: $(SCAN_SIM)/cells.v $(SCAN_NETLIST) $(TILE_NETLIST) $(TOP)/scan_chains.txt scripts/scan_shift_tb.sv
	@printf '%s\n' $(SCAN_SIM)/cells.v tb/fpr_sram_faults_pkg.sv tb/fakeregfile_64x64.sv tb/fakeram7_64x256.sv \
	    tb/fakeram7_128x64.sv $(TILE_NETLIST) $(SCAN_NETLIST) scripts/scan_shift_tb.sv > $(SCAN_SIM)/files.f
	$(POPPY) sim -f $(SCAN_SIM)/files.f --top scan_shift_tb --seed 1 +chains=$(TOP)/scan_chains.txt \
	    > $(SCAN_SIM)/shift.log 2>&1 || { tail -20 $(SCAN_SIM)/shift.log; exit 1; }
	@grep '^scan_shift: PASS' $(SCAN_SIM)/shift.log

# The shift test must fail when one chain's length is given one too long.
top-scan-sim-fails: $(SCAN_SIM)/cells.v $(SCAN_NETLIST) $(TILE_NETLIST) $(TOP)/scan_chains.txt scripts/scan_shift_tb.sv
	@sed -E 's/^(chain 5 scan_in\[5\] scan_out\[5\] length )([0-9]+)/echo "\1$$((\2 + 1))"/e' \
	    $(TOP)/scan_chains.txt > $(SCAN_SIM)/wrong_chains.txt
	@if $(POPPY) sim -f $(SCAN_SIM)/files.f --top scan_shift_tb --seed 1 +chains=$(SCAN_SIM)/wrong_chains.txt \
	    > $(SCAN_SIM)/wrong.log 2>&1; then echo "scan shift passed a wrong chain length"; exit 1; fi
	@grep 'scan_shift: FAIL' $(SCAN_SIM)/wrong.log

# Four-state simulation with the kit's gate models, whose specify blocks
# are left out: $(call simulate,FILE_LIST,TOP,LOG,PLUSARGS)
simulate = $(POPPY) sim -f $(1) --top $(2) --seed 1 -nospecify $(4) > $(3) 2>&1
