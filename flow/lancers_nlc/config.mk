export PLATFORM = asap7
export DESIGN_NAME = lancers_nlc
export DESIGN_NICKNAME = lancers_nlc
export WORK_HOME = build/flow/lancers_nlc
export TILE_VIEWS = build/flow/nlc_tile/views

# netlist and constraints
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/lancers_nlc.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = constraints/lancers_nlc/func.sdc
export LEVEL_SDC = $(SDC_FILE)
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# corners
# Repair sees the slow and the fast corner together, with the memories and the
# tile in both; the memories have a typical view only.
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(TILE_VIEWS)/nlc_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(TILE_VIEWS)/nlc_tile_fast.lib

# The platform assigns its own list after this file, and DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(TILE_VIEWS)/nlc_tile.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(TILE_VIEWS)/nlc_tile_slow.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# outline.tcl writes the outline from the tile's abstract and these gaps,
# which macros.tcl places the tiles by. The north strip carries the four
# tiles' corrections east (4 x 33 bits) beside the register port's 106 bits
# between u_regs and the north edge. These 238 bits take under half of the
# 62.1 horizontal tracks per um of M2, M4 and M6 in a strip of 7.67 um or
# more, 8.64 um on the row grid, and the outline stops on a narrower strip.
export TILE_GAP = 10.368
export CENTER_CHANNEL = 11.88
export STRIP_HEIGHT = 8.64
export OUTLINE_FILE = $(WORK_HOME)/outline.mk
-include $(OUTLINE_FILE)
export IO_CONSTRAINTS = flow/lancers_nlc/pins.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/lancers_nlc/macros.tcl
export MACRO_PLACE_HALO = 2 2
export TAPCELL_TCL = flow/tapcell.tcl
export PDN_TCL = flow/lancers_nlc/pdn.tcl
export POST_PDN_TCL = flow/lancers_nlc/bumps.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL = flow/lancers_nlc/fastroute.tcl

# placement
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/lancers_nlc/units.tcl
export SCAN_CHAINS = {core_clk 16 3} {reg_clk 19 1}
export SCAN_BLOCKS = {u_tile_0 0 2} {u_tile_1 2 2} {u_tile_2 4 2} {u_tile_3 6 2} \
  {u_tile_4 8 2} {u_tile_5 10 2} {u_tile_6 12 2} {u_tile_7 14 2}
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/spares_and_chains.tcl

# spares
# One group by the registers, the capture buffer, the collector, the feeder
# and the sequencer: 20 cells, about 1.1% of the top's own cells in all. The
# kinds follow the top's own logic as synthesized, in which AO32, OAI22, AND2
# and NOR2 lead after flops and inverters. The register group is on reg_clk.
# The groups stand in the center channel with the units, which larger groups
# crowd further.
export SPARE_FLAVOR = ASAP7_75t_R
export SPARE_ROW_CELLS = 7
export SPARE_CELLS = SDFHx1 2 INVx1 3 BUFx2 1 AO32x1 3 OAI22x1 2 AND2x2 2 NOR2x1 2 NAND2x1 2 \
  OR2x2 1 AO21x1 1 OAI21x1 1
export SPARE_UNITS = {u_regs reg_clk} {u_capture core_clk} {u_collector core_clk} \
  {u_feeder core_clk} {u_wseq core_clk}
export POST_DETAIL_PLACE_TCL = flow/repair_placed.tcl
export PATH_GROUPS =

# clock tree
# Repair waits for the port budgets, which follow the built tree. scan_en is
# freed there, so the scan paths get hold repair and scan_en a buffer tree.
export PRE_CTS_TCL = flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/lancers_nlc/post_cts.tcl
# Each memory's gate is moved up the tree until every data input of its
# macro meets hold by this much (ps, fast corner, before repair). Its direct
# drivers bind: the capture buffer's input registers and the delay line's
# address and data registers, and the bank words of reg_clk.
export MEMORY_HOLD_SLACK = 2
# Low-threshold cells that the repair after the tree leaves on paths with
# slack to spare are recovered at once, on all such paths (percent).
export RECOVER_AFTER_TREE = 100
export UNCASE_PORTS = scan_en test_mode
# Each chain visits its leaves by the clock gain of the links between them
# (flow/scan_order.tcl). In the stitched order of release 2.1 the repair
# after the tree padded 28 of the 46 links between leaves with a gain under
# -15 ps, 2 of the 16 between -15 and -10 ps and none of the 111 above. At
# -15 ps the scan links are no longer than in stitched order (8.1 mm against
# 8.4 mm, run hold-01).
export SCAN_LINK_FLOOR = -15
# Repairs hold the core_clk inputs against the flat mean arrival.
export REPAIR_CONSTRAINTS = flow/lancers_nlc/port_hold.tcl
# Margins (ps) on top of the specification's uncertainty. Hold is repaired
# after the tree on the placement estimate, whose hold slack at the fast
# corner had a median gap of 0.2 ps to extraction's and came within 4.2 ps
# at 95% of the endpoints under 60 ps (layout of run lancers_nlc-15). The
# tree's repair keeps 1 ps in hand and leaves the rest to the repair on
# extracted wires after routing, which pads only the ends that fail: with
# 5 ps here the top took 800 hold buffers, with 1 ps 550 (run lancers_nlc-16).
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 1

# routing
# Global route repairs nothing: its estimate puts the clock tree's arrivals
# up to 80 ps late, and the stage's setup repair also mends the hold misses
# that it sees there, which put 421 buffers on paths that the routed tree does
# not need (run lancers_nlc-11). Setup and hold are repaired after the tree, and
# after detailed routing on extracted wires with these margins (ps). The
# setup margin covers the gap between the flow's extraction and sign-off's:
# on the routed top of release 1.2 the flow read +92.9 ps at SS and sign-off
# +89.9 ps (run lancers_nlc-13), so 10 ps keeps three times that gap. The
# 40 ps used in release 1.2 doubled the hold buffers on the memory and
# crossing paths. For hold the flow's extraction read within 0.1 ps of flat
# sign-off timing at FF (+9.3 against +9.2 ps, run lancers_nlc-15), and with
# a margin of 5 ps the repair put 292 buffers where two endpoints failed.
export SKIP_INCREMENTAL_REPAIR = 1
export ROUTE_SETUP_MARGIN = 10
# The last rounds read sign-off's extraction (flow/route_rc.tcl), on which the
# flow's timer gave hold at FF within 0.2 ps of sign-off's at sign-off's 50
# worst endpoints, the bank inputs among them, with the memories' derate
# applied alike (run agreement-01). The hold margin is 1 ps.
export ROUTE_HOLD_MARGIN = 1
# Each SLVT cell off the clock network is swapped to LVT after routing where
# this much setup slack (ps) stays on sign-off's extraction.
export VT_RECOVERY_MARGIN = 20

# final report
export PRE_FINAL_REPORT_TCL = flow/lancers_nlc/final_rc.tcl
