# the project's own checks beside sign-off, simulated in poppy and timed in laypnr
CHECKS := build/checks
CHECK_THREADS ?= $(FLOW_THREADS)
CHECK_TOOL = $(LAYPNR) -exit -no_splash -threads $(CHECK_THREADS)
POPPY := poppy
NETLIST_SIMULATE = $(POPPY) sim -nospecify --threads $(CHECK_THREADS) --top {top} -f {files}
RTL_SIMULATE = $(POPPY) sim --threads $(CHECK_THREADS) --top {top} -f {files}

.PHONY: checks checks-bad check-scan-shift check-scan-shift-tile check-scan-shift-top check-scan-shift-bad \
  check-four-state check-four-state-netlist check-four-state-bad check-slvt check-slvt-bad \
  check-utilization check-utilization-bad check-channels check-channels-bad \
  check-clock-tree check-clock-tree-bad check-flat-timing check-flat-timing-bad \
  check-bench-netlist check-bench-figures check-bench-figures-bad check-idle-power check-idle-power-bad \
  check-ir-sum check-ir-sum-bad check-power-sources check-power-sources-bad hold-classes hold-classes-bad \
  power-breakdown power-breakdown-bad power-tiles-flat power-tiles-flat-bad macro-clocks macro-clocks-bad

checks: check-scan-shift check-four-state check-four-state-netlist check-slvt check-utilization check-channels \
  check-clock-tree check-flat-timing check-bench-figures check-idle-power check-ir-sum \
  check-power-sources hold-classes power-breakdown macro-clocks

checks-bad: check-scan-shift-bad check-four-state-bad check-slvt-bad check-utilization-bad check-channels-bad \
  check-clock-tree-bad check-flat-timing-bad check-bench-figures-bad check-idle-power-bad check-ir-sum-bad \
  check-power-sources-bad hold-classes-bad power-breakdown-bad power-tiles-flat-bad macro-clocks-bad

# inputs
# Each level is taken at its last stage, final or placed, and its netlist is
# written from that stage's database.
last_stage = $(if $(wildcard $(1)/6_final.odb),6_final,3_place)
TILE_STAGE ?= $(call last_stage,$(TILE_RESULTS))
TOP_STAGE ?= $(call last_stage,$(TOP_RESULTS))
TILE_NETLIST ?= $(CHECKS)/nlc_tile/$(TILE_STAGE).v
TOP_NETLIST ?= $(CHECKS)/lancers_nlc/$(TOP_STAGE).v
TILE_DEF ?= $(firstword $(wildcard $(TILE)/final/nlc_tile.def) $(TILE)/place.def)
TOP_DEF ?= $(firstword $(wildcard $(TOP)/final/lancers_nlc.def) $(TOP)/place.def)
TILE_LEF ?= $(TILE)/views/nlc_tile.lef
TILE_SIGNOFF ?= build/signoff/nlc_tile
TOP_SIGNOFF ?= build/signoff/lancers_nlc
TILE_FINAL_NETLIST ?= $(TILE_SIGNOFF)/layout/final.v
TOP_FINAL_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v

$(CHECKS)/nlc_tile/%.v: $(TILE_RESULTS)/%.odb flow/write_netlist.tcl
	@mkdir -p $(@D)
	ODB_FILE=$< NETLIST_DROP_PORTS= NETLIST_FILE=$@ $(CHECK_TOOL) flow/write_netlist.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(CHECKS)/lancers_nlc/%.v: $(TOP_RESULTS)/%.odb flow/write_netlist.tcl
	@mkdir -p $(@D)
	ODB_FILE=$< NETLIST_DROP_PORTS= NETLIST_FILE=$@ $(CHECK_TOOL) flow/write_netlist.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

# The kit models only the RVT cells, so the LVT and SLVT ones are renamed
# copies, without the primitives that the RVT file already defines.
KIT_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
NETLIST_MODELS = $(CHECKS)/cells/asap7_R.v $(CHECKS)/cells/asap7_L.v $(CHECKS)/cells/asap7_SL.v
TOP_MODELS = $(NETLIST_MODELS) rtl/models/fakeram_256x128.v rtl/models/fakeregfile_64x64.v

