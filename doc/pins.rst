Huahine-SSS pins
================

This file is generated from the routed database by ``scripts/pin_table.tcl`` (``make pins``). Do not edit it.

The outline is 1929.12 x 1285.20 um. Positions are the centres of the pin shapes, measured from the lower left corner
of the outline. Signal pins are listed by edge (north, east, south, west) and then along the edge, from left to
right or from bottom to top. Each supply pin has one row for each of its shapes, from left to right.

Signal pins
-----------

==================  =========  =====  ======  ========  ========  ==========  ===========
Pin                 Direction  Edge   Layer   x (um)    y (um)    Width (um)  Height (um)
==================  =========  =====  ======  ========  ========  ==========  ===========
gate_in[1]          input      north  Metal2  840.480   1284.840  0.200       0.720
gate_in[2]          input      north  Metal2  841.440   1284.840  0.200       0.720
gate_in[3]          input      north  Metal2  842.400   1284.840  0.200       0.720
gate_in[4]          input      north  Metal2  843.360   1284.840  0.200       0.720
gate_in[5]          input      north  Metal2  844.320   1284.840  0.200       0.720
gate_in[6]          input      north  Metal2  845.280   1284.840  0.200       0.720
gate_in[7]          input      north  Metal2  846.240   1284.840  0.200       0.720
gate_in[0]          input      north  Metal2  847.200   1284.840  0.200       0.720
rst_n               input      north  Metal2  955.200   1284.700  0.200       1.000
clk                 input      north  Metal2  964.800   1284.700  0.200       1.000
gate_in[11]         input      north  Metal2  968.160   1284.840  0.200       0.720
gate_in[12]         input      north  Metal2  969.120   1284.840  0.200       0.720
gate_in[13]         input      north  Metal2  970.080   1284.840  0.200       0.720
gate_in[14]         input      north  Metal2  971.040   1284.840  0.200       0.720
gate_in[15]         input      north  Metal2  972.000   1284.840  0.200       0.720
gate_in[8]          input      north  Metal2  972.960   1284.840  0.200       0.720
gate_in[9]          input      north  Metal2  973.920   1284.840  0.200       0.720
gate_strobe         input      north  Metal2  974.880   1284.840  0.200       0.720
gate_in[10]         input      north  Metal2  975.840   1284.840  0.200       0.720
wave_in_ready       output     east   Metal3  1928.760  431.340   0.720       0.200
wave_in_valid       input      east   Metal3  1928.760  438.060   0.720       0.200
wave_in_wave0[9]    input      east   Metal3  1928.760  438.900   0.720       0.200
wave_in_wave0[0]    input      east   Metal3  1928.760  439.740   0.720       0.200
wave_in_line        input      east   Metal3  1928.760  440.580   0.720       0.200
wave_in_wave1[11]   input      east   Metal3  1928.760  441.420   0.720       0.200
wave_in_wave1[16]   input      east   Metal3  1928.760  443.100   0.720       0.200
wave_in_wave0[10]   input      east   Metal3  1928.760  448.980   0.720       0.200
wave_out_wave1[9]   output     east   Metal3  1928.760  449.820   0.720       0.200
wave_out_wave1[8]   output     east   Metal3  1928.760  450.660   0.720       0.200
wave_out_wave1[7]   output     east   Metal3  1928.760  451.500   0.720       0.200
wave_in_wave1[12]   input      east   Metal3  1928.760  452.340   0.720       0.200
wave_out_wave1[6]   output     east   Metal3  1928.760  453.180   0.720       0.200
wave_out_wave1[5]   output     east   Metal3  1928.760  454.020   0.720       0.200
wave_out_wave1[4]   output     east   Metal3  1928.760  454.860   0.720       0.200
wave_out_wave1[3]   output     east   Metal3  1928.760  455.700   0.720       0.200
wave_in_wave0[5]    input      east   Metal3  1928.760  456.540   0.720       0.200
wave_out_wave1[2]   output     east   Metal3  1928.760  457.380   0.720       0.200
wave_in_wave1[8]    input      east   Metal3  1928.760  458.220   0.720       0.200
wave_in_wave0[16]   input      east   Metal3  1928.760  459.060   0.720       0.200
wave_in_wave0[4]    input      east   Metal3  1928.760  459.900   0.720       0.200
wave_in_wave0[13]   input      east   Metal3  1928.760  460.740   0.720       0.200
wave_in_wave0[3]    input      east   Metal3  1928.760  461.580   0.720       0.200
wave_in_wave0[15]   input      east   Metal3  1928.760  462.420   0.720       0.200
wave_out_wave1[1]   output     east   Metal3  1928.760  463.260   0.720       0.200
wave_out_wave1[17]  output     east   Metal3  1928.760  464.100   0.720       0.200
wave_out_wave1[16]  output     east   Metal3  1928.760  464.940   0.720       0.200
wave_out_wave1[15]  output     east   Metal3  1928.760  465.780   0.720       0.200
wave_out_wave1[14]  output     east   Metal3  1928.760  466.620   0.720       0.200
wave_in_wave1[10]   input      east   Metal3  1928.760  467.460   0.720       0.200
wave_in_wave1[7]    input      east   Metal3  1928.760  468.300   0.720       0.200
wave_in_wave0[11]   input      east   Metal3  1928.760  469.140   0.720       0.200
wave_out_wave1[13]  output     east   Metal3  1928.760  469.980   0.720       0.200
wave_out_wave1[12]  output     east   Metal3  1928.760  470.820   0.720       0.200
wave_out_wave1[11]  output     east   Metal3  1928.760  471.660   0.720       0.200
wave_out_wave1[10]  output     east   Metal3  1928.760  472.500   0.720       0.200
wave_in_wave0[12]   input      east   Metal3  1928.760  473.340   0.720       0.200
wave_in_wave1[0]    input      east   Metal3  1928.760  474.180   0.720       0.200
wave_in_wave0[6]    input      east   Metal3  1928.760  475.020   0.720       0.200
wave_in_wave0[14]   input      east   Metal3  1928.760  475.860   0.720       0.200
wave_in_wave0[1]    input      east   Metal3  1928.760  476.700   0.720       0.200
wave_in_wave1[17]   input      east   Metal3  1928.760  477.540   0.720       0.200
wave_out_wave1[0]   output     east   Metal3  1928.760  478.380   0.720       0.200
wave_out_wave0[9]   output     east   Metal3  1928.760  479.220   0.720       0.200
wave_out_wave0[8]   output     east   Metal3  1928.760  480.060   0.720       0.200
wave_out_wave0[7]   output     east   Metal3  1928.760  480.900   0.720       0.200
wave_out_wave0[6]   output     east   Metal3  1928.760  481.740   0.720       0.200
wave_in_wave0[17]   input      east   Metal3  1928.760  482.580   0.720       0.200
wave_in_wave1[1]    input      east   Metal3  1928.760  483.420   0.720       0.200
wave_in_wave1[9]    input      east   Metal3  1928.760  484.260   0.720       0.200
wave_in_wave0[8]    input      east   Metal3  1928.760  485.100   0.720       0.200
wave_in_wave1[5]    input      east   Metal3  1928.760  485.940   0.720       0.200
wave_in_wave0[7]    input      east   Metal3  1928.760  486.780   0.720       0.200
wave_in_wave1[3]    input      east   Metal3  1928.760  487.620   0.720       0.200
wave_in_wave1[6]    input      east   Metal3  1928.760  488.460   0.720       0.200
wave_out_wave0[5]   output     east   Metal3  1928.760  489.300   0.720       0.200
wave_in_wave0[2]    input      east   Metal3  1928.760  490.140   0.720       0.200
wave_in_wave1[14]   input      east   Metal3  1928.760  490.980   0.720       0.200
wave_in_wave1[13]   input      east   Metal3  1928.760  491.820   0.720       0.200
wave_in_wave1[15]   input      east   Metal3  1928.760  492.660   0.720       0.200
wave_out_wave0[4]   output     east   Metal3  1928.760  493.500   0.720       0.200
wave_out_wave0[3]   output     east   Metal3  1928.760  494.340   0.720       0.200
wave_in_wave1[2]    input      east   Metal3  1928.760  495.180   0.720       0.200
wave_in_wave1[4]    input      east   Metal3  1928.760  496.020   0.720       0.200
wave_out_line       output     east   Metal3  1928.760  496.860   0.720       0.200
wave_out_wave0[2]   output     east   Metal3  1928.760  497.700   0.720       0.200
wave_out_wave0[1]   output     east   Metal3  1928.760  498.540   0.720       0.200
wave_out_wave0[17]  output     east   Metal3  1928.760  499.380   0.720       0.200
wave_out_wave0[16]  output     east   Metal3  1928.760  500.220   0.720       0.200
wave_out_wave0[15]  output     east   Metal3  1928.760  501.060   0.720       0.200
wave_out_wave0[14]  output     east   Metal3  1928.760  501.900   0.720       0.200
wave_out_wave0[13]  output     east   Metal3  1928.760  502.740   0.720       0.200
wave_out_wave0[12]  output     east   Metal3  1928.760  503.580   0.720       0.200
wave_out_wave0[11]  output     east   Metal3  1928.760  504.420   0.720       0.200
wave_out_wave0[10]  output     east   Metal3  1928.760  505.260   0.720       0.200
wave_out_wave0[0]   output     east   Metal3  1928.760  506.100   0.720       0.200
wave_out_valid      output     east   Metal3  1928.760  506.940   0.720       0.200
wave_out_ready      input      east   Metal3  1928.760  507.780   0.720       0.200
probe_data[11]      output     east   Metal3  1928.760  779.940   0.720       0.200
probe_data[22]      output     east   Metal3  1928.760  780.780   0.720       0.200
probe_valid         output     east   Metal3  1928.760  781.620   0.720       0.200
probe_data[4]       output     east   Metal3  1928.760  782.460   0.720       0.200
probe_data[6]       output     east   Metal3  1928.760  783.300   0.720       0.200
probe_data[1]       output     east   Metal3  1928.760  784.140   0.720       0.200
probe_data[18]      output     east   Metal3  1928.760  784.980   0.720       0.200
probe_data[14]      output     east   Metal3  1928.760  785.820   0.720       0.200
probe_data[3]       output     east   Metal3  1928.760  786.660   0.720       0.200
probe_data[15]      output     east   Metal3  1928.760  787.500   0.720       0.200
probe_data[7]       output     east   Metal3  1928.760  788.340   0.720       0.200
probe_data[23]      output     east   Metal3  1928.760  789.180   0.720       0.200
probe_data[10]      output     east   Metal3  1928.760  790.020   0.720       0.200
probe_data[13]      output     east   Metal3  1928.760  790.860   0.720       0.200
probe_data[20]      output     east   Metal3  1928.760  791.700   0.720       0.200
probe_data[19]      output     east   Metal3  1928.760  792.540   0.720       0.200
probe_data[21]      output     east   Metal3  1928.760  793.380   0.720       0.200
probe_data[2]       output     east   Metal3  1928.760  794.220   0.720       0.200
probe_data[5]       output     east   Metal3  1928.760  795.060   0.720       0.200
probe_data[9]       output     east   Metal3  1928.760  795.900   0.720       0.200
probe_data[12]      output     east   Metal3  1928.760  796.740   0.720       0.200
probe_data[16]      output     east   Metal3  1928.760  797.580   0.720       0.200
probe_data[8]       output     east   Metal3  1928.760  798.420   0.720       0.200
probe_data[17]      output     east   Metal3  1928.760  799.260   0.720       0.200
probe_data[0]       output     east   Metal3  1928.760  800.100   0.720       0.200
apb_pwdata[12]      input      west   Metal3  0.360     257.460   0.720       0.200
apb_pwdata[5]       input      west   Metal3  0.360     258.300   0.720       0.200
apb_prdata[12]      output     west   Metal3  0.360     259.140   0.720       0.200
apb_pwdata[14]      input      west   Metal3  0.360     259.980   0.720       0.200
apb_pwdata[31]      input      west   Metal3  0.360     260.820   0.720       0.200
apb_prdata[14]      output     west   Metal3  0.360     261.660   0.720       0.200
apb_pwdata[4]       input      west   Metal3  0.360     262.500   0.720       0.200
apb_prdata[5]       output     west   Metal3  0.360     263.340   0.720       0.200
apb_pwdata[11]      input      west   Metal3  0.360     264.180   0.720       0.200
apb_prdata[3]       output     west   Metal3  0.360     265.020   0.720       0.200
apb_prdata[4]       output     west   Metal3  0.360     265.860   0.720       0.200
apb_prdata[7]       output     west   Metal3  0.360     266.700   0.720       0.200
apb_pwdata[13]      input      west   Metal3  0.360     267.540   0.720       0.200
apb_pstrb[0]        input      west   Metal3  0.360     268.380   0.720       0.200
apb_prdata[6]       output     west   Metal3  0.360     269.220   0.720       0.200
apb_psel            input      west   Metal3  0.360     270.060   0.720       0.200
apb_prdata[0]       output     west   Metal3  0.360     270.900   0.720       0.200
apb_pready          output     west   Metal3  0.360     271.740   0.720       0.200
apb_pwdata[6]       input      west   Metal3  0.360     272.580   0.720       0.200
apb_pwdata[7]       input      west   Metal3  0.360     273.420   0.720       0.200
apb_pwdata[10]      input      west   Metal3  0.360     275.100   0.720       0.200
apb_prdata[11]      output     west   Metal3  0.360     275.940   0.720       0.200
apb_pwdata[15]      input      west   Metal3  0.360     277.620   0.720       0.200
apb_pwdata[2]       input      west   Metal3  0.360     278.460   0.720       0.200
apb_pwdata[3]       input      west   Metal3  0.360     279.300   0.720       0.200
apb_paddr[10]       input      west   Metal3  0.360     280.140   0.720       0.200
apb_paddr[12]       input      west   Metal3  0.360     281.820   0.720       0.200
apb_pstrb[1]        input      west   Metal3  0.360     282.660   0.720       0.200
apb_prdata[10]      output     west   Metal3  0.360     286.860   0.720       0.200
apb_paddr[11]       input      west   Metal3  0.360     287.700   0.720       0.200
apb_prdata[13]      output     west   Metal3  0.360     288.540   0.720       0.200
apb_paddr[13]       input      west   Metal3  0.360     289.380   0.720       0.200
apb_paddr[14]       input      west   Metal3  0.360     290.220   0.720       0.200
apb_pslverr         output     west   Metal3  0.360     292.740   0.720       0.200
apb_paddr[15]       input      west   Metal3  0.360     294.420   0.720       0.200
apb_clk             input      west   Metal3  0.360     295.260   0.720       0.200
apb_prdata[2]       output     west   Metal3  0.360     296.100   0.720       0.200
apb_paddr[8]        input      west   Metal3  0.360     296.940   0.720       0.200
apb_rst_n           input      west   Metal3  0.360     297.780   0.720       0.200
apb_prdata[15]      output     west   Metal3  0.360     298.620   0.720       0.200
scan_mode           input      west   Metal3  0.360     299.460   0.720       0.200
apb_pwrite          input      west   Metal3  0.360     302.820   0.720       0.200
apb_paddr[9]        input      west   Metal3  0.360     303.660   0.720       0.200
apb_pwdata[8]       input      west   Metal3  0.360     306.180   0.720       0.200
apb_prdata[16]      output     west   Metal3  0.360     307.020   0.720       0.200
apb_pwdata[16]      input      west   Metal3  0.360     308.700   0.720       0.200
apb_paddr[2]        input      west   Metal3  0.360     311.220   0.720       0.200
apb_prdata[8]       output     west   Metal3  0.360     314.580   0.720       0.200
apb_pstrb[3]        input      west   Metal3  0.360     315.420   0.720       0.200
apb_pwdata[9]       input      west   Metal3  0.360     317.100   0.720       0.200
apb_paddr[3]        input      west   Metal3  0.360     318.780   0.720       0.200
apb_pwdata[1]       input      west   Metal3  0.360     322.140   0.720       0.200
apb_prdata[19]      output     west   Metal3  0.360     322.980   0.720       0.200
apb_prdata[27]      output     west   Metal3  0.360     323.820   0.720       0.200
apb_prdata[9]       output     west   Metal3  0.360     324.660   0.720       0.200
apb_pwdata[22]      input      west   Metal3  0.360     325.500   0.720       0.200
apb_paddr[6]        input      west   Metal3  0.360     327.180   0.720       0.200
apb_prdata[28]      output     west   Metal3  0.360     329.700   0.720       0.200
apb_prdata[17]      output     west   Metal3  0.360     330.540   0.720       0.200
apb_prdata[22]      output     west   Metal3  0.360     331.380   0.720       0.200
apb_pwdata[0]       input      west   Metal3  0.360     335.580   0.720       0.200
apb_prdata[30]      output     west   Metal3  0.360     336.420   0.720       0.200
apb_prdata[21]      output     west   Metal3  0.360     338.100   0.720       0.200
apb_paddr[7]        input      west   Metal3  0.360     339.780   0.720       0.200
apb_prdata[24]      output     west   Metal3  0.360     340.620   0.720       0.200
apb_prdata[26]      output     west   Metal3  0.360     341.460   0.720       0.200
apb_prdata[29]      output     west   Metal3  0.360     343.140   0.720       0.200
apb_prdata[23]      output     west   Metal3  0.360     343.980   0.720       0.200
apb_prdata[31]      output     west   Metal3  0.360     345.660   0.720       0.200
apb_pstrb[2]        input      west   Metal3  0.360     347.340   0.720       0.200
apb_prdata[25]      output     west   Metal3  0.360     348.180   0.720       0.200
apb_prdata[20]      output     west   Metal3  0.360     349.020   0.720       0.200
apb_prdata[1]       output     west   Metal3  0.360     349.860   0.720       0.200
apb_prdata[18]      output     west   Metal3  0.360     350.700   0.720       0.200
apb_pwdata[21]      input      west   Metal3  0.360     358.260   0.720       0.200
apb_paddr[5]        input      west   Metal3  0.360     360.780   0.720       0.200
apb_paddr[4]        input      west   Metal3  0.360     364.140   0.720       0.200
apb_pwdata[26]      input      west   Metal3  0.360     364.980   0.720       0.200
apb_pwdata[17]      input      west   Metal3  0.360     365.820   0.720       0.200
apb_pwdata[30]      input      west   Metal3  0.360     366.660   0.720       0.200
apb_pwdata[27]      input      west   Metal3  0.360     367.500   0.720       0.200
apb_pwdata[28]      input      west   Metal3  0.360     368.340   0.720       0.200
apb_pwdata[24]      input      west   Metal3  0.360     369.180   0.720       0.200
apb_pwdata[29]      input      west   Metal3  0.360     370.020   0.720       0.200
apb_pwdata[19]      input      west   Metal3  0.360     385.980   0.720       0.200
apb_pwdata[25]      input      west   Metal3  0.360     386.820   0.720       0.200
apb_pwdata[23]      input      west   Metal3  0.360     389.340   0.720       0.200
apb_pwdata[20]      input      west   Metal3  0.360     395.220   0.720       0.200
apb_pwdata[18]      input      west   Metal3  0.360     404.460   0.720       0.200
scan_out[0]         output     west   Metal3  0.360     411.180   0.720       0.200
scan_out[6]         output     west   Metal3  0.360     412.020   0.720       0.200
scan_out[7]         output     west   Metal3  0.360     412.860   0.720       0.200
scan_out[3]         output     west   Metal3  0.360     413.700   0.720       0.200
scan_out[1]         output     west   Metal3  0.360     414.540   0.720       0.200
scan_out[2]         output     west   Metal3  0.360     415.380   0.720       0.200
scan_out[4]         output     west   Metal3  0.360     416.220   0.720       0.200
scan_out[5]         output     west   Metal3  0.360     417.060   0.720       0.200
scan_in[7]          input      west   Metal3  0.360     1030.260  0.720       0.200
scan_in[6]          input      west   Metal3  0.360     1031.100  0.720       0.200
scan_en             input      west   Metal3  0.360     1031.940  0.720       0.200
scan_in[5]          input      west   Metal3  0.360     1032.780  0.720       0.200
scan_in[4]          input      west   Metal3  0.360     1033.620  0.720       0.200
scan_in[3]          input      west   Metal3  0.360     1034.460  0.720       0.200
scan_in[2]          input      west   Metal3  0.360     1035.300  0.720       0.200
scan_in[1]          input      west   Metal3  0.360     1036.140  0.720       0.200
scan_in[0]          input      west   Metal3  0.360     1036.980  0.720       0.200
apb_pprot[2]        input      west   Metal3  0.360     1037.820  0.720       0.200
apb_pprot[1]        input      west   Metal3  0.360     1038.660  0.720       0.200
apb_pprot[0]        input      west   Metal3  0.360     1039.500  0.720       0.200
apb_penable         input      west   Metal3  0.360     1040.340  0.720       0.200
apb_paddr[1]        input      west   Metal3  0.360     1041.180  0.720       0.200
apb_paddr[0]        input      west   Metal3  0.360     1042.020  0.720       0.200
==================  =========  =====  ======  ========  ========  ==========  ===========

