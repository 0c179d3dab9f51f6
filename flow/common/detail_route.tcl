# DETAILED ROUTE
detailed_route -output_drc $results/reports/route_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -droute_end_iter 64 -verbose 1
check_antennas -report_file $results/reports/route_antennas.txt

# FILL
# Plain fill cells only: decap cells break the kit's Metal1 spacing rule.
filler_placement $fill_cells
global_connect
check_placement

# SAVE
# The database and DEF are written before extraction, which drops the router's patches.
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# EXTRACTION
# Nominal RC with the kit's cut resistances, read back scaled for each corner.
extract_kit $results/final.spef