$(CHECKS)/cells/asap7_R.v: $(KIT_MODELS)
	@test -n "$^" || { echo "no cell models under $(FLOW_HOME)"; exit 1; }
	@mkdir -p $(@D)
	cat $^ > $@

$(CHECKS)/cells/asap7_%.v: $(CHECKS)/cells/asap7_R.v
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< > $@

# scan shift through every chain
SCAN_SHIFT = SIMULATE="$(NETLIST_SIMULATE)" python3 checks/scan_shift.py

check-scan-shift: check-scan-shift-tile check-scan-shift-top

check-scan-shift-tile: $(TILE_NETLIST) $(NETLIST_MODELS)
	$(SCAN_SHIFT) --top nlc_tile --netlist $(TILE_NETLIST) $(addprefix --cells ,$(NETLIST_MODELS)) \
	  --clocks core_clk --work $(CHECKS)/scan_shift/nlc_tile

check-scan-shift-top: $(TOP_NETLIST) $(TILE_NETLIST) $(TOP_MODELS)
	$(SCAN_SHIFT) --top lancers_nlc --netlist $(TOP_NETLIST) --netlist $(TILE_NETLIST) \
	  $(addprefix --cells ,$(TOP_MODELS)) --work $(CHECKS)/scan_shift/lancers_nlc

check-scan-shift-bad: $(NETLIST_MODELS)
	! $(SCAN_SHIFT) --top scan_shift_case --netlist tests/cases/scan_shift.v \
	  $(addprefix --cells ,$(NETLIST_MODELS)) --clocks core_clk --work $(CHECKS)/scan_shift/case

# known outputs after reset
FOUR_STATE = python3 checks/four_state.py

check-four-state:
	SIMULATE="$(RTL_SIMULATE)" $(FOUR_STATE) --level lancers_nlc \
	  --files $(TOP_RTL) $(MEMORY_MODELS) tb/cells/ICGx2_ASAP7_75t_R.v --work $(CHECKS)/four_state/lancers_nlc.rtl
	SIMULATE="$(RTL_SIMULATE)" $(FOUR_STATE) --level nlc_tile \
	  --files $(TILE_RTL) tb/cells/ICGx2_ASAP7_75t_R.v --work $(CHECKS)/four_state/nlc_tile.rtl

check-four-state-netlist: $(TOP_NETLIST) $(TILE_NETLIST) $(TOP_MODELS)
	SIMULATE="$(NETLIST_SIMULATE)" $(FOUR_STATE) --level lancers_nlc \
	  --files $(TOP_NETLIST) $(TILE_NETLIST) $(TOP_MODELS) --work $(CHECKS)/four_state/lancers_nlc.netlist
	SIMULATE="$(NETLIST_SIMULATE)" $(FOUR_STATE) --level nlc_tile \
	  --files $(TILE_NETLIST) $(NETLIST_MODELS) --work $(CHECKS)/four_state/nlc_tile.netlist

check-four-state-bad:
	! SIMULATE="$(RTL_SIMULATE)" $(FOUR_STATE) --level nlc_tile --files tests/cases/four_state.sv \
	  --work $(CHECKS)/four_state/case

# SLVT share of each level
MACRO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef

check-slvt:
	DEF=$(TILE_DEF) $(CHECK_TOOL) checks/slvt_share.tcl
	DEF=$(TOP_DEF) MACRO_LEFS="$(MACRO_LEFS) $(TILE_LEF)" $(CHECK_TOOL) checks/slvt_share.tcl

check-slvt-bad:
	! DEF=tests/cases/slvt_share.def $(CHECK_TOOL) checks/slvt_share.tcl

# tile utilization and channels between tiles
check-utilization:
	DEF=$(TILE_DEF) $(CHECK_TOOL) checks/tile_utilization.tcl

check-utilization-bad:
	! DEF=tests/cases/tile_utilization.def $(CHECK_TOOL) checks/tile_utilization.tcl

check-channels:
	DEF=$(TOP_DEF) TILE_LEF=$(TILE_LEF) $(CHECK_TOOL) checks/channels.tcl

