# FLOORPLAN
set site CoreSite
set core_margin 20.0              ;# die edge to core, rounded up to whole sites and rows
set west_strip 100.0              ;# hit-port buffers and link event registers
set sector_gap 50.0               ;# plain channel between sectors, an upper bound
set central_channel 200.0         ;# broadcast, close reports, list reads, clock trunk
set east_strip 180.0              ;# list assembly and registers, west of the SRAM column
set east_passage 40.0             ;# east of the SRAM column, for wires between its pin channels
set south_band 40.0               ;# photon and AHB-Lite port logic below the output buffer
set notch_band 10.0               ;# wiring band between the SRAM column and the notch, at least
set notch_parts 3                 ;# each side of the notch is at least 1/notch_parts of the die's

# TRACKS
set track_x_pitch 0.48            ;# the cell grid, on Metal1 to Metal5
set track_y_pitch 0.42

# MACROS
set sector_master tas_sector
set output_buffer_pattern u_output_buffer.*
set track_buffer_pattern u_track_buffer.*
set pin_channel 80.0              ;# between the pin edges of an SRAM pair
set back_gap 10.0                 ;# between the back edges of two SRAM pairs, no pins there
set macro_halo 10.0

# PINS
set west_ports {hit_*}
set notch_ports {trk_*}
set south_ports {core_* scan_* test_mode pho_* ahb_*}
set horizontal_pin_layer Metal3   ;# west edge and the notch's west edge
set vertical_pin_layer Metal2     ;# south edge and the notch's south edge
set pin_length 2.0
set track_pin_pitch 4.0
set track_pin_corner 20.0         ;# notch corner to the first track-input pin

# GRID
set grid_layers {Metal1 Metal5 TopMetal1 TopMetal2}
set strap_layer TopMetal1         ;# upright straps, and the sectors' supply pins
set supply_pin_layer TopMetal2    ;# straps across, the top's supply pins
set rail_width 0.44
set strap_width 2.2               ;# TopMetal1, as in the sectors
set strap_pitch 75.6
set strap_offset 13.6
set top_strap_width 5.0           ;# TopMetal2, carries the sectors' supply
set top_strap_pitch 76.0          ;# half of it goes 19 times into the sector pitch within 0.02 um, so the straps cross every sector at one offset
set top_strap_offset 30.0
set sram_strap_width 2.0          ;# Metal5 across the SRAMs' Metal4 supply pins
set sram_strap_pitch 20.0
set sram_strap_offset 4.0

# ROUTING
set min_signal_layer Metal2
set max_signal_layer TopMetal1
# The platform's RC file gives 2 ohm a via cut, where the kit's LEF and sign-off's
# extraction give 20. Every stage estimates and extracts with the kit's values.
set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}   ;# ohm
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set max_overflow 0.001            ;# share of gcell edges over capacity at global routing

# PLACEMENT
set place_density 0.55
# Only the link event registers are held in the strip. With the link counters and their
# select there too, the read address and the selected word cross the sector column and
# the select gathers its bits along the strip's whole height, which placed worse.
set strip_patterns {u_registers.u_counter_bank.link_hit*}
set fan_in_depth 6                ;# gate levels behind the strip's registers that join them
set fan_out_depth 0               ;# gate levels after them, 8 to take in the counters' select
set max_strip_density 0.6         ;# cell area over the strip's, at global placement
set strip_feed_buffer sg13g2_buf_4

# SCAN
set scan_chains {16 core_clk 17 core_clk 18 core_clk 19 core_clk 20 ahb_clk}   ;# chain and the clock port of its flops
set scan_partitions {u_sector0 u_sector1 u_sector2 u_sector3}   ;# chains 4s to 4s+3 are those of sector s
set scan_partition_chains 4
set scan_masters {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# SPARES
set spare_cells {inv sg13g2_inv_2 64 inv sg13g2_inv_4 32 nand2 sg13g2_nand2_2 64 nor2 sg13g2_nor2_2 64 mux2 sg13g2_mux2_1 40 flop sg13g2_sdfrbpq_1 32}   ;# kind, cell and count, 1% of the placed cells
set spare_prefix spare_
set spare_macro_clearance 45.0    ;# macro edge to the nearest spare, past the middle of the SRAM pin channels

# CLOCK TREE
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8          ;# the library's fanout limit
set clock_skew_bound 0.15         ;# registers of the tree, at the slow corner
set gate_root_max_slew 0.12       ;# at the loads of a clock gate's tree root, slow corner; the tree leaves up to 0.10 at registers
set sram_clock_lead 0.4           ;# SRAM clock pins ahead of the registers' mean arrival, slow corner (Clock trees, SRAM lead)
set sram_clock_buffer sg13g2_buf_8
set sram_clock_reach 700.0        ;# farthest tap of an SRAM's clock buffer
set clock_delay_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set sram_clock_max_slew 0.16      ;# slow corner, at the routed trim of the SRAM clock buffers
set sram_clock_tolerance 0.015    ;# from the planned lead, before a delay buffer is tried

# RESET TREES
set reset_synchronizers {u_core_reset.synced* u_registers.u_ahb_reset_sync.synced*}
set reset_buffer sg13g2_buf_16
set reset_leaf_buffer sg13g2_buf_8
set reset_fanout 8                ;# the library's fanout limit
set reset_wide_span 3000.0        ;# half-perimeter above which a node drives two halves
set reset_node_span 600.0         ;# four quarters up to the wide span, eighths below
# At the register port, synthesis puts two pairs of inverters and placement its buffers
# between the test-mode select and the register resets, so the search for the reset net
# goes eight cells deep.
set reset_root_levels 8

# REPAIR
set mode_ports {scan_en test_mode}   ;# held by case analysis in functional mode
set slew_margin 20                 ;# percent, for what routing adds to slew after the last repair
set setup_margin 0.20              ;# ns, the top's cost of the metal fill on release 1.2 (0.18 ns)
set hold_margin 0.1               ;# SRAM input hold needs it at sign-off
set antenna_diode sg13g2_antennanp
set antenna_margin 10             ;# percent below the allowed ratios at global routing
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
