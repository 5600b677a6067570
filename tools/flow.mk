# synthesis by gatesyn, layout by laypnr through the stock flow's make stages
FLOW_THREADS := 6
FLOW_BUILD := build/flow
GATESYN := gatesyn
LAYPNR := /usr/local/bin/laypnr
TOOL_VERSIONS = $(shell $(GATESYN) --version; $(LAYPNR) --version; openroad -version)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS)

.DELETE_ON_ERROR:
.PHONY: FORCE synth-tile synth-top floorplan-tile place-tile cts-tile route-tile final-tile gds-tile views-tile \
  signoff-tile floorplan-top place-top cts-top grt-top route-top final-top

# A stamp holds the hash of its inputs and the tool versions, and is rewritten
# only when that changes, so stages rebuild by content and not by date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE %.def,$^)); echo '$(TOOL_VERSIONS) $(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# write_def reads a laypnr database, which openroad and signoff can't
define write_def
	ODB_FILE=$(1) DEF_FILE=$(2) $(LAYPNR) -exit -no_splash -threads $(FLOW_THREADS) flow/write_def.tcl > $(2).log 2>&1
endef

# tile
TILE := $(FLOW_BUILD)/nlc_tile
TILE_RESULTS := $(TILE)/results/asap7/nlc_tile/base
TILE_SDC := constraints/nlc_tile/func.sdc
TILE_RTL = $(call rtl_files,designs/nlc_tile.json)
# route_eco.tcl ends detailed routing, as at the top.
TILE_ORFS = $(ORFS) DESIGN_CONFIG=flow/nlc_tile/config.mk WORK_HOME=$(TILE) POST_DETAIL_ROUTE_TCL=tools/route_eco.tcl

synth-tile: $(TILE)/synth/nlc_tile.v
floorplan-tile: $(TILE)/floorplan.def
place-tile: $(TILE)/place.def
cts-tile: $(TILE)/cts.def
route-tile: $(TILE)/route.def
final-tile gds-tile: $(TILE)/final/nlc_tile.def
views-tile: $(TILE)/views/nlc_tile.lef

TILE_SYNTH_PERIOD = $(shell awk '$$1 == "export" && $$2 == "SYNTH_PERIOD" {print $$4}' flow/nlc_tile/config.mk)

$(TILE)/synth.stamp: tools/synth.tcl $(TILE_SDC) $(TILE_RTL) FORCE
	$(call stamp,$(TILE_SYNTH_PERIOD))