check-channels-bad:
	! DEF=tests/cases/channels.def TILE_LEF=$(TILE_LEF) $(CHECK_TOOL) checks/channels.tcl

# clock tree and timing, flat over both levels
FLAT = TOP_NETLIST=$(TOP_FINAL_NETLIST) TILE_NETLIST=$(TILE_FINAL_NETLIST)
FLAT_CASE = TOP_NETLIST=tests/cases/flat_timing/lancers_nlc.v TILE_NETLIST=tests/cases/flat_timing/nlc_tile.v \
  TOP_SPEF=tests/cases/flat_timing/lancers_nlc.spef TILE_SPEF=tests/cases/flat_timing/nlc_tile.spef \
  SDC=tests/cases/flat_timing/func.sdc

check-clock-tree:
	$(FLAT) TOP_SPEF=$(TOP_SIGNOFF)/parasitics/SS.spef TILE_SPEF=$(TILE_SIGNOFF)/parasitics/SS.spef \
	  SDC=constraints/lancers_nlc/func.sdc $(CHECK_TOOL) checks/clock_tree.tcl

check-clock-tree-bad:
	! $(FLAT_CASE) $(CHECK_TOOL) checks/clock_tree.tcl

# every mode at both corners, all of them run even after a failure
check-flat-timing:
	@mkdir -p $(CHECKS); failed=0; \
	for corner in SS FF; do for mode in func bypass shift; do \
	  $(FLAT) TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$$corner.spef TILE_SPEF=$(TILE_SIGNOFF)/parasitics/$$corner.spef \
	    SDC=constraints/lancers_nlc/$$mode.sdc CORNER=$$corner $(CHECK_TOOL) checks/flat_timing.tcl \
	    > $(CHECKS)/flat_timing.$$mode.$$corner.log 2>&1 || failed=1; \
	  grep -E "^(FAIL|flat_timing|$$mode)" $(CHECKS)/flat_timing.$$mode.$$corner.log; \
	done; done; test $$failed = 0

check-flat-timing-bad:
	@mkdir -p $(CHECKS)
	! $(FLAT_CASE) CORNER=SS $(CHECK_TOOL) checks/flat_timing.tcl
	! $(FLAT_CASE) TILE_SPEF=tests/cases/flat_annotation/nlc_tile.spef CORNER=SS $(CHECK_TOOL) checks/flat_timing.tcl \
	  > $(CHECKS)/flat_annotation.case.log 2>&1
	grep '^FAIL more than 1% of drivers carry no parasitics' $(CHECKS)/flat_annotation.case.log

# bench figures and idle power on the final netlists
BENCH_NETLIST = $(CHECKS)/bench
POWER_RUNS := workload bypass idle

$(BENCH_NETLIST)/files.f: $(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST) $(TOP_MODELS) tb/nlc_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' tb/nlc_tb.sv $(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST) $(TOP_MODELS) > $@

# the power runs also dump their activity
check-bench-netlist: $(BENCH_NETLIST)/files.f
	@for run in $(RUNS); do \
	  dump=$$(case " $(POWER_RUNS) " in *" $$run "*) echo "-vcd $(BENCH_NETLIST)/$$run.vcd";; esac); \
	  $(POPPY) sim -nospecify --threads $(CHECK_THREADS) --top nlc_tb -f $< +test=$$run +period_ns=$(CORE_PERIOD_NS) $$dump \
	    > $(BENCH_NETLIST)/$$run.log 2>&1; \
	  echo "$$run: $$(tail -1 $(BENCH_NETLIST)/$$run.log)"; \
	done

check-bench-figures: check-bench-netlist
	python3 checks/bench_figures.py --logs $(BENCH_NETLIST) $(RUNS)

check-bench-figures-bad:
	! python3 checks/bench_figures.py --logs tests/cases/bench_figures workload bypass

