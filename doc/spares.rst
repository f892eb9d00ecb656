Huahine-SSS spare cells
=======================

This file is generated from the routed database by ``scripts/spare_table.tcl`` (``make spares``). Do not edit it.

The layout holds 290 spare cells in groups of ten, placed after the scan chains were stitched. Every
input of a spare is tied, through 116 tie cells named after their group (``spare_REGION_GROUP_tie_low_N`` and
``spare_REGION_GROUP_tie_high_0``), and every output is open. The gates and the tie cells are dont_touch. The
spare flops sit on the clock tree of their region's clock (``apb_clk`` for the APB slave, ``clk`` elsewhere),
with reset held inactive by the tie-high cell and ``D``, ``SCD`` and ``SCE`` held low, so they are on no
scan chain. Positions are the placement origins (lower left corner) of the cells, measured from the lower left
corner of the outline.

Spares by region
----------------

================  =====  =================  ====  =========  =========  =====
Cell              lanes  coefficient_store  ring  sequencer  apb_slave  Total
================  =====  =================  ====  =========  =========  =====
sg13g2_a21o_1     16     4                  3     3          3          29
sg13g2_buf_2      16     4                  3     3          3          29
sg13g2_inv_2      16     4                  3     3          3          29
sg13g2_mux2_1     16     4                  3     3          3          29
sg13g2_nand2_1    16     4                  3     3          3          29
sg13g2_nor2_1     16     4                  3     3          3          29
sg13g2_o21ai_1    16     4                  3     3          3          29
sg13g2_sdfrbpq_1  32     8                  6     6          6          58
sg13g2_xor2_1     16     4                  3     3          3          29
Total             160    40                 30    30         30         290
================  =====  =================  ====  =========  =========  =====

Every spare
-----------