$(TILE)/synth/nlc_tile.v: $(TILE)/synth.stamp
	@test -n "$(TILE_RTL)" || { echo "designs/nlc_tile.json lists no RTL"; exit 1; }
	mkdir -p $(@D)
	SYNTH_TOP=nlc_tile SYNTH_FILES="$(TILE_RTL)" SYNTH_SDC=$(TILE_SDC) SYNTH_OUT=$(@D) \
	SYNTH_BLACKBOXES= SYNTH_MACRO_LIBS= SYNTH_THREADS=$(FLOW_THREADS) SYNTH_PERIOD=$(TILE_SYNTH_PERIOD) \
	  $(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log

$(TILE)/floorplan.stamp: $(TILE)/synth/nlc_tile.v flow/nlc_tile/config.mk flow/nlc_tile/outline.tcl \
    flow/nlc_tile/pins.tcl flow/scan_swap.tcl flow/tapcell.tcl flow/nlc_tile/pdn.tcl $(TILE_SDC) FORCE
	$(call stamp)

$(TILE)/floorplan.def: $(TILE)/floorplan.stamp
	$(TILE_ORFS) run RUN_SCRIPT=flow/nlc_tile/outline.tcl RUN_LOG_NAME_STEM=2_0_outline
	$(TILE_ORFS) do-yosys do-1_synth do-floorplan
	$(call write_def,$(TILE_RESULTS)/2_floorplan.odb,$@)

$(TILE)/place.stamp: $(TILE)/floorplan.def $(TILE)/floorplan.stamp flow/spares.tcl flow/spares_and_chains.tcl \
    flow/scan_stitch.tcl flow/repair_placed.tcl flow/report_placed.tcl FORCE
	$(call stamp)

$(TILE)/place.def: $(TILE)/place.stamp
	$(TILE_ORFS) do-place
	$(call write_def,$(TILE_RESULTS)/3_place.odb,$@)
	$(TILE_ORFS) run RUN_SCRIPT=flow/report_placed.tcl RUN_LOG_NAME_STEM=3_timing
	cat $(TILE)/reports/asap7/nlc_tile/base/placed_timing.txt | head -8

# laypnr's tree builder spends skew on setup unless -max_skew bounds it, and
# the registers at the ports must stay near the mean arrival.
TILE_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 40

$(TILE)/cts.stamp: $(TILE)/place.def $(TILE)/place.stamp flow/pre_cts.tcl flow/post_cts.tcl flow/scan_order.tcl FORCE
	$(call stamp,$(TILE_CTS_ARGS))

$(TILE)/cts.def: $(TILE)/cts.stamp
	$(TILE_ORFS) do-cts CTS_ARGS="$(TILE_CTS_ARGS)"
	$(call write_def,$(TILE_RESULTS)/4_cts.odb,$@)

$(TILE)/route.stamp: $(TILE)/cts.def $(TILE)/cts.stamp tools/route_eco.tcl flow/vt_recovery.tcl \
    flow/route_rc.tcl flow/signoff_rc.tcl FORCE
	$(call stamp)

$(TILE)/route.def: $(TILE)/route.stamp
	$(TILE_ORFS) do-route
	$(call write_def,$(TILE_RESULTS)/5_route.odb,$@)

$(TILE)/final.stamp: $(TILE)/route.def $(TILE)/route.stamp FORCE
	$(call stamp)

# the final report writes the DEF, klayout streams the GDS from it
$(TILE)/final/nlc_tile.def: $(TILE)/final.stamp
	$(TILE_ORFS) do-finish
	$(TILE_ORFS) do-gds
	mkdir -p $(@D)
	cp $(TILE_RESULTS)/6_final.gds $(@D)/nlc_tile.gds
	cp $(TILE_RESULTS)/6_final.def $@

$(TILE)/views.stamp: $(TILE)/final/nlc_tile.def $(TILE)/final.stamp flow/write_views.tcl \
    flow/route_rc.tcl flow/signoff_rc.tcl FORCE
	$(call stamp)

# one session a corner, from the routed tile
$(TILE)/views/nlc_tile.lef: $(TILE)/views.stamp
	for corner in WC TC BC; do \
	  $(TILE_ORFS) run RUN_SCRIPT=flow/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_SOURCE=6_final VIEW_ROUTED=1 VIEWS_DIR=$(abspath $(TILE)/views) || exit 1; \
	done
	cp $(TILE)/final/nlc_tile.gds $(TILE)/views/nlc_tile.gds

signoff-tile: $(TILE)/final/nlc_tile.def
	signoff run signoff/nlc_tile.toml -j $(FLOW_THREADS)

# top
# The tile is a black box in synthesis, though its RTL stays in the file list,
# and a hardened macro in the layout.
TOP := $(FLOW_BUILD)/lancers_nlc
TOP_RESULTS := $(TOP)/results/asap7/lancers_nlc/base
TOP_SDC := constraints/lancers_nlc/func.sdc
TOP_RTL = $(call rtl_files,design.json)
TOP_MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
# noise_cures.tcl is sourced before the floorplan, and its setting stays in
# the database for every later stage. tree_repair.tcl is the repair after the
# tree, and route_eco.tcl ends detailed routing.
TOP_ORFS = $(ORFS) DESIGN_CONFIG=flow/lancers_nlc/config.mk WORK_HOME=$(TOP) TILE_VIEWS=$(TILE)/views \
  PRE_FLOORPLAN_TCL=tools/noise_cures.tcl POST_DETAIL_ROUTE_TCL=tools/route_eco.tcl TREE_REPAIR_TCL=tools/tree_repair.tcl

synth-top: $(TOP)/synth/lancers_nlc.v
floorplan-top: $(TOP)/floorplan.def
place-top: $(TOP)/place.def

$(TOP)/synth.stamp: tools/synth.tcl $(TOP_SDC) $(TOP_RTL) FORCE
	$(call stamp)

$(TOP)/synth/lancers_nlc.v: $(TOP)/synth.stamp
	@test -n "$(TOP_RTL)" || { echo "design.json lists no RTL"; exit 1; }
	mkdir -p $(@D)
	SYNTH_TOP=lancers_nlc SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_OUT=$(@D) \
	SYNTH_BLACKBOXES=nlc_tile SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" SYNTH_THREADS=$(FLOW_THREADS) \
	  $(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log

# fastroute.tcl is read at the floorplan, whose database keeps its settings.
$(TOP)/floorplan.stamp: $(TOP)/synth/lancers_nlc.v $(TILE)/views/nlc_tile.lef $(TILE)/views.stamp \
    flow/lancers_nlc/config.mk flow/lancers_nlc/outline.tcl flow/lancers_nlc/pins.tcl \
    flow/lancers_nlc/macros.tcl flow/lancers_nlc/pdn.tcl flow/lancers_nlc/bumps.tcl flow/scan_swap.tcl \
    flow/tapcell.tcl flow/lancers_nlc/fastroute.tcl tools/noise_cures.tcl $(TOP_SDC) FORCE
	$(call stamp)

$(TOP)/floorplan.def: $(TOP)/floorplan.stamp
	$(TOP_ORFS) run RUN_SCRIPT=flow/lancers_nlc/outline.tcl RUN_LOG_NAME_STEM=2_0_outline
	$(TOP_ORFS) do-yosys do-1_synth do-floorplan
	$(call write_def,$(TOP_RESULTS)/2_floorplan.odb,$@)
	cp $(TOP_RESULTS)/power_sources.toml $(TOP)/power_sources.toml

$(TOP)/place.stamp: $(TOP)/floorplan.def $(TOP)/floorplan.stamp flow/lancers_nlc/units.tcl \
    flow/spares.tcl flow/spares_and_chains.tcl flow/scan_stitch.tcl flow/repair_placed.tcl \
    flow/report_placed.tcl FORCE
	$(call stamp)

$(TOP)/place.def: $(TOP)/place.stamp
	$(TOP_ORFS) do-place
	$(call write_def,$(TOP_RESULTS)/3_place.odb,$@)
	$(TOP_ORFS) run RUN_SCRIPT=flow/report_placed.tcl RUN_LOG_NAME_STEM=3_timing
	cat $(TOP)/reports/asap7/lancers_nlc/base/placed_timing.txt | head -8

# Each stage of the top after placement writes a summary of slack by corner,
# clock latency and skew beside its DEF. The tree's skew is bounded as in the
# tile.
TOP_REPORTS := $(TOP)/reports/asap7/lancers_nlc/base
TOP_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 50
report_top = $(TOP_ORFS) run RUN_SCRIPT=flow/lancers_nlc/report_stage.tcl RUN_LOG_NAME_STEM=$(1)_summary \
  REPORT_STAGE=$(1) > /dev/null && head -6 $(TOP_REPORTS)/$(1)_summary.txt

cts-top: $(TOP)/cts.def
grt-top: $(TOP)/grt.def
route-top: $(TOP)/route.def
final-top: $(TOP)/final/lancers_nlc.def

$(TOP)/cts.stamp: $(TOP)/place.def $(TOP)/place.stamp flow/pre_cts.tcl flow/post_cts.tcl \
    flow/lancers_nlc/post_cts.tcl flow/lancers_nlc/memory_clocks.tcl flow/lancers_nlc/port_hold.tcl flow/scan_order.tcl \
    tools/tree_repair.tcl FORCE
	$(call stamp,$(TOP_CTS_ARGS))

$(TOP)/cts.def: $(TOP)/cts.stamp
	$(TOP_ORFS) do-cts CTS_ARGS="$(TOP_CTS_ARGS)"
	$(call write_def,$(TOP_RESULTS)/4_cts.odb,$@)
	$(call report_top,4_cts)

# judged here, before detailed routing: overflow, congestion and a picture
$(TOP)/grt.stamp: $(TOP)/cts.def $(TOP)/cts.stamp flow/lancers_nlc/fastroute.tcl FORCE
	$(call stamp)

$(TOP)/grt.def: $(TOP)/grt.stamp
	$(TOP_ORFS) do-grt
	$(call write_def,$(TOP_RESULTS)/5_1_grt.odb,$@)
	$(call report_top,5_1_grt)
	grep -E 'GRT-0096|overflow' $(TOP)/logs/asap7/lancers_nlc/base/5_1_grt.log | tail -4
	LEVEL=lancers_nlc DEF=$@ TILE_LEF=$(TILE)/views/nlc_tile.lef IMAGE=$(TOP_REPORTS)/5_1_grt.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(FLOW_THREADS) flow/lancers_nlc/picture.tcl > $(@D)/picture.log 2>&1

$(TOP)/route.stamp: $(TOP)/grt.def $(TOP)/grt.stamp tools/route_eco.tcl flow/vt_recovery.tcl flow/lancers_nlc/port_hold.tcl \
    flow/route_rc.tcl flow/signoff_rc.tcl FORCE
	$(call stamp)

$(TOP)/route.def: $(TOP)/route.stamp
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,$(TOP_RESULTS)/5_route.odb,$@)
	$(call report_top,5_route)

