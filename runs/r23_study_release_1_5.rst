Written by ``make study STUDY_BUILD=<run r22's build> STUDY_NAME=r15`` (scripts/study.py, flow/common/study.tcl) on release 1.5's layouts, run r22's build.

tas_sector
==========

Routed database <run r22 build>/tas_sector/final.odb, grt database <run r22 build>/tas_sector/grt.odb.

Area
----

.. table:: Where the area goes (um2)

   ===================================  =====  ======  ======  ======
   item                                 cells  um2     % core  % rows
   ===================================  =====  ======  ======  ======
   die                                  -      919153  -       -
   core                                 -      875063  100.0   -
   SRAMs                                2      192533  22.0    -
   cut from the rows beside the macros  -      33947   3.9     -
   rows                                 -      648583  74.1    100.0
   logic                                10673  255110  29.2    39.3
   buffers and inverters                4446   33699   3.9     5.2
   clock tree buffers                   633    13379   1.5     2.1
   clock gates                          75     2313    0.3     0.4
   hold buffers                         608    7475    0.9     1.2
   spares and their ties                288    3542    0.4     0.5
   tie cells                            852    6183    0.7     1.0
   antenna diodes                       1      5       0.0     0.0
   standard cells                       17576  321708  36.8    49.6
   empty rows                           -      326875  37.4    50.4
   of which fill cells                  30520  326875  37.4    50.4
   of which open                        -      0       0.0     0.0
   ===================================  =====  ======  ======  ======

Cell density
------------

.. table:: Standard-cell area over row area by region, fill cells left out

   ============  ========  ========  =====  ========  =========
   region        area um2  rows um2  cells  cell um2  density %
   ============  ========  ========  =====  ========  =========
   west logic    411369    411344    10893  205322    49.9
   south band    84528     83573     1888   31493     37.7
   SRAM halos    31369     0         0      0         -
   SRAMs         192533    0         0      0         -
   SRAM channel  71320     70093     2503   42988     61.3
   north band    83944     83573     2292   41905     50.1
   all           875063    648583    17576  321708    49.6
   ============  ========  ========  =====  ========  =========

