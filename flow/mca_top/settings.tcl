# FLOORPLAN
set site_width 0.48
set row_height 3.78
set stream_strip 30.0         ;# west edge, stream port buffers
set channel 30.0              ;# between partitions
set channel_most 50.0
set column_width 460.0        ;# top logic and profile SRAMs
set column_gap 40.0           ;# partition east edge to column
set east_margin 10.0
set end_margin 12.0           ;# north and south of the partition column
set core_margin 1.92
set macro_halo 10.0
set extension_gap 40.0        ;# bank to its 512-word extension, above 16 cells
set logic_density 0.55        ;# sizes the mid-height logic band of the column
set pin_pitch 4.0

# UNIT REGIONS
# Registers of these units are held at the ends of the column, by the pins they serve:
# the ring domain with its reset synchronizer at the north, the main reset synchronizer
# at the south.
set north_units {u_ring_node.* u_cdc.* u_ring_reset.*}
set south_units {u_main_reset.*}
set middle_units {}
set east_units {}
set end_region_height 300.0
set east_region_width 150.0   ;# east units, at mid-height by the result pins

# ROUTING
set signal_layers Metal2-TopMetal1
set top_signal_layer TopMetal1
set partition_top_signal_layer Metal5
set pin_layer_across Metal3   ;# west and east edges
set pin_layer_up Metal4       ;# north and south edges

# POWER
# TopMetal2 straps are wider than 5 um, so the kit's TM2.bR asks 5 um between
# neighbours that run side by side. A VDD and a VSS strap every 50 um leave 9 um.
set tm2_width 16.0
set tm2_pitch 50.0
set tm2_spacing_wide 5.0
set tm1_width 3.0
set tm1_pitch 40.0

# PLACEMENT
set place_density 0.60
set spare_islands 12

# REPAIR
# Clock gates, latches and the diode are never picked. After the tree, repair may not add
# inverters either, because it buffers with pairs of them, which the scan chain walk does
# not follow.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set repair_dont_use {sg13g2_inv_*}

# CLOCK TREE
# A common chain by the clock pin carries most of the insertion delay. Behind it, the
# partitions' trunk of clk runs north beside their east halo, with a buffer every trunk
# step, and its four branches are padded up to the branch target. The top's own tree
# starts behind the common chain too, padded so that its registers see the partitions'
# mean sink arrival.
set trunk_offset 12.0         ;# trunk east of the partitions' halo
set trunk_step 400.0
set trunk_cell sg13g2_buf_16
set pad_cell sg13g2_buf_2
set branch_target 3.9         ;# block pin to each partition clock port, slow corner, late
# The ECO takes padding back from the branch chain only, so the reserve keeps two cells
# there for the spread that legalization gives the chains.
set branch_reserve 0.6        ;# left to the branch chain once the common chain is set
set branch_least 3.8
set branch_most 4.0
set branch_spread_most 0.2
set insertion_window {4.3 5.1}
set skew_most 0.8
set tree_skew 0.15            ;# the tree builder's own skew bound
set leaf_size 7               ;# one place under the fanout limit of 8 for an SRAM clock pin
set tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# ROUTING AND FILL
set diode_reach 20.0          ;# a partition pin diode within this of its pin or gate
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# ECO
set pad_rounds 3
set pad_tolerance 0.08        ;# clock arrivals this close to their targets stay
set trim_rounds 3
set trim_tolerance 0.015
set trim_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# DERIVATIVE
# A derivative's own settings are read last and replace these.
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
}
