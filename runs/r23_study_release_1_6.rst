Written by ``make study STUDY_NAME=r23`` (scripts/study.py, flow/common/study.tcl) on release 1.6's layouts, run r23's build.

tas_sector
==========

Routed database build/tas_sector/final.odb, grt database build/tas_sector/grt.odb.

Area
----

.. table:: Where the area goes (um2)

   ===================================  =====  ======  ======  ======
   item                                 cells  um2     % core  % rows
   ===================================  =====  ======  ======  ======
   die                                  -      744753  -       -
   core                                 -      706542  100.0   -
   SRAMs                                2      192533  27.3    -
   cut from the rows beside the macros  -      20466   2.9     -
   rows                                 -      493542  69.9    100.0
   logic                                10673  255181  36.1    51.7
   buffers and inverters                4300   30404   4.3     6.2
   clock tree buffers                   548    11482   1.6     2.3
   clock gates                          75     2313    0.3     0.5
   hold buffers                         397    5732    0.8     1.2
   spares and their ties                288    3542    0.5     0.7
   tie cells                            837    6075    0.9     1.2
   antenna diodes                       7      38      0.0     0.0
   standard cells                       17125  314766  44.6    63.8
   empty rows                           -      178776  25.3    36.2
   of which fill cells                  18370  178776  25.3    36.2
   of which open                        -      0       0.0     0.0
   ===================================  =====  ======  ======  ======

Cell density
------------

.. table:: Standard-cell area over row area by region, fill cells left out

   ============  ========  ========  =====  ========  =========
   region        area um2  rows um2  cells  cell um2  density %
   ============  ========  ========  =====  ========  =========
   west logic    242848    242824    7037   140997    58.1
   SRAM halos    19166     0         0      0         -
   SRAMs         192533    0         0      0         -
   SRAM channel  251995    250718    10088  173769    69.3
   all           706542    493542    17125  314766    63.8
   ============  ========  ========  =====  ========  =========

