# ======================================================================
#  Makefile
#  Build targets of the resolver
# ======================================================================

THREADS ?= 4
VT_LIST ?= RVT LVT
export THREADS VT_LIST

BUILD        := build
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Slow corner Liberty of the flavours in use, RVT first
slow_liberty := $(foreach vt,$(VT_LIST),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
                  INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
                  SEQ_$(vt)_SS_nldm_220123.lib))

include tools/tools.mk

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-eco tile-eco-case tile-finish tile-timing \
        tile-views tile-eq tile-check tile-feed-points FORCE
FORCE:

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stage depends on a stamp that holds the checksums of its inputs, the
# tool versions and its settings. The stamp is rewritten only when that
# text changes, so a stage reruns on a change of content, never of date.
# $(call stamp,INPUTS,SETTINGS)
define stamp
	@mkdir -p $(dir $@)
	@{ $(tool_versions); echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------

TILE     := $(BUILD)/fpr_tile
TILE_RTL ?= rtl/fpr_clock_gate.sv $(sort $(wildcard rtl/fpr_tile*.sv))
TILE_SDC := $(wildcard constraints/fpr_tile/*.sdc)
CORNERS  := SS TT FF
TILE_MODES := func shift capture

tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/2_pdn.odb
tile-place: $(TILE)/3_place.odb
tile-cts: $(TILE)/4_cts.odb
tile-route: $(TILE)/5_route.odb
tile-eco: $(TILE)/5_eco.odb
tile-finish: $(TILE)/final.gds
tile-timing: $(foreach mode,$(TILE_MODES),$(TILE)/reports/final_timing_$(mode).rpt)
tile-views: $(TILE)/views/fpr_tile.lef
tile-eq: $(TILE)/eq/passed

# Synthesis
$(TILE)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(TILE_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TILE)/stamps/synth: $(TILE)/files.f $(TILE_RTL) $(TILE_SDC) tools/synth.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(slow_liberty))

$(TILE)/synth.v: $(TILE)/stamps/synth
	@mkdir -p $(TILE)/logs
	rm -rf $(TILE)/synth_stages
	@$(call synthesize,fpr_tile,$(TILE)/files.f,constraints/fpr_tile/func.sdc,$(TILE),$(TILE)/logs/0_synth.log)

# Floorplan and power grid
$(TILE)/stamps/floorplan: $(TILE)/synth.v flow/tile/floorplan.tcl flow/common/libraries.tcl flow/common/spares.tcl \
                          flow/common/scan_swap.tcl $(TILE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(VT_LIST))

$(TILE)/1_floorplan.odb: $(TILE)/stamps/floorplan
	@$(call layout,flow/tile/floorplan.tcl,$(TILE)/logs/1_floorplan.log)

$(TILE)/stamps/pdn: $(TILE)/1_floorplan.odb flow/tile/pdn.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TILE)/2_pdn.odb: $(TILE)/stamps/pdn
	@$(call layout,flow/tile/pdn.tcl,$(TILE)/logs/2_pdn.log)

# Placement, scan stitch and placed timing
$(TILE)/stamps/place: $(TILE)/2_pdn.odb flow/tile/place.tcl flow/common/libraries.tcl flow/common/spares.tcl \
                      flow/common/scan_stitch.tcl $(TILE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(VT_LIST))

$(TILE)/3_place.odb: $(TILE)/stamps/place
	@$(call layout,flow/tile/place.tcl,$(TILE)/logs/3_place.log)

# Clock tree and timing repair at every corner
$(TILE)/stamps/cts: $(TILE)/3_place.odb flow/tile/cts.tcl flow/tile/clock_report.tcl flow/common/corners.tcl \
                    $(TILE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(VT_LIST))

$(TILE)/4_cts.odb: $(TILE)/stamps/cts
	@$(call layout,flow/tile/cts.tcl,$(TILE)/logs/4_cts.log)

# Global and detailed routing, repair on extracted wires
$(TILE)/stamps/route: $(TILE)/4_cts.odb flow/tile/route.tcl flow/common/corners.tcl $(TILE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(VT_LIST))

$(TILE)/5_route.odb: $(TILE)/stamps/route
	@$(call layout,flow/tile/route.tcl,$(TILE)/logs/5_route.log)

# ECO: findings of every mode and corner on extracted wires, repaired on
# the routed layout
$(TILE)/stamps/eco: $(TILE)/5_route.odb flow/tile/eco.tcl flow/common/eco.tcl flow/common/corners.tcl \
                    $(TILE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(VT_LIST) $(THREADS))

$(TILE)/5_eco.odb: $(TILE)/stamps/eco
	@$(call layout,flow/tile/eco.tcl,$(TILE)/logs/5_eco.log)

# The ECO on a routed copy with slowed paths and hold buffers taken out
# (tests/cases/eco_damage.tcl) must find violations and leave none.
# $(call eco_case,LEVEL,BUILD,SCRIPT,BUILD_VARIABLE)
eco_case = mkdir -p $(2)/eco_case && \
           (export DAMAGE_LEVEL=$(1) DAMAGE_IN=$(2)/5_route.odb DAMAGE_OUT=$(2)/eco_case/5_route.odb; \
            $(call layout,tests/cases/eco_damage.tcl,$(2)/eco_case/damage.log)) && \
           (export $(4)=$(2)/eco_case; $(call layout,$(3),$(2)/eco_case/eco.log)) && \
           grep '^violations in all' $(2)/eco_case/reports/eco.rpt && \
           grep '^violations in all' $(2)/eco_case/reports/eco.rpt | awk 'NR == 1 { before = $$4 } \
               NR == 2 { after = $$4 } \
               END { if (NR != 2 || before == 0 || after != 0) { print "eco: the damaged copy was not repaired"; exit 1 } }'

tile-eco-case: $(TILE)/5_route.odb
	@$(call eco_case,tile,$(TILE),flow/tile/eco.tcl,TILE_BUILD)

# Fill, final database, netlist, GDS and parasitics
$(TILE)/stamps/finish: $(TILE)/5_eco.odb flow/tile/finish.tcl flow/tile/clock_report.tcl \
                       flow/common/corners.tcl $(TILE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(VT_LIST))

$(TILE)/final.odb $(TILE)/final.def $(TILE)/final.v $(TILE)/final.gds $(TILE)/final.spef &: $(TILE)/stamps/finish
	@$(call layout,flow/tile/finish.tcl,$(TILE)/logs/6_finish.log)

# Routed timing, one session a mode
$(TILE)/stamps/timing: $(TILE)/final.odb $(TILE)/final.spef flow/tile/timing.tcl flow/common/corners.tcl \
                       $(TILE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(VT_LIST))

$(TILE)/reports/final_timing_%.rpt: $(TILE)/stamps/timing
	@export MODE=$*; $(call layout,flow/tile/timing.tcl,$(TILE)/logs/7_timing_$*.log)

# Abstract and timing views of the routed tile, one session a corner
$(TILE)/stamps/views: $(TILE)/final.odb $(TILE)/final.spef flow/tile/views.tcl flow/common/libraries.tcl \
                      $(TILE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(VT_LIST))

$(TILE)/views/fpr_tile.lef: $(TILE)/stamps/views
	@for corner in $(CORNERS); do \
	    export CORNER=$$corner; $(call layout,flow/tile/views.tcl,$(TILE)/logs/8_views_$$corner.log); \
	done

# The timing views come from the same sessions as the abstract
$(TILE)/views/fpr_tile_ss.lib $(TILE)/views/fpr_tile_tt.lib $(TILE)/views/fpr_tile_ff.lib: $(TILE)/views/fpr_tile.lef
	@test -f $@

# Feed points of the tile's drop analysis at the top's M7 vias, written
# into the [power] table of the sign-off configuration
tile-feed-points: $(TILE)/final.odb scripts/tile_feed_points.tcl flow/top/pdn.tcl flow/top/floorplan.tcl
	@mkdir -p $(TILE)/reports
	@$(call layout,scripts/tile_feed_points.tcl,$(TILE)/reports/feed_points.log)
	@tail -1 $(TILE)/reports/feed_points.log

# Equivalence of the synthesized netlist with the RTL
TILE_EQ := $(abspath $(shell realpath -m $(TILE)))/eq

$(TILE)/stamps/eq: $(TILE)/synth.v $(TILE)/files.f $(TILE_RTL) tools/eqcheck_job.yaml.in FORCE
	$(call stamp,$(filter-out FORCE,$^),$(slow_liberty))

$(TILE)/eq/passed: $(TILE)/stamps/eq
	rm -rf $(TILE_EQ) && mkdir -p $(TILE_EQ)/in
	cp $(TILE)/synth.v $(TILE_EQ)/in/netlist.v
	cp -r $(TILE)/synth_stages $(TILE_EQ)/in/stages
	@$(call eq_reference,fpr_tile,$(TILE_EQ)/in/reference.v,$(TILE_RTL),$(TILE_EQ)/reference.log)
	@$(call eq_job,fpr_tile,$(TILE_EQ))
	@$(call eq_run,$(TILE_EQ))
	touch $@

# Floorplan and scan targets of the placed tile
# CHECK_PLACED, CHECK_FLOORPLAN and CHECK_FLOW may name other layouts or
# scripts to be judged.
CHECK_PLACED    ?= $(TILE)/3_place.odb
CHECK_FLOORPLAN ?= $(TILE)/1_floorplan.def
CHECK_FLOW      ?= flow/tile

tile-check: $(if $(filter $(TILE)/3_place.odb,$(CHECK_PLACED)),$(TILE)/3_place.odb)
	@mkdir -p $(TILE)/reports
	@export CHECK_PLACED=$(CHECK_PLACED) CHECK_FLOORPLAN=$(CHECK_FLOORPLAN) CHECK_FLOW=$(CHECK_FLOW); $(call layout,scripts/check_floorplan.tcl,$(TILE)/reports/check_floorplan.rpt)
	@grep -E '^(PASS|FAIL|check_floorplan)' $(TILE)/reports/check_floorplan.rpt

# ----------------------------------------------------------------------
# Checks of the placed tile
# ----------------------------------------------------------------------

.PHONY: tile-place-check tile-check-fails

# Constraints that match nothing, unconstrained endpoints, illegal macros
# and supply pins without a supply net
tile-place-check: $(TILE)/3_place.odb
	@mkdir -p $(TILE)/reports
	@export CHECK_DB=$(TILE)/3_place.odb CHECK_SDC=constraints/fpr_tile/func.sdc; \
	    $(call layout,flow/common/check_placed.tcl,$(TILE)/reports/check_placed.rpt)
	@grep -E '^(PASS|FAIL)' $(TILE)/reports/check_placed.rpt

# Each own check must fail on a bad input from tests/cases
tile-check-fails: $(TILE)/3_place.odb
	@mkdir -p $(BUILD)/cases
	@if (export CHECK_DB=$(TILE)/3_place.odb CHECK_SDC=tests/cases/unmatched_constraint.sdc; \
	    $(call layout,flow/common/check_placed.tcl,$(BUILD)/cases/unmatched_constraint.log)) > /dev/null; then \
	    echo "check_placed passed a constraint that matches nothing"; exit 1; fi
	@grep -q '^FAIL  constraints_match' $(BUILD)/cases/unmatched_constraint.log
	@echo "check_placed fails on tests/cases/unmatched_constraint.sdc, as it must"
	@tests/cases/signal_layer_m7.sh $(BUILD)/cases/flow_m7
	@if $(MAKE) --no-print-directory tile-check CHECK_FLOW=$(BUILD)/cases/flow_m7 \
	    > $(BUILD)/cases/signal_layer_m7.log 2>&1; then \
	    echo "check_floorplan passed signals on M7"; exit 1; fi
	@grep -q '^FAIL routing_layers\|^FAIL  routing_layers' $(BUILD)/cases/signal_layer_m7.log
	@echo "check_floorplan fails on tests/cases/signal_layer_m7.sh, as it must"

# ----------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------

include tools/top.mk

# ----------------------------------------------------------------------
# Metal-only ECO of the top through its spare cells
# ----------------------------------------------------------------------

# Release 1.4 is release 1.3's routed top, rebuilt from its committed
# netlist into $(START), with the new RTL's logic made in metal through
# the spares (doc/plan.rst, section 16). eco/spare_map.py finds the nets
# and pins of the start to rewire and the new logic that they need,
# synthesis maps that logic onto the spare kinds, and eco/spare_map.py
# then assigns each gate to a spare and writes the connections.
# eco/spare_apply.tcl makes them, flow/top/eco_route.tcl routes the
# changed nets with every other wire held, and eco/finish.tcl writes the
# final database, netlist, GDS and parasitics.
.PHONY: eco-start eco-patch eco-map-fails

ECO_DIR      := $(TOP)/eco
SPARES_USED  ?= eco/spares_used.csv
ECO_LIBERTY  := $(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeregfile_64x64.lib fakeram7_64x256.lib fakeram7_128x64.lib) \
                $(TILE_VIEWS)/fpr_tile_ss.lib

# Endpoints that scan adds, and the spares themselves, are not compared;
# scan_en is held low as in the sign-off's functional mode.
eco_compare := --hold scan_en=0 --ignore '<port>/scan_out*' 'u_tile*/scan_in*' '*/SE' '*/SI' 'scan_lockup_*' 'spare_*'

# $(call eco_cones,OLD_NETLIST,NEW_NETLIST,DIR)
eco_cones = python3 eco/spare_map.py cones --old $(1) --new $(2) --liberty $(slow_liberty) \
                --macro-liberty $(ECO_LIBERTY) $(eco_compare) --out $(3) > $(3)/cones.log 2>&1 \
                || { tail -5 $(3)/cones.log; exit 1; }

# $(call eco_assign,OLD_NETLIST,DEF,CHAINS,DIR,EXTRA)
eco_assign = python3 eco/spare_map.py assign --old $(1) --def $(2) --chains $(3) --fixes $(4)/fixes.json \
                 --mapped $(4)/patch_mapped.v --liberty $(slow_liberty) --macro-liberty $(ECO_LIBERTY) \
                 --tcl $(4)/connections.tcl --chains-out $(4)/scan_chains.txt --use-list $(4)/spares_used.csv \
                 --report $(4)/assign.rpt $(5)

eco-start: $(ECO_DIR)/start.rpt
eco-patch: $(TOP)/final.def

# The rebuilt start must equal release 1.3's routed layout, both levels.
$(ECO_DIR)/start.rpt: $(START)/final.def $(TILE)/final.def eco/release-1.3/final.def.sha256 \
                      eco/release-1.3/fpr_tile.final.def.sha256
	@mkdir -p $(@D)
	@{ (cd $(START) && sha256sum -c $(CURDIR)/eco/release-1.3/final.def.sha256) && \
	   (cd $(TILE) && sha256sum -c $(CURDIR)/eco/release-1.3/fpr_tile.final.def.sha256); } > $@ 2>&1 \
	    || { cat $@; rm -f $@; echo "eco: the rebuilt start differs from release 1.3's routed layout"; exit 1; }
	@echo "eco: $(START)/final.def and $(TILE)/final.def equal release 1.3's"

# Rewiring and new logic, then the logic on the spare kinds
$(ECO_DIR)/fixes.json $(ECO_DIR)/patch_logic.v $(ECO_DIR)/dont_use.txt $(ECO_DIR)/patch_ports.txt &: $(TOP)/synth.v $(START)/final.v \
        $(ECO_DIR)/start.rpt eco/spare_map.py eco/patch.py
	$(call eco_cones,$(START)/final.v,$(TOP)/synth.v,$(ECO_DIR))
	@tail -1 $(ECO_DIR)/cones.log

# Arrival and required times of the patch's ports from the start's
# routed layout, so that the logic is mapped for delay
$(ECO_DIR)/patch.sdc: $(ECO_DIR)/fixes.json $(START)/final.odb $(START)/final.spef eco/patch_timing.tcl $(TOP_TIMED) \
                      $(TOP_SDC) $(tile_views)
	@export ECO_START=$(START) ECO_PORTS=$(ECO_DIR)/patch_ports.txt ECO_SDC=$@; \
	    $(call layout,eco/patch_timing.tcl,$(ECO_DIR)/patch_timing.log)

$(ECO_DIR)/patch_mapped.v: $(ECO_DIR)/patch_logic.v $(ECO_DIR)/dont_use.txt $(ECO_DIR)/patch.sdc
	$(call map_to_spares,$<,$(ECO_DIR)/dont_use.txt,$@,$(ECO_DIR)/map.log,$(ECO_DIR)/patch.sdc)

$(ECO_DIR)/connections.tcl $(ECO_DIR)/scan_chains.txt $(ECO_DIR)/spares_used.csv &: $(ECO_DIR)/patch_mapped.v \
        $(ECO_DIR)/patch.sdc $(ECO_DIR)/fixes.json $(START)/final.def $(START)/scan_chains.txt eco/spare_map.py
	$(call eco_assign,$(START)/final.v,$(START)/final.def,$(START)/scan_chains.txt,$(ECO_DIR),--sdc $(ECO_DIR)/patch.sdc)

$(TOP)/scan_chains.txt: $(ECO_DIR)/scan_chains.txt
	cp $< $@

# Connections made on the routed start, and the changed nets routed
$(ECO_DIR)/patched.def $(ECO_DIR)/nets.txt &: $(ECO_DIR)/connections.tcl $(START)/final.odb eco/spare_apply.tcl
	@export ECO_START=$(START)/final.odb ECO_CONNECTIONS=$(ECO_DIR)/connections.tcl ECO_DEF=$(ECO_DIR)/patched.def \
	    ECO_NETS=$(ECO_DIR)/nets.txt; $(call layout,eco/spare_apply.tcl,$(ECO_DIR)/apply.log)

$(TOP)/stamps/eco_route: $(ECO_DIR)/patched.def $(ECO_DIR)/nets.txt flow/top/eco_route.tcl eco/splice_def.py \
                         $(TILE_VIEWS)/fpr_tile.lef FORCE
	$(call stamp,$(filter-out FORCE,$^),$(VT_LIST))

$(ECO_DIR)/routed.def: $(TOP)/stamps/eco_route
	@export ECO_DEF_IN=$(ECO_DIR)/patched.def ECO_NETS=$(ECO_DIR)/nets.txt ECO_DEF_OUT=$@ \
	    ECO_REPORT=$(ECO_DIR)/route/eco_route.rpt; $(call layout,flow/top/eco_route.tcl,$(ECO_DIR)/route.log)

# Final database, netlist, the top's own stream and parasitics
$(TOP)/stamps/eco_finish: $(ECO_DIR)/routed.def eco/finish.tcl $(TOP_TIMED) $(TOP_SDC) $(tile_views) $(TILE_CLOCK) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(VT_LIST))

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef $(TOP)/top_only.gds &: $(TOP)/stamps/eco_finish
	@mkdir -p $(TOP)/logs $(TOP)/reports
	@export ECO_DEF=$(ECO_DIR)/routed.def ECO_BUILD=$(TOP); $(call layout,eco/finish.tcl,$(TOP)/logs/6_finish.log)

$(TOP)/final.gds: $(TOP)/top_only.gds $(TILE_GDS) flow/top/merge_gds.py
	$(PYTHON_EXE) flow/top/merge_gds.py $(TOP)/top_only.gds $(TILE_GDS) $@ > $(TOP)/logs/7_merge_gds.log 2>&1 \
	    || { tail -5 $(TOP)/logs/7_merge_gds.log; exit 1; }

top-gds: $(TOP)/final.gds $(ECO_DIR)/layers.rpt $(ECO_DIR)/use_list.rpt

# Shapes changed by layer against the start. M1 and the masks above M7
# must not change, nor any net that the route did not take.
ECO_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef) \
            $(TILE_VIEWS)/fpr_tile.lef $(addprefix $(PLATFORM_DIR)/lef/,fakeregfile_64x64.lef fakeram7_64x256.lef fakeram7_128x64.lef)

