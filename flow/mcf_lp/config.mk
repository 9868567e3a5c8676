# The low-power derivative of mcf: the compact configuration over the low-power slices.
export DESIGN_NAME = mcf
export PLATFORM = asap7
export SDC_FILE = $(MCF_ROOT)/constraints/mcf_lp.sdc
export VERILOG_FILES = $(MCF_NETLIST)

# LIBRARIES
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
# Flops without a scan twin stay out of repair too, and SLVT is kept off flops and clock gates.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL* *DFF*_SL SDF*_SL ICG*
export ADDITIONAL_LEFS = $(MCF_SLICE_VIEWS)/mcf_slice.lef
export SS_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MCF_SLICE_VIEWS)/mcf_slice_ss.lib
export FF_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MCF_SLICE_VIEWS)/mcf_slice_ff.lib
export ADDITIONAL_LIBS = $(MCF_SLICE_VIEWS)/mcf_slice_ss.lib
export ADDITIONAL_GDS = $(MCF_SLICE_GDS)
export CORNERS = ss ff
export LAYER_PARASITICS_FILE = $(MCF_ROOT)/flow/wire_rc.tcl

# FLOORPLAN
include $(MCF_FLOORPLAN)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(MCF_FLOORPLAN)/macros.tcl
# Macros are placed by the floorplan, which draws its own halos.
export MACRO_PLACE_HALO = 0 0
export FOOTPRINT_TCL = $(MCF_FLOORPLAN)/pins.tcl
export PDN_TCL = $(MCF_ROOT)/flow/pdn_top.tcl
export POST_PDN_TCL = $(MCF_ROOT)/flow/slice_feed_check.tcl
export POST_FLOORPLAN_TCL = $(MCF_ROOT)/flow/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The floorplan step sets the global router up, and the database keeps it.
export MIN_CLK_ROUTING_LAYER = M5
export FASTROUTE_TCL = $(MCF_ROOT)/flow/route_layers.tcl
export ROUTING_LAYER_ADJUSTMENT = 0.10

# PLACEMENT
export PLACE_DENSITY = 0.40
# Slew is repaired to 80% of the limit. The first low-power top kept the placer's BUFx2 on scan_out[22],
# 154 um from its pin, and read 0.351 ns at SS against 0.32 ns once routed; the port buffers are kept
# from the tree on, so only placement can size them.
export SLEW_MARGIN = 20
# Spare cells go in after the scan chains, so no chain takes them.
export POST_GLOBAL_PLACE_TCL = $(MCF_ROOT)/flow/global_place_spares.tcl
export SCAN_CHAIN_MAP = clk:32 reg_clk:33
export POST_DETAIL_PLACE_TCL = $(MCF_ROOT)/flow/figures.tcl
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# The slices' clock pins are sinks of the tree, which counts each slice's own latency from its view.
# Repair waits for the hook, which reads the SDC again so the port budgets count from the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MCF_ROOT)/flow/cts_repair.tcl
export TREE_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
# The core clock's inputs keep 25 ps more: flat, their budgets count from a mean arrival about 20 ps
# earlier than in the top's own run (see the SDC).
export PORT_HOLD_MARGIN = 25

# ROUTING
export POST_GLOBAL_ROUTE_TCL = $(MCF_ROOT)/flow/figures.tcl