===================================  ================  ========  ========  =================
Instance                             Cell              x (um)    y (um)    Region
===================================  ================  ========  ========  =================
spare_lanes_01_or_and                sg13g2_o21ai_1    236.640   657.720   lanes
spare_lanes_01_xor                   sg13g2_xor2_1     242.880   657.720   lanes
spare_lanes_01_buffer                sg13g2_buf_2      222.240   661.500   lanes
spare_lanes_01_and_or                sg13g2_a21o_1     228.960   661.500   lanes
spare_lanes_01_mux                   sg13g2_mux2_1     232.320   661.500   lanes
spare_lanes_01_flop_0                sg13g2_sdfrbpq_1  242.880   665.280   lanes
spare_lanes_01_flop_1                sg13g2_sdfrbpq_1  259.680   665.280   lanes
spare_lanes_01_inverter              sg13g2_inv_2      221.760   669.060   lanes
spare_lanes_01_nand                  sg13g2_nand2_1    228.480   669.060   lanes
spare_lanes_01_nor                   sg13g2_nor2_1     236.160   669.060   lanes
spare_lanes_07_or_and                sg13g2_o21ai_1    811.200   695.520   lanes
spare_lanes_06_buffer                sg13g2_buf_2      720.480   703.080   lanes
spare_lanes_07_nand                  sg13g2_nand2_1    792.960   703.080   lanes
spare_lanes_07_inverter              sg13g2_inv_2      796.800   703.080   lanes
spare_lanes_07_buffer                sg13g2_buf_2      800.640   703.080   lanes
spare_lanes_07_and_or                sg13g2_a21o_1     811.200   703.080   lanes
spare_lanes_07_flop_0                sg13g2_sdfrbpq_1  815.040   703.080   lanes
spare_lanes_07_flop_1                sg13g2_sdfrbpq_1  843.840   703.080   lanes
spare_lanes_06_nand                  sg13g2_nand2_1    728.640   706.860   lanes
spare_lanes_06_inverter              sg13g2_inv_2      730.560   706.860   lanes
spare_lanes_06_and_or                sg13g2_a21o_1     735.360   706.860   lanes
spare_lanes_06_flop_1                sg13g2_sdfrbpq_1  741.120   706.860   lanes
spare_lanes_06_flop_0                sg13g2_sdfrbpq_1  757.920   706.860   lanes
spare_lanes_07_mux                   sg13g2_mux2_1     810.720   706.860   lanes
spare_lanes_07_xor                   sg13g2_xor2_1     815.520   706.860   lanes
spare_lanes_06_nor                   sg13g2_nor2_1     732.480   710.640   lanes
spare_lanes_06_or_and                sg13g2_o21ai_1    737.760   710.640   lanes
spare_lanes_06_mux                   sg13g2_mux2_1     740.160   710.640   lanes
spare_lanes_06_xor                   sg13g2_xor2_1     744.960   710.640   lanes
spare_lanes_07_nor                   sg13g2_nor2_1     799.680   710.640   lanes
spare_lanes_04_xor                   sg13g2_xor2_1     527.520   748.440   lanes
spare_lanes_04_nand                  sg13g2_nand2_1    522.240   752.220   lanes
spare_lanes_04_mux                   sg13g2_mux2_1     525.120   752.220   lanes
spare_lanes_04_flop_0                sg13g2_sdfrbpq_1  531.360   752.220   lanes
spare_lanes_04_flop_1                sg13g2_sdfrbpq_1  548.160   752.220   lanes
spare_lanes_08_buffer                sg13g2_buf_2      853.440   752.220   lanes
spare_lanes_08_inverter              sg13g2_inv_2      856.320   752.220   lanes
spare_lanes_08_nand                  sg13g2_nand2_1    861.600   752.220   lanes
spare_lanes_08_nor                   sg13g2_nor2_1     863.520   752.220   lanes
spare_lanes_08_or_and                sg13g2_o21ai_1    867.360   752.220   lanes
spare_lanes_08_mux                   sg13g2_mux2_1     869.760   752.220   lanes
spare_lanes_08_and_or                sg13g2_a21o_1     880.800   752.220   lanes
spare_lanes_08_xor                   sg13g2_xor2_1     888.000   752.220   lanes
spare_lanes_04_buffer                sg13g2_buf_2      517.440   756.000   lanes
spare_lanes_04_inverter              sg13g2_inv_2      519.840   756.000   lanes
spare_lanes_04_or_and                sg13g2_o21ai_1    523.680   756.000   lanes
spare_lanes_04_and_or                sg13g2_a21o_1     526.560   756.000   lanes
spare_lanes_04_nor                   sg13g2_nor2_1     532.320   756.000   lanes
spare_lanes_08_flop_1                sg13g2_sdfrbpq_1  876.000   756.000   lanes
spare_lanes_08_flop_0                sg13g2_sdfrbpq_1  892.800   756.000   lanes
spare_lanes_14_buffer                sg13g2_buf_2      1586.880  782.460   lanes
spare_lanes_14_nor                   sg13g2_nor2_1     1589.280  782.460   lanes
spare_lanes_14_nand                  sg13g2_nand2_1    1591.200  782.460   lanes
spare_lanes_14_inverter              sg13g2_inv_2      1594.080  782.460   lanes
spare_lanes_14_and_or                sg13g2_a21o_1     1602.240  782.460   lanes
spare_lanes_14_xor                   sg13g2_xor2_1     1606.560  782.460   lanes
spare_lanes_14_flop_1                sg13g2_sdfrbpq_1  1627.680  782.460   lanes
spare_lanes_14_or_and                sg13g2_o21ai_1    1605.120  786.240   lanes
spare_lanes_14_flop_0                sg13g2_sdfrbpq_1  1607.520  786.240   lanes
spare_lanes_14_mux                   sg13g2_mux2_1     1606.080  790.020   lanes
spare_lanes_00_inverter              sg13g2_inv_2      80.160    793.800   lanes
spare_lanes_00_nor                   sg13g2_nor2_1     82.080    793.800   lanes
spare_lanes_00_nand                  sg13g2_nand2_1    84.000    793.800   lanes
spare_lanes_00_buffer                sg13g2_buf_2      87.840    793.800   lanes
spare_lanes_00_and_or                sg13g2_a21o_1     96.960    797.580   lanes
spare_lanes_00_flop_0                sg13g2_sdfrbpq_1  102.720   797.580   lanes
spare_lanes_00_flop_1                sg13g2_sdfrbpq_1  119.520   797.580   lanes
spare_lanes_00_or_and                sg13g2_o21ai_1    89.280    801.360   lanes
spare_lanes_00_mux                   sg13g2_mux2_1     94.080    801.360   lanes
spare_lanes_00_xor                   sg13g2_xor2_1     98.880    801.360   lanes
spare_lanes_11_inverter              sg13g2_inv_2      1164.000  805.140   lanes
spare_lanes_11_buffer                sg13g2_buf_2      1165.920  805.140   lanes
spare_lanes_11_and_or                sg13g2_a21o_1     1170.720  805.140   lanes
spare_lanes_11_or_and                sg13g2_o21ai_1    1174.560  805.140   lanes
spare_lanes_11_xor                   sg13g2_xor2_1     1187.040  805.140   lanes
spare_lanes_11_mux                   sg13g2_mux2_1     1178.880  808.920   lanes
spare_lanes_11_flop_0                sg13g2_sdfrbpq_1  1184.640  808.920   lanes
spare_lanes_11_flop_1                sg13g2_sdfrbpq_1  1201.920  808.920   lanes
spare_lanes_11_nand                  sg13g2_nand2_1    1168.320  812.700   lanes
spare_lanes_11_nor                   sg13g2_nor2_1     1174.560  812.700   lanes
spare_lanes_15_nand                  sg13g2_nand2_1    1823.040  846.720   lanes
spare_lanes_15_nor                   sg13g2_nor2_1     1825.440  846.720   lanes
spare_lanes_15_and_or                sg13g2_a21o_1     1844.160  846.720   lanes
spare_lanes_15_mux                   sg13g2_mux2_1     1849.920  846.720   lanes
spare_lanes_15_inverter              sg13g2_inv_2      1836.000  850.500   lanes
spare_lanes_15_or_and                sg13g2_o21ai_1    1838.400  850.500   lanes
spare_lanes_15_flop_0                sg13g2_sdfrbpq_1  1840.800  850.500   lanes
spare_lanes_15_flop_1                sg13g2_sdfrbpq_1  1861.440  850.500   lanes
spare_lanes_13_buffer                sg13g2_buf_2      1417.920  854.280   lanes
spare_lanes_13_nand                  sg13g2_nand2_1    1421.760  854.280   lanes
spare_lanes_13_nor                   sg13g2_nor2_1     1423.680  854.280   lanes
spare_lanes_13_mux                   sg13g2_mux2_1     1427.040  854.280   lanes
spare_lanes_13_xor                   sg13g2_xor2_1     1432.320  854.280   lanes
spare_lanes_13_flop_0                sg13g2_sdfrbpq_1  1436.640  854.280   lanes
spare_lanes_15_buffer                sg13g2_buf_2      1821.600  854.280   lanes
spare_lanes_13_flop_1                sg13g2_sdfrbpq_1  1447.680  858.060   lanes
spare_lanes_15_xor                   sg13g2_xor2_1     1840.320  858.060   lanes
spare_lanes_02_nand                  sg13g2_nand2_1    325.920   861.840   lanes
spare_lanes_13_inverter              sg13g2_inv_2      1423.200  861.840   lanes
spare_lanes_13_and_or                sg13g2_a21o_1     1427.520  861.840   lanes
spare_lanes_13_or_and                sg13g2_o21ai_1    1434.720  861.840   lanes
spare_lanes_02_buffer                sg13g2_buf_2      327.360   865.620   lanes
spare_lanes_02_nor                   sg13g2_nor2_1     330.720   865.620   lanes
spare_lanes_02_or_and                sg13g2_o21ai_1    332.640   865.620   lanes
spare_lanes_02_and_or                sg13g2_a21o_1     331.200   869.400   lanes
spare_lanes_02_flop_0                sg13g2_sdfrbpq_1  337.440   869.400   lanes
spare_lanes_02_flop_1                sg13g2_sdfrbpq_1  362.880   869.400   lanes
spare_lanes_02_inverter              sg13g2_inv_2      326.400   873.180   lanes
spare_lanes_02_mux                   sg13g2_mux2_1     328.800   873.180   lanes
spare_lanes_02_xor                   sg13g2_xor2_1     335.040   873.180   lanes
spare_lanes_09_inverter              sg13g2_inv_2      960.480   884.520   lanes
spare_lanes_09_buffer                sg13g2_buf_2      963.840   884.520   lanes
spare_lanes_09_and_or                sg13g2_a21o_1     971.520   884.520   lanes
spare_lanes_09_or_and                sg13g2_o21ai_1    975.360   884.520   lanes
spare_lanes_09_xor                   sg13g2_xor2_1     993.120   884.520   lanes
spare_lanes_09_flop_0                sg13g2_sdfrbpq_1  982.080   888.300   lanes
spare_lanes_09_flop_1                sg13g2_sdfrbpq_1  1004.640  888.300   lanes
spare_lanes_09_nand                  sg13g2_nand2_1    966.240   892.080   lanes
spare_lanes_09_nor                   sg13g2_nor2_1     969.120   892.080   lanes
spare_lanes_09_mux                   sg13g2_mux2_1     975.840   892.080   lanes
spare_lanes_03_buffer                sg13g2_buf_2      343.680   937.440   lanes
spare_lanes_03_or_and                sg13g2_o21ai_1    366.720   937.440   lanes
spare_lanes_03_flop_0                sg13g2_sdfrbpq_1  381.120   937.440   lanes
spare_lanes_03_inverter              sg13g2_inv_2      356.640   941.220   lanes
spare_lanes_03_nand                  sg13g2_nand2_1    358.560   941.220   lanes
spare_lanes_03_nor                   sg13g2_nor2_1     360.480   941.220   lanes
spare_lanes_03_and_or                sg13g2_a21o_1     363.360   941.220   lanes
spare_lanes_03_mux                   sg13g2_mux2_1     369.600   941.220   lanes
spare_lanes_03_xor                   sg13g2_xor2_1     375.360   941.220   lanes
spare_lanes_03_flop_1                sg13g2_sdfrbpq_1  384.960   941.220   lanes
spare_lanes_05_nand                  sg13g2_nand2_1    627.360   971.460   lanes
spare_lanes_05_nor                   sg13g2_nor2_1     629.280   971.460   lanes
spare_lanes_05_and_or                sg13g2_a21o_1     633.120   971.460   lanes
spare_lanes_05_xor                   sg13g2_xor2_1     652.800   971.460   lanes
spare_lanes_05_flop_1                sg13g2_sdfrbpq_1  666.240   971.460   lanes
spare_lanes_10_buffer                sg13g2_buf_2      1064.160  971.460   lanes
spare_lanes_10_and_or                sg13g2_a21o_1     1068.960  971.460   lanes
spare_lanes_10_or_and                sg13g2_o21ai_1    1074.720  971.460   lanes
spare_lanes_10_mux                   sg13g2_mux2_1     1077.120  971.460   lanes
spare_lanes_10_xor                   sg13g2_xor2_1     1082.880  971.460   lanes
spare_lanes_10_flop_1                sg13g2_sdfrbpq_1  1098.240  971.460   lanes
spare_lanes_05_buffer                sg13g2_buf_2      621.600   975.240   lanes
spare_lanes_05_or_and                sg13g2_o21ai_1    640.800   975.240   lanes
spare_lanes_05_flop_0                sg13g2_sdfrbpq_1  646.560   975.240   lanes
spare_lanes_10_flop_0                sg13g2_sdfrbpq_1  1078.080  975.240   lanes
spare_lanes_05_inverter              sg13g2_inv_2      625.920   979.020   lanes
spare_lanes_05_mux                   sg13g2_mux2_1     642.240   979.020   lanes
spare_lanes_10_nand                  sg13g2_nand2_1    1067.040  979.020   lanes
spare_lanes_10_inverter              sg13g2_inv_2      1068.960  979.020   lanes
spare_lanes_10_nor                   sg13g2_nor2_1     1070.880  979.020   lanes
spare_lanes_12_buffer                sg13g2_buf_2      1283.520  994.140   lanes
spare_lanes_12_and_or                sg13g2_a21o_1     1292.160  994.140   lanes
spare_lanes_12_or_and                sg13g2_o21ai_1    1296.480  994.140   lanes
spare_lanes_12_xor                   sg13g2_xor2_1     1299.360  994.140   lanes
spare_lanes_12_flop_0                sg13g2_sdfrbpq_1  1304.640  994.140   lanes
spare_lanes_12_nand                  sg13g2_nand2_1    1296.480  997.920   lanes
spare_lanes_12_mux                   sg13g2_mux2_1     1298.400  997.920   lanes
spare_lanes_12_flop_1                sg13g2_sdfrbpq_1  1327.680  997.920   lanes
spare_lanes_12_inverter              sg13g2_inv_2      1297.440  1001.700  lanes
spare_lanes_12_nor                   sg13g2_nor2_1     1299.360  1001.700  lanes
spare_coefficient_store_02_or_and    sg13g2_o21ai_1    1243.200  249.480   coefficient_store
spare_coefficient_store_02_nor       sg13g2_nor2_1     1223.520  253.260   coefficient_store
spare_coefficient_store_02_nand      sg13g2_nand2_1    1212.960  257.040   coefficient_store
spare_coefficient_store_02_inverter  sg13g2_inv_2      1214.880  257.040   coefficient_store
spare_coefficient_store_02_xor       sg13g2_xor2_1     1233.600  257.040   coefficient_store
spare_coefficient_store_02_flop_0    sg13g2_sdfrbpq_1  1237.440  257.040   coefficient_store
spare_coefficient_store_02_flop_1    sg13g2_sdfrbpq_1  1262.880  257.040   coefficient_store
spare_coefficient_store_02_buffer    sg13g2_buf_2      1211.040  260.820   coefficient_store
spare_coefficient_store_02_and_or    sg13g2_a21o_1     1224.960  260.820   coefficient_store
spare_coefficient_store_02_mux       sg13g2_mux2_1     1234.560  260.820   coefficient_store
spare_coefficient_store_03_buffer    sg13g2_buf_2      1608.960  1016.820  coefficient_store
spare_coefficient_store_03_nand      sg13g2_nand2_1    1611.360  1016.820  coefficient_store
spare_coefficient_store_03_nor       sg13g2_nor2_1     1613.760  1016.820  coefficient_store
spare_coefficient_store_03_inverter  sg13g2_inv_2      1615.680  1016.820  coefficient_store
spare_coefficient_store_03_and_or    sg13g2_a21o_1     1622.400  1016.820  coefficient_store
spare_coefficient_store_03_mux       sg13g2_mux2_1     1625.760  1016.820  coefficient_store
spare_coefficient_store_03_or_and    sg13g2_o21ai_1    1630.560  1016.820  coefficient_store
spare_coefficient_store_03_xor       sg13g2_xor2_1     1640.160  1016.820  coefficient_store
spare_coefficient_store_01_and_or    sg13g2_a21o_1     489.120   1020.600  coefficient_store
spare_coefficient_store_03_flop_0    sg13g2_sdfrbpq_1  1629.600  1020.600  coefficient_store
spare_coefficient_store_03_flop_1    sg13g2_sdfrbpq_1  1651.680  1020.600  coefficient_store
spare_coefficient_store_01_buffer    sg13g2_buf_2      477.600   1024.380  coefficient_store
spare_coefficient_store_00_buffer    sg13g2_buf_2      163.200   1028.160  coefficient_store
spare_coefficient_store_00_inverter  sg13g2_inv_2      165.600   1028.160  coefficient_store
spare_coefficient_store_01_nand      sg13g2_nand2_1    480.480   1028.160  coefficient_store
spare_coefficient_store_01_or_and    sg13g2_o21ai_1    487.680   1028.160  coefficient_store
spare_coefficient_store_01_flop_0    sg13g2_sdfrbpq_1  492.960   1028.160  coefficient_store
spare_coefficient_store_01_flop_1    sg13g2_sdfrbpq_1  509.760   1028.160  coefficient_store
spare_coefficient_store_00_mux       sg13g2_mux2_1     180.000   1031.940  coefficient_store
spare_coefficient_store_01_inverter  sg13g2_inv_2      482.880   1031.940  coefficient_store
spare_coefficient_store_01_nor       sg13g2_nor2_1     486.240   1031.940  coefficient_store
spare_coefficient_store_01_mux       sg13g2_mux2_1     491.520   1031.940  coefficient_store
spare_coefficient_store_01_xor       sg13g2_xor2_1     496.320   1031.940  coefficient_store
spare_coefficient_store_00_nand      sg13g2_nand2_1    163.680   1035.720  coefficient_store
spare_coefficient_store_00_nor       sg13g2_nor2_1     168.480   1035.720  coefficient_store
spare_coefficient_store_00_and_or    sg13g2_a21o_1     172.320   1035.720  coefficient_store
spare_coefficient_store_00_or_and    sg13g2_o21ai_1    176.160   1035.720  coefficient_store
spare_coefficient_store_00_flop_0    sg13g2_sdfrbpq_1  179.040   1035.720  coefficient_store
spare_coefficient_store_00_xor       sg13g2_xor2_1     195.840   1035.720  coefficient_store
spare_coefficient_store_00_flop_1    sg13g2_sdfrbpq_1  208.320   1035.720  coefficient_store
spare_ring_00_and_or                 sg13g2_a21o_1     700.320   294.840   ring
spare_ring_00_or_and                 sg13g2_o21ai_1    704.160   294.840   ring
spare_ring_00_xor                    sg13g2_xor2_1     720.480   294.840   ring
spare_ring_00_buffer                 sg13g2_buf_2      689.760   298.620   ring
spare_ring_00_flop_0                 sg13g2_sdfrbpq_1  712.800   298.620   ring
spare_ring_00_flop_1                 sg13g2_sdfrbpq_1  738.720   298.620   ring
spare_ring_00_inverter               sg13g2_inv_2      690.240   302.400   ring
spare_ring_00_nand                   sg13g2_nand2_1    693.600   302.400   ring
spare_ring_00_nor                    sg13g2_nor2_1     695.520   302.400   ring
spare_ring_00_mux                    sg13g2_mux2_1     701.760   302.400   ring
spare_ring_01_xor                    sg13g2_xor2_1     1546.080  487.620   ring
spare_ring_01_flop_1                 sg13g2_sdfrbpq_1  1549.920  491.400   ring
spare_ring_02_buffer                 sg13g2_buf_2      1825.440  491.400   ring
spare_ring_02_nor                    sg13g2_nor2_1     1827.840  491.400   ring
spare_ring_02_inverter               sg13g2_inv_2      1829.760  491.400   ring
spare_ring_02_flop_1                 sg13g2_sdfrbpq_1  1850.880  491.400   ring
spare_ring_01_flop_0                 sg13g2_sdfrbpq_1  1557.120  495.180   ring
spare_ring_02_nand                   sg13g2_nand2_1    1836.960  495.180   ring
spare_ring_02_flop_0                 sg13g2_sdfrbpq_1  1846.080  495.180   ring
spare_ring_01_nor                    sg13g2_nor2_1     1527.360  498.960   ring
spare_ring_01_buffer                 sg13g2_buf_2      1530.240  498.960   ring
spare_ring_01_and_or                 sg13g2_a21o_1     1554.240  498.960   ring
spare_ring_01_mux                    sg13g2_mux2_1     1559.520  498.960   ring
spare_ring_02_and_or                 sg13g2_a21o_1     1845.600  498.960   ring
spare_ring_02_mux                    sg13g2_mux2_1     1853.280  498.960   ring
spare_ring_02_xor                    sg13g2_xor2_1     1858.080  498.960   ring
spare_ring_01_nand                   sg13g2_nand2_1    1535.520  502.740   ring
spare_ring_01_inverter               sg13g2_inv_2      1537.440  502.740   ring
spare_ring_01_or_and                 sg13g2_o21ai_1    1551.840  502.740   ring
spare_ring_02_or_and                 sg13g2_o21ai_1    1850.880  502.740   ring
spare_sequencer_00_inverter          sg13g2_inv_2      227.040   374.220   sequencer
spare_sequencer_00_and_or            sg13g2_a21o_1     232.320   374.220   sequencer
spare_sequencer_00_or_and            sg13g2_o21ai_1    235.680   374.220   sequencer
spare_sequencer_00_flop_1            sg13g2_sdfrbpq_1  246.720   378.000   sequencer
spare_sequencer_00_flop_0            sg13g2_sdfrbpq_1  263.520   378.000   sequencer
spare_sequencer_00_buffer            sg13g2_buf_2      228.000   381.780   sequencer
spare_sequencer_00_nor               sg13g2_nor2_1     230.400   381.780   sequencer
spare_sequencer_00_nand              sg13g2_nand2_1    234.720   381.780   sequencer
spare_sequencer_00_mux               sg13g2_mux2_1     238.080   381.780   sequencer
spare_sequencer_00_xor               sg13g2_xor2_1     253.920   381.780   sequencer
spare_sequencer_01_nor               sg13g2_nor2_1     284.640   396.900   sequencer
spare_sequencer_01_and_or            sg13g2_a21o_1     288.480   396.900   sequencer
spare_sequencer_01_or_and            sg13g2_o21ai_1    291.840   396.900   sequencer
spare_sequencer_01_mux               sg13g2_mux2_1     294.240   396.900   sequencer
spare_sequencer_01_xor               sg13g2_xor2_1     299.040   396.900   sequencer
spare_sequencer_01_flop_1            sg13g2_sdfrbpq_1  302.880   396.900   sequencer
spare_sequencer_01_flop_0            sg13g2_sdfrbpq_1  319.680   396.900   sequencer
spare_sequencer_01_buffer            sg13g2_buf_2      282.240   404.460   sequencer
spare_sequencer_01_inverter          sg13g2_inv_2      290.400   404.460   sequencer
spare_sequencer_01_nand              sg13g2_nand2_1    296.160   404.460   sequencer
spare_sequencer_02_buffer            sg13g2_buf_2      424.800   415.800   sequencer
spare_sequencer_02_inverter          sg13g2_inv_2      427.200   415.800   sequencer
spare_sequencer_02_nand              sg13g2_nand2_1    429.120   415.800   sequencer
spare_sequencer_02_nor               sg13g2_nor2_1     431.040   415.800   sequencer
spare_sequencer_02_or_and            sg13g2_o21ai_1    436.320   415.800   sequencer
spare_sequencer_02_xor               sg13g2_xor2_1     455.520   415.800   sequencer
spare_sequencer_02_flop_1            sg13g2_sdfrbpq_1  462.240   415.800   sequencer
spare_sequencer_02_and_or            sg13g2_a21o_1     434.400   419.580   sequencer
spare_sequencer_02_mux               sg13g2_mux2_1     438.720   419.580   sequencer
spare_sequencer_02_flop_0            sg13g2_sdfrbpq_1  445.920   419.580   sequencer
spare_apb_slave_02_nand              sg13g2_nand2_1    60.960    309.960   apb_slave
spare_apb_slave_02_nor               sg13g2_nor2_1     62.880    309.960   apb_slave
spare_apb_slave_02_or_and            sg13g2_o21ai_1    64.800    309.960   apb_slave
spare_apb_slave_02_and_or            sg13g2_a21o_1     67.200    309.960   apb_slave
spare_apb_slave_02_buffer            sg13g2_buf_2      58.560    313.740   apb_slave
spare_apb_slave_02_inverter          sg13g2_inv_2      62.400    313.740   apb_slave
spare_apb_slave_02_xor               sg13g2_xor2_1     66.240    313.740   apb_slave
spare_apb_slave_02_flop_0            sg13g2_sdfrbpq_1  72.960    313.740   apb_slave
spare_apb_slave_00_nand              sg13g2_nand2_1    18.240    317.520   apb_slave
spare_apb_slave_00_nor               sg13g2_nor2_1     20.160    317.520   apb_slave
spare_apb_slave_02_mux               sg13g2_mux2_1     84.000    317.520   apb_slave
spare_apb_slave_02_flop_1            sg13g2_sdfrbpq_1  91.200    317.520   apb_slave
spare_apb_slave_00_buffer            sg13g2_buf_2      18.720    321.300   apb_slave
spare_apb_slave_00_or_and            sg13g2_o21ai_1    25.920    321.300   apb_slave
spare_apb_slave_00_and_or            sg13g2_a21o_1     28.320    321.300   apb_slave
spare_apb_slave_00_flop_1            sg13g2_sdfrbpq_1  53.280    321.300   apb_slave
spare_apb_slave_00_mux               sg13g2_mux2_1     47.520    325.080   apb_slave
spare_apb_slave_00_inverter          sg13g2_inv_2      18.240    328.860   apb_slave
spare_apb_slave_00_xor               sg13g2_xor2_1     46.080    328.860   apb_slave
spare_apb_slave_00_flop_0            sg13g2_sdfrbpq_1  50.400    328.860   apb_slave
spare_apb_slave_01_nand              sg13g2_nand2_1    72.480    355.320   apb_slave
spare_apb_slave_01_inverter          sg13g2_inv_2      79.200    355.320   apb_slave
spare_apb_slave_01_buffer            sg13g2_buf_2      67.200    359.100   apb_slave
spare_apb_slave_01_and_or            sg13g2_a21o_1     69.600    359.100   apb_slave
spare_apb_slave_01_or_and            sg13g2_o21ai_1    72.960    359.100   apb_slave
spare_apb_slave_01_nor               sg13g2_nor2_1     80.640    359.100   apb_slave
spare_apb_slave_01_flop_0            sg13g2_sdfrbpq_1  83.040    359.100   apb_slave
spare_apb_slave_01_flop_1            sg13g2_sdfrbpq_1  105.600   359.100   apb_slave
spare_apb_slave_01_mux               sg13g2_mux2_1     77.760    362.880   apb_slave
spare_apb_slave_01_xor               sg13g2_xor2_1     83.040    362.880   apb_slave
===================================  ================  ========  ========  =================
