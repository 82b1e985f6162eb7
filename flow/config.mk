# Flow settings

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SRAM_NAME := RM_IHPSG13_1P_64x64_c2_bm_bist
export SRAM_LEF := $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef

# Liberty by corner, cells first. The SRAM views come from the PDK, because
# the flow platform's copies give the read data's max_capacitance in farads.
SRAM_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
export LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(SRAM_LIB_DIR)/$(SRAM_NAME)_slow_1p08V_125C.lib
export LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(SRAM_LIB_DIR)/$(SRAM_NAME)_typ_1p20V_25C.lib
export LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $(SRAM_LIB_DIR)/$(SRAM_NAME)_fast_1p32V_m55C.lib

# Synthesis
export ABC_DELAY_PS := 6000
export ABC_DRIVER := sg13g2_buf_4
export ABC_LOAD_FF := 6
export TIE_HI := sg13g2_tiehi L_HI
export TIE_LO := sg13g2_tielo L_LO
export FLOP_CELL := sg13g2_dfrbpq_1
export SCAN_FLOP_CELL := sg13g2_sdfrbpq_1
export LOCKUP_CELL := sg13g2_dllrq_1

# Cells that synthesis and repair leave alone: antenna, fill, decap, keeper,
# clock gates (instantiated by hand), tristates, latches and every flop but
# the one that scan replacement knows
export DONT_USE := sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold \
                   sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_ebufn_* sg13g2_einvn_* \
                   sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 \
                   sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 \
                   sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 \
                   sg13g2_dlygate4sd*

# Floorplan, common to both levels
export SITE := CoreSite
export TRACK_X := 0.48
export TRACK_Y := 0.42
export TIE_SEPARATION := 10

# Wire corners: sign-off times the slow corner at maximum RC and the fast
# corner at minimum RC, about 11% either side of the rules' nominal values
export RC_SCALE_SLOW := 1.12
export RC_SCALE_FAST := 0.88

# Flow-only limits, which sign-off does not read: a slew limit on every net
# below Liberty's 2.5 ns (none when empty), and a factor on the slow corner's
# estimated wire capacitance, for nets whose extracted capacitance runs above
# the platform's layer values
export FLOW_MAX_TRANSITION :=
export EST_CAP_SCALE_SLOW := 1.0

# Placement and repair
export SETUP_MARGIN := 0.0
export TNS_END_PERCENT := 100

# Clock tree and hold repair
export CTS_BUFFERS := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUFFER := sg13g2_buf_16
export CTS_CLUSTER_SIZE := 8
export CTS_CLUSTER_DIAMETER := 60
export CTS_BUF_DISTANCE := 100
export HOLD_MARGIN := 0.05
# Clock-pin slew at the slow corner over which the tree's driver of a net is
# split in two, one copy per half of its loads (none when empty)
export CTS_SINK_SLEW :=
export SRAM_CLOCK_LEAD := 0.4
export LEGAL_PAD_SITES := 1

# Routing, with less room on the crowded lower layers
export GRT_ADJUST_METAL2 := 0.65
export GRT_ADJUST_METAL3 := 0.3
export GRT_ADJUST_UPPER := 0.15
export CHANNEL_BUFFER := sg13g2_buf_4
export CHANNEL_REPEAT_REACH := 500
export ROUTE_HOLD_MARGIN := 0.1
export REPAIR_MARGIN := 50
export ANTENNA_CELL := sg13g2_antennanp
export ANTENNA_ITERATIONS := 5
export ANTENNA_MARGIN := 30
export DRT_END_ITERATION := 64

# Timing ECO after routing: repair what misses these margins at maximum and minimum RC
export ECO_SETUP_MARGIN := 0.03
export ECO_HOLD_MARGIN := 0.02
# Slew and capacitance margin of the ECO's design repair, in percent (none when 0)
export ECO_REPAIR_MARGIN := 0
# Second ECO round on the first round's extraction, for slew and load limits only (1 to run it)
export ECO_RULES_ROUND := 0

# Router violations that the route and ECO stages may leave to sign-off. Each
# setting that a level changes is set here for every level, so that a level's
# own values never reach another level's build through the environment.
export ROUTE_VIOLATIONS_TO_ECO := 0
# Congested cells on the global routes that the detailed router may resolve
export ROUTE_OVERFLOW_LIMIT := 0

# Fill, extraction and stream-out
export FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export RCX_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
export CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
export SRAM_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(SRAM_NAME).gds
export MAP_FILE := $(PLATFORM_DIR)/sg13g2.map

# Settings of the level being built
LEVEL_CONFIG := flow/config_$(LEVEL).mk
include $(LEVEL_CONFIG)
