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
set logic_density 0.55        ;# sizes the mid-height logic band of the column
set pin_pitch 4.0

# UNIT REGIONS
# Registers of these units are held at the ends of the column, by the pins they serve:
# the ring domain with its reset synchronizer at the north, the main reset synchronizer
# at the south.
set north_units {u_ring_node.* u_cdc.* u_ring_reset.*}
set south_units {u_main_reset.*}
set end_region_height 300.0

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