# The targets are stated at SS, and TT is the corner of the sign-off's power.
check-idle-power: check-bench-netlist
	@for corner in TT SS; do \
	  echo "corner $$corner"; \
	  $(FLAT) TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$$corner.spef TILE_SPEF=$(TILE_SIGNOFF)/parasitics/$$corner.spef \
	    SDC=constraints/lancers_nlc/func.sdc CORNER=$$corner WORKLOAD_LOG=$(BENCH_NETLIST)/workload.log \
	    WORKLOAD_VCD=$(BENCH_NETLIST)/workload.vcd BYPASS_VCD=$(BENCH_NETLIST)/bypass.vcd IDLE_VCD=$(BENCH_NETLIST)/idle.vcd \
	    $(CHECK_TOOL) checks/idle_power.tcl || exit 1; \
	done

check-idle-power-bad:
	! $(FLAT_CASE) CORNER=TT WORKLOAD_VCD=tests/cases/idle_power/workload.vcd \
	  BYPASS_VCD=tests/cases/idle_power/bypass.vcd IDLE_VCD=tests/cases/idle_power/idle.vcd \
	  $(CHECK_TOOL) checks/idle_power.tcl

# static drop of both levels
check-ir-sum:
	python3 checks/ir_drop_sum.py $(TILE_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json

check-ir-sum-bad:
	! python3 checks/ir_drop_sum.py tests/cases/ir_drop_sum/nlc_tile.json tests/cases/ir_drop_sum/lancers_nlc.json

# the bumps in the sign-off configuration are those the floorplan placed
check-power-sources:
	python3 checks/power_sources.py signoff/lancers_nlc.toml $(TOP)/power_sources.toml

check-power-sources-bad:
	! python3 checks/power_sources.py signoff/lancers_nlc.toml tests/cases/power_sources/placed.toml

# hold buffers of each signed-off level by the class of path that asked for
# them, at FF on the sign-off's parasitics; a count, which fails only where a
# buffer can't be classed or none is found
HOLD_CLASSES = $(CHECK_TOOL) checks/hold_classes.tcl

hold-classes:
	@mkdir -p $(CHECKS)
	LEVEL=nlc_tile NETLIST=$(TILE_FINAL_NETLIST) SPEF=$(TILE_SIGNOFF)/parasitics/FF.spef \
	  SDC=constraints/nlc_tile/func.sdc REPORT=$(CHECKS)/hold_classes.nlc_tile.txt \
	  $(HOLD_CLASSES) > $(CHECKS)/hold_classes.nlc_tile.log 2>&1 || { tail -5 $(CHECKS)/hold_classes.nlc_tile.log; exit 1; }
	head -9 $(CHECKS)/hold_classes.nlc_tile.txt
	LEVEL=lancers_nlc NETLIST=$(TOP_FINAL_NETLIST) SPEF=$(TOP_SIGNOFF)/parasitics/FF.spef \
	  SDC=constraints/lancers_nlc/func.sdc TILE_LIB=$(TILE)/views/nlc_tile_fast.lib \
	  REPORT=$(CHECKS)/hold_classes.lancers_nlc.txt \
	  $(HOLD_CLASSES) > $(CHECKS)/hold_classes.lancers_nlc.log 2>&1 || { tail -5 $(CHECKS)/hold_classes.lancers_nlc.log; exit 1; }
	head -9 $(CHECKS)/hold_classes.lancers_nlc.txt

hold-classes-bad:
	@mkdir -p $(CHECKS)
	! LEVEL=nlc_tile NETLIST=tests/cases/hold_classes/nlc_tile.v SPEF=tests/cases/hold_classes/nlc_tile.spef \
	  SDC=tests/cases/hold_classes/func.sdc REPORT=$(CHECKS)/hold_classes.case.txt $(HOLD_CLASSES) \
	  > $(CHECKS)/hold_classes.case.log 2>&1
	grep '^FAIL no hold buffer' $(CHECKS)/hold_classes.case.log

# metal-only change
# The own checks on the changed top: its netlist, layout, sign-off and RTL.
.PHONY: checks-eco check-frozen-gds check-frozen-gds-bad check-eco-bench-bad
checks-eco: $(ECO)/final/lancers_nlc.def
	$(MAKE) checks CHECKS=build/checks-eco TOP_RESULTS=$(ECO_RESULTS) TOP_DEF=$(ECO)/final/lancers_nlc.def \
	  TOP_SIGNOFF=build/signoff/lancers_nlc-eco TOP_RTL="$(ECO_RTL)"

# The tile and the start of the change must be the frozen release's layouts:
# their streams, without dates, equal the digests that its release run
# recorded (FROZEN_RELEASE, such as 2.0, names runs/release-2.0-*-gds.txt).
FROZEN_RELEASE ?=
check-frozen-gds: $(TILE)/views/nlc_tile.gds $(TOP)/final/lancers_nlc.def
	@test -n "$(FROZEN_RELEASE)" || { echo "FROZEN_RELEASE names no release"; exit 1; }
	python3 checks/gds_digest.py $(TILE)/views/nlc_tile.gds --against runs/release-$(FROZEN_RELEASE)-nlc_tile-gds.txt
	python3 checks/gds_digest.py $(TOP)/final/lancers_nlc.gds --against runs/release-$(FROZEN_RELEASE)-lancers_nlc-gds.txt

check-frozen-gds-bad: $(TILE)/views/nlc_tile.gds
	@test -n "$(FROZEN_RELEASE)" || { echo "FROZEN_RELEASE names no release"; exit 1; }
	mkdir -p $(CHECKS)
	python3 -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); at = data.index(b"\x10\x03", len(data) // 2) + 5; data[at] ^= 1; open(sys.argv[2], "wb").write(data)' \
	  $(TILE)/views/nlc_tile.gds $(CHECKS)/nlc_tile.damaged.gds
	! python3 checks/gds_digest.py $(CHECKS)/nlc_tile.damaged.gds --against runs/release-$(FROZEN_RELEASE)-nlc_tile-gds.txt

# the changed sources' testbench on its broken wrappers, in the copy
check-eco-bench-bad: $(ECO)/design.json
	$(MAKE) -C $(ECO)/src bench-bad

# setup or hold by class of path, flat over both levels, and the arrivals at
# the tile pins from which the tile's port budgets are set
.PHONY: timing-classes
timing-classes:
	@mkdir -p $(CHECKS)
	@for corner in SS FF; do \
	  $(FLAT) TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$$corner.spef TILE_SPEF=$(TILE_SIGNOFF)/parasitics/$$corner.spef \
	    SDC=constraints/lancers_nlc/func.sdc CORNER=$$corner $(CHECK_TOOL) flow/timing_classes.tcl \
	    > $(CHECKS)/timing_classes.$$corner.log 2>&1 || { tail -5 $(CHECKS)/timing_classes.$$corner.log; exit 1; }; \
	  sed -n '/^timing classes/,$$p' $(CHECKS)/timing_classes.$$corner.log; \
	done

# scan links of the signed-off top and the shift-class hold buffers on them,
# at FF; another release's sign-off is read with TOP_SIGNOFF and its tile's
# fast view with SCAN_LINKS_TILE_LIB
SCAN_LINKS_TILE_LIB ?= $(TILE)/views/nlc_tile_fast.lib
SCAN_LINKS_REPORT ?= $(CHECKS)/scan_links.txt
.PHONY: scan-links
scan-links:
	@mkdir -p $(dir $(SCAN_LINKS_REPORT))
	NETLIST=$(TOP_SIGNOFF)/layout/final.v SPEF=$(TOP_SIGNOFF)/parasitics/FF.spef SDC=constraints/lancers_nlc/func.sdc \
	  TILE_LIB=$(SCAN_LINKS_TILE_LIB) REPORT=$(SCAN_LINKS_REPORT) $(CHECK_TOOL) flow/scan_links.tcl \
	  > $(SCAN_LINKS_REPORT:.txt=.log) 2>&1 || { tail -5 $(SCAN_LINKS_REPORT:.txt=.log); exit 1; }
	awk 'NF == 0 {blank++} blank < 2' $(SCAN_LINKS_REPORT)

# power of each signed-off level by kind and by unit
# The sign-off's power session is taken up again in openroad, which wrote its
# database, because laypnr reads only databases of its own schema.
POWER_TIMER = openroad -no_splash -no_init -exit -threads $(CHECK_THREADS)
POWER_BREAKDOWN = python3 checks/power_breakdown.py
POWER_PINS = $(CHECKS)/power_breakdown

power-breakdown:
	@mkdir -p $(POWER_PINS)
	RUN=$(TILE_SIGNOFF) PINS=$(POWER_PINS)/nlc_tile.tsv $(POWER_TIMER) checks/power_breakdown.tcl \
	  > $(POWER_PINS)/nlc_tile.log 2>&1 && grep -q '^power_breakdown: ' $(POWER_PINS)/nlc_tile.log \
	  || { tail -5 $(POWER_PINS)/nlc_tile.log; exit 1; }
	$(POWER_BREAKDOWN) $(TILE_SIGNOFF) --pins $(POWER_PINS)/nlc_tile.tsv --config signoff/nlc_tile.toml
	RUN=$(TOP_SIGNOFF) PINS=$(POWER_PINS)/lancers_nlc.tsv $(POWER_TIMER) checks/power_breakdown.tcl \
	  > $(POWER_PINS)/lancers_nlc.log 2>&1 && grep -q '^power_breakdown: ' $(POWER_PINS)/lancers_nlc.log \
	  || { tail -5 $(POWER_PINS)/lancers_nlc.log; exit 1; }
	$(POWER_BREAKDOWN) $(TOP_SIGNOFF) --pins $(POWER_PINS)/lancers_nlc.tsv --config signoff/lancers_nlc.toml \
	  --block nlc_tile=$(TILE_SIGNOFF)

power-breakdown-bad:
	@mkdir -p $(CHECKS)
	! $(POWER_BREAKDOWN) tests/cases/power_breakdown/run --pins tests/cases/power_breakdown/pins.tsv \
	  --config tests/cases/power_breakdown/config.toml > $(CHECKS)/power_breakdown.case.log
	grep '^FAIL the kinds add up' $(CHECKS)/power_breakdown.case.log

# each tile's power in the flat workload run, over the run and over the window
power-tiles-flat: check-bench-netlist
	$(FLAT) TOP_SPEF=$(TOP_SIGNOFF)/parasitics/TT.spef TILE_SPEF=$(TILE_SIGNOFF)/parasitics/TT.spef \
	  SDC=constraints/lancers_nlc/func.sdc CORNER=TT WORKLOAD_LOG=$(BENCH_NETLIST)/workload.log \
	  WORKLOAD_VCD=$(BENCH_NETLIST)/workload.vcd TILE_REPORT=$(TILE_SIGNOFF)/report.json \
	  $(CHECK_TOOL) checks/power_tiles_flat.tcl > $(CHECKS)/power_tiles_flat.log 2>&1 \
	  && grep -q '^power_tiles_flat: done' $(CHECKS)/power_tiles_flat.log \
	  || { tail -5 $(CHECKS)/power_tiles_flat.log; exit 1; }
	sed -n '/^tile power flat/,$$p' $(CHECKS)/power_tiles_flat.log

power-tiles-flat-bad:
	@mkdir -p $(CHECKS)
	! $(FLAT_CASE) CORNER=TT WORKLOAD_LOG=tests/cases/power_breakdown/workload.log \
	  WORKLOAD_VCD=tests/cases/idle_power/workload.vcd TILE_REPORT=tests/cases/power_breakdown/run/report.json \
	  $(CHECK_TOOL) checks/power_tiles_flat.tcl > $(CHECKS)/power_tiles_flat.case.log 2>&1
	grep '^FAIL .* gives no throughput window' $(CHECKS)/power_tiles_flat.case.log

# each memory's clock against the registers that drive it, at both corners
macro-clocks:
	@mkdir -p $(CHECKS)
	@for corner in FF SS; do \
	  lib=$$(case $$corner in FF) echo fast;; *) echo slow;; esac); \
	  NETLIST=$(TOP_FINAL_NETLIST) SPEF=$(TOP_SIGNOFF)/parasitics/$$corner.spef SDC=constraints/lancers_nlc/func.sdc \
	    TILE_LIB=$(TILE)/views/nlc_tile_$$lib.lib CORNER=$$corner REPORT=$(CHECKS)/macro_clocks.$$corner.txt \
	    $(CHECK_TOOL) checks/macro_clocks.tcl > $(CHECKS)/macro_clocks.$$corner.log 2>&1 \
	    || { grep FAIL $(CHECKS)/macro_clocks.$$corner.log || tail -5 $(CHECKS)/macro_clocks.$$corner.log; exit 1; }; \
	  echo "corner $$corner"; cat $(CHECKS)/macro_clocks.$$corner.txt; \
	done

