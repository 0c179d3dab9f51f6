# ARRIVALS
# Every rising-edge core_clk flop and SRAM clock pin of every level, from the port's
# rising edge, early and late with the derates.
set rows {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising core_clk arrival at $name: $text"
  }
  set level top
  regexp {^(u_sector\d+)/} $name -> level
  set kind [expr {[get_property [get_cells -of_objects $pin] is_memory] ? "sram" : "flop"}]
  lappend rows [list $corner $level $kind $name $early $late]
}
write_tsv $out/clock_arrivals.tsv {corner level kind pin early_ns late_ns} $rows

# CELLS
# Area by level, master and whether the instance bears the name that hold repair gives
# its buffers. SRAMs, and cells without a signal pin (fill and decap), are kept apart.
# Linked from Liberty alone, an SRAM is known as a memory but not as a macro.
set masters {}
set count {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set master [get_property $cell ref_name]
  if {![dict exists $masters $master]} {
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      set class macro
    } elseif {![llength [get_pins -quiet -of_objects $cell]]} {
      set class physical
    } else {
      set class cell
    }
    dict set masters $master [list $class [get_property [get_property $cell liberty_cell] area]]
  }
  set level top
  regexp {^(u_sector\d+)/} [get_full_name $cell] -> level
  dict incr count [list $level $master [regexp {^hold\d+$} [get_property $cell name]]]
}
set rows {}
dict for {key instances} $count {
  lassign $key level master hold_name
  lassign [dict get $masters $master] class area
  lappend rows [list $level $master $class $hold_name $instances [format %.2f [expr {$instances * $area}]]]
}
write_tsv $out/cells.tsv {level master class hold_name instances area_um2} $rows
