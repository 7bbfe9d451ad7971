# Flow settings for ceq, by stage

# Kit
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
STDCELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_LEFS := $(foreach m,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lef/$(m).lef)
SLOW_STDCELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_STDCELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SLOW_SRAM_LIBS := $(foreach m,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
FAST_SRAM_LIBS := $(foreach m,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
# The typical corner is read only by the ECO's repair under the crosstalk bound
TYP_STDCELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TYP_SRAM_LIBS := $(foreach m,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
THREADS := 8
FLOW_SDC := constraints/ceq_flow.sdc
# Layer, kohm/um and pF/um of each routing layer for the wire estimates
LAYER_RC := Metal2 1.73e-3 1.02e-4 Metal3 1.38e-3 1.83e-4 Metal4 0.53e-3 1.35e-4 Metal5 0.76e-3 2.01e-4

# Synthesis
# Clock gates come only from the RTL wrapper, and delay cells only from hold repair.
DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_antennanp

# Memory test budget at synthesis, cells and um2
TEST_CELL_BUDGET := 3000
TEST_AREA_BUDGET := 50000

# Floorplan
CORE_UTILIZATION := 54
CORE_ASPECT := 1.6
CORE_MARGIN := 10
SITE := CoreSite
TRACK_PITCH_X := 0.48
TRACK_PITCH_Y := 0.42
PIN_LAYER_HORIZONTAL := Metal3
PIN_LAYER_VERTICAL := Metal4
CORNER_MACRO_HALO := 20
ISLAND_HALO := 40
# About 310 nets run north-south across the island's span, and the gap
# between its columns is their only way through on Metal2 and Metal4. After
# the global router's adjustments a 200 um gap offers about 500 tracks; at
# 40 um the nets detoured around the island and missed setup by 3 ns.
ISLAND_GAP := 200
# The ID register's version and TAPS bits, each from its own pair of tie cells
ID_STRAPS := u_regfile.u_id_straps.*
# Metal1 carries only cell pins and rails, TopMetal1 only the grid
MIN_ROUTING_LAYER := Metal2
MAX_ROUTING_LAYER := Metal5

# Scan
# Chain 7 takes the clk_axi flops. Flops fed straight from a reset pin are
# synchronizer first stages and stay out of the chains.
SCAN_CHAINS := 8
SCAN_AXI_CHAIN := 7
SCAN_BAND := 20
ASYNC_INPUTS := rst_core_n rst_axi_n

# Power grid
RAIL_WIDTH := 0.44
STRAP_WIDTH := 3.0
STRAP_PITCH := 100.0
MACRO_STRIPE_WIDTH := 3.0
MACRO_STRIPE_PITCH := 25.0

# Placement
PLACE_DENSITY := 0.62
# A bank's 200 read-path registers take about 10,000 um2, and its two 16x12
# multipliers 16,000 more. The band, as wide as the bank and 140 um deep,
# offers 83,500 um2. The sub-band north of the west banks is 143 um deep
# below the delay buffer's keep-out.
READ_PATH_DEPTH := 140
# The registers fill their rows to 65% from the island outwards, which
# leaves room for the multipliers beside them.
READ_PATH_FILL := 65
# Memory test flops: corner collars in a band this deep along their macro's
# pin edge, the controller in a square of this side at the register file's
# centre, each row filled to this percentage
TEST_BAND_DEPTH := 40
TEST_CONTROLLER_SIDE := 160
TEST_PLACE_FILL := 50
# One tie cell serves up to 8 tied pins of one 40 um tile. On the placed
# three-tap design this took 2,999 tie cells down to 629, with no load more
# than 41 um from its tie cell.
TIE_TILE := 40
TIE_FANOUT := 8
# Spare cells for metal-only changes, cell and count for each cluster. The
# register file's cluster gets more gates and a third flop. Each cluster is
# laid out in lines of at most SPARE_LINE_WIDTH um, one above the other.
SPARE_CELLS := sg13g2_sdfrbpq_1 2 sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_buf_2 1
SPARE_REGFILE_CELLS := sg13g2_sdfrbpq_1 3 sg13g2_inv_1 4 sg13g2_nand2_1 3 sg13g2_nor2_1 4 sg13g2_a21oi_1 1 sg13g2_mux2_1 1 sg13g2_buf_2 1
SPARE_LINE_WIDTH := 30

# Register cloning
MAX_REGISTER_LOADS := 24

# Repair
# The SRAM pins allow 64 fF and 0.6 ns, and nets at them came out of
# routing with up to 1.3 times the slew and 2.5 times the capacitance that
# repair had estimated, where a pin on a macro's edge reaches its loads
# around the macro's corner. The margins keep them inside after routing.
SLEW_MARGIN := 20
CAP_MARGIN := 30
MAX_FANOUT := 8
FANOUT_BUFFER := sg13g2_buf_2
PIN_BUFFER := sg13g2_buf_4
SETUP_MARGIN := 0.1
MAX_UTILIZATION := 75

# Clock tree
# Leaf clusters of 8 keep clock nets within the kit's fanout limit of 8.
# CTS_BUFFERS is the cell of the register stage, the leaf clusters and the
# trim, CTS_ROOT_BUFFER that of the roots, branches and balancing chains.
# With buf_16 as the root buffer run r11's tree held 381 buf_16 and 708
# buf_8, since the tree builder places the root buffer at every leaf branch
# point and in every balancing chain.
CTS_BUFFERS := sg13g2_buf_4
CTS_ROOT_BUFFER := sg13g2_buf_8
CTS_CLUSTER_SIZE := 8
CTS_CLUSTER_DIAMETER := 50
# A buf_8 drives 200 um of clock wire and a few buffer inputs, about 60 fF,
# at well under 0.1 ns of slew at the slow corner.
CTS_BUFFER_DISTANCE := 200
# A clock pin farther than this from its driver gets a leaf buffer beside it.
# On the tree of trial r10a most sinks that lay over 120 um from
# their drivers were 100 to 250 um from a branch buffer, as the tree builder
# places them; the 46 beyond 250 um hung on sparse subtrees below gates.
CLOCK_LEAF_REACH := 250
CLOCK_LEAF_BUFFER := sg13g2_buf_4
# The leaf buffer and its long wire take about this much at the slow corner
CLOCK_LEAF_STAGE := 0.3
AXI_DELAY_BUFFER := sg13g2_buf_2
AXI_CLOCK_TOLERANCE := 0.1
# The SRAM clock pins lead the clk_core register mean by 0.4 ns at the slow
# corner. A chain stage is one buffer and up to 200 um of wire, about 0.2 ns.
SRAM_CLOCK_LEAD := 0.4
SRAM_CLOCK_TOLERANCE := 0.05
SRAM_CLOCK_BUFFER := sg13g2_buf_4
SRAM_CLOCK_STEP := 200
SRAM_CLOCK_STAGE_DELAY := 0.2
# After routing, a lead outside the window gets larger chain buffers or a
# chain stage more or less
SRAM_CLOCK_FAST_BUFFER := sg13g2_buf_8
# A lead just over the window takes smaller chain buffers instead, while
# their loads see at most this slew at the slow corner, about 0.12 ns at the
# typical corner against the clock-pin limit of 0.15 ns there
SRAM_CLOCK_SLOW_BUFFER := sg13g2_buf_2
SRAM_CLOCK_SLEW := 0.18
SRAM_LEAD_MIN := 0.3
SRAM_LEAD_MAX := 0.5
# The ECO aims inside the window by this much, for the difference between
# its extraction and sign-off's and for what its own rerouting moves
SRAM_LEAD_GUARD := 0.04
# Rounds of the ECO, each on the last one's extracted layout. A chain stage
# added in the second round of the first build with spare cells delayed its
# SRAM clock 0.056 ns less than estimated and left a lead of 0.506 ns, so a
# third round corrects what the second one adds.
ECO_ROUNDS := 3
# The kit's extraction rules give coupling only at the least spacing, so
# clock nets at twice that come out with none. Under the crosstalk bound the
# ECO's repair and make si-bound take SI_CLOCK_SHARE of each clock net's
# capacitance as coupling all the same: the share measured on run r17's
# clock nets at the least spacing, which bounds the share at twice the
# spacing from above.
SI_CLOCK_SHARE := 0.387
# A hold cell that the ECO adds on a net longer than this gets a buffer
ECO_DRIVE_REACH := 200
# The ECO's clk_core trim on the extracted clocks stops at this spread, which
# leaves room for the rerouting of the nets that it changes. A trim buffer
# adds about CLOCK_TRIM_STEP, and a balancing buffer is removed only where
# one of its nets carries under CLOCK_TRIM_STUB fF of wire.
CLOCK_TRIM_SPREAD := 0.15
CLOCK_TRIM_ROUNDS := 150
CLOCK_TRIM_STEP := 0.1
CLOCK_TRIM_STUB := 15

# Clock nets on a non-default rule (flow/clock_rule.tcl): least width,
# CLOCK_RULE_SPACING times the least spacing, the leaf nets too when
# CLOCK_RULE_LEAVES is 1
CLOCK_RULE := clock_double_spacing
CLOCK_RULE_SPACING := 2
CLOCK_RULE_LEAVES := 1

# Timing repair on the tree
HOLD_CELLS := sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
# The ECO repairs hold under the crosstalk bound with the same margin. In
# run r18 the rerouting after its last repair took the worst hold from
# +0.050 to +0.035 ns at the fast corner and from +0.052 to +0.049 ns at
# the slow one, and the fill moved hold under the bound by 0.000 to
# +0.001 ns, so 0.05 ns covers both.
HOLD_MARGIN := 0.05

# Global route
MIN_CLOCK_LAYER := Metal4
# Layer adjustments leave Metal2 a third of its tracks and Metal3 half,
# where pin access and local wiring crowd.
METAL2_ADJUSTMENT := 0.65
METAL3_ADJUSTMENT := 0.5
UPPER_ADJUSTMENT := 0.15
ANTENNA_CELL := sg13g2_antennanp
ANTENNA_ITERATIONS := 5
ANTENNA_MARGIN := 10

# Detailed route
ROUTE_ITERATIONS := 64
ANTENNA_ROUTE_ROUNDS := 3

# Fill and streaming
# Plain fill only: the kit's decap cells break Metal1 spacing.
FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
STDCELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS := $(foreach m,$(SRAM_MACROS),$(KIT)/sg13g2_sram/gds/$(m).gds)

# Filler shapes in the GDS (flow/fill.py), the kit's density rules in view
# Rule values: the kit's own table
FILL_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
# Space from a metal filler shape to the layer's drawn shapes (the kit's
# least is 0.42): Metal1 and Metal2 need the fill nearest to their wiring to
# reach the kit's 35%, Metal2 at the least since run r18's clock rule and
# repair left it at 34.88% with 0.5. Metal3 to Metal5 had room to keep it
# further away until run r19, whose larger keep-outs left all three under
# 35%, so they take 0.6 now.
FILL_METAL_SPACE := Metal1:0.5 Metal2:0.42 Metal3:0.6 Metal4:0.6 Metal5:0.6 TopMetal1:3.0
# Space between filler shapes, and between the largest of each layer: the
# layers with more room than they need stand them further apart, which
# keeps them under the kit's maxima and adds less capacitance to the wires
FILL_SPACE := 0.6
FILL_SQUARE_SPACE := Metal1:0.6 Metal2:0.6 Metal3:0.6 Metal4:0.6 Metal5:1.2 TopMetal1:5.0
# Filler shapes keep this far inside the die edge
FILL_EDGE := 2.0
# Critical nets: a driver's setup slack within this of its mode's worst
FILL_SLACK_WINDOW := 0.5
# Halos of the keep-out wires on their own layer, and the cross halo of
# clock and critical wires on the layers above and below. Critical wires
# take 1 um: the repair under the crosstalk bound brought 1,957 nets into
# the slack window where there had been 604, and at 2 um their halos took
# Metal2 under the kit's 35%. In run r19 the memory test's wiring and 2,204
# critical nets left Metal2 under 35% again, so critical wires take 0.5 um
# and clock wires, already at twice the least spacing, 1 um. With those,
# Metal2 still missed 35% over the die and 25% in the north-east window, so
# the read-path wires, 317 mm of them, take 0.5 um too.
FILL_CLOCK_HALO := 1.0
FILL_CRITICAL_HALO := 0.5
FILL_READ_HALO := 0.5
FILL_CROSS_HALO := 0.5

# Extraction
# The kit's rules are nominal. The slow corner scales them up and the fast
# corner down, by the 11% that the kit's interconnect corners lie apart
# from nominal.
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
RC_SLOW_FACTOR := 1.11
RC_FAST_FACTOR := 0.89

# Metal-only ECO
# Spares are found by this instance name, and a fan-in query looks this many
# cells back from its pin.
SPARE_PATTERN := spare_*
ECO_FANIN_DEPTH := 4
# The change's nets are routed in rounds, each freeing the held nets that
# still meet them, and the router gives up on a round after so many passes,
# since a held wire on a pin is a violation that no pass can mend.
ECO_ROUTE_ROUNDS := 4
ECO_ROUTE_ITERATIONS := 12

# Hand-off views
# The LEF and Liberty views name in their first line the run whose views are
# committed, so that a rebuild writes the same line.
RUN_NAME := r23
