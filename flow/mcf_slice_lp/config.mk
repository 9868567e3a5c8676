# The low-power derivative of mcf_slice: the compact configuration, with the SRAMs clocked through
# gates of their own; changes from the compact slice are named where they stand.
export DESIGN_NAME = mcf_slice
export PLATFORM = asap7
export SDC_FILE = $(MCF_ROOT)/constraints/mcf_slice_lp.sdc
export VERILOG_FILES = $(MCF_NETLIST)

# LIBRARIES
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
# Flops without a scan twin stay out of repair too, and SLVT is kept off flops and clock gates.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL* *DFF*_SL SDF*_SL ICG*
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export CORNERS = ss ff
export SS_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FF_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(MCF_ROOT)/flow/wire_rc.tcl

# FLOORPLAN
include $(MCF_FLOORPLAN)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(MCF_FLOORPLAN)/macros.tcl
# Macros are placed by the floorplan, which draws its own halos.
export MACRO_PLACE_HALO = 0 0
export FOOTPRINT_TCL = $(MCF_FLOORPLAN)/pins.tcl
export PDN_TCL = $(MCF_ROOT)/flow/pdn_slice.tcl
# The grid drops no via where its M4 would stand beside the SRAMs' pin squares: pair 7's banks lie
# under straps at their pin edges in this outline (M4.S.2 in the first compact top's DRC).
export POST_PDN_TCL = $(MCF_ROOT)/flow/pdn_post_compact.tcl
export POST_FLOORPLAN_TCL = $(MCF_ROOT)/flow/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
# The floorplan step sets the global router up, and the database keeps it.
export MIN_CLK_ROUTING_LAYER = M5
export FASTROUTE_TCL = $(MCF_ROOT)/flow/route_layers.tcl
export ROUTING_LAYER_ADJUSTMENT = 0.15

# PLACEMENT
# The compact core leaves global placement 0.64 at the least, beside 0.47 in 1.0.
export PLACE_DENSITY = 0.70
# After the scan chains, the hard halos are cut into row pieces that the detailed placer keeps, and
# the spare cells go in, so no chain takes them.
export POST_GLOBAL_PLACE_TCL = $(MCF_ROOT)/flow/global_place_compact.tcl
export SCAN_CHAIN_MAP = clk:0 clk:1 clk:2 clk:3
export POST_DETAIL_PLACE_TCL = $(MCF_ROOT)/flow/figures.tcl
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# Each SRAM's clock gate leaves the tree while it is built, and joins it after it where the 1.3
# slice hung the SRAM's own buffer, so the gate stands at the SRAM's clock pin.
# The halos turn soft first, so the tree and hold repair may buffer in them.
export PRE_CTS_TCL = $(MCF_ROOT)/flow/cts_gates.tcl
# Repair waits for the hook, which reads the SDC again so the port budgets count from the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MCF_ROOT)/flow/cts_gates_repair.tcl
export TREE_SDC_FILE = $(SDC_FILE)
# Hold is repaired to 25 ps. With the 1.0 margin of 22 ps the first routed compact slice read
# +11.0 ps alone and +10.0 ps in the flat session at FF, worst on the realign window's shift
# register inside the slices (layouts of bf247dd). The denser slice loses 11 ps from the flow's
# figure to sign-off, where 1.0 lost 7, so 3 ps more bring the flat figure back to 1.0's +12.7 ps.
export HOLD_SLACK_MARGIN = 25

# ROUTING
export POST_GLOBAL_ROUTE_TCL = $(MCF_ROOT)/flow/figures.tcl