$(ECO_DIR)/layers.rpt: $(START)/final.def $(TOP)/final.def $(ECO_DIR)/routed.def eco/layer_diff.py
	python3 eco/layer_diff.py $(START)/final.def $(TOP)/final.def $(addprefix --lef ,$(ECO_LEFS)) \
	    --nets $(ECO_DIR)/route/eco_route_nets.txt --kept-layers "M1 M8 M9 V7 V8" --report $@.new > $(ECO_DIR)/layers.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/layers.log; rm -f $@.new; exit 1; }
	@mv $@.new $@

# The committed use list must be the one that the assignment writes.
$(ECO_DIR)/use_list.rpt: $(ECO_DIR)/spares_used.csv $(SPARES_USED)
	@if ! diff $(SPARES_USED) $(ECO_DIR)/spares_used.csv > $@; then \
	    cat $@; rm -f $@; echo "eco: $(SPARES_USED) differs from $(ECO_DIR)/spares_used.csv"; exit 1; fi

# The mapping must fail where no free spare of a kind lies within reach,
# and where two gates are given one spare. Run on the placed start and
# the new netlist, without the layout.
ECO_CASES := $(BUILD)/cases/eco_map
eco-map-fails: $(TOP)/synth.v $(START)/3_place.odb $(START)/scan_chains.txt eco/spare_map.py
	@mkdir -p $(ECO_CASES)
	@$(call eco_cones,$(START)/synth.v,$(TOP)/synth.v,$(ECO_CASES))
	@$(call map_to_spares,$(ECO_CASES)/patch_logic.v,$(ECO_CASES)/dont_use.txt,$(ECO_CASES)/patch_mapped.v,$(ECO_CASES)/map.log,)
	@if $(call eco_assign,$(START)/synth.v,$(START)/3_place.def,$(START)/scan_chains.txt,$(ECO_CASES),--reach 5) \
	    > $(ECO_CASES)/far.log 2>&1; then echo "the mapping took a spare beyond its reach"; exit 1; fi
	@grep 'spare_map: FAIL  .* adds .* um of wire, beyond 5.0 um' $(ECO_CASES)/far.log
	@gate=$$(grep -o '^  NOR2x1_ASAP7_75t_R [^ ]*' $(ECO_CASES)/patch_mapped.v | head -2 | awk '{ print $$2 }'); \
	    set -- $$gate; \
	    if $(call eco_assign,$(START)/synth.v,$(START)/3_place.def,$(START)/scan_chains.txt,$(ECO_CASES),--fix $$1=spare_g00_nor2 $$2=spare_g00_nor2) \
	        > $(ECO_CASES)/doubled.log 2>&1; then echo "the mapping gave two gates one spare"; exit 1; fi
	@grep 'spare_map: FAIL  two gates assigned to one spare: spare_g00_nor2' $(ECO_CASES)/doubled.log
	@echo "eco/spare_map.py fails on a spare beyond reach and on two gates given one spare, as it must"

