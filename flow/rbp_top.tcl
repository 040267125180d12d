# Block top settings

# floorplan
set level block
set site_name asap7sc7p5t
set partition_master rbp_port
set ports_per_row 4
set edge_margin 6.0
set spine_target 20.0
set channel_width 10.0
set side_margin 10.0
# Cut one row beside each partition, so that every rail left reaches an M7 strap.
set macro_halo 0.54
set outline_step {0.432 0.54}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set routing_layers {M1 M7}
set pin_depth 0.4
# two rows at the north and south edges, which the 0.4 um data pins overlap
set data_edge_rows_cut 2

# west edge pins around the spine, clock in the south margin
set west_pin_layers {{M4 2} {M6 2}}
set west_pins {cfg_in_* cfg_out_* jtag_* rst_n scan_en test_mode}
set clock_pin_layer M6
# the M6 width table allows 0.032, then 0.16 um
set clock_pin_width 0.16

# scan chains of port P leave over its data edge
set scan_bits_per_port 8

# scan
set scan_clock clk
set scan_chain_bits {64 67}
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
# a group stands on three rows
set spare_row_width 3.3
# Evenly along the spine at about 45 um, 4 um below the trunk and the taps on its centre line,
# and clear of the M7 straps like the other cells
set spare_spine_pitch 45.0
set spare_spine_offset 4.0
set spare_margins {0.5 0.5 0.5 0.5}
set spare_min_spacing 12.0
set spare_reach 50.0
set spare_min_groups 12
# The TAP group stands at the channel's mouth between the TAP, the BIST control and the
# configuration decoder, with flops of the TAP's kinds, and an inverter and a clock buffer for
# moving the TCK registers to the falling edge
set spare_tap_site {139.5 141.5}
set spare_tap_flops {DFFHQNx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R}
set spare_extra {INVx1 BUFx8}

# power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_m7 {0.544 0.096 10.8 1.0}
# M8 and M9 carry power alone. The grid builder allows straps up to 2.0 um wide, so the
# smaller outline's higher current density takes a pitch of 8 um instead of 12.5 um.
set strap_m8 {2.0 1.0 8.0 3.0}
set strap_m9 {2.0 1.0 8.0 3.0}
set bump_pitch 50.0
set bump_edge_clearance 8.0

# placement
# The reserved descriptor bits leave the partitions with no timing arc, so the
# top's open ends are reported here and judged by the early sign-off run.
set stop_on_open_ends 0
# Fractional-drive cells crowd the routing, and DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
# The spine's cells spread over more of the spine, and none stand under the M7 straps, whose
# via stacks down to the rails leave few routing tracks there.
set place_density 0.40
set place_pad 1
set strap_keepout {M7 0.0}
set buffer_ports 1
set port_buffer_cell BUFx2_ASAP7_75t_L
# The routed repair keeps the port buffers, so its first round sizes those on late paths itself
set port_buffer_sizes {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_max_skew 20
set clock_sink_cluster 24
set other_clock_nets {jtag_tck}

# clock trunk, in um
# A step of 100 um of wire costs about as much as its buffer, and the trunk's few buffers
# take the fastest threshold to keep the pin-to-partition budget.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_step 100.0
set trunk_margin_x 5.0

# The top's registers sit behind five BUFx4f, about as late as the partitions' mean register
# behind their clock pins, less the depth of the top's own trees.
set register_delay_cell BUFx4f_ASAP7_75t_L
set register_delay_buffers 5
# After the tree builder, each column's chain gains or loses delay buffers, in at most this many
# steps, until the mean arrival of its registers is within half a buffer of the partitions' mean
# register arrival, and its last buffer then takes the one of these cells that comes nearest.
# Built on their own, the east column's tree (150 registers) had two levels and its registers came
# 48 ps before the west and middle columns', and column 1's came 15 ps after them.
set column_balance_steps 8
# The columns aim 10 ps (slow corner, late derate) after the partitions' mean register arrival.
# The mean arrival of the top's registers is also the mean that the port budgets count from, and
# with the columns at the partitions' mean the ingress inputs into the partitions needed hold
# buffers at the top (a BUFx2 of 28 ps on ig_in6_bytes[0]), which left the block's setup at
# +66.1 ps, and flat timing read the top's registers 5 ps before the partitions' mean.
set column_target_offset 10
set column_trim_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

# timing repair, in ps
# Repair aims 50 ps over the setup target and 14 ps over the hold target. With the spine's
# cells spread, the paths from the configuration input cfg_out_ready took hold buffers in the
# last repair round, and repair aiming 10 ps over left the block at +10.2 ps and flat timing at
# +7.8 ps. The block's worst paths then follow the partition's views: the ingress inputs into
# the partitions (ig_in*_valid, ig_in*_bytes) ended at +26.4 to +59.6 ps as the partition's
# grid changed. Aiming 40 and 11 ps over left the block at +45.8 / +13.8 ps, under the
# +46.5 / +13.9 ps of the grid before it; 50 and 14 ps over end at +59.6 / +16.8 ps.
set setup_margin 50
set hold_margin 14
# The repair on the routed block aims setup at 72 ps. With the columns balanced, 66 ps left the
# block's counter paths at +66.3 ps in flat timing and the ingress inputs into the partitions at
# +65.5 ps by sign-off's extraction; 70 ps left them at +70.5 and +64.9 ps, and 72 ps at +72.2
# and +69.2 ps.
set eco_setup_margin 72
# A last repair on the routed block aims hold at 20 ps under every mode's constraints. At 17 ps the
# scan hops between the counters' registers ended at +18.9 ps, under the +19.4 ps of the block
# before the BIST select paths were timed.
set routed_hold_margin 20

# global route
# A route afresh of the repaired block left more edges over than the incremental routes.
set reroute_after_repair 0
# Edges left over after the repair rounds get the partition's spreading rounds.
set overflow_relief_rounds 3
set overflow_relief_reach 2.0
set overflow_relief_pad 2
# Detailed routing starts only from a global route with no overflow.
set stop_on_overflow 1
set layer_adjustments {{M2-M7 0.25}}
# Layers over the partitions closed to the block's wires, and the strip left open along the
# partition edge in um, which is deeper than the pins on M3 and M5. The other layers are closed
# a track beyond the edge, since the partition's abstract reaches past its outline. The router
# reaches the M5 pins by vias from M6 and ignores this strip there, so the partition keeps its
# own M6 wires clear along its pin edges.
set partition_route_margins {M1 -0.1 M2 -0.1 M3 0.5 M4 -0.1 M5 0.5 M6 0.5}

# finish
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# views
set abstract_bloat_factor 10
