export PLATFORM = asap7
export DESIGN_NAME = nlc_tile
export DESIGN_NICKNAME = nlc_tile
export WORK_HOME = build/flow/nlc_tile

# netlist and constraints
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/nlc_tile.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = constraints/nlc_tile/func.sdc
export LEVEL_SDC = $(SDC_FILE)
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
# Synthesis builds for 913 ps, the time that release 1.3's synthesis had
# (941 ps less the uncertainty), and layout brings the tile to 888 ps by
# threshold voltage. Built for 888 ps the logic took 45 um2 more, which put
# the routed tile at 59.8% (run nlc_tile-13).
export SYNTH_PERIOD = 913

# corners
# Repairs after the tree see setup at the slow corner and hold at the fast one.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The platform assigns its own list after this file, and DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*

# floorplan
# outline.tcl writes the outline, frozen with the RTL and set again from the
# routed area for releases 1.1 and 2.3. Release 2.2's tile pads none of its
# inputs and held 2,139.5 um2 of cells and taps, which at 58% asks for
# 3,689 um2 of core. With the core 1.08 um inside the die, 28 x 19 steps of
# the 1.728 um and 4.32 um grids (48.384 x 82.080 um) give 3,694 um2 of core,
# which the routed tile fills to 58.00% with 2,142.8 um2. The tile is 1:1.70
# rather than 2:3: 82.08 um is the tallest grid height within a bank's 84 um,
# so two rows and the center channel stay inside the banks, and the top keeps
# 3:2 by its strips.
export TILE_FROZEN_OUTLINE = 48.384 82.080
export OUTLINE_FILE = $(WORK_HOME)/outline.mk
-include $(OUTLINE_FILE)
export IO_CONSTRAINTS = flow/nlc_tile/pins.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export TAPCELL_TCL = flow/tapcell.tcl
export PDN_TCL = flow/nlc_tile/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# placement
export PLACE_DENSITY = 0.62
export SCAN_CHAINS = {core_clk 0 2}
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/spares_and_chains.tcl

# spares
# One group by the control, the activation and each lane: 15 cells, 1.0% of
# the tile's cells in all. The kinds follow the tile's own logic as
# synthesized, in which AO32, full adders, OR2 and AND2 lead after inverters
# and flops. Larger groups would take the tile past 59% utilization.
export SPARE_FLAVOR = ASAP7_75t_R
export SPARE_ROW_CELLS = 8
export SPARE_CELLS = SDFHx1 1 INVx1 3 AO32x1 2 FAx1 1 OR2x2 2 AND2x2 2 AO21x1 2 NAND2x1 1 NOR2x1 1
export SPARE_UNITS = {u_ctrl core_clk} {u_act core_clk} {lanes[0] core_clk} {lanes[1] core_clk} \
  {lanes[2] core_clk} {lanes[3] core_clk} {lanes[4] core_clk} {lanes[5] core_clk} \
  {lanes[6] core_clk} {lanes[7] core_clk}
export POST_DETAIL_PLACE_TCL = flow/repair_placed.tcl
export PATH_GROUPS = rf_read

# clock tree
# Timing is repaired in the POST_CTS hook, after the port budgets have been
# moved to the tree's mean arrival. scan_en is freed there so that hold is
# repaired on the scan paths too.
export PRE_CTS_TCL = flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/post_cts.tcl
export UNCASE_PORTS = scan_en
# Margins (ps) on top of the specification's uncertainty. Hold is repaired
# after the tree on the placement estimate, whose hold slack at the fast
# corner had a median gap of -0.2 ps to extraction's and came within 3.3 ps
# at 95% of the endpoints under 60 ps (layout of run nlc_tile-14). The
# tree's repair keeps 1 ps in hand, as at the top, and leaves the rest to the
# repair on extracted wires after routing, which pads only the ends that
# fail. The tile's hold buffers stand on its inputs whatever the margin: the
# tree's repair put in 142 with 5 ps, 136 with 3.5 ps and 139 with 1 ps
# (runs nlc_tile-14 to -16).
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 1

# routing
# Global route repairs nothing, since its estimate of the clock tree stands
# further from extraction than the placement estimate does (at the top by up
# to 80 ps). After detailed routing, timing is read on extracted wires and
# repaired with these margins (ps). At 888 ps the flow's extraction read
# setup 4.3 ps better than sign-off's on the same tile (27.1 against
# 22.8 ps) and hold 1.0 ps worse (1.3 against 2.4 ps). The repair reads
# wires a little worse than extraction: with a hold margin of 2 ps it put
# 173 buffers on a tile whose worst hold slack was 1.6 ps, and none of them
# raised it (run nlc_tile-13), so hold is repaired there only where it
# fails. Hold inside the tile is timed flat at the top as well.
export SKIP_INCREMENTAL_REPAIR = 1
export ROUTE_SETUP_MARGIN = 30
export ROUTE_HOLD_MARGIN = 0
# The last rounds read sign-off's extraction of the routes (flow/route_rc.tcl),
# on which the flow's timer gave hold at FF within 1.5 ps of sign-off's at
# the 50 worst ends (run agreement-01). Each SLVT cell off the clock network
# is swapped to LVT after routing where this much setup slack (ps) stays.
export VT_RECOVERY_MARGIN = 20