# The band around the output unit with the spares that the ECO uses and
# the nets that it routed, for the README
.PHONY: eco-picture
eco-picture: $(TOP)/final.def $(SPARES_USED) $(ECO_DIR)/routed.def eco/picture.py
	@mkdir -p doc/images $(TOP)/logs
	PICTURE_DEF=$(TOP)/final.def PICTURE_USED=$(SPARES_USED) PICTURE_NETS=$(ECO_DIR)/route/eco_route_nets.txt \
	    PICTURE_PNG=$(CURDIR)/doc/images/fpr_eco_spares.png TILE_VIEWS=$(TILE_VIEWS) \
	    openroad -python -no_splash -exit eco/picture.py > $(TOP)/logs/eco_picture.log 2>&1 \
	    || { tail -20 $(TOP)/logs/eco_picture.log; exit 1; }

# The floorplan and scan checks of the placed top, again on the final
# database with its chains
.PHONY: top-check-final
top-check-final: $(TOP)/final.odb $(TOP)/scan_chains.txt
	@$(MAKE) --no-print-directory top-check TOP_CHECKED=$(TOP)/final.odb

# ----------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------

.PHONY: ci signoff signoff-tile signoff-top

# The checks of every landing; see scripts/ci.sh
ci:
	scripts/ci.sh

# Both levels from a clean checkout to GDS, then the sign-off command and
# the project's own checks of the routed layouts. The tile is signed off
# first, as the top reads its views and its report.
signoff: signoff-tile signoff-top
	$(MAKE) --no-print-directory top-drc-die flat-timing xcheck ir-combined netlist-bist top-oscillation-test \
	    spares-check mutant-proofs tile-gate-proof handoff handoff-check

# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff-tile: tile-finish tile-views
	signoff run signoff/fpr_tile.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/fpr_tile

signoff-top: top-gds top-check top-check-final top-scan-sim
	signoff run signoff/fpr.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/fpr

# ----------------------------------------------------------------------
# Drop map of the top for the README
# ----------------------------------------------------------------------

# scripts/ir_map.py draws the worst VDD drop in each square micron from
# the sign-off's solution of the top, on a fixed scale of 0 to 13 mV, so
# that the pictures of two runs compare. IR_RUN names the run in the
# file's name.
IR_RUN ?= latest
IR_SOLUTION ?= $(BUILD)/signoff/fpr/ir/VDD.voltage.csv

.PHONY: ir-picture
ir-picture: $(IR_SOLUTION) scripts/ir_map.py
	python3 scripts/ir_map.py $(IR_SOLUTION) signoff/fpr_bumps.toml VDD 0.7 13 doc/images/fpr_ir_vdd_$(IR_RUN).png

# ----------------------------------------------------------------------
# Placement pictures for the README
# ----------------------------------------------------------------------

.PHONY: picture tile-picture

picture: $(TOP)/final.def flow/top/picture.py
	@mkdir -p doc/images
	PICTURE_DEF=$(TOP)/final.def PICTURE_PNG=$(CURDIR)/doc/images/fpr_placement.png \
	    openroad -python -no_splash -exit flow/top/picture.py > $(TOP)/logs/picture.log 2>&1 || { tail -20 $(TOP)/logs/picture.log; exit 1; }

tile-picture: $(TILE)/final.def flow/tile/picture.py
	@mkdir -p doc/images
	PICTURE_DEF=$(TILE)/final.def PICTURE_PNG=$(CURDIR)/doc/images/fpr_tile_spares.png \
	    openroad -python -no_splash -exit flow/tile/picture.py > $(TILE)/logs/picture.log 2>&1 || { tail -20 $(TILE)/logs/picture.log; exit 1; }

# ----------------------------------------------------------------------
# Checks across both levels
# ----------------------------------------------------------------------

.PHONY: flat-timing flat-timing-fails xcheck xcheck-fails

# Flat timing of the routed top with the routed tile netlist in every
# tile instance, one session a mode and corner. The parasitics are those
# that the sign-off command extracted at each corner of each level. A
# level's final.spef may be named instead, and netlists given as absolute
# paths are taken as they stand.
TOP_NETLIST     ?= $(TOP)/final.v
TOP_PARASITICS  ?= $(BUILD)/signoff/fpr/parasitics
TILE_PARASITICS ?= $(BUILD)/signoff/fpr_tile/parasitics
TOP_MODES       := func shift capture mbist
FLAT            ?= $(TOP)/flat_timing

# $(call flat_timing,MODE,CORNER,LOG,SDC,TILE_PARASITICS)
flat_timing = (export MODE=$(1) CORNER=$(2) FLAT_REPORTS=$$(dirname $(3)) $(if $(4),FLAT_SDC=$(4)) \
                  TOP_NETLIST=$(TOP_NETLIST) TILE_NETLIST=$(TILE_NETLIST) TOP_PARASITICS=$(TOP_PARASITICS) \
                  TILE_PARASITICS=$(or $(5),$(TILE_PARASITICS)); \
              $(call layout,scripts/flat_timing.tcl,$(3))) > /dev/null

flat-timing: $(TOP_NETLIST) $(TILE_NETLIST) scripts/flat_timing.tcl
	@mkdir -p $(FLAT)
	@status=0; for mode in $(TOP_MODES); do for corner in $(CORNERS); do \
	    log=$(FLAT)/$${mode}_$$corner.log; \
	    if ! $(call flat_timing,$$mode,$$corner,$$log); then \
	        status=1; grep -q '^FAIL' $$log || echo "FAIL  session/$$mode/$$corner stopped, see $$log"; \
	    fi; \
	    grep -E '^(PASS|FAIL)' $$log; \
	done; done; \
	if [ $$status -ne 0 ]; then echo "flat timing: FAIL"; exit 1; fi; echo "flat timing: PASS"

# The flat run must fail on a cut period, on one tile's clock made late
# and on missing parasitics.
flat-timing-fails: $(TOP_NETLIST) $(TILE_NETLIST) scripts/flat_timing.tcl
	@mkdir -p $(FLAT)/cases/no_parasitics
	@tests/cases/flat_period_cut.sh $(FLAT)/cases/period_cut
	@if $(call flat_timing,func,SS,$(FLAT)/cases/period_cut.log,$(FLAT)/cases/period_cut/func.sdc); then \
	    echo "flat timing passed a cut period"; exit 1; fi
	@grep '^FAIL  setup/func/SS' $(FLAT)/cases/period_cut.log
	@if $(call flat_timing,func,SS,$(FLAT)/cases/tile_latency.log,tests/cases/flat_tile_latency.sdc); then \
	    echo "flat timing passed a late tile clock"; exit 1; fi
	@grep '^FAIL  skew/func/SS' $(FLAT)/cases/tile_latency.log
	@if $(call flat_timing,func,SS,$(FLAT)/cases/no_parasitics.log,,$(FLAT)/cases/no_parasitics); then \
	    echo "flat timing passed without the tile's parasitics"; exit 1; fi
	@grep '^FAIL  inputs/func/SS' $(FLAT)/cases/no_parasitics.log
	@tests/cases/flat_spef_net_cut.sh $(TILE_PARASITICS) $(FLAT)/cases/net_cut 2> /dev/null
	@if $(call flat_timing,func,SS,$(FLAT)/cases/net_cut.log,,$(FLAT)/cases/net_cut); then \
	    echo "flat timing passed a loaded tile net without parasitics"; exit 1; fi
	@grep '^FAIL  parasitics/func/SS' $(FLAT)/cases/net_cut.log

# ----------------------------------------------------------------------
# Tile clock-gate mutant proof
# ----------------------------------------------------------------------

.PHONY: tile-gate-proof tile-gate-proof-fails

# The tile's mutant with the clock of bank 0, beat 1's gate inverted is
# proved to change no result under the loading rule (tb/README.rst).
# A task counts only with the verdict it must give: a time-out, an error
# or an undecided proof fails the target.
GATE_PROOF := $(TILE)/gate_proof
GATE_FILES := tb/fpr_tile_gate.sby tb/fpr_tile_gate_miter.sv $(TILE_RTL)

# $(call gate_task,TASK,VERDICT)
gate_task = rm -rf $(GATE_PROOF)/$(1); start=$$(date +%s); \
    (cd tb && sby -f -d $(abspath $(GATE_PROOF))/$(1) fpr_tile_gate.sby $(1)) > $(GATE_PROOF)/$(1).log 2>&1; \
    verdict=$$(cut -d ' ' -f 1 $(GATE_PROOF)/$(1)/status 2>/dev/null || echo NONE); \
    echo "$(1): $$verdict in $$(( $$(date +%s) - start )) s, expected $(2)"; \
    test "$$verdict" = $(2)