# The tiles' layout comes from their own GDS, the memories have none.
$(TOP)/final.stamp: $(TOP)/route.def $(TOP)/route.stamp $(TILE)/views/nlc_tile.gds FORCE
	$(call stamp)

$(TOP)/final/lancers_nlc.def: $(TOP)/final.stamp
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds ADDITIONAL_GDS=$(abspath $(TILE)/views/nlc_tile.gds)
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.gds $(@D)/lancers_nlc.gds
	cp $(TOP_RESULTS)/6_final.def $@
	$(call report_top,6_final)

# the top's views for chip integration, one session a corner
views-top: $(TOP)/views/lancers_nlc.lef

$(TOP)/views.stamp: $(TOP)/final/lancers_nlc.def $(TOP)/final.stamp flow/write_views.tcl \
    flow/lancers_nlc/write_views.tcl flow/route_rc.tcl flow/signoff_rc.tcl FORCE
	$(call stamp)

$(TOP)/views/lancers_nlc.lef: $(TOP)/views.stamp
	for corner in WC TC BC; do \
	  name=$$(case $$corner in WC) echo slow;; TC) echo typical;; BC) echo fast;; esac); \
	  $(TOP_ORFS) run RUN_SCRIPT=flow/lancers_nlc/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_SOURCE=6_final VIEW_ROUTED=1 VIEWS_DIR=$(abspath $(TOP)/views) \
	    VIEW_EXTRA_LIBS="$(TOP_MACRO_LIBS) $(abspath $(TILE)/views)/nlc_tile_$$name.lib" || exit 1; \
	done
	cp $(TOP)/final/lancers_nlc.gds $(TOP)/views/lancers_nlc.gds