macro-clocks-bad:
	@mkdir -p $(CHECKS)
	! NETLIST=tests/cases/flat_timing/lancers_nlc.v SPEF=tests/cases/flat_timing/lancers_nlc.spef \
	  SDC=tests/cases/flat_timing/func.sdc TILE_LIB=$(TILE)/views/nlc_tile_fast.lib CORNER=FF \
	  REPORT=$(CHECKS)/macro_clocks.case.txt $(CHECK_TOOL) checks/macro_clocks.tcl > $(CHECKS)/macro_clocks.case.log 2>&1
	grep '^FAIL' $(CHECKS)/macro_clocks.case.log

# the flow's extraction and timing of each routed level against sign-off's,
# the flow's side read by laypnr on the parasitics of its last repair with
# the level's constraints alone
AGREEMENT := $(CHECKS)/signoff_agreement
AGREEMENT_CASE := $(AGREEMENT)/case
SIGNOFF_AGREEMENT = python3 checks/signoff_agreement.py
AGREEMENT_DERIVE = python3 tests/cases/signoff_agreement/derive.py
signoff_side = --signoff-spef $(1)/parasitics/SS.spef --hold $(1)/timing/func/FF/sta.tsv --setup $(1)/timing/func/SS/sta.tsv
TOP_CLASSES := memory,tile,other
.PHONY: signoff-agreement signoff-agreement-tile signoff-agreement-top signoff-agreement-bad