tile-gate-proof: $(GATE_FILES)
	@mkdir -p $(GATE_PROOF)
	@status=0; \
	{ $(call gate_task,proof,PASS); } || status=1; \
	{ $(call gate_task,reach,PASS); } || status=1; \
	exit $$status

# Without the loading rule, with only its first edge, or with the test
# pin inverted in place of the clock, the miter must show a difference.
tile-gate-proof-fails: $(GATE_FILES)
	@mkdir -p $(GATE_PROOF)
	@status=0; \
	{ $(call gate_task,no_rule,FAIL); } || status=1; \
	{ $(call gate_task,same_edge,FAIL); } || status=1; \
	{ $(call gate_task,test_pin,FAIL); } || status=1; \
	exit $$status

# Four-state reset check of the RTL and of the routed netlists, with the
# kit's gate models
XCHECK := $(TOP)/xcheck

$(XCHECK)/cells.v: scripts/xcheck_models.sh
	@mkdir -p $(@D)
	scripts/xcheck_models.sh $@ $(PLATFORM_DIR)/verilog/stdcell $(VT_LIST)

# $(call xcheck_files,DESIGN_FILES,FILE_LIST)
xcheck_files = printf '%s\n' $(XCHECK)/cells.v $(1) tb/fpr_sram_faults_pkg.sv tb/fakeregfile_64x64.sv \
                   tb/fakeram7_64x256.sv tb/fakeram7_128x64.sv scripts/xcheck_tb.sv > $(2)

xcheck: $(XCHECK)/cells.v $(TOP_RTL) $(TOP_NETLIST) $(TILE_NETLIST) scripts/xcheck_tb.sv
	@$(call xcheck_files,-f rtl/files.f,$(XCHECK)/rtl.f)
	@$(call xcheck_files,$(TILE_NETLIST) $(TOP_NETLIST),$(XCHECK)/netlist.f)
	@status=0; for design in rtl netlist; do \
	    $(call simulate,$(XCHECK)/$$design.f,xcheck_tb,$(XCHECK)/$$design.log) || status=1; \
	    echo "$$design: $$(grep -o 'xcheck: \(PASS\|FAIL\).*' $(XCHECK)/$$design.log || echo 'no result')"; \
	done; exit $$status

# The check must fail on an RTL copy without the reset of host_out_valid,
# and on the netlist with the TAP reset left unknown.
xcheck-fails: $(XCHECK)/cells.v $(TOP_RTL) $(TOP_NETLIST) $(TILE_NETLIST) scripts/xcheck_tb.sv
	@tests/cases/xcheck_no_valid_reset.sh $(XCHECK)/no_valid_reset
	@$(call xcheck_files,-f $(XCHECK)/no_valid_reset/files.f,$(XCHECK)/no_valid_reset.f)
	@if $(call simulate,$(XCHECK)/no_valid_reset.f,xcheck_tb,$(XCHECK)/no_valid_reset.log); then \
	    echo "xcheck passed the RTL without the reset of host_out_valid"; exit 1; fi
	@grep -m 1 'host_out_valid x' $(XCHECK)/no_valid_reset.log
	@$(call xcheck_files,$(TILE_NETLIST) $(TOP_NETLIST),$(XCHECK)/netlist.f)
	@if $(call simulate,$(XCHECK)/netlist.f,xcheck_tb,$(XCHECK)/unknown_trst.log,+unknown_trst); then \
	    echo "xcheck passed the netlist with trst_n unknown"; exit 1; fi
	@grep -m 1 'tdo x' $(XCHECK)/unknown_trst.log

# ----------------------------------------------------------------------
# Memory BIST from the TAP on the routed netlists
# ----------------------------------------------------------------------

.PHONY: netlist-bist netlist-bist-fails

# The top bench's macro_faults run on the RTL and on the routed netlists
# of both levels, with the kit's gate models of the reset check: a clean
# BIST run, then a stuck bit planted in each macro in turn. scan_en and
# scan_in stay 0, and test mode stays off. Each design's table lands in
# NETLIST_BIST/DESIGN.table.
NETLIST_BIST := $(TOP)/netlist_bist
BIST_BENCH   := model/fpr_model_pkg.sv tb/fpr_tb_pkg.sv tb/fpr_tb.sv
BIST_RUN     := +test=macro_faults +period_ns=0.8888

# $(call bist_files,DESIGN_FILES,FILE_LIST)
bist_files = printf '%s\n' $(XCHECK)/cells.v tb/fpr_sram_faults_pkg.sv tb/fakeregfile_64x64.sv \
                 tb/fakeram7_64x256.sv tb/fakeram7_128x64.sv $(1) $(BIST_BENCH) > $(2)

# A run passes only when the simulator ends well and the bench's last
# line is BENCH PASS: $(call bist_run,FILE_LIST,LOG)
bist_run = $(call simulate,$(1),fpr_tb,$(2),$(BIST_RUN)) && tail -n 1 $(2) | grep -qx 'BENCH PASS'

netlist-bist: $(XCHECK)/cells.v $(TOP_RTL) $(TOP_NETLIST) $(TILE_NETLIST) $(BIST_BENCH)
	@mkdir -p $(NETLIST_BIST)
	@$(call bist_files,-f rtl/files.f,$(NETLIST_BIST)/rtl.f)
	@$(call bist_files,$(TILE_NETLIST) $(TOP_NETLIST),$(NETLIST_BIST)/netlist.f)
	@status=0; for design in rtl netlist; do \
	    start=$$(date +%s); \
	    if $(call bist_run,$(NETLIST_BIST)/$$design.f,$(NETLIST_BIST)/$$design.log); then \
	        verdict=PASS; else verdict=FAIL; status=1; fi; \
	    sed -n 's/^macro_faults: //p' $(NETLIST_BIST)/$$design.log > $(NETLIST_BIST)/$$design.table; \
	    echo "$$design: BIST from the TAP $$verdict in $$(( $$(date +%s) - start )) s, see $(NETLIST_BIST)/$$design.log"; \
	    cat $(NETLIST_BIST)/$$design.table; \
	done; exit $$status

# The run must fail on the routed netlist with the fail bit of macro 6
# tied low, on that macro's row.
netlist-bist-fails: $(XCHECK)/cells.v $(TOP_NETLIST) $(TILE_NETLIST) $(BIST_BENCH) tests/cases/bist_fail_bit_tied.sh
	@mkdir -p $(NETLIST_BIST)
	@tests/cases/bist_fail_bit_tied.sh $(TOP_NETLIST) $(NETLIST_BIST)/fail_bit_tied/final.v 6
	@$(call bist_files,$(TILE_NETLIST) $(NETLIST_BIST)/fail_bit_tied/final.v,$(NETLIST_BIST)/fail_bit_tied.f)
	@if $(call bist_run,$(NETLIST_BIST)/fail_bit_tied.f,$(NETLIST_BIST)/fail_bit_tied.log); then \
	    echo "netlist-bist passed a netlist with the fail bit of macro 6 tied low"; exit 1; fi
	@grep -m 1 'ERROR: .*BIST macro 6 fail 0, expected 1' $(NETLIST_BIST)/fail_bit_tied.log
	@grep -E '^macro_faults: +6 .*FAIL$$' $(NETLIST_BIST)/fail_bit_tied.log
	@echo "netlist-bist fails on tests/cases/bist_fail_bit_tied.sh, as it must"

# ----------------------------------------------------------------------
# Oscillation count run of the top's bench
# ----------------------------------------------------------------------

.PHONY: top-oscillation-test top-oscillation-test-fails

# The bench's run +test=oscillation (tb/README.rst section 3) on the
# RTL, which the sign-off's list of bench runs has no room for. It must
# also fail on an RTL copy whose count wraps.
OSCILLATION := $(TOP)/oscillation

top-oscillation-test: $(XCHECK)/cells.v $(TOP_RTL) $(BIST_BENCH)
	@mkdir -p $(OSCILLATION)
	@$(call bist_files,-f rtl/files.f,$(OSCILLATION)/rtl.f)
	@start=$$(date +%s); \
	if $(call simulate,$(OSCILLATION)/rtl.f,fpr_tb,$(OSCILLATION)/rtl.log,+test=oscillation +period_ns=0.8888) \
	    && tail -n 1 $(OSCILLATION)/rtl.log | grep -qx 'BENCH PASS'; then \
	    echo "oscillation: PASS in $$(( $$(date +%s) - start )) s, see $(OSCILLATION)/rtl.log"; \
	else echo "oscillation: FAIL, see $(OSCILLATION)/rtl.log"; tail -5 $(OSCILLATION)/rtl.log; exit 1; fi

top-oscillation-test-fails: $(XCHECK)/cells.v $(BIST_BENCH) tests/cases/oscillation_wraps.sh
	@tests/cases/oscillation_wraps.sh $(OSCILLATION)/wraps
	@$(call bist_files,-f $(OSCILLATION)/wraps/files.f,$(OSCILLATION)/wraps.f)
	@if $(call simulate,$(OSCILLATION)/wraps.f,fpr_tb,$(OSCILLATION)/wraps.log,+test=oscillation +period_ns=0.8888) \
	    && tail -n 1 $(OSCILLATION)/wraps.log | grep -qx 'BENCH PASS'; then \
	    echo "the oscillation run passed a count that wraps"; exit 1; fi
	@grep -m 1 'ERROR' $(OSCILLATION)/wraps.log
	@echo "the oscillation run fails on tests/cases/oscillation_wraps.sh, as it must"

# ----------------------------------------------------------------------
# Proofs of equivalent mutants
# ----------------------------------------------------------------------

.PHONY: mutant-proofs mutant-proofs-fails

# Each proof is a miter of the RTL against a copy with one file edited,
# from a start of zeros. The listed modules, the macros and the kit cells
# are cut out: their outputs are inputs shared by both copies, and every
# pin that drives them is compared like the outputs of the top. A proof
# passes only on PASS from the prover.
FORMAL          := $(BUILD)/formal
MUTANT_PROOFS   := boundary_word tile0_reset west_cfg_valid
MUTANT_FAILURES := boundary_word_written tile1_reset
TOP_CUT         := fpr_reset_sync fpr_tap fpr_mbist fpr_host_input fpr_scheduler fpr_value_store \
                   fpr_collect fpr_result_engine fpr_status fpr_host_output fpr_ram_64x256 \
                   fpr_tile_bank fpr_tile_lane