.. table:: The 15 densest 50 um bins of 239 at least half in rows (27 columns from the core's corner)

   ===========  =========  ====================  ========  ========  =========
   from x y um  to x y um  region at the centre  rows um2  cell um2  density %
   ===========  =========  ====================  ========  ========  =========
   560 111      610 161    west logic            2500      2064      82.5
   660 311      710 361    SRAM channel          2500      2057      82.3
   710 311      760 361    SRAM channel          2500      1940      77.6
   10 361       60 411     west logic            2500      1905      76.2
   10 211       60 261     west logic            2500      1899      76.0
   10 61        60 111     west logic            2500      1886      75.4
   560 361      610 411    west logic            2500      1877      75.1
   60 161       110 211    west logic            2500      1852      74.1
   10 411       60 461     west logic            2500      1847      73.9
   960 561      1010 611   north band            2500      1847      73.9
   360 361      410 411    west logic            2500      1815      72.6
   60 61        110 111    west logic            2500      1812      72.5
   810 311      860 361    SRAM channel          2500      1806      72.2
   910 311      960 361    SRAM channel          2500      1799      72.0
   560 261      610 311    west logic            2500      1798      71.9
   ===========  =========  ====================  ========  ========  =========

Global routes
-------------

Guides of <run r22 build>/tas_sector/grt.odb
(17888 nets, 189 by 93 gcells). The router's capacity of an edge is its tracks less what it stored as blocked, which is its stored usage less the nets' usage from the guides.

.. table:: Use by layer: tracks, tracks after the adjustment, the router's capacity after adjustment and blockages, the nets' usage, mean and peak usage over that capacity, and edges over each

   ======  ======  =====  ======  ========  ========  =====  ====  ====  =============  =============  ===========  ===================
   layer   adjust  edges  tracks  adjusted  capacity  usage  mean  peak  over adjusted  over capacity  tracks over  stored below guides
   ======  ======  =====  ======  ========  ========  =====  ====  ====  =============  =============  ===========  ===================
   Metal2  0.65    17577  264585  88164     64642     21388  0.33  2.57  52             42             396          0
   Metal3  0.5     17577  302589  143829    112270    42575  0.37  1.12  13             15             15           0
   Metal4  0.15    17577  264585  211761    157090    33606  0.22  1.12  0              20             21           0
   Metal5  0.15    17577  302589  249669    226147    56065  0.24  1.18  1              15             16           0
   ======  ======  =====  ======  ========  ========  =====  ====  ====  =============  =============  ===========  ===================

.. table:: Use by region: mean and peak usage over capacity and edges over it (mean / peak / over)

   ============  ================  ================  ================  ================
   region        Metal2            Metal3            Metal4            Metal5
   ============  ================  ================  ================  ================
   west logic    0.36 / 1.00 / 0   0.30 / 1.00 / 0   0.27 / 1.00 / 0   0.21 / 1.00 / 0
   south band    0.25 / 1.00 / 0   0.41 / 1.00 / 0   0.13 / 0.89 / 0   0.31 / 1.00 / 0
   SRAM halos    0.37 / 1.67 / 2   0.51 / 1.12 / 1   0.14 / 1.00 / 0   0.47 / 1.00 / 0
   SRAMs         -                 0.01 / 1.00 / 0   -                 0.03 / 1.11 / 1
   SRAM channel  0.43 / 1.00 / 0   0.74 / 1.12 / 14  0.22 / 0.88 / 0   0.63 / 1.18 / 14
   north band    0.27 / 1.00 / 0   0.48 / 1.00 / 0   0.14 / 0.75 / 0   0.44 / 1.00 / 0
   east margin   1.38 / 2.57 / 40  0.00 / 0.00 / 0   0.67 / 1.12 / 20  0.00 / 0.00 / 0
   north margin  0.00 / 0.00 / 0   0.33 / 1.00 / 0   0.00 / 0.00 / 0   0.28 / 0.65 / 0
   south margin  0.01 / 0.67 / 0   0.02 / 0.38 / 0   0.01 / 0.38 / 0   0.04 / 0.09 / 0
   west margin   0.00 / 0.00 / 0   0.37 / 0.56 / 0   0.01 / 0.09 / 0   0.00 / 0.00 / 0
   ============  ================  ================  ================  ================

.. table:: The 15 worst gcell edges, by tracks over capacity and then by usage over capacity (92 over it)

   ====  ======  ============  ===========  =====  ========  ======  ========  =====
   rank  layer   gcell x y um  region       usage  capacity  tracks  adjusted  ratio
   ====  ======  ============  ===========  =====  ========  ======  ========  =====
   1     Metal2  1353.6 136.8  east margin  18     7         26      9         2.57
   2     Metal2  1353.6 144.0  east margin  18     7         26      9         2.57
   3     Metal2  1353.6 151.2  east margin  18     7         26      9         2.57
   4     Metal2  1353.6 158.4  east margin  18     7         26      9         2.57
   5     Metal2  1353.6 165.6  east margin  18     7         26      9         2.57
   6     Metal2  1353.6 172.8  east margin  18     7         26      9         2.57
   7     Metal2  1353.6 180.0  east margin  18     7         26      9         2.57
   8     Metal2  1353.6 187.2  east margin  18     7         26      9         2.57
   9     Metal2  1353.6 194.4  east margin  18     7         26      9         2.57
   10    Metal2  1353.6 201.6  east margin  18     7         26      9         2.57
   11    Metal2  1353.6 208.8  east margin  18     7         26      9         2.57
   12    Metal2  1353.6 216.0  east margin  18     7         26      9         2.57
   13    Metal2  1353.6 223.2  east margin  18     7         26      9         2.57
   14    Metal2  1353.6 230.4  east margin  18     7         26      9         2.57
   15    Metal2  1353.6 237.6  east margin  18     7         26      9         2.57
   ====  ======  ============  ===========  =====  ========  ======  ========  =====

.. table:: The flow's overflow count by region, from the router's congestion report

   ============  =====  ==========  ========  ===========
   region        edges  horizontal  vertical  tracks over
   ============  =====  ==========  ========  ===========
   SRAM halos    3      1           2         4
   SRAMs         1      1           0         0
   SRAM channel  26     26          0         28
   east margin   40     0           40        414
   all           70     28          42        446
   ============  =====  ==========  ========  ===========

The flow's report gives route overflow 446 tracks on 70 of 35154 gcell edges; its congestion report as it stands counts 446 tracks on 70 of 35154, the same.

Paths within 0.5 ns
-------------------

Setup and recovery at the slow corner in functional mode, core_clk at 6.66 ns, on the routed extraction. Worst slack 0.311 ns. Wire is the routed length of the path's nets.

.. table:: Endpoints within 0.5 ns by start and end module (one endpoint)

   =====  ==========  ========  =========  ========  ============  =============  ===========
   from   to          group     endpoints  worst ns  mean wire um  start regions  end regions
   =====  ==========  ========  =========  ========  ============  =============  ===========
   ports  tas_sector  core_clk  1          0.311     3599          east margin    north band
   =====  ==========  ========  =========  ========  ============  =============  ===========

.. table:: The one worst path

   ====  ========  ==========  =========================  ============  ==========  ====  =======
   rank  slack ns  startpoint  endpoint                   start region  end region  nets  wire um
   ====  ========  ==========  =========================  ============  ==========  ====  =======
   1     0.311     scan_in[3]  win_end_q[14]$_DFF_P_/SCD  east margin   north band  4     3599
   ====  ========  ==========  =========================  ============  ==========  ====  =======

Strips and channels
-------------------

.. table:: Widths as set and as built (um), density, and peak usage over capacity with the edges over it by layer

   ================  =====  ======  =========  ========  =========  ========  =========
   strip or channel  set    built   density %  Metal2    Metal3     Metal4    Metal5
   ================  =====  ======  =========  ========  =========  ========  =========
   west logic        -      632.72  49.9       1.00 / 0  1.00 / 0   1.00 / 0  1.00 / 0
   south band        -      118.52  37.7       1.00 / 0  1.00 / 0   0.89 / 0  1.00 / 0
   SRAM channel      120.0  120.00  61.3       1.00 / 0  1.12 / 14  0.88 / 0  1.18 / 14
   north band        -      117.70  50.1       1.00 / 0  1.00 / 0   0.75 / 0  1.00 / 0
   SRAM halos        10.0   10.00   -          1.67 / 2  1.12 / 1   1.00 / 0  1.00 / 0
   ================  =====  ======  =========  ========  =========  ========  =========

tas_top
=======

Routed database <run r22 build>/tas_top/eco/final.odb, grt database <run r22 build>/tas_top/grt.odb.

Area
----

.. table:: Where the area goes (um2)

   ===================================  =====  =======  ======  ======
   item                                 cells  um2      % core  % rows
   ===================================  =====  =======  ======  ======
   die                                  -      6739756  -       -
   notch (die box less the L)           -      845302   -       -
   core                                 -      6506003  100.0   -
   SRAMs                                10     962666   14.8    -
   tas_sector (hard macros)             4      3676613  56.5    -
   cut from the rows beside the macros  -      301506   4.6     -
   rows                                 -      1565218  24.1    100.0
   rows under placement blockages       -      110027   1.7     7.0
   logic                                16907  473471   7.3     30.2
   buffers and inverters                10007  89787    1.4     5.7
   reset tree buffers                   898    25405    0.4     1.6
   clock tree buffers                   1161   29330    0.5     1.9
   clock gates                          175    5398     0.1     0.3
   hold buffers                         764    7210     0.1     0.5
   spares and their ties                560    6880     0.1     0.4
   tie cells                            2594   18826    0.3     1.2
   antenna diodes                       129    702      0.0     0.0
   standard cells                       33195  657011   10.1    42.0
   empty rows                           -      908207   14.0    58.0
   of which fill cells                  72680  798167   12.3    51.0
   of which open                        -      110040   1.7     7.0
   ===================================  =====  =======  ======  ======

Cell density
------------

.. table:: Standard-cell area over row area by region, fill cells left out

   =================  ========  ========  =====  ========  =========
   region             area um2  rows um2  cells  cell um2  density %
   =================  ========  ========  =====  ========  =========
   west strip         284786    256972    1462   15148     5.9
   u_sector0          919153    0         0      0         -
   sector gaps        201388    108439    0      0         0.0
   u_sector1          919153    0         0      0         -
   u_sector2          919153    0         0      0         -
   u_sector3          919153    0         0      0         -
   central channel    568210    540395    13047  279539    51.7
   east strip         381895    366349    10230  213945    58.4
   south band         30896     22807     532    10271     45.0
   SRAM column        992045    0         0      0         -
   SRAM pin channels  289109    212536    7781   134603    63.3
   east passage       73297     57408     143    3504      6.1
   notch band         7765      311       0      0         0.0
   all                6506003   1565218   33195  657011    42.0
   =================  ========  ========  =====  ========  =========

.. table:: The 15 densest 50 um bins of 621 at least half in rows (52 columns from the core's corner)

   ===========  =========  ====================  ========  ========  =========
   from x y um  to x y um  region at the centre  rows um2  cell um2  density %
   ===========  =========  ====================  ========  ========  =========
   1920 973     1970 1023  SRAM pin channels     1640      1567      95.5
   1920 1673    1970 1723  SRAM pin channels     2218      2008      90.5
   2070 973     2120 1023  SRAM pin channels     1640      1453      88.6
   1870 973     1920 1023  SRAM pin channels     1640      1423      86.7
   1870 923     1920 973   SRAM pin channels     1384      1169      84.5
   1870 1673    1920 1723  SRAM pin channels     2218      1870      84.3
   1670 2573    1720 2623  east strip            2500      2082      83.3
   1670 2723    1720 2773  east strip            2500      2079      83.1
   2020 573     2070 623   SRAM pin channels     2217      1802      81.3
   2320 923     2370 973   SRAM pin channels     1384      1124      81.2
   1520 2623    1570 2673  central channel       2500      2024      81.0
   1770 423     1820 473   east strip            2500      2012      80.5
   2070 1323    2120 1373  SRAM pin channels     2473      1980      80.1
   1770 1773    1820 1823  east strip            2500      1998      79.9
   1970 1673    2020 1723  SRAM pin channels     2218      1772      79.9
   ===========  =========  ====================  ========  ========  =========

Global routes
-------------

Guides of <run r22 build>/tas_top/grt.odb
(34757 nets, 365 by 400 gcells). The router's capacity of an edge is its tracks less what it stored as blocked, which is its stored usage less the nets' usage from the guides.

.. table:: Use by layer: tracks, tracks after the adjustment, the router's capacity after adjustment and blockages, the nets' usage, mean and peak usage over that capacity, and edges over each

   =========  ======  ======  =======  ========  ========  ======  ====  ====  =============  =============  ===========  ===================
   layer      adjust  edges   tracks   adjusted  capacity  usage   mean  peak  over adjusted  over capacity  tracks over  stored below guides
   =========  ======  ======  =======  ========  ========  ======  ====  ====  =============  =============  ===========  ===================
   Metal2     0.65    146000  2191200  730000    185776    85509   0.47  1.50  54             23             23           0
   Metal3     0.5     146000  2506090  1190265   324253    121154  0.36  3.00  57             59             68           0
   Metal4     0.15    146000  2191200  1753200   445504    166161  0.38  1.33  10             13             14           0
   Metal5     0.15    146000  2506090  2067360   735355    139554  0.18  1.25  18             48             59           0
   TopMetal1  0.15    146000  292000   146000    53178     27427   0.51  2.00  2336           205            205          0
   =========  ======  ======  =======  ========  ========  ======  ====  ====  =============  =============  ===========  ===================

.. table:: Use by region: mean and peak usage over capacity and edges over it (mean / peak / over)

   =================  ================  ================  ================  ================  =================
   region             Metal2            Metal3            Metal4            Metal5            TopMetal1
   =================  ================  ================  ================  ================  =================
   west strip         0.05 / 1.00 / 0   0.26 / 1.00 / 0   0.04 / 0.75 / 0   0.05 / 0.67 / 0   0.05 / 1.00 / 0
   u_sector0          0.00 / 0.00 / 0   0.00 / 0.00 / 0   0.00 / 0.00 / 0   0.12 / 0.25 / 0   0.00 / 0.00 / 0
   sector gaps        0.00 / 0.60 / 0   0.21 / 1.00 / 0   0.00 / 0.42 / 0   0.27 / 0.64 / 0   0.00 / 0.00 / 0
   u_sector1          0.00 / 0.00 / 0   0.00 / 0.00 / 0   0.00 / 0.00 / 0   0.00 / 0.00 / 0   -
   u_sector2          -                 -                 -                 -                 -
   u_sector3          -                 -                 -                 -                 -
   central channel    0.85 / 1.50 / 14  0.46 / 1.00 / 0   0.77 / 1.17 / 12  0.27 / 1.00 / 0   0.74 / 2.00 / 8
   east strip         0.67 / 1.20 / 2   0.41 / 1.12 / 1   0.58 / 1.00 / 0   0.25 / 1.00 / 0   0.51 / 2.00 / 2
   south band         0.24 / 1.00 / 0   0.43 / 1.00 / 0   0.14 / 1.00 / 0   0.35 / 0.91 / 0   0.31 / 2.00 / 3
   SRAM column        0.57 / 1.25 / 1   0.06 / 3.00 / 5   0.24 / 1.33 / 1   0.04 / 1.22 / 5   0.83 / 2.00 / 167
   SRAM pin channels  0.50 / 1.25 / 4   0.72 / 1.25 / 53  0.22 / 1.00 / 0   0.57 / 1.25 / 43  0.21 / 2.00 / 25
   east passage       0.51 / 1.33 / 2   0.07 / 1.00 / 0   0.46 / 1.00 / 0   0.05 / 0.86 / 0   0.45 / 1.00 / 0
   notch band         0.01 / 0.40 / 0   0.01 / 0.29 / 0   0.00 / 0.08 / 0   0.03 / 0.29 / 0   0.01 / 1.00 / 0
   east margin        0.10 / 1.00 / 0   0.01 / 0.88 / 0   0.11 / 0.50 / 0   0.01 / 0.50 / 0   0.13 / 1.00 / 0
   north margin       0.00 / 0.00 / 0   0.00 / 0.00 / 0   0.00 / 0.00 / 0   0.00 / 0.00 / 0   0.00 / 0.00 / 0
   notch              0.03 / 0.50 / 0   -                 0.02 / 0.60 / 0   -                 -
   notch margin       0.12 / 1.00 / 0   0.03 / 0.67 / 0   0.06 / 0.83 / 0   0.01 / 0.50 / 0   0.06 / 1.00 / 0
   south margin       0.08 / 1.00 / 0   0.10 / 0.88 / 0   0.02 / 0.42 / 0   0.06 / 0.57 / 0   0.00 / 1.00 / 0
   west margin        0.00 / 0.20 / 0   0.25 / 0.62 / 0   0.00 / 0.09 / 0   0.05 / 0.13 / 0   0.00 / 0.00 / 0
   =================  ================  ================  ================  ================  =================

.. table:: The 15 worst gcell edges, by tracks over capacity and then by usage over capacity (348 over it)

   ====  ======  =============  =================  =====  ========  ======  ========  =====
   rank  layer   gcell x y um   region             usage  capacity  tracks  adjusted  ratio
   ====  ======  =============  =================  =====  ========  ======  ========  =====
   1     Metal5  1879.2 1310.4  SRAM pin channels  15     12        18      15        1.25
   2     Metal3  1864.8 1296.0  SRAM column        3      1         17      8         3.00
   3     Metal3  1872.0 1296.0  SRAM column        3      1         17      8         3.00
   4     Metal3  1879.2 1296.0  SRAM column        3      1         17      8         3.00
   5     Metal3  1879.2 1324.8  SRAM pin channels  10     8         17      8         1.25
   6     Metal3  1879.2 1339.2  SRAM pin channels  10     8         17      8         1.25
   7     Metal3  1879.2 1346.4  SRAM pin channels  10     8         17      8         1.25
   8     Metal3  1879.2 1360.8  SRAM pin channels  10     8         18      9         1.25
   9     Metal3  1864.8 1310.4  SRAM pin channels  11     9         18      9         1.22
   10    Metal3  1872.0 1310.4  SRAM pin channels  11     9         18      9         1.22
   11    Metal5  1872.0 1015.2  SRAM column        11     9         17      14        1.22
   12    Metal5  1879.2 1015.2  SRAM column        11     9         17      14        1.22
   13    Metal5  1879.2 1317.6  SRAM pin channels  13     11        17      14        1.18
   14    Metal5  1879.2 1324.8  SRAM pin channels  13     11        17      14        1.18
   15    Metal5  1879.2 1346.4  SRAM pin channels  13     11        17      14        1.18
   ====  ======  =============  =================  =====  ========  ======  ========  =====

.. table:: The flow's overflow count by region, from the router's congestion report

   =================  =====  ==========  ========  ===========
   region             edges  horizontal  vertical  tracks over
   =================  =====  ==========  ========  ===========
   central channel    33     0           33        27
   east strip         5      1           4         5
   south band         3      0           3         3
   SRAM column        178    10          168       178
   SRAM pin channels  106    77          29        108
   east passage       2      0           2         1
   all                327    88          239       322
   =================  =====  ==========  ========  ===========

The flow's report gives route overflow 247 tracks on 279 of 292000 gcell edges; its congestion report as it stands counts 322 tracks on 327 of 292000. The flow counts its figure from this file, so the file was written again after the count.

Paths within 0.5 ns
-------------------

Setup and recovery at the slow corner in functional mode, core_clk at 6.66 ns, on the routed extraction. Worst slack 0.294 ns. Wire is the routed length of the path's nets.

.. table:: Endpoints within 0.5 ns by start and end module (111 endpoints)

   ==============  ===============  ========  =========  ========  ============  =============  ===============================
   from            to               group     endpoints  worst ns  mean wire um  start regions  end regions
   ==============  ===============  ========  =========  ========  ============  =============  ===============================
   ports           u_output_buffer  core_clk  107        0.294     1379          south margin   SRAM pin channels, east passage
   u_track_buffer  u_track_buffer   core_clk  4          0.428     637           SRAM column    SRAM pin channels
   ==============  ===============  ========  =========  ========  ============  =============  ===============================

.. table:: The 40 worst paths

   ====  ========  ============================================================  =====================================================  ============  =================  ====  =======
   rank  slack ns  startpoint                                                    endpoint                                               start region  end region         nets  wire um
   ====  ========  ============================================================  =====================================================  ============  =================  ====  =======
   1     0.294     pho_ready                                                     u_output_buffer.gen_queue[1].beat[28]$_DFF_PP0_/D      south margin  east passage       16    1738
   2     0.296     pho_ready                                                     u_output_buffer.gen_queue[1].beat[29]$_DFF_PP0_/D      south margin  east passage       16    1740
   3     0.335     pho_ready                                                     u_output_buffer.gen_queue[1].u_queue_gate.u_gate/GATE  south margin  SRAM pin channels  12    1211
   4     0.337     pho_ready                                                     u_output_buffer.gen_queue[1].beat[57]$_DFF_PP0_/D      south margin  east passage       16    1687
   5     0.350     pho_ready                                                     u_output_buffer.gen_queue[2].u_queue_gate.u_gate/GATE  south margin  SRAM pin channels  12    1168
   6     0.359     pho_ready                                                     u_output_buffer.gen_queue[1].beat[16]$_DFF_PP0_/D      south margin  SRAM pin channels  15    1468
   7     0.374     pho_ready                                                     u_output_buffer.gen_queue[0].beat[62]$_DFF_PP0_/D      south margin  east passage       15    825
   8     0.386     pho_ready                                                     u_output_buffer.gen_queue[1].beat[25]$_DFF_PP0_/D      south margin  east passage       15    1725
   9     0.393     pho_ready                                                     u_output_buffer.gen_queue[2].beat[49]$_DFF_PP0_/D      south margin  SRAM pin channels  14    1697
   10    0.394     pho_ready                                                     u_output_buffer.gen_queue[2].beat[63]$_DFF_PP0_/D      south margin  SRAM pin channels  14    1698
   11    0.396     pho_ready                                                     u_output_buffer.gen_queue[1].beat[61]$_DFF_PP0_/D      south margin  SRAM pin channels  15    1241
   12    0.397     pho_ready                                                     u_output_buffer.gen_queue[2].beat[55]$_DFF_PP0_/D      south margin  SRAM pin channels  14    1713
   13    0.399     pho_ready                                                     u_output_buffer.gen_queue[1].beat[46]$_DFF_PP0_/D      south margin  SRAM pin channels  15    1331
   14    0.399     pho_ready                                                     u_output_buffer.gen_queue[1].beat[47]$_DFF_PP0_/D      south margin  SRAM pin channels  15    1324
   15    0.400     pho_ready                                                     u_output_buffer.gen_queue[1].beat[48]$_DFF_PP0_/D      south margin  SRAM pin channels  15    1434
   16    0.401     pho_ready                                                     u_output_buffer.gen_queue[1].beat[55]$_DFF_PP0_/D      south margin  SRAM pin channels  14    1326
   17    0.410     pho_ready                                                     u_output_buffer.gen_queue[1].beat[2]$_DFF_PP0_/D       south margin  SRAM pin channels  14    1330
   18    0.411     pho_ready                                                     u_output_buffer.gen_queue[2].beat[0]$_DFF_PP0_/D       south margin  SRAM pin channels  14    1702
   19    0.420     pho_ready                                                     u_output_buffer.gen_queue[1].beat[56]$_DFF_PP0_/D      south margin  SRAM pin channels  15    1301
   20    0.425     pho_ready                                                     u_output_buffer.gen_queue[1].beat[31]$_DFF_PP0_/D      south margin  SRAM pin channels  15    1614
   21    0.425     pho_ready                                                     u_output_buffer.gen_queue[1].beat[4]$_DFF_PP0_/D       south margin  SRAM pin channels  15    1298
   22    0.425     pho_ready                                                     u_output_buffer.gen_queue[1].beat[63]$_DFF_PP0_/D      south margin  SRAM pin channels  15    1493
   23    0.425     pho_ready                                                     u_output_buffer.gen_queue[1].beat[54]$_DFF_PP0_/D      south margin  east passage       17    1693
   24    0.428     pho_ready                                                     u_output_buffer.gen_queue[1].beat[17]$_DFF_PP0_/D      south margin  SRAM pin channels  15    1308
   25    0.428     u_track_buffer.gen_bank[0].u_memory.u_low.u_macro/B_DOUT[20]  u_track_buffer.gen_bank[0].track[20]$_DFF_PP0_/D       SRAM column   SRAM pin channels  2     358
   26    0.429     pho_ready                                                     u_output_buffer.gen_queue[2].beat[21]$_DFF_PP0_/D      south margin  SRAM pin channels  15    1515
   27    0.431     pho_ready                                                     u_output_buffer.gen_queue[1].beat[40]$_DFF_PP0_/D      south margin  SRAM pin channels  15    1268
   28    0.434     pho_ready                                                     u_output_buffer.gen_queue[2].beat[51]$_DFF_PP0_/D      south margin  SRAM pin channels  14    1379
   29    0.434     pho_ready                                                     u_output_buffer.gen_queue[2].beat[13]$_DFF_PP0_/D      south margin  SRAM pin channels  14    1356
   30    0.435     pho_ready                                                     u_output_buffer.gen_queue[2].beat[31]$_DFF_PP0_/D      south margin  SRAM pin channels  15    1511
   31    0.436     pho_ready                                                     u_output_buffer.gen_queue[2].beat[10]$_DFF_PP0_/D      south margin  SRAM pin channels  14    1408
   32    0.436     pho_ready                                                     u_output_buffer.gen_queue[2].beat[18]$_DFF_PP0_/D      south margin  SRAM pin channels  14    1365
   33    0.437     pho_ready                                                     u_output_buffer.gen_queue[2].beat[12]$_DFF_PP0_/D      south margin  SRAM pin channels  14    1267
   34    0.437     pho_ready                                                     u_output_buffer.gen_queue[2].beat[39]$_DFF_PP0_/D      south margin  SRAM pin channels  14    1303
   35    0.438     pho_ready                                                     u_output_buffer.gen_queue[2].beat[5]$_DFF_PP0_/D       south margin  SRAM pin channels  14    1346
   36    0.438     pho_ready                                                     u_output_buffer.gen_queue[1].beat[3]$_DFF_PP0_/D       south margin  SRAM pin channels  15    1344
   37    0.439     pho_ready                                                     u_output_buffer.gen_queue[2].beat[19]$_DFF_PP0_/D      south margin  SRAM pin channels  14    1370
   38    0.440     u_track_buffer.gen_bank[0].u_memory.u_high.u_macro/B_DOUT[4]  u_track_buffer.gen_bank[0].track[36]$_DFF_PP0_/D       SRAM column   SRAM pin channels  3     1220
   39    0.442     pho_ready                                                     u_output_buffer.gen_queue[2].beat[27]$_DFF_PP0_/D      south margin  SRAM pin channels  14    1345
   40    0.443     pho_ready                                                     u_output_buffer.gen_queue[2].beat[6]$_DFF_PP0_/D       south margin  SRAM pin channels  14    1401
   ====  ========  ============================================================  =====================================================  ============  =================  ====  =======

Strips and channels
-------------------

.. table:: Widths as set and as built (um), density, and peak usage over capacity with the edges over it by layer

   ==============================  =====  ======  =========  =========  =========  =========  =========  ==========
   strip or channel                set    built   density %  Metal2     Metal3     Metal4     Metal5     TopMetal1
   ==============================  =====  ======  =========  =========  =========  =========  =========  ==========
   west strip                      100.0  100.32  5.9        1.00 / 0   1.00 / 0   0.75 / 0   0.67 / 0   1.00 / 0
   sector gaps                     50.0   49.14   0.0        0.60 / 0   1.00 / 0   0.42 / 0   0.64 / 0   0.00 / 0
   central channel                 200.0  200.16  51.7       1.50 / 14  1.00 / 0   1.17 / 12  1.00 / 0   2.00 / 8
   east strip                      180.0  180.00  58.4       1.20 / 2   1.12 / 1   1.00 / 0   1.00 / 0   2.00 / 2
   central channel and east strip  380.0  380.16  54.4       1.50 / 16  1.12 / 1   1.17 / 12  1.00 / 0   2.00 / 10
   SRAM column                     -      702.83  -          1.25 / 1   3.00 / 5   1.33 / 1   1.22 / 5   2.00 / 167
   SRAM pin channels               80.0   82.27   63.3       1.25 / 4   1.25 / 53  1.00 / 0   1.25 / 43  2.00 / 25
   SRAM back gaps                  10.0   10.45   -          -          -          -          -          -
   east passage                    40.0   40.21   6.1        1.33 / 2   1.00 / 0   1.00 / 0   0.86 / 0   1.00 / 0
   south band                      40.0   41.58   45.0       1.00 / 0   1.00 / 0   1.00 / 0   0.91 / 0   2.00 / 3
   notch band                      10.0   10.45   0.0        0.40 / 0   0.29 / 0   0.08 / 0   0.29 / 0   1.00 / 0
   ==============================  =====  ======  =========  =========  =========  =========  =========  ==========