.. table:: The 15 densest 50 um bins of 196 at least half in rows (22 columns from the core's corner)

   ===========  =========  ====================  ========  ========  =========
   from x y um  to x y um  region at the centre  rows um2  cell um2  density %
   ===========  =========  ====================  ========  ========  =========
   310 361      360 411    west logic            2500      2235      89.4
   260 361      310 411    west logic            2500      2187      87.5
   510 261      560 311    SRAM channel          2500      2180      87.2
   10 211       60 261     west logic            2500      2170      86.8
   10 111       60 161     west logic            2500      2170      86.8
   1060 261     1110 311   SRAM channel          1836      1588      86.5
   460 211      510 261    SRAM channel          2500      2133      85.3
   310 311      360 361    west logic            2500      2131      85.2
   10 461       60 511     west logic            2500      2128      85.1
   10 61        60 111     west logic            2500      2113      84.5
   660 211      710 261    SRAM channel          2500      2104      84.2
   610 361      660 411    SRAM channel          2500      2103      84.1
   410 211      460 261    SRAM channel          2500      2088      83.5
   460 261      510 311    SRAM channel          2500      2086      83.5
   260 411      310 461    west logic            2500      2084      83.4
   ===========  =========  ====================  ========  ========  =========

Global routes
-------------

Guides of build/tas_sector/grt.odb
(17431 nets, 153 by 93 gcells). The router's capacity of an edge is its tracks less what it stored as blocked, which is its stored usage less the nets' usage from the guides.

.. table:: Use by layer: tracks, tracks after the adjustment, the router's capacity after adjustment and blockages, the nets' usage, mean and peak usage over that capacity, and edges over each

   ======  ======  =====  ======  ========  ========  =====  ====  ====  =============  =============  ===========  ===================
   layer   adjust  edges  tracks  adjusted  capacity  usage  mean  peak  over adjusted  over capacity  tracks over  stored below guides
   ======  ======  =====  ======  ========  ========  =====  ====  ====  =============  =============  ===========  ===================
   Metal2  0.65    14229  214365  71424     49239     18357  0.38  1.00  12             0              0            0
   Metal3  0.5     14229  244953  116433    85033     32481  0.38  1.00  0              0              0            0
   Metal4  0.15    14229  214365  171585    119227    31990  0.27  1.00  0              0              0            0
   Metal5  0.15    14229  244953  202113    181021    41404  0.22  1.00  0              0              0            0
   ======  ======  =====  ======  ========  ========  =====  ====  ====  =============  =============  ===========  ===================

.. table:: Use by region: mean and peak usage over capacity and edges over it (mean / peak / over)

   ============  ===============  ===============  ===============  ===============
   region        Metal2           Metal3           Metal4           Metal5
   ============  ===============  ===============  ===============  ===============
   west logic    0.37 / 1.00 / 0  0.29 / 1.00 / 0  0.26 / 1.00 / 0  0.16 / 1.00 / 0
   SRAM halos    0.30 / 1.00 / 0  0.17 / 0.78 / 0  0.03 / 0.45 / 0  0.15 / 0.67 / 0
   SRAMs         0.43 / 1.00 / 0  0.00 / 0.00 / 0  0.00 / 0.08 / 0  0.00 / 0.12 / 0
   SRAM channel  0.43 / 1.00 / 0  0.52 / 1.00 / 0  0.34 / 1.00 / 0  0.47 / 1.00 / 0
   east margin   0.29 / 0.89 / 0  0.00 / 0.00 / 0  0.18 / 0.64 / 0  0.00 / 0.00 / 0
   north margin  0.00 / 0.00 / 0  0.00 / 0.00 / 0  0.00 / 0.00 / 0  0.00 / 0.00 / 0
   south margin  0.00 / 0.20 / 0  0.00 / 0.12 / 0  0.00 / 0.00 / 0  0.00 / 0.00 / 0
   west margin   0.08 / 0.75 / 0  0.30 / 0.75 / 0  0.09 / 0.36 / 0  0.04 / 0.14 / 0
   ============  ===============  ===============  ===============  ===============

.. table:: The 15 worst gcell edges, by tracks over capacity and then by usage over capacity (0 over it)

   ====  ======  ============  ==========  =====  ========  ======  ========  =====
   rank  layer   gcell x y um  region      usage  capacity  tracks  adjusted  ratio
   ====  ======  ============  ==========  =====  ========  ======  ========  =====
   1     Metal2  21.6 79.2     west logic  3      3         15      5         1.00
   2     Metal2  21.6 86.4     west logic  3      3         15      5         1.00
   3     Metal2  21.6 93.6     west logic  3      3         15      5         1.00
   4     Metal2  21.6 136.8    west logic  3      3         15      5         1.00
   5     Metal2  21.6 144.0    west logic  3      3         15      5         1.00
   6     Metal2  21.6 266.4    west logic  3      3         15      5         1.00
   7     Metal2  21.6 273.6    west logic  3      3         15      5         1.00
   8     Metal2  21.6 417.6    west logic  3      3         15      5         1.00
   9     Metal2  21.6 504.0    west logic  3      3         15      5         1.00
   10    Metal2  21.6 511.2    west logic  3      3         15      5         1.00
   11    Metal2  36.0 259.2    west logic  5      5         15      5         1.00
   12    Metal2  36.0 597.6    west logic  5      5         15      5         1.00
   13    Metal2  57.6 43.2     west logic  3      3         15      5         1.00
   14    Metal2  57.6 50.4     west logic  3      3         15      5         1.00
   15    Metal2  57.6 79.2     west logic  3      3         15      5         1.00
   ====  ======  ============  ==========  =====  ========  ======  ========  =====

.. table:: The flow's overflow count by region, from the router's congestion report

   ======  =====  ==========  ========  ===========
   region  edges  horizontal  vertical  tracks over
   ======  =====  ==========  ========  ===========
   all     0      0           0         0
   ======  =====  ==========  ========  ===========

The flow's report gives route overflow 0 tracks on 0 of 28458 gcell edges; its congestion report as it stands counts 0 tracks on 0 of 28458, the same.

Paths within 0.5 ns
-------------------

Setup and recovery at the slow corner in functional mode, core_clk at 6.66 ns, on the routed extraction. Worst slack 0.302 ns. Wire is the routed length of the path's nets.

.. table:: Endpoints within 0.5 ns by start and end module (3 endpoints)

   ============  ==========  ========  =========  ========  ============  =============  ============
   from          to          group     endpoints  worst ns  mean wire um  start regions  end regions
   ============  ==========  ========  =========  ========  ============  =============  ============
   ports         u_cfg_gate  core_clk  1          0.302     805           east margin    west logic
   u_merge_tree  u_matcher   core_clk  2          0.344     726           west logic     SRAM channel
   ============  ==========  ========  =========  ========  ============  =============  ============

.. table:: The 3 worst paths

   ====  ========  =================================================  ===============================  ============  ============  ====  =======
   rank  slack ns  startpoint                                         endpoint                         start region  end region    nets  wire um
   ====  ========  =================================================  ===============================  ============  ============  ====  =======
   1     0.302     cfg_link_enable[4]                                 u_cfg_gate.u_gate/GATE           east margin   west logic    8     805
   2     0.344     u_merge_tree.g_node[1].u_node.data_q[1]$_DFF_P_/Q  u_matcher.m1_match[7]$_DFF_P_/D  west logic    SRAM channel  39    754
   3     0.455     u_merge_tree.g_node[1].u_node.data_q[1]$_DFF_P_/Q  u_matcher.m1_match[4]$_DFF_P_/D  west logic    SRAM channel  41    697
   ====  ========  =================================================  ===============================  ============  ============  ====  =======

Strips and channels
-------------------

.. table:: Widths as set and as built (um), density, and peak usage over capacity with the edges over it by layer

   ================  ======  ======  =========  ========  ========  ========  ========
   strip or channel  set     built   density %  Metal2    Metal3    Metal4    Metal5
   ================  ======  ======  =========  ========  ========  ========  ========
   west logic        -       373.52  58.1       1.00 / 0  1.00 / 0  1.00 / 0  1.00 / 0
   south band        -       0.00    -          -         -         -         -
   SRAM channel      373.33  373.33  69.3       1.00 / 0  1.00 / 0  1.00 / 0  1.00 / 0
   north band        -       0.00    -          -         -         -         -
   SRAM halos        10.0    10.00   -          1.00 / 0  0.78 / 0  0.45 / 0  0.67 / 0
   ================  ======  ======  =========  ========  ========  ========  ========

tas_top
=======

Routed database build/tas_top/eco/final.odb, grt database build/tas_top/grt.odb.

Area
----

.. table:: Where the area goes (um2)

   ===================================  =====  =======  ======  ======
   item                                 cells  um2      % core  % rows
   ===================================  =====  =======  ======  ======
   die                                  -      6075468  -       -
   notch (die box less the L)           -      762021   -       -
   core                                 -      5853472  100.0   -
   SRAMs                                10     962666   16.4    -
   tas_sector (hard macros)             4      2979013  50.9    -
   cut from the rows beside the macros  -      283870   4.8     -
   rows                                 -      1627923  27.8    100.0
   rows under placement blockages       -      89452    1.5     5.5
   logic                                16860  472720   8.1     29.0
   buffers and inverters                9376   83733    1.4     5.1
   reset tree buffers                   908    25750    0.4     1.6
   clock tree buffers                   1298   27573    0.5     1.7
   clock gates                          175    5398     0.1     0.3
   hold buffers                         654    7004     0.1     0.4
   spares and their ties                560    6880     0.1     0.4
   tie cells                            2594   18826    0.3     1.2
   antenna diodes                       248    1350     0.0     0.1
   standard cells                       32673  649234   11.1    39.9
   empty rows                           -      978689   16.7    60.1
   of which fill cells                  79301  889225   15.2    54.6
   of which open                        -      89464    1.5     5.5
   ===================================  =====  =======  ======  ======

Cell density
------------

.. table:: Standard-cell area over row area by region, fill cells left out

   =================  ========  ========  =====  ========  =========
   region             area um2  rows um2  cells  cell um2  density %
   =================  ========  ========  =====  ========  =========
   west strip         284786    256972    1604   16821     6.5
   u_sector0          744753    0         0      0         -
   sector gaps        163176    87864     0      0         0.0
   u_sector1          744753    0         0      0         -
   u_sector2          744753    0         0      0         -
   u_sector3          744753    0         0      0         -
   central channel    568210    540395    12396  267225    49.4
   east strip         465176    449630    11139  233107    51.8
   south band         30896     22807     102    951       4.2
   SRAM column        992045    0         0      0         -
   SRAM pin channels  289109    212536    7079   121675    57.2
   east passage       73297     57408     353    9456      16.5
   notch band         7765      311       0      0         0.0
   all                5853472   1627923   32673  649234    39.9
   =================  ========  ========  =====  ========  =========

.. table:: The 15 densest 50 um bins of 707 at least half in rows (47 columns from the core's corner)

   ===========  =========  ====================  ========  ========  =========
   from x y um  to x y um  region at the centre  rows um2  cell um2  density %
   ===========  =========  ====================  ========  ========  =========
   1720 1673    1770 1723  SRAM pin channels     2218      1967      88.7
   1520 623     1570 673   east strip            2500      2197      87.9
   1670 1673    1720 1723  SRAM pin channels     2218      1901      85.7
   1520 1723    1570 1773  east strip            2500      2130      85.2
   1520 1523    1570 1573  east strip            2500      2125      85.0
   1920 223     1970 273   SRAM pin channels     2474      2101      84.9
   1820 1323    1870 1373  SRAM pin channels     2473      2094      84.7
   1520 423     1570 473   east strip            2500      2114      84.6
   1820 1673    1870 1723  SRAM pin channels     2218      1871      84.4
   1620 573     1670 623   SRAM pin channels     2217      1841      83.0
   1270 423     1320 473   central channel       2500      2067      82.7
   1920 1323    1970 1373  SRAM pin channels     2473      2019      81.6
   1520 1123    1570 1173  east strip            2500      2037      81.5
   1970 223     2020 273   SRAM pin channels     2474      2000      80.9
   1520 1473    1570 1523  east strip            2500      2018      80.7
   ===========  =========  ====================  ========  ========  =========

Global routes
-------------

Guides of build/tas_top/grt.odb
(34145 nets, 329 by 400 gcells). The router's capacity of an edge is its tracks less what it stored as blocked, which is its stored usage less the nets' usage from the guides.

.. table:: Use by layer: tracks, tracks after the adjustment, the router's capacity after adjustment and blockages, the nets' usage, mean and peak usage over that capacity, and edges over each

   =========  ======  ======  =======  ========  ========  ======  ====  ====  =============  =============  ===========  ===================
   layer      adjust  edges   tracks   adjusted  capacity  usage   mean  peak  over adjusted  over capacity  tracks over  stored below guides
   =========  ======  ======  =======  ========  ========  ======  ====  ====  =============  =============  ===========  ===================
   Metal2     0.65    131600  1975200  658000    188510    86759   0.47  2.33  141            130            171          0
   Metal3     0.5     131600  2258914  1072869   329680    119746  0.35  2.00  47             50             76           0
   Metal4     0.15    131600  1975200  1580400   452898    169212  0.38  1.33  11             20             20           0
   Metal5     0.15    131600  2258914  1863456   744128    129013  0.16  1.09  6              20             20           0
   TopMetal1  0.15    131600  263200   131600    53333     27009   0.50  2.00  2197           107            107          0
   =========  ======  ======  =======  ========  ========  ======  ====  ====  =============  =============  ===========  ===================

.. table:: Use by region: mean and peak usage over capacity and edges over it (mean / peak / over)

   =================  =================  ================  ================  ================  ================
   region             Metal2             Metal3            Metal4            Metal5            TopMetal1
   =================  =================  ================  ================  ================  ================
   west strip         0.06 / 1.00 / 0    0.26 / 1.00 / 0   0.05 / 0.88 / 0   0.05 / 0.64 / 0   0.07 / 1.00 / 0
   u_sector0          0.00 / 0.00 / 0    0.00 / 0.00 / 0   0.00 / 0.00 / 0   0.00 / 0.00 / 0   0.00 / 0.00 / 0
   sector gaps        0.00 / 0.40 / 0    0.30 / 0.89 / 0   0.00 / 0.83 / 0   0.26 / 0.64 / 0   0.00 / 1.00 / 0
   u_sector1          0.00 / 0.00 / 0    0.00 / 0.00 / 0   0.00 / 0.00 / 0   0.00 / 0.20 / 0   -
   u_sector2          -                  -                 -                 -                 -
   u_sector3          -                  -                 -                 -                 -
   central channel    0.84 / 2.33 / 110  0.48 / 1.12 / 4   0.76 / 1.12 / 6   0.29 / 1.00 / 0   0.75 / 2.00 / 59
   east strip         0.64 / 1.60 / 20   0.38 / 2.00 / 3   0.56 / 1.12 / 11  0.22 / 1.00 / 0   0.49 / 2.00 / 2
   south band         0.06 / 0.75 / 0    0.05 / 0.50 / 0   0.03 / 0.25 / 0   0.07 / 0.45 / 0   0.13 / 1.00 / 0
   SRAM column        0.52 / 1.00 / 0    0.02 / 1.00 / 0   0.23 / 1.33 / 1   0.03 / 1.00 / 0   0.80 / 2.00 / 41
   SRAM pin channels  0.48 / 1.00 / 0    0.61 / 1.38 / 43  0.18 / 1.33 / 2   0.47 / 1.09 / 20  0.19 / 2.00 / 5
   east passage       0.41 / 1.00 / 0    0.09 / 1.00 / 0   0.36 / 1.00 / 0   0.04 / 0.73 / 0   0.49 / 1.00 / 0
   notch band         0.01 / 0.40 / 0    0.10 / 0.62 / 0   0.01 / 0.25 / 0   0.12 / 0.50 / 0   0.07 / 1.00 / 0
   east margin        0.02 / 0.40 / 0    0.00 / 0.00 / 0   0.04 / 0.33 / 0   0.01 / 0.50 / 0   0.07 / 1.00 / 0
   north margin       0.00 / 0.00 / 0    0.00 / 0.00 / 0   0.00 / 0.00 / 0   0.00 / 0.00 / 0   0.00 / 0.00 / 0
   notch              0.00 / 0.00 / 0    -                 0.01 / 0.20 / 0   -                 -
   notch margin       0.06 / 0.80 / 0    0.07 / 1.00 / 0   0.04 / 0.58 / 0   0.06 / 0.60 / 0   0.03 / 1.00 / 0
   south margin       0.08 / 1.00 / 0    0.04 / 0.88 / 0   0.02 / 0.50 / 0   0.01 / 0.43 / 0   0.00 / 0.50 / 0
   west margin        0.00 / 0.40 / 0    0.24 / 0.38 / 0   0.00 / 0.09 / 0   0.05 / 0.14 / 0   0.00 / 0.00 / 0
   =================  =================  ================  ================  ================  ================

.. table:: The 15 worst gcell edges, by tracks over capacity and then by usage over capacity (327 over it)

   ====  ======  =============  =================  =====  ========  ======  ========  =====
   rank  layer   gcell x y um   region             usage  capacity  tracks  adjusted  ratio
   ====  ======  =============  =================  =====  ========  ======  ========  =====
   1     Metal2  1238.4 1548.0  central channel    7      3         15      5         2.33
   2     Metal2  1238.4 1555.2  central channel    7      3         15      5         2.33
   3     Metal2  1238.4 1526.4  central channel    6      3         15      5         2.00
   4     Metal2  1238.4 1533.6  central channel    6      3         15      5         2.00
   5     Metal2  1238.4 1540.8  central channel    6      3         15      5         2.00
   6     Metal2  1317.6 1224.0  central channel    6      3         15      5         2.00
   7     Metal2  1281.6 1216.8  central channel    7      4         15      5         1.75
   8     Metal2  1281.6 1238.4  central channel    7      4         15      5         1.75
   9     Metal2  1245.6 1555.2  central channel    8      5         15      5         1.60
   10    Metal2  1260.0 1238.4  central channel    8      5         15      5         1.60
   11    Metal2  1346.4 1245.6  central channel    8      5         15      5         1.60
   12    Metal2  1591.2 1123.2  east strip         8      5         15      5         1.60
   13    Metal3  1605.6 1742.4  SRAM pin channels  11     8         17      8         1.38
   14    Metal3  1612.8 1670.4  SRAM pin channels  11     8         17      8         1.38
   15    Metal3  1612.8 1706.4  SRAM pin channels  11     8         17      8         1.38
   ====  ======  =============  =================  =====  ========  ======  ========  =====

.. table:: The flow's overflow count by region, from the router's congestion report

   =================  =====  ==========  ========  ===========
   region             edges  horizontal  vertical  tracks over
   =================  =====  ==========  ========  ===========
   central channel    179    4           175       127
   east strip         36     3           33        10
   SRAM column        42     0           42        42
   SRAM pin channels  61     54          7         71
   all                318    61          257       250
   =================  =====  ==========  ========  ===========

The flow's report gives route overflow 223 tracks on 414 of 263200 gcell edges; its congestion report as it stands counts 250 tracks on 318 of 263200. The flow counts its figure from this file, so the file was written again after the count.

Paths within 0.5 ns
-------------------

Setup and recovery at the slow corner in functional mode, core_clk at 6.66 ns, on the routed extraction. Worst slack 0.470 ns. Wire is the routed length of the path's nets.

.. table:: Endpoints within 0.5 ns by start and end module (3 endpoints)

   ==============  ==============  ========  =========  ========  ============  =============  =================
   from            to              group     endpoints  worst ns  mean wire um  start regions  end regions
   ==============  ==============  ========  =========  ========  ============  =============  =================
   u_track_buffer  u_track_buffer  core_clk  2          0.470     293           SRAM column    SRAM pin channels
   tas_top         ports           core_clk  1          0.476     2904          u_sector3      south margin
   ==============  ==============  ========  =========  ========  ============  =============  =================

.. table:: The 3 worst paths

   ====  ========  ============================================================  ================================================  ============  =================  ====  =======
   rank  slack ns  startpoint                                                    endpoint                                          start region  end region         nets  wire um
   ====  ========  ============================================================  ================================================  ============  =================  ====  =======
   1     0.470     u_track_buffer.gen_bank[0].u_memory.u_low.u_macro/B_DOUT[9]   u_track_buffer.gen_bank[0].track[9]$_DFF_PP0_/D   SRAM column   SRAM pin channels  2     407
   2     0.476     u_sector3/scan_out[3]                                         scan_out[15]                                      u_sector3     south margin       6     2904
   3     0.491     u_track_buffer.gen_bank[0].u_memory.u_low.u_macro/B_DOUT[26]  u_track_buffer.gen_bank[0].track[26]$_DFF_PP0_/D  SRAM column   SRAM pin channels  2     179
   ====  ========  ============================================================  ================================================  ============  =================  ====  =======

Strips and channels
-------------------

.. table:: Widths as set and as built (um), density, and peak usage over capacity with the edges over it by layer

   ==============================  =====  ======  =========  ==========  =========  =========  =========  =========
   strip or channel                set    built   density %  Metal2      Metal3     Metal4     Metal5     TopMetal1
   ==============================  =====  ======  =========  ==========  =========  =========  =========  =========
   west strip                      100.0  100.32  6.5        1.00 / 0    1.00 / 0   0.88 / 0   0.64 / 0   1.00 / 0
   sector gaps                     50.0   49.14   0.0        0.40 / 0    0.89 / 0   0.83 / 0   0.64 / 0   1.00 / 0
   central channel                 200.0  200.16  49.4       2.33 / 110  1.12 / 4   1.12 / 6   1.00 / 0   2.00 / 59
   east strip                      180.0  180.00  51.8       1.60 / 20   2.00 / 3   1.12 / 11  1.00 / 0   2.00 / 2
   central channel and east strip  380.0  380.16  50.5       2.33 / 130  2.00 / 7   1.12 / 17  1.00 / 0   2.00 / 61
   SRAM column                     -      702.83  -          1.00 / 0    1.00 / 0   1.33 / 1   1.00 / 0   2.00 / 41
   SRAM pin channels               80.0   82.27   57.2       1.00 / 0    1.38 / 43  1.33 / 2   1.09 / 20  2.00 / 5
   SRAM back gaps                  10.0   10.45   -          -           -          -          -          -
   east passage                    40.0   40.21   16.5       1.00 / 0    1.00 / 0   1.00 / 0   0.73 / 0   1.00 / 0
   south band                      40.0   41.58   4.2        0.75 / 0    0.50 / 0   0.25 / 0   0.45 / 0   1.00 / 0
   notch band                      10.0   10.45   0.0        0.40 / 0    0.62 / 0   0.25 / 0   0.50 / 0   1.00 / 0
   ==============================  =====  ======  =========  ==========  =========  =========  =========  =========