# Bit 0 of the boundary write address cleared while no write is taken
boundary_word_top  := fpr_value_store
boundary_word_file := fpr_value_store.sv
boundary_word_edit := s/if \(boundary_write\) begin\s*boundary_word <= boundary_address;\s*end/boundary_word <= boundary_write ? boundary_address : {boundary_word[5:1], 1\x27b0};/

# Tile 0 never reset
tile0_reset_top  := fpr
tile0_reset_file := fpr.sv
tile0_reset_edit := s/\.rst_n      \(tile_reset_n_q\[0\]\)/.rst_n      (1\x27b1)/
tile0_reset_cut  := $(TOP_CUT)

# West configuration valid set by the reset
west_cfg_valid_top  := fpr
west_cfg_valid_file := fpr_program_store.sv
west_cfg_valid_edit := s/(if \(!rst_n\) begin\n\s*west_cfg_valid <= )1\x27b0;/$${1}1\x27b1;/
west_cfg_valid_cut  := $(TOP_CUT)

# Port-visible edits that the proofs must refute
boundary_word_written_top  := fpr_value_store
boundary_word_written_file := fpr_value_store.sv
boundary_word_written_edit := s/boundary_word <= boundary_address;/boundary_word <= {boundary_address[5:1], 1\x27b0};/

tile1_reset_top  := fpr
tile1_reset_file := fpr.sv
tile1_reset_edit := s/\.rst_n      \(tile_reset_n_q\[1\]\)/.rst_n      (1\x27b1)/
tile1_reset_cut  := $(TOP_CUT)

# $(call mutant_proof,NAME) leaves PASS, FAIL or the prover's other word
# in FORMAL/NAME/verdict
define mutant_proof
	@rm -rf $(FORMAL)/$(1) && mkdir -p $(FORMAL)/$(1)
	@perl -0pe '$($(1)_edit)' rtl/$($(1)_file) > $(FORMAL)/$(1)/$($(1)_file)
	@if cmp -s rtl/$($(1)_file) $(FORMAL)/$(1)/$($(1)_file); then \
	    echo "$(1): the edit matched nothing in rtl/$($(1)_file)"; exit 1; fi
	@MITER_TOP=$($(1)_top) MITER_MUTANT=$(FORMAL)/$(1)/$($(1)_file) MITER_CUT="$($(1)_cut)" \
	    MITER_OUTPUT=$(FORMAL)/$(1)/miter.il yosys -q -l $(FORMAL)/$(1)/miter.log -c tb/formal/mutant_miter.tcl
	@cp tb/formal/mutant_miter.sby $(FORMAL)/$(1)/
	@cd $(FORMAL)/$(1) && { sby -f mutant_miter.sby > sby.log 2>&1 || true; }
	@sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $(FORMAL)/$(1)/sby.log > $(FORMAL)/$(1)/verdict
	@echo "$(1): $$(cat $(FORMAL)/$(1)/verdict), see $(FORMAL)/$(1)/sby.log"

endef

# BIST mutants
# The miter in tb/formal/bist_miter.sv keeps the core reset synchronizer
# and two BIST copies, the second read from an edited copy of one file.
# Its tasks stand beside the miters above, in tb/formal/bist_*.sby.
BIST        := $(FORMAL)/bist
BIST_FILES  := tb/formal/bist_miter.sv tb/formal/bist_drain.sby tb/formal/bist_start.sby \
               tb/formal/bist_element.sby rtl/fpr_sync.sv rtl/fpr_reset_sync.sv rtl/fpr_mbist.sv
BIST_COPIES := fpr_mbist_drain fpr_mbist_done fpr_sync_start fpr_sync_stages fpr_mbist_element \
               fpr_mbist_run_start

# Drain register never reset, and bist_done never reset
fpr_mbist_drain_edit     := s/if \(!rst_n_sync\) begin\s*draining <= 2\x27b00;\s*end else begin\s*(draining <= \{draining\[0\], last_operation\};)\s*end/$$1/
fpr_mbist_done_edit      := s/(if \(!rst_n_sync\) begin\s*bist_request <= 1\x27b0;)\s*bist_done    <= 1\x27b0;/$$1/

# Second stage of the start synchronizer never reset, and both stages
fpr_sync_start_edit      := s/(g_sync_reset.*?if \(!reset_n\) begin\s*first_stage  <= RESET_VALUE;\s*second_stage <= )RESET_VALUE;/$$1first_stage;/s
fpr_sync_stages_edit     := s/(g_sync_reset.*?if \(!reset_n\) begin\s*first_stage  <= )RESET_VALUE;(\s*second_stage <= )RESET_VALUE;/$$1data_in;$$2first_stage;/s

# Bit 1 of the next element inverted out of reset, and only at a run start
fpr_mbist_element_edit   := s/(always_ff \@\(posedge clk\) begin\n)(\s*if \(!rst_n_sync\) begin\n\s*element     <= 3\x27d0;)/$$1    element <= element ^ 3\x27d2;\n$$2/; \
                            s/(end else if \(run_start\) begin\n\s*element     <= )3\x27d0;/$${1}3\x27d2;/; \
                            s/(element     <= next_element);/$$1 ^ 3\x27d2;/
fpr_mbist_run_start_edit := s/(end else if \(run_start\) begin\n\s*element     <= )3\x27d0;/$${1}3\x27d2;/

$(BIST)/%.sv: $(BIST_FILES)
	@mkdir -p $(BIST)
	@cp $(BIST_FILES) $(BIST)/
	@original=rtl/$(firstword $(subst _, ,$*))_$(word 2,$(subst _, ,$*)).sv; \
	perl -0pe '$($*_edit)' $$original > $@; \
	if cmp -s $$original $@; then echo "$*: the edit matched nothing in $$original"; rm -f $@; exit 1; fi

# Tasks run one at a time, because they share the prover's status file.
# $(call bist_task,FILE,TASK,VERDICT)
bist_task = rm -rf $(BIST)/$(1)_$(2); start=$$(date +%s); \
    (cd $(BIST) && sby -f $(1).sby $(2)) > $(BIST)/$(1)_$(2).log 2>&1; \
    verdict=$$(cut -d ' ' -f 1 $(BIST)/$(1)_$(2)/status 2>/dev/null || echo NONE); \
    echo "$(1) $(2): $$verdict in $$(( $$(date +%s) - start )) s, expected $(3)"; \
    test "$$verdict" = $(3)

mutant-proofs: $(TOP_RTL) tb/formal/mutant_miter.tcl tb/formal/mutant_miter.sby tb/formal/macro_pins.sv \
               $(BIST_COPIES:%=$(BIST)/%.sv)
	$(foreach name,$(MUTANT_PROOFS),$(call mutant_proof,$(name)))
	@status=0; \
	for name in $(MUTANT_PROOFS); do grep -qx PASS $(FORMAL)/$$name/verdict || status=1; done; \
	{ $(call bist_task,bist_drain,proof,PASS); } || status=1; \
	{ $(call bist_task,bist_start,proof,PASS); } || status=1; \
	{ $(call bist_task,bist_element,proof,PASS); } || status=1; \
	exit $$status

# The drain miter must also fail with the status compared in every cycle,
# without the reset length, and on a copy that loses the reset of bist_done.
# The start and element miters must fail on the variants in their files.
mutant-proofs-fails: $(TOP_RTL) tb/formal/mutant_miter.tcl tb/formal/mutant_miter.sby tb/formal/macro_pins.sv \
                     $(BIST_COPIES:%=$(BIST)/%.sv)
	$(foreach name,$(MUTANT_FAILURES),$(call mutant_proof,$(name)))
	@status=0; \
	for name in $(MUTANT_FAILURES); do grep -qx FAIL $(FORMAL)/$$name/verdict || status=1; done; \
	{ $(call bist_task,bist_drain,status_always,FAIL); } || status=1; \
	{ $(call bist_task,bist_drain,no_reset_length,FAIL); } || status=1; \
	{ $(call bist_task,bist_drain,done_reset,FAIL); } || status=1; \
	{ $(call bist_task,bist_start,stages,FAIL); } || status=1; \
	{ $(call bist_task,bist_element,run_start,FAIL); } || status=1; \
	exit $$status
	@echo "mutant-proofs fails on $(MUTANT_FAILURES) and the five BIST tasks, as it must"

# ----------------------------------------------------------------------
# Static drop of both levels
# ----------------------------------------------------------------------

.PHONY: ir-combined ir-combined-fails

# The levels' drops add, and the specification's limit is under 3% at 1.25
# times the peak load of the power workload.
ir-combined:
	python3 scripts/ir_combined.py $(BUILD)/signoff/fpr_tile/report.json $(BUILD)/signoff/fpr/report.json

ir-combined-fails:
	@if python3 scripts/ir_combined.py $(BUILD)/signoff/fpr_tile/report.json tests/cases/ir_top_over.json; then \
	    echo "ir_combined passed a top drop of 2%"; exit 1; fi
	@echo "ir_combined fails on tests/cases/ir_top_over.json, as it must"

# ----------------------------------------------------------------------
# Hand-off documents: pin order, scan chains, TAP instruction map
# ----------------------------------------------------------------------

.PHONY: handoff-docs handoff-docs-renew handoff-docs-fails

HANDOFF      := $(BUILD)/handoff
HANDOFF_DOCS := $(addprefix $(HANDOFF)/,fpr.pins.csv fpr_tile.pins.csv fpr.chains.rst fpr.tap.rst)
seq_liberty  := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# $(call chain_description,TOP_CHAINS,OUT)
chain_description = python3 scripts/scan_chains.py --top-netlist $(TOP)/final.v --tile-netlist $(TILE)/final.v \
                        --top-chains $(1) --tile-chains $(TILE)/reports/scan_chains.rpt --tap rtl/fpr_tap.sv \
                        --liberty $(seq_liberty) --out $(2)

handoff-docs: $(HANDOFF_DOCS)

$(HANDOFF)/%.pins.csv: $(BUILD)/%/final.def scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py $< $@

$(HANDOFF)/fpr.chains.rst: $(TOP)/final.v $(TILE)/final.v $(TOP)/scan_chains.txt $(TILE)/reports/scan_chains.rpt \
                           rtl/fpr_tap.sv scripts/scan_chains.py
	@mkdir -p $(@D)
	$(call chain_description,$(TOP)/scan_chains.txt,$@)