$(AGREEMENT)/nlc_tile.flow.tsv: $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/5_2_route_rc.spef checks/signoff_agreement.tcl
	@mkdir -p $(@D)
	$(TILE_ORFS) run RUN_SCRIPT=checks/signoff_agreement.tcl RUN_LOG_NAME_STEM=signoff_agreement \
	  FLOW_SPEF=$(abspath $(TILE_RESULTS)/5_2_route_rc.spef) FLOW_TIMING=$(abspath $@) > $(@:.tsv=.log) 2>&1 || { tail -5 $(@:.tsv=.log); exit 1; }

$(AGREEMENT)/lancers_nlc.flow.tsv: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/5_2_route_rc.spef checks/signoff_agreement.tcl
	@mkdir -p $(@D)
	$(TOP_ORFS) run RUN_SCRIPT=checks/signoff_agreement.tcl RUN_LOG_NAME_STEM=signoff_agreement \
	  FLOW_SPEF=$(abspath $(TOP_RESULTS)/5_2_route_rc.spef) FLOW_TIMING=$(abspath $@) > $(@:.tsv=.log) 2>&1 || { tail -5 $(@:.tsv=.log); exit 1; }

signoff-agreement-tile: $(AGREEMENT)/nlc_tile.flow.tsv
	$(SIGNOFF_AGREEMENT) --level nlc_tile --classes other --flow-timing $< --flow-spef $(TILE_RESULTS)/5_2_route_rc.spef \
	  $(call signoff_side,$(TILE_SIGNOFF)) --report $(AGREEMENT)/nlc_tile.txt

