# FLOORPLAN
set utilization 0.68              ;# (standard cells + macros) / core, with the scan flops swapped in (Floorplan, release 1.10)
set core_width 1086.72            ;# um, 2,264 sites: the widest core whose die meets the area goal of 745,000 um2
set core_height 650.16            ;# 172 rows, one quarter of the top's sector column
set core_margin_x 10.08           ;# whole sites and tracks
set core_margin_y 11.34           ;# whole rows and tracks
set site CoreSite

# MACROS
set sram_channel 373.33           ;# between the two pin edges: the core's height less both SRAMs, on whole rows
set sram_halo 10.0
set sram_south_orient MX
set sram_north_orient R0

# PINS
set pin_layer Metal3
set west_ports {hit_*}
set east_ports {win_* close_* front_* rd_* cfg_* evt_* core_* scan_* test_mode}

# TRACKS
set track_x_pitch 0.48            ;# the cell grid, on Metal1 to Metal5
set track_y_pitch 0.42

# GRID
set grid_layers {Metal1 Metal5 TopMetal1}
set supply_pin_layer TopMetal1
set core_strap_width 2.2
set core_strap_pitch 75.6
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# ROUTING
set min_signal_layer Metal2
set max_signal_layer Metal5
# The platform's RC file gives 2 ohm a via cut, where the kit's LEF and sign-off's
# extraction give 20. Every stage estimates and extracts with the kit's values.
set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}   ;# ohm

# PLACEMENT
set place_density 0.70

# SCAN
set scan_chains {0 core_clk 1 core_clk 2 core_clk 3 core_clk}   ;# chain and the clock port of its flops
set scan_masters {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# SPARES
set spare_cells {inv sg13g2_inv_2 32 inv sg13g2_inv_4 16 nand2 sg13g2_nand2_2 32 nor2 sg13g2_nor2_2 32 mux2 sg13g2_mux2_1 24 flop sg13g2_sdfrbpq_1 16}   ;# kind, cell and count, 1% of the placed cells
set spare_prefix spare_
set spare_macro_clearance 60.0    ;# SRAM edge to the nearest spare, clear of the wires into the SRAM pins

# CLOCK TREE
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8          ;# the library's fanout limit
set clock_skew_bound 0.15         ;# registers of the tree, at the slow corner
set gate_root_max_slew 0.12       ;# at the loads of a clock gate's tree root, slow corner; the tree leaves up to 0.10 at registers
set sram_clock_lead 0.3           ;# SRAM clock pins ahead of the registers' mean arrival, slow corner (Clock trees, SRAM lead)
set sram_clock_buffer sg13g2_buf_8
set sram_clock_reach 500.0        ;# farthest tap of an SRAM's clock buffer, by the straight way to its pins
set sram_clock_max_slew 0.16      ;# slow corner, about 0.11 ns at typical, where sign-off allows 0.15
set sram_clock_delay_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}   ;# ahead of an SRAM clock buffer
set sram_clock_tolerance 0.015    ;# from the planned lead, before a delay buffer is tried

# REPAIR
set mode_ports {scan_en test_mode}   ;# held by case analysis in functional mode
set slew_margin 20                 ;# percent, for sign-off's 12% more capacitance at the slow corner and its via resistance
set setup_margin 0.25              ;# ns, the sector's cost of the metal fill on release 1.2 (0.22 ns)
set hold_margin 0.1               ;# SRAM input hold needs it at sign-off
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10             ;# percent below the allowed ratios at global routing
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