Supply pins
-----------

===  =========  ======  =========  ========  ========  ==========  ===========
Pin  Direction  Edge    Layer      x (um)    y (um)    Width (um)  Height (um)
===  =========  ======  =========  ========  ========  ==========  ===========
VSS  inout      inside  TopMetal1  23.680    642.600   2.200       1263.780
VDD  inout      inside  TopMetal1  29.280    1173.485  1.640       201.190
VDD  inout      inside  TopMetal1  29.280    111.715   1.640       201.190
VDD  inout      inside  TopMetal1  61.480    642.600   2.200       1262.960
VSS  inout      inside  TopMetal1  99.280    642.600   2.200       1262.960
VDD  inout      inside  TopMetal1  137.080   642.600   2.200       1262.960
VSS  inout      inside  TopMetal1  174.880   642.600   2.200       1262.960
VDD  inout      inside  TopMetal1  212.680   642.600   2.200       1262.960
VSS  inout      inside  TopMetal1  250.480   642.600   2.200       1262.960
VDD  inout      inside  TopMetal1  288.280   642.600   2.200       1262.960
VSS  inout      inside  TopMetal1  326.080   642.600   2.200       1262.960
VDD  inout      inside  TopMetal1  363.880   642.600   2.200       1262.960
VSS  inout      inside  TopMetal1  401.680   642.600   2.200       1262.960
VDD  inout      inside  TopMetal1  439.480   642.600   2.200       1262.960
VSS  inout      inside  TopMetal1  477.280   642.600   2.200       1262.960
VDD  inout      inside  TopMetal1  515.080   642.600   2.200       1262.960
VSS  inout      inside  TopMetal1  552.880   642.600   2.200       1262.960
VDD  inout      inside  TopMetal1  590.680   642.600   2.200       1262.960
VSS  inout      inside  TopMetal1  628.480   642.600   2.200       1262.960
VDD  inout      inside  TopMetal1  666.280   642.600   2.200       1262.960
VSS  inout      inside  TopMetal1  704.080   642.600   2.200       1262.960
VDD  inout      inside  TopMetal1  741.880   642.600   2.200       1262.960
VSS  inout      inside  TopMetal1  779.680   642.600   2.200       1262.960
VDD  inout      inside  TopMetal1  817.480   642.600   2.200       1262.960
VSS  inout      inside  TopMetal1  855.280   642.600   2.200       1263.780
VDD  inout      inside  TopMetal1  893.080   642.600   2.200       1262.960
VSS  inout      inside  TopMetal1  930.880   642.600   2.200       1263.780
VDD  inout      inside  TopMetal1  968.680   642.600   2.200       1262.960
VSS  inout      inside  TopMetal1  1006.480  642.600   2.200       1263.780
VDD  inout      inside  TopMetal1  1044.280  642.600   2.200       1262.960
VSS  inout      inside  TopMetal1  1082.080  642.600   2.200       1263.780
VDD  inout      inside  TopMetal1  1119.880  642.600   2.200       1262.960
VSS  inout      inside  TopMetal1  1157.680  642.600   2.200       1262.960
VDD  inout      inside  TopMetal1  1195.480  642.600   2.200       1262.960
VSS  inout      inside  TopMetal1  1233.280  642.600   2.200       1262.960
VDD  inout      inside  TopMetal1  1271.080  642.600   2.200       1262.960
VSS  inout      inside  TopMetal1  1308.880  642.600   2.200       1262.960
VDD  inout      inside  TopMetal1  1346.680  642.600   2.200       1262.960
VSS  inout      inside  TopMetal1  1384.480  642.600   2.200       1262.960
VDD  inout      inside  TopMetal1  1422.280  642.600   2.200       1262.960
VSS  inout      inside  TopMetal1  1460.080  642.600   2.200       1262.960
VDD  inout      inside  TopMetal1  1497.880  642.600   2.200       1262.960
VSS  inout      inside  TopMetal1  1535.680  642.600   2.200       1262.960
VDD  inout      inside  TopMetal1  1573.480  642.600   2.200       1262.960
VSS  inout      inside  TopMetal1  1611.280  642.600   2.200       1262.960
VDD  inout      inside  TopMetal1  1649.080  642.600   2.200       1262.960
VSS  inout      inside  TopMetal1  1686.880  642.600   2.200       1262.960
VDD  inout      inside  TopMetal1  1724.680  642.600   2.200       1262.960
VSS  inout      inside  TopMetal1  1762.480  642.600   2.200       1262.960
VDD  inout      inside  TopMetal1  1800.280  642.600   2.200       1262.960
VSS  inout      inside  TopMetal1  1838.080  642.600   2.200       1262.960
VDD  inout      inside  TopMetal1  1875.880  642.600   2.200       1262.960
VDD  inout      inside  TopMetal1  1900.700  1173.485  2.200       201.190
VDD  inout      inside  TopMetal1  1900.700  111.715   2.200       201.190
VDD  inout      inside  TopMetal1  1900.700  646.380   2.200       205.380
VSS  inout      inside  TopMetal1  1913.680  642.600   2.200       1263.780
===  =========  ======  =========  ========  ========  ==========  ===========