# equivalence of the placed netlists with the RTL, in functional mode
.PHONY: equivalence-tile equivalence-top
equivalence-tile: $(TILE)/place.def
	EQ_RTL="$(TILE_RTL)" EQ_THREADS=$(FLOW_THREADS) \
	  tools/eqcheck.sh nlc_tile $(TILE_RESULTS)/3_place.odb $(TILE)/synth/stages $(TILE)/eqcheck core_clk

equivalence-top: $(TOP)/place.def
	EQ_RTL="$(TOP_RTL)" EQ_MACRO_LIBS="$(TOP_MACRO_LIBS)" EQ_THREADS=$(FLOW_THREADS) \
	  tools/eqcheck.sh lancers_nlc $(TOP_RESULTS)/3_place.odb $(TOP)/synth/stages $(TOP)/eqcheck "core_clk reg_clk" nlc_tile

# floorplan and scan targets on the placed layouts, by openroad on the DEFs
.PHONY: check-floorplan check-floorplan-tile check-floorplan-top check-floorplan-damage
check-floorplan: check-floorplan-tile check-floorplan-top

check-floorplan-tile: $(TILE)/place.def
	LEVEL=nlc_tile DEF=$(TILE)/place.def openroad -exit -no_splash -threads $(FLOW_THREADS) \
	  flow/check_floorplan.tcl

check-floorplan-top: $(TOP)/place.def
	LEVEL=lancers_nlc DEF=$(TOP)/place.def TILE_LEF=$(TILE)/views/nlc_tile.lef \
	  openroad -exit -no_splash -threads $(FLOW_THREADS) flow/check_floorplan.tcl

