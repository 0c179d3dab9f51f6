#!/bin/sh
# JOB
# arguments: top, standard-cell Liberty, SRAM Liberty, threads
cat <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$1'
verilog_design2_top: '$1'
liberty_files: ['$2', '$3']
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: $4
budget_wall_s: 1800
report_json: 'report.json'
JOB
