SHELL := /bin/bash
.DEFAULT_GOAL := all
.PHONY: all ci test model-test cases check-cases check-tile-cases bench bench-tile bench-tile-bad bench-bad bench-gates-bad signoff-function \
  signoff-early signoff tile-trace tile-workload check-tile-workload check-tile-workload-bad

# synthesis, layout and equivalence recipes
include tools/flow.mk
include tools/checks.mk

SIGNOFF_THREADS := 8
RUNS := workload bypass idle bursts edges switch pwl_bypass bypass_toggle core_reset reg_reset axi restart
TEST ?= $(RUNS)

# the core clock's period, which every bench run applies
CORE_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL := $(call design_files,design.json)
MEMORY_MODELS := rtl/models/fakeram_256x128.v rtl/models/fakeregfile_64x64.v
CELL_MODELS := tb/cells/ICGx2_ASAP7_75t_R.v
BENCH_CHECKS := tb/nlc_rf_checks.sv rtl/checks/nlc_memory_gate_checks.sv

all: views

# reference model and vectors
model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

cases:
	python3 tests/cases/generate.py

check-cases:
	rm -rf build/cases
	python3 tests/cases/generate.py --out build/cases > build/cases.log
	@for file in build/cases/*; do cmp $$file tests/cases/$$(basename $$file) || exit 1; done
	@for file in tests/cases/*.stim tests/cases/*.exp tests/cases/*.axi; do \
	  test -f build/cases/$$(basename $$file) || { echo "$$file is not made by the generator"; exit 1; }; \
	done
	@echo "vectors equal a fresh generation"

# testbench on the RTL, in two-state simulation
build/bench/obj/Vnlc_tb: tb/nlc_tb.sv $(BENCH_CHECKS) $(RTL) $(MEMORY_MODELS) $(CELL_MODELS)
	mkdir -p build/bench
	verilator --binary --timing --top-module nlc_tb -Mdir $(@D) -j 4 $^ > build/bench/build.log 2>&1 || { tail -20 build/bench/build.log; exit 1; }

bench: build/bench/obj/Vnlc_tb
	@for run in $(TEST); do \
	  build/bench/obj/Vnlc_tb +test=$$run +period_ns=$(CORE_PERIOD_NS) > build/bench/$$run.log 2>&1; \
	  if [ "$$(grep -v '^- ' build/bench/$$run.log | tail -1)" = "BENCH PASS" ]; then echo "pass  $$run"; else echo "FAIL  $$run"; grep -m5 -i 'mismatch\|fail\|error' build/bench/$$run.log; failed=1; fi; \
	done; test -z "$$failed"

# testbench of one tile on its own, with vectors of the tile model
TILE_RTL := $(call design_files,designs/nlc_tile.json)
TILE_BENCH := build/bench-tile
TILE_CASES := tests/cases/tile
TILE_RUNS := workload reset_phase reset_stopped stop_restart pwl_writes switch_copies segments tile_ids \
  saturation rounding stream random
TILE_TEST ?= $(TILE_RUNS)

# The workload stimulus is recorded from the top's workload run, so only
# its expected outputs come from the generator.
check-tile-cases:
	rm -rf build/tile-cases
	python3 $(TILE_CASES)/generate.py --out build/tile-cases > build/tile-cases.log
	@for file in build/tile-cases/*; do cmp $$file $(TILE_CASES)/$$(basename $$file) || exit 1; done
	@for file in $(TILE_CASES)/*.stim $(TILE_CASES)/*.exp; do \
	  test $$file = $(TILE_CASES)/workload.stim || test -f build/tile-cases/$$(basename $$file) || \
	    { echo "$$file is not made by the generator"; exit 1; }; \
	done
	@echo "tile vectors equal a fresh generation"

$(TILE_BENCH)/obj/Vnlc_tile_tb: tests/nlc_tile_tb.sv $(TILE_RTL) $(CELL_MODELS)
	mkdir -p $(TILE_BENCH)
	verilator --binary --timing --top-module nlc_tile_tb -Mdir $(@D) -j 4 $^ > $(TILE_BENCH)/build.log 2>&1 || { tail -20 $(TILE_BENCH)/build.log; exit 1; }

bench-tile: $(TILE_BENCH)/obj/Vnlc_tile_tb
	@for run in $(TILE_TEST); do \
	  $< +test=$$run +period_ns=$(CORE_PERIOD_NS) > $(TILE_BENCH)/$$run.log 2>&1; \
	  if [ "$$(grep -v '^- ' $(TILE_BENCH)/$$run.log | tail -1)" = "BENCH PASS" ]; then echo "pass  $$run"; \
	  else echo "FAIL  $$run"; grep -m5 '^mismatch\|BENCH FAIL\|rror' $(TILE_BENCH)/$$run.log; failed=1; fi; \
	done; test -z "$$failed"

# The tile bench must fail on each planted fault, in the run named, with a
# mismatch that holds the message. The simulator is built without
# assertions, because those in the RTL would fire first and the bench's own
# comparison is judged.
TILE_BAD := build/bench-tile-bad
TILE_FLIPPED := tests/cases/tile_bench/reset_stopped_flipped.exp
TILE_FLIPPED_CYCLE := 303

bench-tile-bad: tests/nlc_tile_tb.sv $(TILE_RTL) $(CELL_MODELS) $(TILE_BENCH)/obj/Vnlc_tile_tb
	@printf '%s\n' \
	  'ring_5_kept_through_reset reset_phase cor_data' \
	  'phase_2_kept_through_reset reset_phase expected 00000000' \
	  'output_valid_stuck_low reset_phase cor_valid 0, expected 1' \
	  'shadow_entry_7_loads_when_idle pwl_writes cor_data' | \
	{ while read -r fault run message; do \
	    dir=$(TILE_BAD)/$$fault; \
	    rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	    patch -s -p1 -d $$dir < tests/cases/tile_bench/$$fault.patch || { echo "FAIL  $$fault: the patch does not apply"; failed=1; continue; }; \
	    verilator --binary --timing --no-assert --top-module nlc_tile_tb -Mdir $$dir/obj -j 4 tests/nlc_tile_tb.sv \
	      $(addprefix $$dir/,$(TILE_RTL)) $(CELL_MODELS) > $$dir/build.log 2>&1 || { echo "FAIL  $$fault: no build"; failed=1; continue; }; \
	    $$dir/obj/Vnlc_tile_tb +test=$$run +period_ns=$(CORE_PERIOD_NS) > $$dir/$$run.log 2>&1; \
	    if grep -q '^BENCH PASS' $$dir/$$run.log; then echo "FAIL  $$fault: the $$run run passes"; failed=1; \
	    elif line=$$(grep -m1 "^mismatch .*$$message" $$dir/$$run.log); then echo "fails $$fault ($$run): $${line#mismatch }"; \
	    else echo "FAIL  $$fault: the $$run run fails, but not with '$$message'"; grep -m3 '^mismatch\|FAIL\|rror' $$dir/$$run.log; failed=1; fi; \
	  done; test -z "$$failed"; }
	@mkdir -p $(TILE_BAD); log=$(TILE_BAD)/flipped.log; \
	  $(TILE_BENCH)/obj/Vnlc_tile_tb +test=reset_stopped +expected=$(TILE_FLIPPED) +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log; then echo "FAIL  flipped bit: the reset_stopped run passes"; exit 1; \
	  elif [ "$$(grep -c '^mismatch' $$log)" = 1 ] && line=$$(grep "^mismatch cycle $(TILE_FLIPPED_CYCLE): " $$log); then \
	    echo "fails flipped bit (reset_stopped): $${line#mismatch }"; \
	  else echo "FAIL  flipped bit: expected one mismatch in cycle $(TILE_FLIPPED_CYCLE)"; grep -m3 '^mismatch\|FAIL' $$log; exit 1; fi

# the bench must fail on the RTL behind a wrapper that breaks one output or
# reset per fault, each time with the message of the check that covers it
BENCH_BAD := build/bench-bad

$(BENCH_BAD)/lancers_nlc_real.sv: rtl/lancers_nlc.sv
	mkdir -p $(@D)
	sed 's/^module lancers_nlc (/module lancers_nlc_real (/' $< > $@

$(BENCH_BAD)/obj/Vnlc_tb: tb/nlc_tb.sv tests/cases/bench_faults.sv $(BENCH_BAD)/lancers_nlc_real.sv \
  $(filter-out rtl/lancers_nlc.sv,$(RTL)) $(MEMORY_MODELS) $(CELL_MODELS)
	verilator --binary --timing --top-module nlc_tb -Mdir $(@D) -j 4 $^ > $(BENCH_BAD)/build.log 2>&1 || { tail -20 $(BENCH_BAD)/build.log; exit 1; }

bench-bad: $(BENCH_BAD)/obj/Vnlc_tb
	@$< +test=axi +period_ns=$(CORE_PERIOD_NS) +fault=none > $(BENCH_BAD)/none.log 2>&1; \
	  if [ "$$(grep -v '^- ' $(BENCH_BAD)/none.log | tail -1)" = "BENCH PASS" ]; then echo "pass  none (axi): the wrapper alone"; \
	  else echo "FAIL  none: the wrapper alone fails the axi run"; exit 1; fi
	@printf '%s\n' \
	  'late_awready axi AWREADY 0, expected 1' \
	  'late_arready axi ARREADY 0, expected 1' \
	  'late_bvalid axi BVALID 0, expected 1' \
	  'late_rvalid axi RVALID 0, expected 1' \
	  'slow_staging axi expected 1 by this cycle' \
	  'late_staging axi expected 1 by this cycle' \
	  'reset_arready reg_reset register port in reset' \
	  'abandoned_response reg_reset abandoned by the register reset' \
	  'late_clear reg_reset register port in reset' \
	  'early_arready reg_reset first cycle after a register reset' \
	  'held_drops reg_reset response held until the register reset' \
	  'core_late_start core_reset while a core reset flushes them' \
	  'core_late_end core_reset first pair after the core reset' | \
	{ while read -r fault run message; do \
	    log=$(BENCH_BAD)/$$fault.log; \
	    $< +test=$$run +period_ns=$(CORE_PERIOD_NS) +fault=$$fault > $$log 2>&1; \
	    if grep -q '^BENCH PASS' $$log; then echo "FAIL  $$fault: the $$run run passes"; failed=1; \
	    elif line=$$(grep -m1 "^mismatch: .*$$message" $$log); then echo "fails $$fault ($$run): $${line#mismatch: }"; \
	    else echo "FAIL  $$fault: the $$run run fails, but not with '$$message'"; grep -m3 '^mismatch' $$log; failed=1; fi; \
	  done; test -z "$$failed"; }

# the bound gate checks must fire on the RTL with the clock of bank 1 opening
# a cycle late for each bank word. The outputs need not show it, because the
# word is written again at the second edge of its reg_clk cycle.
GATES_BAD := build/bench-gates-bad
GATES_PATCH := tests/cases/gate_checks/bank_1_enable_registered.patch
GATES_SOURCES := $(patsubst rtl/%,$(GATES_BAD)/rtl/%,$(BENCH_CHECKS) $(RTL) $(MEMORY_MODELS))

$(GATES_BAD)/patched: $(GATES_PATCH) $(BENCH_CHECKS) $(RTL) $(MEMORY_MODELS)
	rm -rf $(GATES_BAD)/rtl
	mkdir -p $(GATES_BAD)
	cp -r rtl $(GATES_BAD)/rtl
	patch -s -p1 -d $(GATES_BAD) < $(GATES_PATCH)
	touch $@

$(GATES_BAD)/obj/Vnlc_tb: $(GATES_BAD)/patched tb/nlc_tb.sv $(CELL_MODELS)
	verilator --binary --timing --top-module nlc_tb -Mdir $(@D) -j 4 tb/nlc_tb.sv $(GATES_SOURCES) $(CELL_MODELS) \
	  > $(GATES_BAD)/build.log 2>&1 || { tail -20 $(GATES_BAD)/build.log; exit 1; }

bench-gates-bad: $(GATES_BAD)/obj/Vnlc_tb
	@log=$(GATES_BAD)/workload.log; \
	  $< +test=workload +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1; \
	  if line=$$(grep -m1 -o 'memory gate: .*' $$log); then echo "fails $(notdir $(basename $(GATES_PATCH))) (workload): $$line"; \
	  else echo "FAIL  $(notdir $(basename $(GATES_PATCH))): no memory gate message in the workload run"; tail -3 $$log; exit 1; fi

# tile 0's inputs and clock in the top's workload run
TILE_TRACE := build/tile-trace
TILE_WORKLOAD ?= tests/cases/tile/workload.stim

$(TILE_TRACE)/obj/Vtile_trace: tests/tile_trace.sv tb/nlc_tb.sv $(BENCH_CHECKS) $(RTL) $(MEMORY_MODELS) $(CELL_MODELS)
	mkdir -p $(TILE_TRACE)
	verilator --binary --timing --top-module tile_trace -Mdir $(@D) -j 4 $^ > $(TILE_TRACE)/build.log 2>&1 || { tail -20 $(TILE_TRACE)/build.log; exit 1; }

tile-trace: $(TILE_TRACE)/obj/Vtile_trace
	@rm -f $(TILE_TRACE)/workload.stim
	@$< +test=workload +period_ns=$(CORE_PERIOD_NS) +stim=$(TILE_TRACE)/workload.stim > $(TILE_TRACE)/workload.log 2>&1; \
	  if grep -q '^BENCH PASS' $(TILE_TRACE)/workload.log && ! grep -q '^tile trace error' $(TILE_TRACE)/workload.log && \
	    grep -q '^tile trace: .* cycles, ' $(TILE_TRACE)/workload.log; then grep '^tile trace' $(TILE_TRACE)/workload.log; \
	  else echo "FAIL  tile trace"; grep -m5 'BENCH FAIL\|^tile trace error\|rror' $(TILE_TRACE)/workload.log; rm -f $(TILE_TRACE)/workload.stim; exit 1; fi

tile-workload: tile-trace
	mkdir -p tests/cases/tile
	cp $(TILE_TRACE)/workload.stim tests/cases/tile/workload.stim

check-tile-workload: tile-trace
	@test -f $(TILE_WORKLOAD) || { echo "FAIL  $(TILE_WORKLOAD) is missing"; exit 1; }
	@cmp $(TILE_TRACE)/workload.stim $(TILE_WORKLOAD) || { echo "FAIL  $(TILE_WORKLOAD) differs from a fresh recording"; exit 1; }
	@echo "$(TILE_WORKLOAD) equals a fresh recording"

# the check must fail on a stream with the edge flag of cycle 1000 cleared,
# at that cycle's line
TILE_WORKLOAD_BAD := tests/cases/tile_workload/edge_cleared.stim

check-tile-workload-bad:
	@log=$(TILE_TRACE)/bad.log; mkdir -p $(TILE_TRACE); \
	  if $(MAKE) --no-print-directory check-tile-workload TILE_WORKLOAD=$(TILE_WORKLOAD_BAD) > $$log 2>&1; then \
	    echo "FAIL  $(TILE_WORKLOAD_BAD): the check passes"; exit 1; \
	  elif line=$$(grep -m1 -o 'differ: .*line 1001$$' $$log); then echo "fails $(notdir $(TILE_WORKLOAD_BAD)): $$line"; \
	  else echo "FAIL  $(TILE_WORKLOAD_BAD): the check fails, but not at line 1001"; tail -5 $$log; exit 1; fi

# sign-off groups that need only the sources
# The command can start a bench script while another of its runs still holds
# it open for writing ("Text file busy"); a level that fails that way alone is
# run once more, and any other failure stands.
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
signoff-function:
	@mkdir -p build/signoff
	@for level in nlc_tile lancers_nlc; do \
	  out=build/signoff/$$level.function; \
	  for attempt in 1 2; do \
	    signoff run signoff/$$level.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_THREADS) --out $$out > $$out.log 2>&1; \
	    status=$$?; cat $$out.log; \
	    if [ $$status -eq 0 ] || ! grep -q 'Text file busy' $$out.log; then break; fi; \
	    echo "$$level: a bench script was busy at its start; running once more"; \
	  done; \
	  test $$status -eq 0 || exit 1; \
	done

# constraints and taps before routing
signoff-early: place-tile synth-top
	signoff run signoff/nlc_tile.toml --early $(TILE)/place.def -j $(SIGNOFF_THREADS)
	signoff run signoff/lancers_nlc.toml --early $(TOP)/synth/lancers_nlc.v -j $(SIGNOFF_THREADS)

test: model-test check-cases check-tile-workload check-tile-cases bench bench-tile

ci: test signoff-function place-tile equivalence-tile signoff-early check-floorplan-tile check-floorplan-damage \
  check-floorplan-top bench-bad bench-gates-bad bench-tile-bad check-tile-workload-bad

# every level from a clean checkout to GDS, each signed off whole, tile first,
# then the project's own checks on the signed-off layouts and the hand-off
# views. The sign-off's figures are recorded by a run of their own
# (SIGNOFF_FLAGS=--record), and a release run (SIGNOFF_FLAGS=--release)
# compares with them.
# The tile is also judged where it stands, by the top's bench through tile 0,
# into a folder of its own (IN_TOP), while the top is built. That run keeps
# its function and power checks and is never a release run: its mutants are
# held to the bars only by the tile's own bench.
SIGNOFF_FLAGS ?=
IN_TOP := build/signoff/nlc_tile-in-top
IN_TOP_CHECKS := lock,design,bench,gatesim,coverage,mutants,power
signoff:
	@echo "signoff started $$(date -u '+%F %T') UTC at commit $$(git rev-parse --short HEAD)"
	$(MAKE) final-tile views-tile
	signoff run signoff/nlc_tile.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
	@mkdir -p build/signoff
	@{ signoff run signoff/nlc_tile_in_top.toml --only $(IN_TOP_CHECKS) -j 4 > $(IN_TOP).log 2>&1; echo $$? > $(IN_TOP).status; } & \
	  $(MAKE) final-top views-top; status=$$?; wait; \
	  cat $(IN_TOP).log; test $$status -eq 0 && test "$$(cat $(IN_TOP).status)" = 0
	signoff run signoff/lancers_nlc.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) checks checks-bad views
	@echo "signoff ended $$(date -u '+%F %T') UTC"

# the tile's power on its own bench against tile 0's on the top's bench, on
# the same layout
POWER_AGREEMENT := tests/cases/power_agreement
checks: check-power-agreement
checks-bad: check-power-agreement-bad
.PHONY: check-power-agreement check-power-agreement-bad

check-power-agreement:
	python3 checks/power_agreement.py $(TILE_SIGNOFF)/report.json $(IN_TOP)/report.json

check-power-agreement-bad:
	! python3 checks/power_agreement.py $(POWER_AGREEMENT)/nlc_tile.json $(POWER_AGREEMENT)/nlc_tile-in-top.json
	! python3 checks/power_agreement.py $(POWER_AGREEMENT)/nlc_tile.json $(POWER_AGREEMENT)/nlc_tile-in-top-other-layout.json

# The flow's extraction and timing against sign-off's at each routed level
# (make signoff-agreement). Only its bad inputs join the checks: on the
# same parasitics the router's timer still reads a few arcs of complex cells
# up to 11 ps off sign-off's (run agreement-01).
checks-bad: signoff-agreement-bad

# hand-off views for chip integration
HANDOFF := build/handoff
.PHONY: views
views: views-tile views-top
	mkdir -p $(HANDOFF)/nlc_tile $(HANDOFF)/lancers_nlc
	cp build/flow/nlc_tile/views/nlc_tile.lef build/flow/nlc_tile/views/nlc_tile.gds build/flow/nlc_tile/views/nlc_tile_*.lib $(HANDOFF)/nlc_tile/
	cp build/flow/lancers_nlc/views/lancers_nlc.lef build/flow/lancers_nlc/views/lancers_nlc.gds build/flow/lancers_nlc/views/lancers_nlc_*.lib $(HANDOFF)/lancers_nlc/
	cp constraints/nlc_tile/*.sdc $(HANDOFF)/nlc_tile/
	cp constraints/lancers_nlc/*.sdc $(HANDOFF)/lancers_nlc/
	for level in nlc_tile:nlc_tile lancers_nlc:lancers_nlc; do \
	  name=$${level%%:*}; run=build/signoff/$${level#*:}; \
	  test -f $$run/layout/final.v || { echo "run make signoff first: no signed-off netlist in $$run"; exit 1; }; \
	  cp $$run/layout/final.v $(HANDOFF)/$$name/$$name.v; \
	  for corner in SS TT FF; do cp $$run/parasitics/$$corner.spef $(HANDOFF)/$$name/$$name.$$corner.spef; done; \
	done
	cd $(HANDOFF) && find nlc_tile lancers_nlc -type f | sort | xargs stat -c '%s %n' > manifest.txt
	cat $(HANDOFF)/manifest.txt

# the README's picture of the routed top
.PHONY: picture
picture: final-top views-tile
	QT_QPA_PLATFORM=offscreen DEF=build/flow/lancers_nlc/final/lancers_nlc.def \
	  TILE_LEF=build/flow/nlc_tile/views/nlc_tile.lef IMAGE=doc/layout.png \
	  openroad -exit -no_splash -threads 2 flow/lancers_nlc/layout_picture.tcl > build/picture.log 2>&1

# the top's global routes through the center channel by kind of net, and the
# wires across its hot spots (CENSUS_FLOW may name another release's build)
CENSUS_FLOW ?= $(FLOW_BUILD)
CENSUS_CUTS ?= 171.57 224.01
CENSUS_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeregfile_64x64.lef) \
  $(CENSUS_FLOW)/nlc_tile/views/nlc_tile.lef
.PHONY: channel-census
channel-census:
	python3 checks/channel_census.py --def $(CENSUS_FLOW)/lancers_nlc/grt.def \
	  --guide $(CENSUS_FLOW)/lancers_nlc/results/asap7/lancers_nlc/base/route.guide \
	  $(addprefix --lef ,$(CENSUS_LEFS)) $(addprefix --cut ,$(CENSUS_CUTS))