# the check must fail on a damaged tile
# A crash would also exit non-zero, so the check's summary and each of the
# five faults must be in the log.
check-floorplan-damage: $(TILE)/place.def
	@LEVEL=nlc_tile DEF=$(TILE)/place.def DAMAGE=tests/cases/floorplan_damage.tcl \
	  openroad -exit -no_splash -threads $(FLOW_THREADS) flow/check_floorplan.tcl > $(TILE)/floorplan_damage.log 2>&1; \
	  status=$$?; grep '^FAIL' $(TILE)/floorplan_damage.log | sort | uniq -c | sort -rn | head -12; \
	  test $$status -ne 0 && grep '^check_floorplan: [0-9]* failed' $(TILE)/floorplan_damage.log && \
	  for fault in 'taller than a bank' 'pin smp_valid on the south side' 'chain 0 does not start at scan_in' \
	      'illegal placement' 'supply pins not on a supply net'; do \
	    grep -q "^FAIL .*$$fault" $(TILE)/floorplan_damage.log || { echo "fault not found: $$fault"; exit 1; }; \
	  done

# hold slack at FF of a routed level on the placement estimate against
# extraction, for the hold margins (flow/estimate_gap.tcl)
.PHONY: estimate-gap-tile estimate-gap-top
estimate-gap-tile: $(TILE)/final/nlc_tile.def
	$(TILE_ORFS) run RUN_SCRIPT=flow/estimate_gap.tcl RUN_LOG_NAME_STEM=estimate_gap > $(TILE)/estimate_gap.log 2>&1 \
	  || { tail -5 $(TILE)/estimate_gap.log; exit 1; }
	grep '^estimate_gap:' $(TILE)/estimate_gap.log

estimate-gap-top: $(TOP)/final/lancers_nlc.def
	$(TOP_ORFS) run RUN_SCRIPT=flow/estimate_gap.tcl RUN_LOG_NAME_STEM=estimate_gap > $(TOP)/estimate_gap.log 2>&1 \
	  || { tail -5 $(TOP)/estimate_gap.log; exit 1; }
	grep '^estimate_gap:' $(TOP)/estimate_gap.log

# metal-only change of the top
# The procedure for a change in metal alone on a frozen release: the patch
# (ECO_PATCH, in eco/) is applied to a copy of the sources, which is
# synthesized twice: in full, for the equivalence check, and from the spares'
# kinds alone, whose changed cones flow/eco_map.py maps onto the top's free
# spares. The routed top that the flow repeats from the frozen sources is the
# start, and only the nets that the change touches are routed again.
ECO := build/eco
ECO_PATCH ?=
ECO_SOURCES := Makefile tools rtl tb tests model designs design.json
ECO_RTL = $(call rtl_files,$(ECO)/design.json)
ECO_RESULTS := $(TOP)/results/asap7/lancers_nlc/eco
SPARE_FLAVOR := ASAP7_75t_R
ECO_CELLS = $(shell awk '/^export SPARE_CELLS/{on=1; sub(/.*=/, "")} on{line=line" "$$0} on && !/\\$$/{exit} END{gsub(/\\/, "", line); print line}' \
  flow/lancers_nlc/config.mk | awk '{for (i = 1; i < NF; i += 2) printf "%s_$(SPARE_FLAVOR) ", $$i}') \
  DFFHQNx1_$(SPARE_FLAVOR) TIELOx1_$(SPARE_FLAVOR) TIEHIx1_$(SPARE_FLAVOR)
STD_LIBS = $(shell ls $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_SS_nldm_2*.lib* | grep -v 250407)

.PHONY: eco-sources eco-synth eco-map eco-top
eco-sources: $(ECO)/design.json
eco-synth: $(ECO)/synth/lancers_nlc.v $(ECO)/spare_synth/lancers_nlc.v
eco-map: $(ECO)/edits.tcl
eco-top: $(ECO)/final/lancers_nlc.def

$(ECO)/src.stamp: $(ECO_PATCH) flow/eco_design.py $(shell git ls-files $(ECO_SOURCES) 2>/dev/null) FORCE
	$(call stamp)