signoff-agreement-top: $(AGREEMENT)/lancers_nlc.flow.tsv
	$(SIGNOFF_AGREEMENT) --level lancers_nlc --classes $(TOP_CLASSES) --flow-timing $< --flow-spef $(TOP_RESULTS)/5_2_route_rc.spef \
	  $(call signoff_side,$(TOP_SIGNOFF)) --report $(AGREEMENT)/lancers_nlc.txt

# both levels, the top even after the tile misses
signoff-agreement:
	@failed=0; \
	$(MAKE) --no-print-directory signoff-agreement-tile || failed=1; \
	$(MAKE) --no-print-directory signoff-agreement-top || failed=1; \
	test $$failed = 0

# The flow's side is made from sign-off's own files at the top, with the
# clock nets and macros of the real flow side. Unchanged, it must pass. With
# the clock nets at 80% of their capacitance, every slack 3 ps better and
# sign-off's worst setup endpoint left out, both clock rows, the six hold rows
# and the setup row that lost its endpoint must miss, while the other five
# setup rows stay 2 ps inside their bound. A hold file with one slack line
# cut short must stop the check.
agreement_case = $(SIGNOFF_AGREEMENT) --level lancers_nlc --classes $(TOP_CLASSES) \
  --flow-timing $(AGREEMENT_CASE)/$(1)/flow.tsv --flow-spef $(AGREEMENT_CASE)/$(1)/flow.spef \
  --signoff-spef $(TOP_SIGNOFF)/parasitics/SS.spef --hold $(3) --setup $(TOP_SIGNOFF)/timing/func/SS/sta.tsv \
  --report $(AGREEMENT_CASE)/$(2).txt > /dev/null

