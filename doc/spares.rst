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
spare_lanes_07_and_or                sg13g2_a21o_1     809.760   684.180   lanes
spare_lanes_07_or_and                sg13g2_o21ai_1    816.480   684.180   lanes
spare_lanes_07_buffer                sg13g2_buf_2      795.840   687.960   lanes
spare_lanes_07_mux                   sg13g2_mux2_1     803.520   687.960   lanes
spare_lanes_06_buffer                sg13g2_buf_2      720.000   691.740   lanes
spare_lanes_06_and_or                sg13g2_a21o_1     723.360   691.740   lanes
spare_lanes_06_flop_1                sg13g2_sdfrbpq_1  743.520   691.740   lanes
spare_lanes_07_inverter              sg13g2_inv_2      795.840   691.740   lanes
spare_lanes_07_flop_0                sg13g2_sdfrbpq_1  812.640   691.740   lanes
spare_lanes_07_flop_1                sg13g2_sdfrbpq_1  844.800   691.740   lanes
spare_lanes_06_inverter              sg13g2_inv_2      724.320   695.520   lanes
spare_lanes_06_or_and                sg13g2_o21ai_1    726.240   695.520   lanes
spare_lanes_07_xor                   sg13g2_xor2_1     808.800   695.520   lanes
spare_lanes_06_nor                   sg13g2_nor2_1     722.880   699.300   lanes
spare_lanes_06_nand                  sg13g2_nand2_1    724.800   699.300   lanes
spare_lanes_06_mux                   sg13g2_mux2_1     729.600   699.300   lanes
spare_lanes_06_xor                   sg13g2_xor2_1     739.680   699.300   lanes
spare_lanes_06_flop_0                sg13g2_sdfrbpq_1  743.520   699.300   lanes
spare_lanes_07_nand                  sg13g2_nand2_1    799.680   699.300   lanes
spare_lanes_07_nor                   sg13g2_nor2_1     803.520   699.300   lanes
spare_lanes_08_and_or                sg13g2_a21o_1     864.000   710.640   lanes
spare_lanes_08_flop_0                sg13g2_sdfrbpq_1  867.840   710.640   lanes
spare_lanes_08_flop_1                sg13g2_sdfrbpq_1  890.400   710.640   lanes
spare_lanes_08_buffer                sg13g2_buf_2      847.200   714.420   lanes
spare_lanes_08_xor                   sg13g2_xor2_1     873.120   714.420   lanes
spare_lanes_08_nor                   sg13g2_nor2_1     843.360   718.200   lanes
spare_lanes_08_inverter              sg13g2_inv_2      845.280   718.200   lanes
spare_lanes_08_mux                   sg13g2_mux2_1     862.080   718.200   lanes
spare_lanes_08_or_and                sg13g2_o21ai_1    875.040   721.980   lanes
spare_lanes_08_nand                  sg13g2_nand2_1    853.440   725.760   lanes
spare_lanes_04_inverter              sg13g2_inv_2      504.960   729.540   lanes
spare_lanes_04_nor                   sg13g2_nor2_1     506.880   729.540   lanes
spare_lanes_04_buffer                sg13g2_buf_2      508.800   729.540   lanes
spare_lanes_04_and_or                sg13g2_a21o_1     516.000   729.540   lanes
spare_lanes_04_or_and                sg13g2_o21ai_1    522.720   729.540   lanes
spare_lanes_04_xor                   sg13g2_xor2_1     530.880   729.540   lanes
spare_lanes_04_nand                  sg13g2_nand2_1    504.960   733.320   lanes
spare_lanes_04_mux                   sg13g2_mux2_1     523.680   733.320   lanes
spare_lanes_04_flop_0                sg13g2_sdfrbpq_1  529.440   733.320   lanes
spare_lanes_04_flop_1                sg13g2_sdfrbpq_1  546.240   733.320   lanes
spare_lanes_00_buffer                sg13g2_buf_2      98.400    744.660   lanes
spare_lanes_00_and_or                sg13g2_a21o_1     103.200   744.660   lanes
spare_lanes_00_or_and                sg13g2_o21ai_1    106.560   744.660   lanes
spare_lanes_00_mux                   sg13g2_mux2_1     126.720   744.660   lanes
spare_lanes_00_flop_0                sg13g2_sdfrbpq_1  118.080   748.440   lanes
spare_lanes_00_flop_1                sg13g2_sdfrbpq_1  139.200   748.440   lanes
spare_lanes_00_inverter              sg13g2_inv_2      97.440    752.220   lanes
spare_lanes_00_nor                   sg13g2_nor2_1     102.240   752.220   lanes
spare_lanes_00_nand                  sg13g2_nand2_1    110.880   752.220   lanes
spare_lanes_00_xor                   sg13g2_xor2_1     115.680   752.220   lanes
spare_lanes_14_buffer                sg13g2_buf_2      1561.920  793.800   lanes
spare_lanes_14_and_or                sg13g2_a21o_1     1574.880  793.800   lanes
spare_lanes_14_or_and                sg13g2_o21ai_1    1578.720  793.800   lanes
spare_lanes_14_xor                   sg13g2_xor2_1     1592.640  793.800   lanes
spare_lanes_14_inverter              sg13g2_inv_2      1561.440  797.580   lanes
spare_lanes_14_mux                   sg13g2_mux2_1     1580.160  797.580   lanes
spare_lanes_14_flop_0                sg13g2_sdfrbpq_1  1584.960  797.580   lanes
spare_lanes_14_flop_1                sg13g2_sdfrbpq_1  1618.080  797.580   lanes
spare_lanes_14_nand                  sg13g2_nand2_1    1568.160  801.360   lanes
spare_lanes_14_nor                   sg13g2_nor2_1     1572.480  801.360   lanes
spare_lanes_01_buffer                sg13g2_buf_2      168.480   812.700   lanes
spare_lanes_01_and_or                sg13g2_a21o_1     170.880   812.700   lanes
spare_lanes_01_mux                   sg13g2_mux2_1     174.720   812.700   lanes
spare_lanes_01_or_and                sg13g2_o21ai_1    184.320   812.700   lanes
spare_lanes_01_xor                   sg13g2_xor2_1     193.440   812.700   lanes
spare_lanes_01_nor                   sg13g2_nor2_1     172.320   816.480   lanes
spare_lanes_01_inverter              sg13g2_inv_2      174.240   816.480   lanes
spare_lanes_01_nand                  sg13g2_nand2_1    177.600   816.480   lanes
spare_lanes_01_flop_0                sg13g2_sdfrbpq_1  184.320   816.480   lanes
spare_lanes_01_flop_1                sg13g2_sdfrbpq_1  201.120   816.480   lanes
spare_lanes_15_or_and                sg13g2_o21ai_1    1871.520  827.820   lanes
spare_lanes_15_xor                   sg13g2_xor2_1     1873.920  827.820   lanes
spare_lanes_15_flop_0                sg13g2_sdfrbpq_1  1877.760  827.820   lanes
spare_lanes_15_flop_1                sg13g2_sdfrbpq_1  1894.560  827.820   lanes
spare_lanes_15_inverter              sg13g2_inv_2      1867.200  831.600   lanes
spare_lanes_15_mux                   sg13g2_mux2_1     1869.600  831.600   lanes
spare_lanes_15_buffer                sg13g2_buf_2      1874.400  831.600   lanes
spare_lanes_15_nor                   sg13g2_nor2_1     1861.440  835.380   lanes
spare_lanes_15_nand                  sg13g2_nand2_1    1863.360  835.380   lanes
spare_lanes_15_and_or                sg13g2_a21o_1     1869.120  835.380   lanes
spare_lanes_13_buffer                sg13g2_buf_2      1438.080  842.940   lanes
spare_lanes_13_inverter              sg13g2_inv_2      1444.800  842.940   lanes
spare_lanes_13_nand                  sg13g2_nand2_1    1446.720  842.940   lanes
spare_lanes_13_and_or                sg13g2_a21o_1     1447.200  846.720   lanes
spare_lanes_13_or_and                sg13g2_o21ai_1    1451.040  846.720   lanes
spare_lanes_13_mux                   sg13g2_mux2_1     1454.400  846.720   lanes
spare_lanes_13_xor                   sg13g2_xor2_1     1459.200  846.720   lanes
spare_lanes_13_flop_1                sg13g2_sdfrbpq_1  1459.200  850.500   lanes
spare_lanes_13_flop_0                sg13g2_sdfrbpq_1  1476.000  850.500   lanes
spare_lanes_13_nor                   sg13g2_nor2_1     1439.520  858.060   lanes
spare_lanes_05_buffer                sg13g2_buf_2      574.560   876.960   lanes
spare_lanes_05_and_or                sg13g2_a21o_1     582.720   876.960   lanes
spare_lanes_05_inverter              sg13g2_inv_2      586.080   876.960   lanes
spare_lanes_05_or_and                sg13g2_o21ai_1    590.400   880.740   lanes
spare_lanes_05_flop_0                sg13g2_sdfrbpq_1  593.760   880.740   lanes
spare_lanes_05_flop_1                sg13g2_sdfrbpq_1  616.320   880.740   lanes
spare_lanes_10_inverter              sg13g2_inv_2      1051.200  880.740   lanes
spare_lanes_10_nand                  sg13g2_nand2_1    1053.120  880.740   lanes
spare_lanes_10_buffer                sg13g2_buf_2      1055.040  880.740   lanes
spare_lanes_10_and_or                sg13g2_a21o_1     1059.360  880.740   lanes
spare_lanes_10_or_and                sg13g2_o21ai_1    1062.720  880.740   lanes
spare_lanes_10_mux                   sg13g2_mux2_1     1065.120  880.740   lanes
spare_lanes_05_nor                   sg13g2_nor2_1     579.360   884.520   lanes
spare_lanes_05_nand                  sg13g2_nand2_1    581.280   884.520   lanes
spare_lanes_05_mux                   sg13g2_mux2_1     587.520   884.520   lanes
spare_lanes_10_xor                   sg13g2_xor2_1     1070.400  884.520   lanes
spare_lanes_10_flop_0                sg13g2_sdfrbpq_1  1074.720  884.520   lanes
spare_lanes_10_flop_1                sg13g2_sdfrbpq_1  1099.200  884.520   lanes
spare_lanes_05_xor                   sg13g2_xor2_1     600.480   888.300   lanes
spare_lanes_10_nor                   sg13g2_nor2_1     1052.160  888.300   lanes
spare_lanes_03_inverter              sg13g2_inv_2      340.320   892.080   lanes
spare_lanes_03_and_or                sg13g2_a21o_1     364.320   892.080   lanes
spare_lanes_03_nand                  sg13g2_nand2_1    332.160   895.860   lanes
spare_lanes_03_mux                   sg13g2_mux2_1     362.880   895.860   lanes
spare_lanes_03_or_and                sg13g2_o21ai_1    367.680   895.860   lanes
spare_lanes_03_xor                   sg13g2_xor2_1     370.560   895.860   lanes
spare_lanes_02_or_and                sg13g2_o21ai_1    331.680   899.640   lanes
spare_lanes_03_nor                   sg13g2_nor2_1     334.080   899.640   lanes
spare_lanes_03_buffer                sg13g2_buf_2      336.000   899.640   lanes
spare_lanes_03_flop_1                sg13g2_sdfrbpq_1  380.160   899.640   lanes
spare_lanes_02_buffer                sg13g2_buf_2      311.520   903.420   lanes
spare_lanes_02_inverter              sg13g2_inv_2      313.920   903.420   lanes
spare_lanes_02_nor                   sg13g2_nor2_1     315.840   903.420   lanes
spare_lanes_02_nand                  sg13g2_nand2_1    320.640   903.420   lanes
spare_lanes_02_and_or                sg13g2_a21o_1     322.560   903.420   lanes
spare_lanes_02_flop_1                sg13g2_sdfrbpq_1  357.600   903.420   lanes
spare_lanes_03_flop_0                sg13g2_sdfrbpq_1  374.400   903.420   lanes
spare_lanes_02_flop_0                sg13g2_sdfrbpq_1  337.440   907.200   lanes
spare_lanes_02_mux                   sg13g2_mux2_1     325.920   910.980   lanes
spare_lanes_02_xor                   sg13g2_xor2_1     342.720   910.980   lanes
spare_lanes_12_buffer                sg13g2_buf_2      1297.920  948.780   lanes
spare_lanes_12_inverter              sg13g2_inv_2      1300.320  948.780   lanes
spare_lanes_12_and_or                sg13g2_a21o_1     1310.880  948.780   lanes
spare_lanes_12_xor                   sg13g2_xor2_1     1321.920  948.780   lanes
spare_lanes_12_or_and                sg13g2_o21ai_1    1312.800  952.560   lanes
spare_lanes_12_flop_0                sg13g2_sdfrbpq_1  1318.560  952.560   lanes
spare_lanes_12_flop_1                sg13g2_sdfrbpq_1  1335.360  952.560   lanes
spare_lanes_12_nand                  sg13g2_nand2_1    1309.920  956.340   lanes
spare_lanes_12_nor                   sg13g2_nor2_1     1315.680  956.340   lanes
spare_lanes_12_mux                   sg13g2_mux2_1     1322.400  956.340   lanes
spare_lanes_11_buffer                sg13g2_buf_2      1161.600  971.460   lanes
spare_lanes_11_inverter              sg13g2_inv_2      1167.840  971.460   lanes
spare_lanes_11_xor                   sg13g2_xor2_1     1180.800  971.460   lanes
spare_lanes_11_and_or                sg13g2_a21o_1     1180.800  975.240   lanes
spare_lanes_11_flop_1                sg13g2_sdfrbpq_1  1184.160  975.240   lanes
spare_lanes_11_flop_0                sg13g2_sdfrbpq_1  1200.960  975.240   lanes
spare_lanes_11_nor                   sg13g2_nor2_1     1169.280  979.020   lanes
spare_lanes_11_nand                  sg13g2_nand2_1    1174.560  979.020   lanes
spare_lanes_11_mux                   sg13g2_mux2_1     1176.960  979.020   lanes
spare_lanes_11_or_and                sg13g2_o21ai_1    1181.760  979.020   lanes
spare_lanes_09_nand                  sg13g2_nand2_1    993.600   1005.480  lanes
spare_lanes_09_buffer                sg13g2_buf_2      997.440   1005.480  lanes
spare_lanes_09_inverter              sg13g2_inv_2      999.840   1005.480  lanes
spare_lanes_09_and_or                sg13g2_a21o_1     1001.760  1005.480  lanes
spare_lanes_09_or_and                sg13g2_o21ai_1    1005.120  1005.480  lanes
spare_lanes_09_mux                   sg13g2_mux2_1     1006.080  1009.260  lanes
spare_lanes_09_flop_0                sg13g2_sdfrbpq_1  1011.840  1009.260  lanes
spare_lanes_09_flop_1                sg13g2_sdfrbpq_1  1034.400  1009.260  lanes
spare_lanes_09_nor                   sg13g2_nor2_1     995.520   1013.040  lanes
spare_lanes_09_xor                   sg13g2_xor2_1     1008.000  1013.040  lanes
spare_coefficient_store_02_nand      sg13g2_nand2_1    1214.400  245.700   coefficient_store
spare_coefficient_store_02_inverter  sg13g2_inv_2      1228.320  245.700   coefficient_store
spare_coefficient_store_02_nor       sg13g2_nor2_1     1230.240  245.700   coefficient_store
spare_coefficient_store_02_buffer    sg13g2_buf_2      1210.080  249.480   coefficient_store
spare_coefficient_store_02_and_or    sg13g2_a21o_1     1225.920  249.480   coefficient_store
spare_coefficient_store_02_mux       sg13g2_mux2_1     1229.280  249.480   coefficient_store
spare_coefficient_store_02_or_and    sg13g2_o21ai_1    1236.000  249.480   coefficient_store
spare_coefficient_store_02_flop_0    sg13g2_sdfrbpq_1  1241.280  249.480   coefficient_store
spare_coefficient_store_02_xor       sg13g2_xor2_1     1251.360  253.260   coefficient_store
spare_coefficient_store_02_flop_1    sg13g2_sdfrbpq_1  1257.120  253.260   coefficient_store
spare_coefficient_store_00_buffer    sg13g2_buf_2      210.240   446.040   coefficient_store
spare_coefficient_store_00_nand      sg13g2_nand2_1    212.640   446.040   coefficient_store
spare_coefficient_store_00_nor       sg13g2_nor2_1     214.560   446.040   coefficient_store
spare_coefficient_store_00_and_or    sg13g2_a21o_1     222.240   446.040   coefficient_store
spare_coefficient_store_00_or_and    sg13g2_o21ai_1    228.480   446.040   coefficient_store
spare_coefficient_store_00_flop_0    sg13g2_sdfrbpq_1  248.160   446.040   coefficient_store
spare_coefficient_store_00_mux       sg13g2_mux2_1     226.560   449.820   coefficient_store
spare_coefficient_store_00_xor       sg13g2_xor2_1     234.720   449.820   coefficient_store
spare_coefficient_store_00_flop_1    sg13g2_sdfrbpq_1  240.480   449.820   coefficient_store
spare_coefficient_store_00_inverter  sg13g2_inv_2      216.480   453.600   coefficient_store
spare_coefficient_store_01_or_and    sg13g2_o21ai_1    418.560   725.760   coefficient_store
spare_coefficient_store_01_buffer    sg13g2_buf_2      406.080   729.540   coefficient_store
spare_coefficient_store_01_nand      sg13g2_nand2_1    408.480   729.540   coefficient_store
spare_coefficient_store_01_inverter  sg13g2_inv_2      411.840   729.540   coefficient_store
spare_coefficient_store_01_and_or    sg13g2_a21o_1     418.560   729.540   coefficient_store
spare_coefficient_store_01_xor       sg13g2_xor2_1     421.920   733.320   coefficient_store
spare_coefficient_store_01_flop_0    sg13g2_sdfrbpq_1  425.760   733.320   coefficient_store
spare_coefficient_store_01_flop_1    sg13g2_sdfrbpq_1  449.760   733.320   coefficient_store
spare_coefficient_store_01_nor       sg13g2_nor2_1     415.680   737.100   coefficient_store
spare_coefficient_store_01_mux       sg13g2_mux2_1     420.000   737.100   coefficient_store
spare_coefficient_store_03_inverter  sg13g2_inv_2      1607.040  1016.820  coefficient_store
spare_coefficient_store_03_buffer    sg13g2_buf_2      1608.960  1016.820  coefficient_store
spare_coefficient_store_03_nor       sg13g2_nor2_1     1618.560  1016.820  coefficient_store
spare_coefficient_store_03_nand      sg13g2_nand2_1    1623.360  1016.820  coefficient_store
spare_coefficient_store_03_and_or    sg13g2_a21o_1     1625.280  1016.820  coefficient_store
spare_coefficient_store_03_or_and    sg13g2_o21ai_1    1631.040  1016.820  coefficient_store
spare_coefficient_store_03_xor       sg13g2_xor2_1     1637.760  1016.820  coefficient_store
spare_coefficient_store_03_mux       sg13g2_mux2_1     1641.600  1016.820  coefficient_store
spare_coefficient_store_03_flop_1    sg13g2_sdfrbpq_1  1629.600  1020.600  coefficient_store
spare_coefficient_store_03_flop_0    sg13g2_sdfrbpq_1  1646.400  1020.600  coefficient_store
spare_ring_02_nor                    sg13g2_nor2_1     1802.880  468.720   ring
spare_ring_02_buffer                 sg13g2_buf_2      1804.320  472.500   ring
spare_ring_02_nand                   sg13g2_nand2_1    1806.720  472.500   ring
spare_ring_02_inverter               sg13g2_inv_2      1808.640  472.500   ring
spare_ring_02_and_or                 sg13g2_a21o_1     1811.040  472.500   ring
spare_ring_02_or_and                 sg13g2_o21ai_1    1814.400  472.500   ring
spare_ring_02_flop_1                 sg13g2_sdfrbpq_1  1842.720  472.500   ring
spare_ring_02_mux                    sg13g2_mux2_1     1819.200  476.280   ring
spare_ring_02_flop_0                 sg13g2_sdfrbpq_1  1830.720  480.060   ring
spare_ring_00_nor                    sg13g2_nor2_1     1182.240  483.840   ring
spare_ring_00_inverter               sg13g2_inv_2      1172.160  487.620   ring
spare_ring_01_nand                   sg13g2_nand2_1    1547.520  487.620   ring
spare_ring_01_buffer                 sg13g2_buf_2      1545.120  491.400   ring
spare_ring_01_and_or                 sg13g2_a21o_1     1548.480  491.400   ring
spare_ring_01_xor                    sg13g2_xor2_1     1554.240  491.400   ring
spare_ring_01_flop_1                 sg13g2_sdfrbpq_1  1562.880  491.400   ring
spare_ring_02_xor                    sg13g2_xor2_1     1839.360  491.400   ring
spare_ring_00_mux                    sg13g2_mux2_1     1167.360  495.180   ring
spare_ring_00_flop_0                 sg13g2_sdfrbpq_1  1172.160  495.180   ring
spare_ring_00_flop_1                 sg13g2_sdfrbpq_1  1190.880  495.180   ring
spare_ring_01_or_and                 sg13g2_o21ai_1    1539.360  495.180   ring
spare_ring_01_mux                    sg13g2_mux2_1     1541.760  495.180   ring
spare_ring_01_inverter               sg13g2_inv_2      1548.480  495.180   ring
spare_ring_01_nor                    sg13g2_nor2_1     1552.800  495.180   ring
spare_ring_00_or_and                 sg13g2_o21ai_1    1157.280  498.960   ring
spare_ring_00_xor                    sg13g2_xor2_1     1159.680  498.960   ring
spare_ring_01_flop_0                 sg13g2_sdfrbpq_1  1562.880  498.960   ring
spare_ring_00_nand                   sg13g2_nand2_1    1142.880  502.740   ring
spare_ring_00_buffer                 sg13g2_buf_2      1146.240  502.740   ring
spare_ring_00_and_or                 sg13g2_a21o_1     1148.640  502.740   ring
spare_sequencer_01_buffer            sg13g2_buf_2      322.560   268.380   sequencer
spare_sequencer_01_nand              sg13g2_nand2_1    324.960   268.380   sequencer
spare_sequencer_01_inverter          sg13g2_inv_2      326.880   268.380   sequencer
spare_sequencer_01_nor               sg13g2_nor2_1     329.760   268.380   sequencer
spare_sequencer_01_and_or            sg13g2_a21o_1     332.640   268.380   sequencer
spare_sequencer_01_or_and            sg13g2_o21ai_1    336.000   268.380   sequencer
spare_sequencer_01_mux               sg13g2_mux2_1     340.800   272.160   sequencer
spare_sequencer_01_flop_0            sg13g2_sdfrbpq_1  346.560   272.160   sequencer
spare_sequencer_01_flop_1            sg13g2_sdfrbpq_1  370.560   272.160   sequencer
spare_sequencer_01_xor               sg13g2_xor2_1     349.440   279.720   sequencer
spare_sequencer_02_mux               sg13g2_mux2_1     381.120   343.980   sequencer
spare_sequencer_02_or_and            sg13g2_o21ai_1    375.360   347.760   sequencer
spare_sequencer_02_and_or            sg13g2_a21o_1     377.760   347.760   sequencer
spare_sequencer_02_xor               sg13g2_xor2_1     393.600   347.760   sequencer
spare_sequencer_02_flop_1            sg13g2_sdfrbpq_1  392.160   351.540   sequencer
spare_sequencer_02_flop_0            sg13g2_sdfrbpq_1  408.960   351.540   sequencer
spare_sequencer_02_nand              sg13g2_nand2_1    376.800   355.320   sequencer
spare_sequencer_02_inverter          sg13g2_inv_2      378.720   355.320   sequencer
spare_sequencer_02_nor               sg13g2_nor2_1     380.640   355.320   sequencer
spare_sequencer_02_buffer            sg13g2_buf_2      389.760   355.320   sequencer
spare_sequencer_00_inverter          sg13g2_inv_2      210.240   374.220   sequencer
spare_sequencer_00_nor               sg13g2_nor2_1     213.600   374.220   sequencer
spare_sequencer_00_and_or            sg13g2_a21o_1     215.520   374.220   sequencer
spare_sequencer_00_flop_0            sg13g2_sdfrbpq_1  243.360   378.000   sequencer
spare_sequencer_00_buffer            sg13g2_buf_2      209.760   381.780   sequencer
spare_sequencer_00_nand              sg13g2_nand2_1    212.160   381.780   sequencer
spare_sequencer_00_mux               sg13g2_mux2_1     220.800   381.780   sequencer
spare_sequencer_00_flop_1            sg13g2_sdfrbpq_1  239.040   381.780   sequencer
spare_sequencer_00_or_and            sg13g2_o21ai_1    220.800   385.560   sequencer
spare_sequencer_00_xor               sg13g2_xor2_1     233.280   385.560   sequencer
spare_apb_slave_01_or_and            sg13g2_o21ai_1    90.240    302.400   apb_slave
spare_apb_slave_01_nor               sg13g2_nor2_1     78.240    306.180   apb_slave
spare_apb_slave_02_inverter          sg13g2_inv_2      100.800   306.180   apb_slave
spare_apb_slave_02_nor               sg13g2_nor2_1     124.320   306.180   apb_slave
spare_apb_slave_01_xor               sg13g2_xor2_1     89.760    309.960   apb_slave
spare_apb_slave_02_xor               sg13g2_xor2_1     121.440   309.960   apb_slave
spare_apb_slave_02_flop_1            sg13g2_sdfrbpq_1  145.920   309.960   apb_slave
spare_apb_slave_01_inverter          sg13g2_inv_2      79.200    313.740   apb_slave
spare_apb_slave_02_buffer            sg13g2_buf_2      101.760   313.740   apb_slave
spare_apb_slave_02_nand              sg13g2_nand2_1    111.360   313.740   apb_slave
spare_apb_slave_02_or_and            sg13g2_o21ai_1    114.240   313.740   apb_slave
spare_apb_slave_02_flop_0            sg13g2_sdfrbpq_1  128.640   313.740   apb_slave
spare_apb_slave_01_and_or            sg13g2_a21o_1     76.320    317.520   apb_slave
spare_apb_slave_02_and_or            sg13g2_a21o_1     120.960   317.520   apb_slave
spare_apb_slave_02_mux               sg13g2_mux2_1     124.800   317.520   apb_slave
spare_apb_slave_01_buffer            sg13g2_buf_2      76.800    325.080   apb_slave
spare_apb_slave_01_flop_1            sg13g2_sdfrbpq_1  108.000   325.080   apb_slave
spare_apb_slave_01_flop_0            sg13g2_sdfrbpq_1  98.400    328.860   apb_slave
spare_apb_slave_01_mux               sg13g2_mux2_1     87.360    332.640   apb_slave
spare_apb_slave_01_nand              sg13g2_nand2_1    70.080    336.420   apb_slave
spare_apb_slave_00_inverter          sg13g2_inv_2      70.560    351.540   apb_slave
spare_apb_slave_00_flop_1            sg13g2_sdfrbpq_1  103.200   351.540   apb_slave
spare_apb_slave_00_nand              sg13g2_nand2_1    65.760    355.320   apb_slave
spare_apb_slave_00_and_or            sg13g2_a21o_1     67.680    355.320   apb_slave
spare_apb_slave_00_or_and            sg13g2_o21ai_1    83.040    355.320   apb_slave
spare_apb_slave_00_flop_0            sg13g2_sdfrbpq_1  85.440    355.320   apb_slave
spare_apb_slave_00_buffer            sg13g2_buf_2      70.560    359.100   apb_slave
spare_apb_slave_00_mux               sg13g2_mux2_1     73.920    359.100   apb_slave
spare_apb_slave_00_nor               sg13g2_nor2_1     79.680    366.660   apb_slave
spare_apb_slave_00_xor               sg13g2_xor2_1     81.600    366.660   apb_slave
===================================  ================  ========  ========  =================