$(HANDOFF)/fpr.tap.rst: $(TOP_RTL) tb/fpr_tb.sv scripts/tap_map.py
	@mkdir -p $(@D)
	python3 scripts/tap_map.py --rtl rtl --bench tb/fpr_tb.sv --out $@

# The sign-off's [[rebuilt]] entries hold handoff/ equal to these.
handoff-docs-renew: handoff-docs
	cp $(HANDOFF_DOCS) handoff/

# Each generator must fail on an input that it cannot read or that the
# netlist or the testbench contradicts.
handoff-docs-fails: $(TOP)/final.v $(TILE)/final.v $(TOP)/scan_chains.txt
	@mkdir -p $(HANDOFF)/cases
	@if python3 scripts/pin_order.py tests/cases/pins_via_pin.def $(HANDOFF)/cases/pins.csv; then \
	    echo "pin_order read a pin drawn as a via"; exit 1; fi
	@tests/cases/tap_unqualified_status.sh $(HANDOFF)/cases/tap_unqualified
	@if python3 scripts/tap_map.py --rtl $(HANDOFF)/cases/tap_unqualified --bench tb/fpr_tb.sv \
	    --out $(HANDOFF)/cases/tap.rst; then echo "tap_map read an unqualified status capture"; exit 1; fi
	@tests/cases/tap_bench_idcode.sh $(HANDOFF)/cases/tap_bench
	@if python3 scripts/tap_map.py --rtl rtl --bench $(HANDOFF)/cases/tap_bench/fpr_tb.sv \
	    --out $(HANDOFF)/cases/tap.rst; then echo "tap_map passed a bench with another IDCODE"; exit 1; fi
	@tests/cases/chains_unread_line.sh $(TOP)/scan_chains.txt $(HANDOFF)/cases/chains_unread.txt
	@if $(call chain_description,$(HANDOFF)/cases/chains_unread.txt,$(HANDOFF)/cases/chains.rst); then \
	    echo "scan_chains read an unknown line"; exit 1; fi
	@tests/cases/chains_swapped.sh $(TOP)/scan_chains.txt $(HANDOFF)/cases/chains_swapped.txt
	@if $(call chain_description,$(HANDOFF)/cases/chains_swapped.txt,$(HANDOFF)/cases/chains.rst); then \
	    echo "scan_chains passed two swapped flip-flops"; exit 1; fi
	@echo "pin_order, tap_map and scan_chains fail on every case, as they must"

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

.PHONY: spares-check spares-check-placed spares-check-fails handoff-spares-check handoff-spares-check-fails

# Each level's spare groups against the plan: groups and their cells,
# area share, reach, ties, open outputs, clock and scan, place against
# the record of the placement step, clearances and pin access.
SPARES := $(BUILD)/spares

spare_inputs_tile := $(TILE)/reports/spares_placed.txt $(TILE)/reports/scan_chains.rpt
spare_inputs_top  := $(START)/reports/spares_placed.txt $(TOP)/scan_chains.txt
spare_placed_top  := $(START)/reports/spares_placed.txt $(START)/scan_chains.txt

# $(call spares_check,LEVEL,DATABASE,RECORD,CHAINS,NAME[,USE_LIST]) writes $(SPARES)/NAME.rpt and NAME.summary
# Without USE_LIST no spare may be used, whatever the environment holds.
spares_check = (export SPARES_LEVEL=$(1) SPARES_DB=$(2) SPARES_RECORD=$(3) SPARES_CHAINS=$(4) \
                    SPARES_REPORT=$(SPARES)/$(5).rpt SPARES_SUMMARY=$(SPARES)/$(5).summary; \
                $(if $(6),export SPARES_USED=$(6),unset SPARES_USED); \
                $(call layout,scripts/check_spares.tcl,$(SPARES)/$(5).log)) > /dev/null

# $(call spares_both,STAGE,SUFFIX)
# $(call spares_both,STAGE,SUFFIX,TOP_DATABASE,TOP_INPUTS,USE_LIST)
spares_both = status=0; \
              $(call spares_check,tile,$(TILE)/$(1).odb,$(word 1,$(spare_inputs_tile)),$(word 2,$(spare_inputs_tile)),fpr_tile$(2),$(5)) || status=1; \
              $(call spares_check,top,$(3),$(word 1,$(4)),$(word 2,$(4)),fpr$(2),$(5)) || status=1; \
              for level in fpr_tile fpr; do \
                  { test -f $(SPARES)/$${level}$(2).rpt && grep -E '^(PASS|FAIL|INFO)' $(SPARES)/$${level}$(2).rpt | sed "s/^/$$level: /"; } \
                      || echo "$$level: FAIL no report"; \
              done; \
              exit $$status

spares-check: $(TILE)/final.odb $(TOP)/final.odb $(spare_inputs_tile) $(spare_inputs_top) scripts/check_spares.tcl \
              $(SPARES_USED)
	@mkdir -p $(SPARES)
	@$(call spares_both,final,,$(TOP)/final.odb,$(spare_inputs_top),$(SPARES_USED))

spares-check-placed: $(TILE)/3_place.odb $(START)/3_place.odb $(spare_inputs_tile) $(spare_placed_top) scripts/check_spares.tcl
	@mkdir -p $(SPARES)
	@$(call spares_both,3_place,_placed,$(START)/3_place.odb,$(spare_placed_top),)

# The check must fail on a placed copy of each level with one spare input
# floating, with one group removed, with a spare flip-flop's clock on the
# level's clock net, with an output driving a net, with an input on another
# group's tie, with a spare left free, with a spare of another flavour,
# with less logic, with the north row of groups removed, with a spare
# flip-flop on a chain, with a cell on a spare and with a group's tie nets
# special, each at the item that the damage breaks. Spares used as in
# tests/cases/spares_used.csv must fail without that list, with a list
# that leaves one out, names an unused or absent spare, names other nets,
# puts an input on another group's tie or cannot be read, and where an
# output drives no load.
# The placed start of the top serves its cases.
case_db_fpr_tile := $(TILE)/3_place.odb
case_db_fpr      := $(START)/3_place.odb
case_inputs_tile := $(spare_inputs_tile)
case_inputs_top  := $(spare_placed_top)

# $(call spares_case,LEVEL,NAME,DAMAGE,ITEMS[,USE_LIST])
spares_case = case=$(SPARES)/cases/$(2)_$(3)$(if $(5),_$(basename $(notdir $(5)))); \
              (export DAMAGE_DB=$(case_db_$(2)) DAMAGE_KIND=$(3) DAMAGE_OUT=$$case.odb; \
               $(call layout,tests/cases/spares_damage.tcl,$$case.damage.log)) > /dev/null || exit 1; \
              if $(call spares_check,$(1),$$case.odb,$(word 1,$(case_inputs_$(1))),$(word 2,$(case_inputs_$(1))),cases/$(2)_$(3)$(if $(5),_$(basename $(notdir $(5)))),$(5)); then \
                  echo "check_spares passed $(2) with damage $(3)$(if $(5), and $(5))"; exit 1; fi; \
              for item in $(4); do grep -q "^FAIL $$item " $$case.rpt \
                  || { echo "check_spares failed $(2) with damage $(3)$(if $(5), and $(5)), but not at $$item"; exit 1; }; done; \
              echo "check_spares fails on $(2) with damage $(3)$(if $(5), and $(5)), at $(4), as it must"

# The check must pass a placed copy of each level with spares used exactly
# as the use list names them, with every item.
# $(call spares_pass,LEVEL,NAME,DAMAGE,USE_LIST,LISTED)
spares_pass = case=$(SPARES)/cases/$(2)_$(3)_passes; \
              (export DAMAGE_DB=$(case_db_$(2)) DAMAGE_KIND=$(3) DAMAGE_OUT=$$case.odb; \
               $(call layout,tests/cases/spares_damage.tcl,$$case.damage.log)) > /dev/null || exit 1; \
              $(call spares_check,$(1),$$case.odb,$(word 1,$(case_inputs_$(1))),$(word 2,$(case_inputs_$(1))),cases/$(2)_$(3)_passes,$(4)) \
                  || { grep '^FAIL' $$case.rpt; echo "check_spares failed $(2) with damage $(3) and $(4)"; exit 1; }; \
              grep -q '^PASS used_as_listed  *$(5) listed spares' $$case.rpt \
                  || { echo "check_spares passed $(2) with damage $(3) and $(4), but not with $(5) listed spares"; exit 1; }; \
              echo "check_spares passes $(2) with damage $(3) and $(4), as it must"

spares-check-fails: $(TILE)/3_place.odb $(START)/3_place.odb $(spare_inputs_tile) $(spare_placed_top) \
                    scripts/check_spares.tcl tests/cases/spares_damage.tcl $(wildcard tests/cases/spares_used*.csv)
	@mkdir -p $(SPARES)/cases
	@rm -f $(SPARES)/cases/no_use_list.csv
	@$(call spares_case,tile,fpr_tile,floating,inputs_tied)
	@$(call spares_case,tile,fpr_tile,group,placed_record groups)
	@$(call spares_case,tile,fpr_tile,clock,off_clock)
	@$(call spares_case,top,fpr,floating,inputs_tied)
	@$(call spares_case,top,fpr,group,placed_record groups)
	@$(call spares_case,top,fpr,clock,off_clock)
	@$(call spares_case,tile,fpr_tile,output,outputs_open)
	@$(call spares_case,tile,fpr_tile,shared,ties_per_group)
	@$(call spares_case,tile,fpr_tile,loose,fixed)
	@$(call spares_case,top,fpr,output,outputs_open)
	@$(call spares_case,top,fpr,shared,ties_per_group)
	@$(call spares_case,top,fpr,loose,fixed)
	@$(call spares_case,tile,fpr_tile,flavour,group_cells)
	@$(call spares_case,top,fpr,flavour,group_cells)
	@$(call spares_case,tile,fpr_tile,thinned,area_share)
	@$(call spares_case,top,fpr,thinned,area_share)
	@$(call spares_case,tile,fpr_tile,north,reach)
	@$(call spares_case,top,fpr,north,reach)
	@$(call spares_case,tile,fpr_tile,scan,off_scan)
	@$(call spares_case,top,fpr,scan,off_scan)
	@$(call spares_case,tile,fpr_tile,overlap,clearances)
	@$(call spares_case,top,fpr,overlap,clearances)
	@$(call spares_case,tile,fpr_tile,special,pin_access)
	@$(call spares_case,top,fpr,special,pin_access)
	@$(call spares_pass,tile,fpr_tile,use,tests/cases/spares_used.csv,2)
	@$(call spares_pass,top,fpr,use,tests/cases/spares_used.csv,2)
	@$(call spares_case,tile,fpr_tile,use,used_listed)
	@$(call spares_case,tile,fpr_tile,use,used_listed,tests/cases/spares_used_unnamed.csv)
	@$(call spares_case,top,fpr,use,used_listed,tests/cases/spares_used_unnamed.csv)
	@$(call spares_case,tile,fpr_tile,use,listed_used,tests/cases/spares_used_unused.csv)
	@$(call spares_case,top,fpr,use,listed_used,tests/cases/spares_used_unused.csv)
	@$(call spares_case,tile,fpr_tile,use,listed_used,tests/cases/spares_used_absent.csv)
	@$(call spares_case,tile,fpr_tile,use,used_as_listed,tests/cases/spares_used_nets.csv)
	@$(call spares_case,top,fpr,use,used_as_listed,tests/cases/spares_used_nets.csv)
	@$(call spares_case,tile,fpr_tile,foreign,used_as_listed,tests/cases/spares_used_foreign.csv)
	@$(call spares_case,top,fpr,foreign,used_as_listed,tests/cases/spares_used_foreign.csv)
	@$(call spares_case,tile,fpr_tile,unloaded,used_as_listed,tests/cases/spares_used.csv)
	@$(call spares_case,tile,fpr_tile,use,use_list,tests/cases/spares_used_unread.csv)
	@$(call spares_case,tile,fpr_tile,use,use_list,$(SPARES)/cases/no_use_list.csv)

