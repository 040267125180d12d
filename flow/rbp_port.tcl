# Partition settings

# floorplan
set level partition
set site_name asap7sc7p5t
set cell_utilization 0.54
# taps and the buffers that placement's repair adds, as the first pass placed them
set tap_allowance 0.033
set outline_step {0.432 0.54}
set macro_halo 1.0
# Each SRAM's clock pin lies 0.3 um below its top edge, and a wire to it touches the
# obstruction of an SRAM stacked right above, so stacked SRAMs keep one row apart.
set macro_stack_gap 0.54
set macro_pin_halo 2.0
# two rows, which the 0.4 um data-edge pins overlap
set data_edge_rows_cut 2
set channel_min_width 4.0
# The first pass's routed channels carried at most 0.8 to 0.9 vertical nets per SRAM pin
# facing them, on 58 to 62% of their M3 and M5 tracks where they were narrowest.
set channel_nets_per_pin 0.9
set channel_track_usage 0.75
set band_min_height 20.0
set hold_buffers_per_input 5
set hold_buffer_cell BUFx2_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set routing_layers {M1 M6}
set pin_corner_keepout 2.0
set pin_depth 0.4

# SRAM columns from west to east, bottom slot first. A column faces east (MY)
# or west (R0), and two columns that face each other share one pin channel.
# The four pruning SRAMs stand side by side, so that the pruning-mask logic reads all four
# from one channel and none of its nets crosses the RPF column beside the spine edge.
set sram_columns {
  {MY u_prune2 u_prune3}
  {R0 u_prune0 u_prune1}
  {MY u_rpf u_way0}
  {R0 {} u_way1}
  {MY u_vmap}
}

# data edge pins on M5 and M3, every second and third track
set data_pin_layers {{M5 2} {M3 3}}
set ingress_pins {ig_in_valid ig_in_ready ig_in_last ig_in_bytes* ig_in_data* ig_out_valid ig_out_ready ig_out_desc*}
set egress_control_pins {eg_in_valid eg_in_ready eg_in_last eg_in_meta* eg_out_valid eg_out_ready eg_out_last eg_out_meta*}
set egress_word_bits 32
set scan_port_pins {scan_in* scan_out*}

# spine edge pins, clock in the middle of the group
set spine_pins {tbus_req_* tbus_rsp_* drop_evt* bist_* rst_n scan_en test_mode}

# scan
set scan_clock clk
set scan_chain_bits {0 7}
set scan_row_pitch 5.4
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# spares for metal-only changes: each group holds these gates, whose inputs the group's own
# ties hold (the tie-high those named high, the tie-low the rest and the flops' data), and two
# scan flops of the core clock
set spare_flavor _ASAP7_75t_L
set spare_gates {INVx1 INVx1 BUFx2 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AND2x2 OR2x2 AOI21x1 OAI21x1 AOI22x1 XOR2x1}
set spare_high_gates {NAND2x1 AND2x2 OAI21x1}
set spare_ties {TIEHIx1 TIELOx1}
set spare_flops {SDFHx1 SDFHx1}
# A group stands on about six rows 1.7 um wide. At 3.3 um, a group at the foot of the 7 um pin
# channel between the way SRAMs left gcell edges over capacity in the partition's global route.
set spare_row_width 1.7
# A lattice of 6 by 4 points over the core; points on an SRAM move to the nearest rows, and one
# that lands within 12 um of another is dropped. Margins from the die's edges (W S E N) keep
# the groups out of the spine edge's pin strip and the data edge's hold-buffer band.
set spare_grid {20.4 29.6}
set spare_min_spacing 12.0
set spare_margins {0.5 2.0 0.5 6.0}
set spare_reach 30.0
set spare_min_groups 16

# power grid
set rail_width 0.018
set rail_pitch 0.54
# M5 straps at the M6 pitch carry the average current. Hot spots get local straps.
set strap_m5 {0.12 0.072 5.4 1.0}
# M6 is the only horizontal layer over the SRAMs, so its straps take the narrowest width
# that carries a row of vias from the top's M7. The last pair stands 1.5 um below the top
# row, since the port buffers under the data edge draw the most current per row and the
# drop there rose by 2 mV over the 3 um of M5 from a pair at 113.9 um.
set strap_m6 {0.160 0.096 5.4 2.913}
# Where rows end at an SRAM column more than a micron from a strap, a pair of M5 straps
# stands just inside the row end.
set row_end_reach 1.0
set row_end_inset 0.1
# A pair keeps this far from a regular pair: at 0.128 um the grid builder dropped the pair's
# strap beside the regular one.
set row_end_clearance 0.3
set way_strap_m5 {0.12 0.072 1.35 0.60}
set way_srams {u_way0 u_way1}

