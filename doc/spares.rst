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
spare_lanes_07_nand                  sg13g2_nand2_1    769.440   710.640   lanes
spare_lanes_07_buffer                sg13g2_buf_2      771.360   710.640   lanes
spare_lanes_07_nor                   sg13g2_nor2_1     774.240   710.640   lanes
spare_lanes_07_and_or                sg13g2_a21o_1     776.640   710.640   lanes
spare_lanes_07_mux                   sg13g2_mux2_1     780.000   710.640   lanes
spare_lanes_07_inverter              sg13g2_inv_2      782.880   714.420   lanes
spare_lanes_07_or_and                sg13g2_o21ai_1    784.800   714.420   lanes
spare_lanes_07_flop_0                sg13g2_sdfrbpq_1  787.200   714.420   lanes
spare_lanes_07_xor                   sg13g2_xor2_1     783.840   718.200   lanes
spare_lanes_07_flop_1                sg13g2_sdfrbpq_1  807.360   718.200   lanes
spare_lanes_08_buffer                sg13g2_buf_2      880.320   737.100   lanes
spare_lanes_04_buffer                sg13g2_buf_2      500.160   740.880   lanes
spare_lanes_08_inverter              sg13g2_inv_2      876.480   740.880   lanes
spare_lanes_08_and_or                sg13g2_a21o_1     878.400   740.880   lanes
spare_lanes_08_mux                   sg13g2_mux2_1     881.760   740.880   lanes
spare_lanes_08_or_and                sg13g2_o21ai_1    886.560   740.880   lanes
spare_lanes_08_xor                   sg13g2_xor2_1     889.920   740.880   lanes
spare_lanes_04_and_or                sg13g2_a21o_1     498.720   744.660   lanes
spare_lanes_04_or_and                sg13g2_o21ai_1    502.080   744.660   lanes
spare_lanes_06_buffer                sg13g2_buf_2      705.600   744.660   lanes
spare_lanes_06_and_or                sg13g2_a21o_1     713.280   744.660   lanes
spare_lanes_06_or_and                sg13g2_o21ai_1    717.120   744.660   lanes
spare_lanes_06_xor                   sg13g2_xor2_1     720.000   744.660   lanes
spare_lanes_08_flop_0                sg13g2_sdfrbpq_1  889.440   744.660   lanes
spare_lanes_08_flop_1                sg13g2_sdfrbpq_1  909.120   744.660   lanes
spare_lanes_04_inverter              sg13g2_inv_2      505.440   748.440   lanes
spare_lanes_04_xor                   sg13g2_xor2_1     507.840   748.440   lanes
spare_lanes_04_flop_0                sg13g2_sdfrbpq_1  513.120   748.440   lanes
spare_lanes_04_flop_1                sg13g2_sdfrbpq_1  535.680   748.440   lanes
spare_lanes_06_nand                  sg13g2_nand2_1    712.800   748.440   lanes
spare_lanes_06_mux                   sg13g2_mux2_1     714.720   748.440   lanes
spare_lanes_06_flop_0                sg13g2_sdfrbpq_1  720.480   748.440   lanes
spare_lanes_06_flop_1                sg13g2_sdfrbpq_1  744.480   748.440   lanes
spare_lanes_08_nor                   sg13g2_nor2_1     873.600   748.440   lanes
spare_lanes_08_nand                  sg13g2_nand2_1    878.880   748.440   lanes
spare_lanes_01_and_or                sg13g2_a21o_1     224.640   752.220   lanes
spare_lanes_01_xor                   sg13g2_xor2_1     234.720   752.220   lanes
spare_lanes_04_nand                  sg13g2_nand2_1    500.640   752.220   lanes
spare_lanes_04_nor                   sg13g2_nor2_1     503.520   752.220   lanes
spare_lanes_04_mux                   sg13g2_mux2_1     508.800   752.220   lanes
spare_lanes_06_inverter              sg13g2_inv_2      711.840   752.220   lanes
spare_lanes_06_nor                   sg13g2_nor2_1     713.760   752.220   lanes
spare_lanes_01_mux                   sg13g2_mux2_1     226.560   756.000   lanes
spare_lanes_01_or_and                sg13g2_o21ai_1    231.360   756.000   lanes
spare_lanes_01_flop_0                sg13g2_sdfrbpq_1  234.720   756.000   lanes
spare_lanes_01_flop_1                sg13g2_sdfrbpq_1  253.920   756.000   lanes
spare_lanes_01_buffer                sg13g2_buf_2      216.960   759.780   lanes
spare_lanes_01_nand                  sg13g2_nand2_1    220.800   759.780   lanes
spare_lanes_01_inverter              sg13g2_inv_2      223.200   759.780   lanes
spare_lanes_01_nor                   sg13g2_nor2_1     231.360   759.780   lanes
spare_lanes_11_nor                   sg13g2_nor2_1     1191.360  782.460   lanes
spare_lanes_13_buffer                sg13g2_buf_2      1407.840  782.460   lanes
spare_lanes_13_and_or                sg13g2_a21o_1     1411.680  782.460   lanes
spare_lanes_13_mux                   sg13g2_mux2_1     1415.040  782.460   lanes
spare_lanes_13_flop_0                sg13g2_sdfrbpq_1  1422.720  782.460   lanes
spare_lanes_13_flop_1                sg13g2_sdfrbpq_1  1442.880  782.460   lanes
spare_lanes_11_mux                   sg13g2_mux2_1     1200.480  786.240   lanes
spare_lanes_13_inverter              sg13g2_inv_2      1414.080  786.240   lanes
spare_lanes_13_or_and                sg13g2_o21ai_1    1416.480  786.240   lanes
spare_lanes_11_xor                   sg13g2_xor2_1     1205.280  790.020   lanes
spare_lanes_11_flop_1                sg13g2_sdfrbpq_1  1211.040  790.020   lanes
spare_lanes_13_nand                  sg13g2_nand2_1    1410.240  790.020   lanes
spare_lanes_13_nor                   sg13g2_nor2_1     1414.560  790.020   lanes
spare_lanes_13_xor                   sg13g2_xor2_1     1418.880  790.020   lanes
spare_lanes_11_buffer                sg13g2_buf_2      1167.840  793.800   lanes
spare_lanes_11_inverter              sg13g2_inv_2      1170.240  793.800   lanes
spare_lanes_11_nand                  sg13g2_nand2_1    1180.320  793.800   lanes
spare_lanes_11_and_or                sg13g2_a21o_1     1185.600  793.800   lanes
spare_lanes_11_or_and                sg13g2_o21ai_1    1190.880  793.800   lanes
spare_lanes_11_flop_0                sg13g2_sdfrbpq_1  1195.680  793.800   lanes
spare_lanes_00_inverter              sg13g2_inv_2      105.600   797.580   lanes
spare_lanes_00_nand                  sg13g2_nand2_1    109.440   797.580   lanes
spare_lanes_00_buffer                sg13g2_buf_2      113.760   797.580   lanes
spare_lanes_14_buffer                sg13g2_buf_2      1588.320  797.580   lanes
spare_lanes_14_and_or                sg13g2_a21o_1     1590.720  797.580   lanes
spare_lanes_14_or_and                sg13g2_o21ai_1    1594.080  797.580   lanes
spare_lanes_14_mux                   sg13g2_mux2_1     1596.480  797.580   lanes
spare_lanes_14_xor                   sg13g2_xor2_1     1601.280  797.580   lanes
spare_lanes_14_flop_0                sg13g2_sdfrbpq_1  1605.120  797.580   lanes
spare_lanes_14_flop_1                sg13g2_sdfrbpq_1  1627.680  797.580   lanes
spare_lanes_00_and_or                sg13g2_a21o_1     106.080   801.360   lanes
spare_lanes_00_or_and                sg13g2_o21ai_1    110.400   801.360   lanes
spare_lanes_14_nand                  sg13g2_nand2_1    1589.280  801.360   lanes
spare_lanes_14_nor                   sg13g2_nor2_1     1591.200  801.360   lanes
spare_lanes_14_inverter              sg13g2_inv_2      1599.840  801.360   lanes
spare_lanes_00_mux                   sg13g2_mux2_1     112.800   805.140   lanes
spare_lanes_00_flop_0                sg13g2_sdfrbpq_1  118.560   805.140   lanes
spare_lanes_00_flop_1                sg13g2_sdfrbpq_1  139.200   805.140   lanes
spare_lanes_00_nor                   sg13g2_nor2_1     112.320   808.920   lanes
spare_lanes_00_xor                   sg13g2_xor2_1     114.720   808.920   lanes
spare_lanes_10_buffer                sg13g2_buf_2      1046.880  869.400   lanes
spare_lanes_10_and_or                sg13g2_a21o_1     1056.960  869.400   lanes
spare_lanes_10_xor                   sg13g2_xor2_1     1063.200  869.400   lanes
spare_lanes_10_flop_0                sg13g2_sdfrbpq_1  1062.720  873.180   lanes
spare_lanes_10_flop_1                sg13g2_sdfrbpq_1  1079.520  873.180   lanes
spare_lanes_10_nand                  sg13g2_nand2_1    1046.880  876.960   lanes
spare_lanes_10_nor                   sg13g2_nor2_1     1050.720  876.960   lanes
spare_lanes_10_inverter              sg13g2_inv_2      1056.000  876.960   lanes
spare_lanes_10_mux                   sg13g2_mux2_1     1057.920  876.960   lanes
spare_lanes_15_buffer                sg13g2_buf_2      1838.880  876.960   lanes
spare_lanes_15_inverter              sg13g2_inv_2      1844.160  876.960   lanes
spare_lanes_15_and_or                sg13g2_a21o_1     1846.560  876.960   lanes
spare_lanes_15_mux                   sg13g2_mux2_1     1849.920  876.960   lanes
spare_lanes_10_or_and                sg13g2_o21ai_1    1059.360  880.740   lanes
spare_lanes_15_or_and                sg13g2_o21ai_1    1854.240  880.740   lanes
spare_lanes_15_flop_0                sg13g2_sdfrbpq_1  1856.640  880.740   lanes
spare_lanes_15_flop_1                sg13g2_sdfrbpq_1  1877.760  880.740   lanes
spare_lanes_03_buffer                sg13g2_buf_2      343.680   884.520   lanes
spare_lanes_15_nand                  sg13g2_nand2_1    1845.120  884.520   lanes
spare_lanes_15_nor                   sg13g2_nor2_1     1847.040  884.520   lanes
spare_lanes_15_xor                   sg13g2_xor2_1     1868.160  884.520   lanes
spare_lanes_03_nand                  sg13g2_nand2_1    350.880   888.300   lanes
spare_lanes_03_and_or                sg13g2_a21o_1     352.800   888.300   lanes
spare_lanes_03_or_and                sg13g2_o21ai_1    358.080   888.300   lanes
spare_lanes_03_xor                   sg13g2_xor2_1     372.960   888.300   lanes
spare_lanes_03_inverter              sg13g2_inv_2      349.920   892.080   lanes
spare_lanes_03_nor                   sg13g2_nor2_1     352.320   892.080   lanes
spare_lanes_03_mux                   sg13g2_mux2_1     354.240   892.080   lanes
spare_lanes_03_flop_0                sg13g2_sdfrbpq_1  359.520   892.080   lanes
spare_lanes_03_flop_1                sg13g2_sdfrbpq_1  382.080   892.080   lanes
spare_lanes_02_inverter              sg13g2_inv_2      294.240   895.860   lanes
spare_lanes_02_buffer                sg13g2_buf_2      296.160   895.860   lanes
spare_lanes_02_and_or                sg13g2_a21o_1     302.400   895.860   lanes
spare_lanes_02_mux                   sg13g2_mux2_1     310.080   895.860   lanes
spare_lanes_02_xor                   sg13g2_xor2_1     318.240   895.860   lanes
spare_lanes_02_flop_1                sg13g2_sdfrbpq_1  316.800   899.640   lanes
spare_lanes_02_flop_0                sg13g2_sdfrbpq_1  333.600   899.640   lanes
spare_lanes_02_nand                  sg13g2_nand2_1    294.720   903.420   lanes
spare_lanes_02_nor                   sg13g2_nor2_1     296.640   903.420   lanes
spare_lanes_02_or_and                sg13g2_o21ai_1    311.520   903.420   lanes
spare_lanes_05_buffer                sg13g2_buf_2      596.160   907.200   lanes
spare_lanes_05_nor                   sg13g2_nor2_1     600.480   907.200   lanes
spare_lanes_05_nand                  sg13g2_nand2_1    602.400   907.200   lanes
spare_lanes_05_or_and                sg13g2_o21ai_1    606.240   907.200   lanes
spare_lanes_05_inverter              sg13g2_inv_2      604.320   910.980   lanes
spare_lanes_05_and_or                sg13g2_a21o_1     611.520   910.980   lanes
spare_lanes_05_flop_0                sg13g2_sdfrbpq_1  617.280   910.980   lanes
spare_lanes_05_flop_1                sg13g2_sdfrbpq_1  636.000   910.980   lanes
spare_lanes_05_mux                   sg13g2_mux2_1     610.560   914.760   lanes
spare_lanes_05_xor                   sg13g2_xor2_1     616.320   914.760   lanes
spare_lanes_12_mux                   sg13g2_mux2_1     1324.800  990.360   lanes
spare_lanes_09_buffer                sg13g2_buf_2      1004.640  994.140   lanes
spare_lanes_09_inverter              sg13g2_inv_2      1007.040  994.140   lanes
spare_lanes_09_nor                   sg13g2_nor2_1     1008.960  994.140   lanes
spare_lanes_09_nand                  sg13g2_nand2_1    1011.360  994.140   lanes
spare_lanes_09_and_or                sg13g2_a21o_1     1013.280  994.140   lanes
spare_lanes_09_mux                   sg13g2_mux2_1     1016.640  994.140   lanes
spare_lanes_09_or_and                sg13g2_o21ai_1    1021.440  994.140   lanes
spare_lanes_09_xor                   sg13g2_xor2_1     1023.840  994.140   lanes
spare_lanes_09_flop_0                sg13g2_sdfrbpq_1  1027.680  994.140   lanes
spare_lanes_12_xor                   sg13g2_xor2_1     1326.240  994.140   lanes
spare_lanes_12_flop_0                sg13g2_sdfrbpq_1  1331.520  994.140   lanes
spare_lanes_12_flop_1                sg13g2_sdfrbpq_1  1352.160  994.140   lanes
spare_lanes_09_flop_1                sg13g2_sdfrbpq_1  1046.400  997.920   lanes
spare_lanes_12_and_or                sg13g2_a21o_1     1320.000  997.920   lanes
spare_lanes_12_or_and                sg13g2_o21ai_1    1323.360  997.920   lanes
spare_lanes_12_buffer                sg13g2_buf_2      1314.720  1001.700  lanes
spare_lanes_12_nor                   sg13g2_nor2_1     1319.040  1001.700  lanes
spare_lanes_12_nand                  sg13g2_nand2_1    1320.960  1001.700  lanes
spare_lanes_12_inverter              sg13g2_inv_2      1322.880  1001.700  lanes
spare_coefficient_store_02_flop_0    sg13g2_sdfrbpq_1  1271.520  245.700   coefficient_store
spare_coefficient_store_02_xor       sg13g2_xor2_1     1259.520  249.480   coefficient_store
spare_coefficient_store_02_flop_1    sg13g2_sdfrbpq_1  1288.320  249.480   coefficient_store
spare_coefficient_store_02_and_or    sg13g2_a21o_1     1248.480  253.260   coefficient_store
spare_coefficient_store_02_mux       sg13g2_mux2_1     1251.840  253.260   coefficient_store
spare_coefficient_store_02_or_and    sg13g2_o21ai_1    1256.640  253.260   coefficient_store
spare_coefficient_store_02_inverter  sg13g2_inv_2      1244.160  257.040   coefficient_store
spare_coefficient_store_02_buffer    sg13g2_buf_2      1246.080  257.040   coefficient_store
spare_coefficient_store_02_nand      sg13g2_nand2_1    1248.480  257.040   coefficient_store
spare_coefficient_store_02_nor       sg13g2_nor2_1     1250.400  260.820   coefficient_store
spare_coefficient_store_01_inverter  sg13g2_inv_2      425.760   733.320   coefficient_store
spare_coefficient_store_01_buffer    sg13g2_buf_2      428.160   733.320   coefficient_store
spare_coefficient_store_01_and_or    sg13g2_a21o_1     430.560   733.320   coefficient_store
spare_coefficient_store_01_mux       sg13g2_mux2_1     433.920   733.320   coefficient_store
spare_coefficient_store_01_or_and    sg13g2_o21ai_1    438.720   733.320   coefficient_store
spare_coefficient_store_01_xor       sg13g2_xor2_1     440.640   737.100   coefficient_store
spare_coefficient_store_01_flop_0    sg13g2_sdfrbpq_1  444.960   737.100   coefficient_store
spare_coefficient_store_01_flop_1    sg13g2_sdfrbpq_1  465.600   737.100   coefficient_store
spare_coefficient_store_01_nand      sg13g2_nand2_1    422.880   740.880   coefficient_store
spare_coefficient_store_01_nor       sg13g2_nor2_1     432.960   740.880   coefficient_store
spare_coefficient_store_03_buffer    sg13g2_buf_2      1617.600  1016.820  coefficient_store
spare_coefficient_store_03_inverter  sg13g2_inv_2      1621.440  1016.820  coefficient_store
spare_coefficient_store_03_mux       sg13g2_mux2_1     1628.160  1016.820  coefficient_store
spare_coefficient_store_03_and_or    sg13g2_a21o_1     1632.960  1016.820  coefficient_store
spare_coefficient_store_03_or_and    sg13g2_o21ai_1    1636.800  1016.820  coefficient_store
spare_coefficient_store_03_xor       sg13g2_xor2_1     1639.200  1016.820  coefficient_store
spare_coefficient_store_03_flop_0    sg13g2_sdfrbpq_1  1632.480  1020.600  coefficient_store
spare_coefficient_store_03_nor       sg13g2_nor2_1     1613.760  1024.380  coefficient_store
spare_coefficient_store_03_nand      sg13g2_nand2_1    1623.840  1024.380  coefficient_store
spare_coefficient_store_03_flop_1    sg13g2_sdfrbpq_1  1655.040  1024.380  coefficient_store
spare_coefficient_store_00_buffer    sg13g2_buf_2      165.120   1028.160  coefficient_store
spare_coefficient_store_00_inverter  sg13g2_inv_2      175.200   1028.160  coefficient_store
spare_coefficient_store_00_and_or    sg13g2_a21o_1     177.120   1028.160  coefficient_store
spare_coefficient_store_00_mux       sg13g2_mux2_1     180.480   1028.160  coefficient_store
spare_coefficient_store_00_or_and    sg13g2_o21ai_1    185.280   1028.160  coefficient_store
spare_coefficient_store_00_xor       sg13g2_xor2_1     184.320   1031.940  coefficient_store
spare_coefficient_store_00_flop_0    sg13g2_sdfrbpq_1  188.160   1031.940  coefficient_store
spare_coefficient_store_00_flop_1    sg13g2_sdfrbpq_1  210.720   1031.940  coefficient_store
spare_coefficient_store_00_nor       sg13g2_nor2_1     167.520   1035.720  coefficient_store
spare_coefficient_store_00_nand      sg13g2_nand2_1    182.880   1035.720  coefficient_store
spare_ring_00_xor                    sg13g2_xor2_1     1137.120  476.280   ring
spare_ring_00_and_or                 sg13g2_a21o_1     1133.280  480.060   ring
spare_ring_00_nand                   sg13g2_nand2_1    1123.200  483.840   ring
spare_ring_00_nor                    sg13g2_nor2_1     1128.960  483.840   ring
spare_ring_01_nand                   sg13g2_nand2_1    1437.120  483.840   ring
spare_ring_02_buffer                 sg13g2_buf_2      1825.920  483.840   ring
spare_ring_02_nand                   sg13g2_nand2_1    1828.320  483.840   ring
spare_ring_02_inverter               sg13g2_inv_2      1830.240  483.840   ring
spare_ring_00_buffer                 sg13g2_buf_2      1122.240  487.620   ring
spare_ring_01_buffer                 sg13g2_buf_2      1428.000  487.620   ring
spare_ring_01_nor                    sg13g2_nor2_1     1430.400  487.620   ring
spare_ring_01_inverter               sg13g2_inv_2      1433.280  487.620   ring
spare_ring_01_and_or                 sg13g2_a21o_1     1437.600  487.620   ring
spare_ring_01_or_and                 sg13g2_o21ai_1    1441.440  487.620   ring
spare_ring_01_xor                    sg13g2_xor2_1     1461.600  487.620   ring
spare_ring_02_mux                    sg13g2_mux2_1     1842.720  487.620   ring
spare_ring_02_flop_0                 sg13g2_sdfrbpq_1  1848.480  487.620   ring
spare_ring_02_flop_1                 sg13g2_sdfrbpq_1  1867.200  487.620   ring
spare_ring_00_mux                    sg13g2_mux2_1     1123.200  491.400   ring
spare_ring_00_or_and                 sg13g2_o21ai_1    1128.960  491.400   ring
spare_ring_00_flop_0                 sg13g2_sdfrbpq_1  1131.360  491.400   ring
spare_ring_00_flop_1                 sg13g2_sdfrbpq_1  1150.080  491.400   ring
spare_ring_01_mux                    sg13g2_mux2_1     1445.280  491.400   ring
spare_ring_01_flop_0                 sg13g2_sdfrbpq_1  1467.360  491.400   ring
spare_ring_02_and_or                 sg13g2_a21o_1     1839.840  491.400   ring
spare_ring_02_xor                    sg13g2_xor2_1     1843.200  491.400   ring
spare_ring_01_flop_1                 sg13g2_sdfrbpq_1  1474.080  495.180   ring
spare_ring_02_nor                    sg13g2_nor2_1     1836.960  495.180   ring
spare_ring_02_or_and                 sg13g2_o21ai_1    1843.200  495.180   ring
spare_ring_00_inverter               sg13g2_inv_2      1122.240  498.960   ring
spare_sequencer_01_nand              sg13g2_nand2_1    367.680   347.760   sequencer
spare_sequencer_01_mux               sg13g2_mux2_1     384.000   351.540   sequencer
spare_sequencer_01_xor               sg13g2_xor2_1     389.280   351.540   sequencer
spare_sequencer_01_and_or            sg13g2_a21o_1     376.320   355.320   sequencer
spare_sequencer_01_or_and            sg13g2_o21ai_1    379.680   355.320   sequencer
spare_sequencer_01_flop_0            sg13g2_sdfrbpq_1  382.080   355.320   sequencer
spare_sequencer_01_flop_1            sg13g2_sdfrbpq_1  403.200   355.320   sequencer
spare_sequencer_01_nor               sg13g2_nor2_1     365.280   359.100   sequencer
spare_sequencer_01_inverter          sg13g2_inv_2      367.200   359.100   sequencer
spare_sequencer_01_buffer            sg13g2_buf_2      369.120   359.100   sequencer
spare_sequencer_02_buffer            sg13g2_buf_2      452.640   389.340   sequencer
spare_sequencer_02_nand              sg13g2_nand2_1    455.040   389.340   sequencer
spare_sequencer_02_and_or            sg13g2_a21o_1     460.320   389.340   sequencer
spare_sequencer_02_or_and            sg13g2_o21ai_1    464.160   389.340   sequencer
spare_sequencer_02_nor               sg13g2_nor2_1     466.560   389.340   sequencer
spare_sequencer_02_xor               sg13g2_xor2_1     471.360   389.340   sequencer
spare_sequencer_02_flop_0            sg13g2_sdfrbpq_1  472.800   393.120   sequencer
spare_sequencer_02_flop_1            sg13g2_sdfrbpq_1  489.600   393.120   sequencer
spare_sequencer_02_inverter          sg13g2_inv_2      458.880   396.900   sequencer
spare_sequencer_02_mux               sg13g2_mux2_1     468.000   396.900   sequencer
spare_sequencer_00_and_or            sg13g2_a21o_1     230.880   412.020   sequencer
spare_sequencer_00_or_and            sg13g2_o21ai_1    234.240   412.020   sequencer
spare_sequencer_00_xor               sg13g2_xor2_1     252.480   412.020   sequencer
spare_sequencer_00_buffer            sg13g2_buf_2      214.560   415.800   sequencer
spare_sequencer_00_nor               sg13g2_nor2_1     218.880   415.800   sequencer
spare_sequencer_00_flop_1            sg13g2_sdfrbpq_1  254.880   415.800   sequencer
spare_sequencer_00_mux               sg13g2_mux2_1     232.320   419.580   sequencer
spare_sequencer_00_flop_0            sg13g2_sdfrbpq_1  242.400   419.580   sequencer
spare_sequencer_00_nand              sg13g2_nand2_1    214.080   423.360   sequencer
spare_sequencer_00_inverter          sg13g2_inv_2      216.960   423.360   sequencer
spare_apb_slave_02_buffer            sg13g2_buf_2      92.160    298.620   apb_slave
spare_apb_slave_02_flop_0            sg13g2_sdfrbpq_1  104.160   298.620   apb_slave
spare_apb_slave_02_mux               sg13g2_mux2_1     104.160   302.400   apb_slave
spare_apb_slave_02_nand              sg13g2_nand2_1    81.120    306.180   apb_slave
spare_apb_slave_02_inverter          sg13g2_inv_2      83.040    306.180   apb_slave
spare_apb_slave_02_nor               sg13g2_nor2_1     84.960    306.180   apb_slave
spare_apb_slave_02_and_or            sg13g2_a21o_1     90.240    306.180   apb_slave
spare_apb_slave_02_or_and            sg13g2_o21ai_1    94.080    306.180   apb_slave
spare_apb_slave_02_xor               sg13g2_xor2_1     109.440   306.180   apb_slave
spare_apb_slave_02_flop_1            sg13g2_sdfrbpq_1  119.520   306.180   apb_slave
spare_apb_slave_01_inverter          sg13g2_inv_2      52.320    328.860   apb_slave
spare_apb_slave_01_flop_1            sg13g2_sdfrbpq_1  72.960    336.420   apb_slave
spare_apb_slave_01_flop_0            sg13g2_sdfrbpq_1  89.760    336.420   apb_slave
spare_apb_slave_01_nand              sg13g2_nand2_1    46.560    340.200   apb_slave
spare_apb_slave_01_nor               sg13g2_nor2_1     48.480    340.200   apb_slave
spare_apb_slave_01_buffer            sg13g2_buf_2      52.320    340.200   apb_slave
spare_apb_slave_01_and_or            sg13g2_a21o_1     55.680    340.200   apb_slave
spare_apb_slave_01_mux               sg13g2_mux2_1     67.200    340.200   apb_slave
spare_apb_slave_01_xor               sg13g2_xor2_1     75.840    340.200   apb_slave
spare_apb_slave_01_or_and            sg13g2_o21ai_1    79.680    340.200   apb_slave
spare_apb_slave_00_inverter          sg13g2_inv_2      30.720    343.980   apb_slave
spare_apb_slave_00_buffer            sg13g2_buf_2      36.960    347.760   apb_slave
spare_apb_slave_00_or_and            sg13g2_o21ai_1    39.840    347.760   apb_slave
spare_apb_slave_00_flop_0            sg13g2_sdfrbpq_1  42.240    347.760   apb_slave
spare_apb_slave_00_flop_1            sg13g2_sdfrbpq_1  66.720    347.760   apb_slave
spare_apb_slave_00_nor               sg13g2_nor2_1     26.880    355.320   apb_slave
spare_apb_slave_00_nand              sg13g2_nand2_1    31.200    355.320   apb_slave
spare_apb_slave_00_and_or            sg13g2_a21o_1     33.120    355.320   apb_slave
spare_apb_slave_00_xor               sg13g2_xor2_1     40.320    355.320   apb_slave
spare_apb_slave_00_mux               sg13g2_mux2_1     44.160    355.320   apb_slave
===================================  ================  ========  ========  =================