# Hand-off list of each level's spares, written from its final database,
# with the function of each spare that the use list SPARES_USED names.
# The committed copies in handoff/ must equal what the databases give.
SPARE_LISTS  := $(HANDOFF)/fpr_tile.spares.csv $(HANDOFF)/fpr.spares.csv
HANDOFF_DOCS += $(SPARE_LISTS)

handoff-docs: $(SPARE_LISTS)
handoff-check: handoff-spares-check
handoff-check-fails: handoff-spares-check-fails

spare_use_list = $(if $(SPARES_USED),export SPARES_USED=$(SPARES_USED),unset SPARES_USED)

$(HANDOFF)/%.spares.csv: $(BUILD)/%/final.odb scripts/spare_list.tcl $(SPARES_USED)
	@mkdir -p $(@D) $(SPARES)
	@export SPARES_DB=$< SPARES_LIST=$@ SPARES_LEVEL=$(if $(filter fpr_tile,$*),tile,top); $(spare_use_list); \
	    $(call layout,scripts/spare_list.tcl,$(SPARES)/$*.list.log)

# $(call spare_list_compare,DATABASE,LIST,NAME,LEVEL)
spare_list_compare = (export SPARES_DB=$(1) SPARES_LIST=$(SPARES)/list/$(3).spares.csv SPARES_COMPARE=$(2) SPARES_LEVEL=$(4); \
                         $(spare_use_list); \
                         $(call layout,scripts/spare_list.tcl,$(SPARES)/list/$(3).log)) > /dev/null

handoff-spares-check: $(TILE)/final.odb $(TOP)/final.odb scripts/spare_list.tcl handoff/fpr_tile.spares.csv handoff/fpr.spares.csv \
                      $(SPARES_USED)
	@mkdir -p $(SPARES)/list
	@status=0; \
	$(call spare_list_compare,$(TILE)/final.odb,handoff/fpr_tile.spares.csv,fpr_tile,tile) || status=1; \
	$(call spare_list_compare,$(TOP)/final.odb,handoff/fpr.spares.csv,fpr,top) || status=1; \
	grep -hE '^(PASS|FAIL)' $(SPARES)/list/fpr_tile.log $(SPARES)/list/fpr.log; \
	exit $$status

# The comparison must fail on a list in which one spare moved by a site,
# and on one in which an unused spare has a function.
handoff-spares-check-fails: $(TILE)/final.odb scripts/spare_list.tcl tests/cases/spare_list_row_changed.sh handoff/fpr_tile.spares.csv
	@mkdir -p $(SPARES)/list
	@tests/cases/spare_list_row_changed.sh handoff/fpr_tile.spares.csv $(SPARES)/list/row_changed.csv
	@if $(call spare_list_compare,$(TILE)/final.odb,$(SPARES)/list/row_changed.csv,row_changed,tile); then \
	    echo "spare_list passed a list with one row changed"; exit 1; fi
	@grep -q '^FAIL spare_list  spare_g00_xnor2 x_um' $(SPARES)/list/row_changed.log
	@tests/cases/spare_list_row_changed.sh handoff/fpr_tile.spares.csv $(SPARES)/list/use_changed.csv use
	@if $(call spare_list_compare,$(TILE)/final.odb,$(SPARES)/list/use_changed.csv,use_changed,tile); then \
	    echo "spare_list passed a list with one use changed"; exit 1; fi
	@grep -q '^FAIL spare_list  spare_g00_xnor2 use' $(SPARES)/list/use_changed.log
	@echo "spare_list fails on both cases of tests/cases/spare_list_row_changed.sh, as it must"

# ----------------------------------------------------------------------
# BIST from the TAP
# ----------------------------------------------------------------------

# The run on the RTL and the routed netlists, with the wait in
# Run-Test/Idle that the integration notes give
BIST_TIMING := $(BUILD)/bist_timing
BIST_WAIT   := 28

# $(call bist_timing_files,DESIGN_FILES,FILE_LIST)
bist_timing_files = printf '%s\n' $(XCHECK)/cells.v tb/fpr_sram_faults_pkg.sv tb/fakeregfile_64x64.sv \
                        tb/fakeram7_64x256.sv tb/fakeram7_128x64.sv $(1) scripts/bist_timing_tb.sv > $(2)

.PHONY: bist-timing bist-timing-fails

bist-timing: $(XCHECK)/cells.v $(TOP_RTL) $(TOP_NETLIST) $(TILE_NETLIST) scripts/bist_timing_tb.sv
	@mkdir -p $(BIST_TIMING)
	@$(call bist_timing_files,-f rtl/files.f,$(BIST_TIMING)/rtl.f)
	@$(call bist_timing_files,$(TILE_NETLIST) $(TOP_NETLIST),$(BIST_TIMING)/netlist.f)
	@status=0; for design in rtl netlist; do \
	    $(call simulate,$(BIST_TIMING)/$$design.f,bist_timing_tb,$(BIST_TIMING)/$$design.log,+wait_tck=$(BIST_WAIT)); \
	    grep '^bist_timing' $(BIST_TIMING)/$$design.log | sed "s/^/$$design: /"; \
	    grep -q '^bist_timing: PASS' $(BIST_TIMING)/$$design.log || status=1; \
	done; exit $$status

# One cycle less in Run-Test/Idle must read the status before the run ends.
bist-timing-fails: bist-timing
	@$(call simulate,$(BIST_TIMING)/netlist.f,bist_timing_tb,$(BIST_TIMING)/short_wait.log,+wait_tck=$$(($(BIST_WAIT) - 1))); \
	    if grep -q '^bist_timing: PASS' $(BIST_TIMING)/short_wait.log; then \
	        echo "bist_timing passed a wait of $$(($(BIST_WAIT) - 1)) tck cycles"; exit 1; fi
	@grep -m 1 '^bist_timing: status' $(BIST_TIMING)/short_wait.log

# ----------------------------------------------------------------------
# Hand-off views of both levels
# ----------------------------------------------------------------------

.PHONY: top-views handoff handoff-sdc handoff-sdc-update

STA          ?= sta
view_corners := ss tt ff
upper_corner  = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# Timing session in sta: $(call timer,SCRIPT,LOG)
timer = echo "timing: $(1) -> $(2)" && $(STA) -no_init -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# Abstract and timing views of the routed top, one session a corner
top-views: $(TOP)/views/fpr.lef

$(TOP)/stamps/views: $(TOP)/final.odb $(TOP)/final.spef flow/top/views.tcl flow/common/libraries.tcl \
                     flow/top/macros.tcl $(TOP_SDC) $(tile_views) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(VT_LIST))

$(TOP)/views/fpr.lef: $(TOP)/stamps/views
	@for corner in $(CORNERS); do \
	    export CORNER=$$corner; $(call layout,flow/top/views.tcl,$(TOP)/logs/8_views_$$corner.log); \
	done

$(TOP)/views/fpr_ss.lib $(TOP)/views/fpr_tt.lib $(TOP)/views/fpr_ff.lib: $(TOP)/views/fpr.lef
	@test -f $@

# Standalone constraints of each level, one file and one session a mode
# and corner. The committed copies under handoff/sdc must equal them
# (the sign-off's rebuilt check), so sign-off builds them first.
TILE_HANDOFF_SDC := $(foreach mode,$(TILE_MODES),$(foreach corner,$(view_corners),$(HANDOFF)/fpr_tile/sdc/fpr_tile_$(mode)_$(corner).sdc))
TOP_HANDOFF_SDC  := $(foreach mode,$(TOP_MODES),$(foreach corner,$(view_corners),$(HANDOFF)/fpr/sdc/fpr_$(mode)_$(corner).sdc))

handoff-sdc: $(TILE_HANDOFF_SDC) $(TOP_HANDOFF_SDC)
signoff-tile: $(TILE_HANDOFF_SDC) $(HANDOFF)/fpr_tile.pins.csv $(HANDOFF)/fpr_tile.spares.csv
signoff-top: $(TOP_HANDOFF_SDC) $(filter-out $(HANDOFF)/fpr_tile.pins.csv,$(HANDOFF_DOCS))

$(HANDOFF)/stamps/sdc_fpr_tile: $(TILE)/final.v $(TILE)/final.spef flow/handoff/constraints.tcl $(TILE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(VT_LIST))

$(HANDOFF)/stamps/sdc_fpr: $(TOP)/final.v $(TOP)/final.spef flow/handoff/constraints.tcl flow/top/macros.tcl \
                           $(TOP_SDC) $(tile_views) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(VT_LIST))

$(HANDOFF)/fpr_tile/sdc/fpr_tile_%.sdc: $(HANDOFF)/stamps/sdc_fpr_tile
	@mkdir -p $(HANDOFF)/logs
	@export LEVEL=fpr_tile MODE=$(word 1,$(subst _, ,$*)) CORNER=$(call upper_corner,$(word 2,$(subst _, ,$*))); \
	    $(call timer,flow/handoff/constraints.tcl,$(HANDOFF)/logs/sdc_fpr_tile_$*.log)

