FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# speed grade and its build folder (the top Makefile sets both)
GRADE ?= 800
BUILD ?= build
include $(FLOW_DIR)/grade_$(GRADE).mk

export DESIGN_NAME = sangli_mma
export PLATFORM = asap7
export PLATFORM_DIR ?= $(PROJECT_DIR)/$(BUILD)/platform/asap7_m7
export WORK_HOME ?= $(PROJECT_DIR)/$(BUILD)/pnr

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/$(BUILD)/synth/sangli_mma.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/sangli_mma.func.sdc
export ASAP7_USE_VT ?= RVT LVT SLVT

# The SDC leaves scan_en free under this, so that shift paths are timed and
# repaired too. SDC_FILE is dropped after synthesis, and the placement checks read the
# constraints again from CONSTRAINT_FILE.
export FLOW_SCAN_FREE = 1
export CONSTRAINT_FILE = $(SDC_FILE)

# register file macro, typical view only, read at both corners
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# corners: setup at SS, hold at FF
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan; the outline is frozen with the RTL, so its width no longer follows the netlist
export OUTLINE_WIDTH ?= 206.928
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export NOTCH_PINS_CSV = $(PROJECT_DIR)/doc/notch_pins.csv
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_pins.tcl
export SUPPLY_PIN_LENGTH = 3.0

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export NUM_CORES = 8
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_checks.tcl

# input port buffers restored and scan chains stitched by location after global placement
export SCAN_CHAINS = 16
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R A Y
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl

# clock tree, then timing repair against the constraints read again with the tree in place
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
# Repair after the tree leaves the tree as built (no clock changes to close near misses),
# so that each port group's mean insertion stays where the tree puts it. The tree keeps
# the builder's own balance: a bound on its skew made it a level deeper, 40 ps later
# and 60 to 420 buffers larger (run 24).
export SKIP_LAST_GASP = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Hold is repaired to 10 ps, since the flow times both corners in one session and the parent
# times the block flat, and either can read a few ps better than sign-off.
export HOLD_SLACK_MARGIN = 10

# routing, with blockages and capacities set before global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route_post.tcl

# The kit has no antenna rules, so there is nothing to repair.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
