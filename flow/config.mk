# ==============================================================================
# config.mk : implementation flow settings by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Design and platform
# ------------------------------------------------------------------------------

export DESIGN        = titlis_iqc
export PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
export NUM_CORES    ?= 8
export MACROS        = fakeregfile_64x64 fakeregfile_32x46

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The first threshold voltage gives the flops and tie cells. ABC aims well
# below the clock period, because it sees no wires and no scan flops.
export SYNTH_VT         ?= R L SL
export SYNTH_PERIOD     ?= 500
export SYNTH_BOOTH      ?= 0
export SYNTH_ABC_DRIVER  = BUFx2_ASAP7_75t_R
export SYNTH_ABC_LOAD    = 3.898
export LCU_MAP           = $(PLATFORM_DIR)/../common/lcu_kogge_stone.v

# DFFHQx4 has no scan twin, so flops map to DFFHQN only. Scan and clock gate
# cells are placed by the flow, never by the mapper.
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* \
                        DFFASRHQN* DHL* DLL*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline is fixed at RTL freeze, from the frozen netlist at 54% starting
# utilization: 311 groups of 8 sites by 600 rows of core, a 2.16 um margin for
# the outer rails' vias, and a die 1.2 times as high as wide on that grid.
export START_UTILIZATION = 54
export DIE_AREA          = 0 0 138.672 166.32
export CORE_AREA         = 2.16 2.16 136.512 164.16
export SITE              = asap7sc7p5t

# Two rows of 28 um macros and a 4 um channel, with the upper row on the
# 2.16 um grid of rows and M4 tracks
export MONITOR_BAND      = 60.4

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

export PIN_LAYER_H = M4
export PIN_LAYER_V = M5

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

export MACRO_HALO        = 2.0
export ACC_CHANNEL       = 12.0
export MACRO_ROW_CHANNEL = 4.0

# ------------------------------------------------------------------------------
# Taps and power grid
# ------------------------------------------------------------------------------

export TAP_CELL      = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE  = 25
export STRAP_PITCH   = 5.4

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY  ?= 0.76
export PLACE_PAD       = 1
export SLEW_MARGIN     = 20
export CAP_MARGIN      = 20

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# SLVT clock buffers keep insertion inside the budget, and a trunk buffer of
# BUFx16f drives the whole die from the east pin.
export CTS_ROOT_BUF         = BUFx16f_ASAP7_75t_SL
export CTS_BUF_LIST         = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE     = 24
export CTS_CLUSTER_DIAMETER = 30
export CTS_NDR              = root_only
export CTS_MACRO_BUF        = BUFx16f_ASAP7_75t_SL
export CTS_LANE_GATE        = ICGx4_ASAP7_75t_SL
export LANE_TRUNK_CELL      = INVx4_ASAP7_75t_SL
export LANE_TRUNK_STAGES    = 28 28 26 26
export LANE_FLOP            = SDFHx2_ASAP7_75t_SL
export LANE_DRIVER          = INVx3_ASAP7_75t_SL
export LANE_REPLICA         = INVxp67_ASAP7_75t_SL BUFx2_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL

# On the routed design, every sink's late arrival is trimmed to within this
# window of the latest.
export CLOCK_TRIM_WINDOW    = 20

# ------------------------------------------------------------------------------
# Timing repair after the tree
# ------------------------------------------------------------------------------

# The register files need about 50 ps of hold at their inputs in every corner,
# which the hold margin leaves room for.
export SETUP_MARGIN     = 10
export HOLD_MARGIN      = 10
export MAX_UTILIZATION  = 70

# ------------------------------------------------------------------------------
# Global and detailed routing
# ------------------------------------------------------------------------------

export MIN_TRUNK_LAYER  = M6
export GRT_ADJUST_M2    = 0.40
export GRT_ADJUST_M3    = 0.30
export GRT_ADJUST_UPPER = 0.20
export DRT_END_ITER     = 64

# The ECO first trims the clock by threshold voltage, keeping every hold
# slack at CLOCK_TRIM_HOLD ps or more, then times each sign-off view in turn,
# one corner and one mode a session. A view's repair and ECO_EDITS, a Tcl
# file whose eco_edits procedure makes scripted changes in the first view,
# are routed only with ECO_ROUTE = 1, because the detailed router does not
# yet converge on the routed database.
export CLOCK_TRIM_HOLD  = 2
export ECO_VIEWS        = ss_func ss_shift ff_func ff_shift
export ECO_EDITS       ?=
export ECO_ROUTE       ?= 0

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Fillers of every threshold voltage, so that each implant row is filled
FILL_MASTERS      = DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export FILL_CELLS = $(foreach vt,R L SL,$(foreach cell,$(FILL_MASTERS),$(cell)_ASAP7_75t_$(vt)))