$(HANDOFF)/fpr/sdc/fpr_%.sdc: $(HANDOFF)/stamps/sdc_fpr
	@mkdir -p $(HANDOFF)/logs
	@export LEVEL=fpr MODE=$(word 1,$(subst _, ,$*)) CORNER=$(call upper_corner,$(word 2,$(subst _, ,$*))); \
	    $(call timer,flow/handoff/constraints.tcl,$(HANDOFF)/logs/sdc_fpr_$*.log)

# Renews the committed copies after a change of the layout or constraints
handoff-sdc-update: $(TILE_HANDOFF_SDC) $(TOP_HANDOFF_SDC)
	@mkdir -p handoff/sdc/fpr_tile handoff/sdc/fpr
	cp $(TILE_HANDOFF_SDC) handoff/sdc/fpr_tile/
	cp $(TOP_HANDOFF_SDC) handoff/sdc/fpr/

# Each hand-off SDC, read alone in sta with source barred, must give the
# worst slacks, overall and on port paths, that the mode's constraints
# give on the same netlist and parasitics. One pair of sessions a file.
HANDOFF_CHECK := $(HANDOFF)/check
handoff_names := $(basename $(notdir $(TILE_HANDOFF_SDC) $(TOP_HANDOFF_SDC)))

# $(call handoff_check,SDC,SIDE,FIGURES,LOG)
handoff_check = export CHECK_SDC=$(1) CHECK_SIDE=$(2) CHECK_FIGURES=$(3); $(STA) -no_init -exit scripts/handoff_check.tcl > $(4) 2>&1

.PHONY: handoff-check handoff-check-fails

handoff-check:
	@mkdir -p $(HANDOFF_CHECK)
	@$(MAKE) --no-print-directory -j $(THREADS) $(addprefix $(HANDOFF_CHECK)/,$(addsuffix .rpt,$(handoff_names))) \
	    > $(HANDOFF_CHECK).log 2>&1; status=$$?; \
	    cat $(addprefix $(HANDOFF_CHECK)/,$(addsuffix .rpt,$(handoff_names))) 2>/dev/null | grep -E '^(PASS|FAIL)'; \
	    if [ $$status -ne 0 ]; then grep -E '^(FAIL|make)' $(HANDOFF_CHECK).log | head -20; echo "handoff check: FAIL"; exit 1; fi; \
	    echo "handoff check: PASS"

$(HANDOFF_CHECK)/fpr_tile_%.figures: $(HANDOFF)/stamps/sdc_fpr_tile scripts/handoff_check.tcl
	@mkdir -p $(@D)
	@$(call handoff_check,fpr_tile_$*.sdc,project,$@,$(@:.figures=.project.log)) || { tail -5 $(@:.figures=.project.log); exit 1; }

$(HANDOFF_CHECK)/fpr_%.figures: $(HANDOFF)/stamps/sdc_fpr scripts/handoff_check.tcl
	@mkdir -p $(@D)
	@$(call handoff_check,fpr_$*.sdc,project,$@,$(@:.figures=.project.log)) || { tail -5 $(@:.figures=.project.log); exit 1; }

$(HANDOFF_CHECK)/fpr_tile_%.rpt: $(HANDOFF_CHECK)/fpr_tile_%.figures $(HANDOFF)/fpr_tile/sdc/fpr_tile_%.sdc
	@$(call handoff_check,$(HANDOFF)/fpr_tile/sdc/fpr_tile_$*.sdc,handoff,$<,$@) || { grep '^FAIL' $@; exit 1; }

$(HANDOFF_CHECK)/fpr_%.rpt: $(HANDOFF_CHECK)/fpr_%.figures $(HANDOFF)/fpr/sdc/fpr_%.sdc
	@$(call handoff_check,$(HANDOFF)/fpr/sdc/fpr_$*.sdc,handoff,$<,$@) || { grep '^FAIL' $@; exit 1; }

# The check must fail on a hand-off file that sources the sign-off's
# helper, and on one whose input delays are 10 ps late.
handoff-check-fails: $(HANDOFF_CHECK)/fpr_tile_func_ss.figures
	@tests/cases/handoff_sdc_faults.sh $(HANDOFF)/fpr_tile/sdc/fpr_tile_func_ss.sdc $(HANDOFF_CHECK)/cases
	@if $(call handoff_check,$(HANDOFF_CHECK)/cases/sourced/fpr_tile_func_ss.sdc,handoff,$<,$(HANDOFF_CHECK)/cases/sourced.log); then \
	    echo "handoff check passed a file that sources the helper"; exit 1; fi
	@grep '^FAIL  standalone' $(HANDOFF_CHECK)/cases/sourced.log
	@if $(call handoff_check,$(HANDOFF_CHECK)/cases/late/fpr_tile_func_ss.sdc,handoff,$<,$(HANDOFF_CHECK)/cases/late.log); then \
	    echo "handoff check passed input delays 10 ps late"; exit 1; fi
	@grep '^FAIL  slack' $(HANDOFF_CHECK)/cases/late.log

# The hand-off folder: database, DEF, GDS, abstract, netlist, Liberty and
# SPEF of each level, beside its constraints, and the hand-off documents. The top's GDS holds the
# tile's layout. The kit has one set of extraction rules, so each corner's
# SPEF is the extraction of the finish stage. The manifest lists every
# file in the level folders and the documents.
# $(call handoff_copy,LEVEL)
handoff_copy = mkdir -p $(HANDOFF)/$(1) && \
               for suffix in odb def v gds; do cp $(BUILD)/$(1)/final.$$suffix $(HANDOFF)/$(1)/$(1).$$suffix || exit 1; done && \
               cp $(BUILD)/$(1)/views/$(1).lef $(HANDOFF)/$(1)/ && \
               for corner in $(view_corners); do \
                   cp $(BUILD)/$(1)/views/$(1)_$$corner.lib $(HANDOFF)/$(1)/ && \
                   cp $(BUILD)/$(1)/final.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef || exit 1; \
               done

handoff: $(HANDOFF)/MANIFEST.sha256

$(HANDOFF)/MANIFEST.sha256: $(TILE)/final.odb $(TILE)/final.gds $(TILE)/views/fpr_tile.lef \
                            $(foreach corner,$(view_corners),$(TILE)/views/fpr_tile_$(corner).lib) \
                            $(TOP)/final.odb $(TOP)/final.gds $(TOP)/views/fpr.lef \
                            $(foreach corner,$(view_corners),$(TOP)/views/fpr_$(corner).lib) \
                            $(TILE_HANDOFF_SDC) $(TOP_HANDOFF_SDC) $(HANDOFF_DOCS)
	@$(call handoff_copy,fpr_tile)
	@$(call handoff_copy,fpr)
	@cd $(HANDOFF) && { find fpr_tile fpr -type f; printf '%s\n' $(notdir $(HANDOFF_DOCS)); } | LC_ALL=C sort \
	    | xargs sha256sum > MANIFEST.sha256
	@echo "handoff: $$(wc -l < $@) files in $(HANDOFF), checksums in $@"

# ----------------------------------------------------------------------
# Windows of the sampled DRC
# ----------------------------------------------------------------------

.PHONY: drc-windows drc-windows-fails

# The deck checks a sample of the die's windows in each run. DRC_RUNS
# names the sign-off folders of the runs with further --seed values.
DRC_RUNS   ?= $(BUILD)/signoff/fpr
PYTHON_EXE ?= python3

drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py $(DRC_RUNS)

drc-windows-fails:
	@tests/cases/drc_windows_partial.sh $(BUILD)/cases/drc_windows_partial
	@if $(PYTHON_EXE) scripts/drc_windows.py $(BUILD)/cases/drc_windows_partial; then \
	    echo "drc_windows passed a run with two windows unchecked"; exit 1; fi
	@echo "drc_windows fails on tests/cases/drc_windows_partial.sh, as it must"

# ----------------------------------------------------------------------
# Whole-die DRC of the top
# ----------------------------------------------------------------------

.PHONY: top-drc-die top-drc-die-fails

# The flow's KLayout deck over every tile of the final GDS (flow/top/
# drc_die.py): the sign-off's own drc draws only a sample of the windows.
# The stage fails on any marker of a rule that the sign-off does not count
# as stock, and on any tile that did not run whole.
TOP_DRC_DIE ?= $(TOP)/drc_die
DRC_DECK    := $(PLATFORM_DIR)/drc/asap7.lydrc
SRAM_LEFS   := $(foreach cell,fakeregfile_64x64 fakeram7_64x256 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(cell).lef)

top-drc-die: $(TOP)/final.gds flow/top/drc_die.py
	$(PYTHON_EXE) flow/top/drc_die.py $(TOP)/final.gds fpr $(TOP_DRC_DIE) --jobs $(THREADS) --deck $(DRC_DECK) \
	    --black-box-lef $(SRAM_LEFS) > $(TOP_DRC_DIE).log 2>&1 || { tail -40 $(TOP_DRC_DIE).log; exit 1; }
	@tail -1 $(TOP_DRC_DIE).log

# The stage must fail on a layout with an M2 wire under the minimum width,
# and on a deck that is not there.
top-drc-die-fails: flow/top/drc_die.py tests/cases/drc_die_bad.py
	@mkdir -p $(BUILD)/cases/drc_die
	@$(PYTHON_EXE) tests/cases/drc_die_bad.py $(BUILD)/cases/drc_die/bad.gds
	@if $(PYTHON_EXE) flow/top/drc_die.py $(BUILD)/cases/drc_die/bad.gds bad $(BUILD)/cases/drc_die/out \
	        --jobs 4 --tile 6 --deck $(DRC_DECK) > $(BUILD)/cases/drc_die/bad.log 2>&1; then \
	    echo "drc_die passed an M2 wire under the minimum width"; exit 1; fi
	@grep -q '^M2.W.1 .*VIOLATION' $(BUILD)/cases/drc_die/out/summary.txt
	@if $(PYTHON_EXE) flow/top/drc_die.py $(BUILD)/cases/drc_die/bad.gds bad $(BUILD)/cases/drc_die/nodeck \
	        --deck $(BUILD)/cases/drc_die/missing.lydrc > $(BUILD)/cases/drc_die/nodeck.log 2>&1; then \
	    echo "drc_die passed without its deck"; exit 1; fi
	@grep -q '^FAIL  drc_die  the deck' $(BUILD)/cases/drc_die/nodeck.log
	@echo "drc_die fails on tests/cases/drc_die_bad.py and on a missing deck, as it must"