signoff-agreement-bad: $(AGREEMENT)/lancers_nlc.flow.tsv
	@rm -rf $(AGREEMENT_CASE); mkdir -p $(AGREEMENT_CASE)
	@$(AGREEMENT_DERIVE) --flow-timing $< $(call signoff_side,$(TOP_SIGNOFF)) --out $(AGREEMENT_CASE)/same
	@$(AGREEMENT_DERIVE) --flow-timing $< $(call signoff_side,$(TOP_SIGNOFF)) --out $(AGREEMENT_CASE)/planted \
	  --scale 0.8 --shift 3 --drop --damage
	@$(call agreement_case,same,same,$(TOP_SIGNOFF)/timing/func/FF/sta.tsv) \
	  && echo "pass  sign-off against itself: $$(tail -1 $(AGREEMENT_CASE)/same.txt)" \
	  || { echo "FAIL  sign-off against itself misses"; grep 'miss$$\|^FAIL' $(AGREEMENT_CASE)/same.txt; exit 1; }
	@report=$(AGREEMENT_CASE)/planted.txt; \
	  if $(call agreement_case,planted,planted,$(TOP_SIGNOFF)/timing/func/FF/sta.tsv); then \
	    echo "FAIL  planted faults: the check passes"; exit 1; fi; \
	  if grep -q '^clock nets of 5 fF or more, worst error  *-20\.0% .*miss$$' $$report && \
	    grep -q '^clock-net total .* -20\.0%  .*miss$$' $$report && \
	    [ "$$(grep -c '^hold FF.* +3\.0 ps (+3\.0 to +3\.0), 50 compared  .*miss$$' $$report)" = 6 ] && \
	    [ "$$(grep -c '^setup SS.* +3\.0 ps (+3\.0 to +3\.0), 50 compared  .*pass$$' $$report)" = 5 ] && \
	    [ "$$(grep -c '^setup SS.*, 1 absent  .*miss$$' $$report)" = 1 ] && [ "$$(grep -c 'miss$$' $$report)" = 9 ]; then \
	    echo "fails planted faults: $$(tail -1 $$report)"; grep ': absent in the flow$$' $$report; \
	  else echo "FAIL  planted faults: not the rows expected"; grep 'miss$$\|pass$$\|^FAIL' $$report; exit 1; fi
	@report=$(AGREEMENT_CASE)/damaged.txt; \
	  if $(call agreement_case,same,damaged,$(AGREEMENT_CASE)/planted/hold.tsv); then \
	    echo "FAIL  damaged hold file: the check passes"; exit 1; \
	  elif line=$$(grep -m1 '^FAIL .*cannot parse slack line' $$report); then echo "fails damaged hold file: $${line#FAIL }"; \
	  else echo "FAIL  damaged hold file: the check fails, but not on the cut line"; cat $$report; exit 1; fi