# placement
set stop_on_open_ends 1
# Fractional-drive cells crowd the routing, and DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set place_density 0.60
set place_pad 1
# Global placement holds the cell density to 50% in the top 5 um, where repair's hold
# buffers for the data-edge pins go later.
set data_edge_density {5.0 50}
# Sign-off wants a buffer between every switching port and its logic.
set buffer_ports 1
set port_buffer_cell BUFx2_ASAP7_75t_L
# The routed repair keeps the port buffers, so its first round sizes those on late paths itself
set port_buffer_sizes {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_max_skew 30
set clock_sink_cluster 24
# In the first round of repair on the routed partition, each clock buffer of the largest size
# stands under the nearest M5 strap pair that runs over the whole cell (a pair's centre 0.096 um
# left of its VDD strap's). At the virus these buffers draw 17 to 26 uW each, and one of them
# midway between two pairs on a rail that a BUFx12f repair buffer shared read 2.94 mV at sign-off.
# Moving every clock buffer there lost 4.8 ps of the partition's setup and 21 ps of the block's.
set clock_buffers_under_straps {BUFx12f_ASAP7_75t_L}
set strap_pair_half_pitch 96

# timing repair, in ps
# Repair aims 45 ps over the setup target. At 30 ps over, the routed partition's worst paths
# moved by up to 24 ps with each change of the grid's placement (the ingress byte count and
# the header register), and moving the M6 pairs left +24.8 ps where the layout before it had
# +49.1 ps. At 45 ps over the same layout ends at +55.4 ps.
set setup_margin 45
# Flat timing reads hold inside a block a few ps worse than the block alone, so it keeps that
# much in hand. At 12 ps, the row-end pairs left the routed partition 1.4 ps under the regular
# grid's +14.1 ps; at 15 ps it ends at +16.0 ps.
set hold_margin 15
# The last round of repair on the routed partition, after the clock buffers moved, aims hold at
# 17 ps: at 15 ps it left the partition at +15.3 ps, under the +16.2 ps before the move, and
# aiming both rounds at 17 ps lost 1.6 ps of setup.
set last_hold_margin 17
# The routed repair aims setup at 70 ps. With the spare groups, 45 ps left the ingress data
# paths at +56.0 ps at sign-off, under the +64.4 ps of release 1.3, and 60 ps left them at
# +54.9 ps in the functional mode, where 70 ps leaves +65.1 ps.
set eco_setup_margin 70

# last trims on the routed partition
# The SRAM clocks are the partition's latest sinks. After the routed repair the gates of the two
# way tables' SRAMs were ICGx1 behind BUFx8 leaves, and the way 1 SRAM's clock came 6 ps after
# the next SRAM's and 9 ps after the latest register's, which set the block's clock insertion.
# Each SRAM's clock gate takes ICGx2 and the buffer behind it the fastest threshold.
set sram_cells fakeram*
set sram_clock_gate_pattern ICG*
set sram_clock_gate_cell ICGx2_ASAP7_75t_SL
set sram_clock_threshold SL
# The cells on paths under 70 ps of setup take a faster threshold where the hold slack through
# them stays over 17 ps, the last routed repair's hold target.
set trim_setup_target 70
set trim_hold_target 17

# global route
# The incremental routes after repair left one edge over in the first arrangement that routed
# clean at first; a route afresh of the repaired placement leaves none.
set reroute_after_repair 1
# Where the route afresh still leaves edges over, the cells within 2 um of each are padded by two
# sites on each side and placed again, for up to three rounds, each with twice and three times
# the reach and pad of the first.
set overflow_relief_rounds 3
set overflow_relief_reach 2.0
set overflow_relief_pad 2
# Detailed routing starts only from a global route with no overflow.
set stop_on_overflow 1
# Over the SRAMs M6 is the only horizontal layer and carries no pins, so it keeps more of its tracks.
set layer_adjustments {{M2-M5 0.25} {M6 0.10}}
# The block's router reaches the M5 pins by vias from M6, so M6 is kept clear along the pin
# edges, on the north edge deeper than the abstract's bloat.
set pin_edge_clearance {M6 north 1.0 M6 south 0.4}

# finish
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# views
set abstract_bloat_factor 10