$(ECO)/design.json: $(ECO)/src.stamp
	@test -n "$(ECO_PATCH)" || { echo "ECO_PATCH names no patch"; exit 1; }
	rm -rf $(ECO)/src
	mkdir -p $(ECO)/src
	cp -r $(ECO_SOURCES) $(ECO)/src/
	patch -s -d $(ECO)/src -p1 < $(ECO_PATCH)
	python3 flow/eco_design.py $(ECO)/src/design.json $(ECO)/src > $@
	mkdir -p $(ECO)/faults
	for fault in $(ECO)/src/tests/cases/faults/*.patch; do \
	  sed -e 's#^--- a/#--- a/$(ECO)/src/#' -e 's#^+++ b/#+++ b/$(ECO)/src/#' $$fault > $(ECO)/faults/$$(basename $$fault); \
	done

$(ECO)/synth.stamp: $(ECO)/design.json tools/synth.tcl $(TOP_SDC) FORCE
	$(call stamp)

$(ECO)/synth/lancers_nlc.v: $(ECO)/synth.stamp
	mkdir -p $(@D)
	SYNTH_TOP=lancers_nlc SYNTH_FILES="$(ECO_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_OUT=$(@D) \
	SYNTH_BLACKBOXES=nlc_tile SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" SYNTH_THREADS=$(FLOW_THREADS) \
	  $(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log

$(ECO)/spare_synth/lancers_nlc.v: $(ECO)/synth.stamp flow/lancers_nlc/config.mk
	mkdir -p $(@D)
	SYNTH_TOP=lancers_nlc SYNTH_FILES="$(ECO_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_OUT=$(@D) \
	SYNTH_BLACKBOXES=nlc_tile SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_CELLS="$(ECO_CELLS)" $(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log

# the start is the routed top that the flow repeats from the frozen sources
$(ECO)/map.stamp: $(ECO)/spare_synth/lancers_nlc.v $(TOP)/final/lancers_nlc.def flow/eco_map.py FORCE
	$(call stamp)

$(ECO)/edits.tcl: $(ECO)/map.stamp
	ODB_FILE=$(TOP_RESULTS)/6_final.odb NETLIST_DROP_PORTS= NETLIST_FILE=$(ECO)/start.v \
	  $(LAYPNR) -exit -no_splash -threads $(FLOW_THREADS) flow/write_netlist.tcl > $(ECO)/start.log 2>&1
	python3 flow/eco_map.py --start $(ECO)/start.v --new $(ECO)/spare_synth/lancers_nlc.v \
	  --def $(TOP)/final/lancers_nlc.def $(foreach lib,$(STD_LIBS),--lib $(lib)) \
	  --edits $@ --report $(ECO)/map.txt

$(ECO)/route.stamp: $(ECO)/edits.tcl flow/eco_route.tcl $(TILE)/views/nlc_tile.gds FORCE
	$(call stamp)

$(ECO)/final/lancers_nlc.def: $(ECO)/route.stamp
	rm -rf $(ECO_RESULTS)
	$(TOP_ORFS) run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=eco_route \
	  ECO_EDITS=$(abspath $(ECO)/edits.tcl) ECO_RESULTS=$(abspath $(ECO_RESULTS))
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report
	$(TOP_ORFS) FLOW_VARIANT=eco do-gds ADDITIONAL_GDS=$(abspath $(TILE)/views/nlc_tile.gds)
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.gds $(@D)/lancers_nlc.gds
	cp $(ECO_RESULTS)/6_final.def $@

# the changed top's views for chip integration, one session a corner
.PHONY: views-eco
views-eco: $(ECO)/views/lancers_nlc.lef

$(ECO)/views.stamp: $(ECO)/final/lancers_nlc.def $(ECO)/route.stamp flow/write_views.tcl \
    flow/lancers_nlc/write_views.tcl FORCE
	$(call stamp)

$(ECO)/views/lancers_nlc.lef: $(ECO)/views.stamp
	for corner in WC TC BC; do \
	  name=$$(case $$corner in WC) echo slow;; TC) echo typical;; BC) echo fast;; esac); \
	  $(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/lancers_nlc/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_SOURCE=6_final VIEW_ROUTED=1 VIEWS_DIR=$(abspath $(ECO)/views) \
	    VIEW_EXTRA_LIBS="$(TOP_MACRO_LIBS) $(abspath $(TILE)/views)/nlc_tile_$$name.lib" || exit 1; \
	done
	cp $(ECO)/final/lancers_nlc.gds $(ECO)/views/lancers_nlc.gds
