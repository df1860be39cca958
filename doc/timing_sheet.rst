.. written by make handoff from scripts/port_sheet.py, reading final/dpd_top

DAC and feedback port timing
============================

The figures are read from the routed database final/dpd_top.odb with parasitics extracted at
each corner, one corner in a timing session of its own, under the functional constraints. Times
are in ns and coordinates in µm, at the centre of each pin from the die's lower left corner. A
DAC lane's times count from the dac_clk_o edge at its pin, and its slack is that of the output
delays of 7.2 ns (setup) and -0.6 ns (hold) against dac_clk_o. A feedback lane's offset is its
pin-to-flop delay less the fb_clk_i insertion at its capture flop, the early delay against the
late clock and the late delay against the early clock, and its slack is that of the input delays
of 5.5 ns (setup) and 1.2 ns (hold) against fb_clk_i at its pin. Every slack counts the clock
uncertainty and the derates of the constraints.

Clock insertion
---------------

dac_clk_o is measured at its pin, from the core_clk edge at the core_clk pin, and fb_clk_i at
the capture flops of the feedback lanes, from the edge at the fb_clk_i pin. Early figures are
those of the setup checks and late figures those of the hold checks.

=============  ==================  =================  ==================  =================
Clock          ss_100C_1v60 early  ss_100C_1v60 late  ff_n40C_1v95 early  ff_n40C_1v95 late
=============  ==================  =================  ==================  =================
``dac_clk_o``  3.077               3.400              1.148               1.269
``fb_clk_i``   1.597               1.773              0.603               0.671
=============  ==================  =================  ==================  =================

ss_100C_1v60
------------

==================  =====  =======  ====  ==========================  ========  ======  ===========  ==========
DAC lane            Side   x        y     Launching register          Earliest  Latest  Setup slack  Hold slack
==================  =====  =======  ====  ==========================  ========  ======  ===========  ==========
``dac_data_o[0]``   south  1377.01  0.24  ``dac_data_q[0]$_DFF_P_``   2.633     3.154   0.407        1.983
``dac_data_o[1]``   south  1381.61  0.24  ``dac_data_q[1]$_DFF_P_``   2.662     3.185   0.376        2.012
``dac_data_o[2]``   south  1386.21  0.24  ``dac_data_q[2]$_DFF_P_``   2.644     3.166   0.395        1.994
``dac_data_o[3]``   south  1390.81  0.24  ``dac_data_q[3]$_DFF_P_``   2.665     3.192   0.369        2.015
``dac_data_o[4]``   south  1395.41  0.24  ``dac_data_q[4]$_DFF_P_``   2.704     3.231   0.330        2.054
``dac_data_o[5]``   south  1400.01  0.24  ``dac_data_q[5]$_DFF_P_``   2.705     3.230   0.331        2.055
``dac_data_o[6]``   south  1404.61  0.24  ``dac_data_q[6]$_DFF_P_``   2.704     3.237   0.324        2.054
``dac_data_o[7]``   south  1409.21  0.24  ``dac_data_q[7]$_DFF_P_``   2.644     3.163   0.398        1.994
``dac_data_o[8]``   south  1413.81  0.24  ``dac_data_q[8]$_DFF_P_``   2.719     3.253   0.308        2.069
``dac_data_o[9]``   south  1418.41  0.24  ``dac_data_q[9]$_DFF_P_``   2.693     3.222   0.339        2.043
``dac_data_o[10]``  south  1423.01  0.24  ``dac_data_q[10]$_DFF_P_``  2.659     3.183   0.378        2.009
``dac_data_o[11]``  south  1427.61  0.24  ``dac_data_q[11]$_DFF_P_``  2.707     3.239   0.322        2.057
``dac_data_o[12]``  south  1432.21  0.24  ``dac_data_q[12]$_DFF_P_``  2.694     3.216   0.345        2.044
``dac_data_o[13]``  south  1436.81  0.24  ``dac_data_q[13]$_DFF_P_``  2.663     3.189   0.372        2.013
``dac_data_o[14]``  south  1446.01  0.24  ``dac_data_q[14]$_DFF_P_``  2.655     3.178   0.383        2.005
``dac_data_o[15]``  south  1450.61  0.24  ``dac_data_q[15]$_DFF_P_``  2.707     3.238   0.323        2.057
``dac_data_o[16]``  south  1455.21  0.24  ``dac_data_q[16]$_DFF_P_``  2.699     3.228   0.333        2.049
``dac_data_o[17]``  south  1459.81  0.24  ``dac_data_q[17]$_DFF_P_``  2.711     3.242   0.319        2.061
``dac_data_o[18]``  south  1464.41  0.24  ``dac_data_q[18]$_DFF_P_``  2.653     3.176   0.385        2.003
``dac_data_o[19]``  south  1469.01  0.24  ``dac_data_q[19]$_DFF_P_``  2.768     3.298   0.263        2.118
``dac_data_o[20]``  south  1473.61  0.24  ``dac_data_q[20]$_DFF_P_``  2.649     3.166   0.395        1.999
``dac_data_o[21]``  south  1478.21  0.24  ``dac_data_q[21]$_DFF_P_``  2.671     3.197   0.364        2.021
``dac_data_o[22]``  south  1482.81  0.24  ``dac_data_q[22]$_DFF_P_``  2.676     3.205   0.356        2.026
``dac_data_o[23]``  south  1487.41  0.24  ``dac_data_q[23]$_DFF_P_``  2.664     3.190   0.371        2.014
``dac_data_o[24]``  south  1492.01  0.24  ``dac_data_q[24]$_DFF_P_``  2.652     3.176   0.385        2.002
``dac_data_o[25]``  south  1496.61  0.24  ``dac_data_q[25]$_DFF_P_``  2.686     3.210   0.351        2.036
``dac_data_o[26]``  south  1501.21  0.24  ``dac_data_q[26]$_DFF_P_``  2.640     3.163   0.398        1.990
``dac_data_o[27]``  south  1505.81  0.24  ``dac_data_q[27]$_DFF_P_``  2.651     3.176   0.385        2.001
==================  =====  =======  ====  ==========================  ========  ======  ===========  ==========

The DAC lanes leave from 2.633 ns (``dac_data_o[0]``) to 3.298 ns (``dac_data_o[19]``) after
dac_clk_o, with a lane-to-lane spread of 0.144 ns. The worst setup slack is 0.263 ns
(``dac_data_o[19]``) and the worst hold slack 1.983 ns (``dac_data_o[0]``).

=================  =====  =======  ====  ==================================  ============  ===========  ===========  ==========
Feedback lane      Side   x        y     Capturing register                  Early offset  Late offset  Setup slack  Hold slack
=================  =====  =======  ====  ==================================  ============  ===========  ===========  ==========
``fb_data_i[0]``   south  1610.23  0.24  ``u_fifo.fb_data_q[0]$_DFF_PP0_``   -0.106        0.135        4.295        1.083
``fb_data_i[1]``   south  1614.83  0.24  ``u_fifo.fb_data_q[1]$_DFF_PP0_``   -0.088        0.151        4.274        1.107
``fb_data_i[2]``   south  1619.43  0.24  ``u_fifo.fb_data_q[2]$_DFF_PP0_``   -0.073        0.172        4.252        1.123
``fb_data_i[3]``   south  1624.03  0.24  ``u_fifo.fb_data_q[3]$_DFF_PP0_``   -0.045        0.196        4.227        1.151
``fb_data_i[4]``   south  1628.63  0.24  ``u_fifo.fb_data_q[4]$_DFF_PP0_``   -0.065        0.116        4.307        1.132
``fb_data_i[5]``   south  1633.23  0.24  ``u_fifo.fb_data_q[5]$_DFF_PP0_``   -0.068        0.108        4.317        1.127
``fb_data_i[6]``   south  1637.83  0.24  ``u_fifo.fb_data_q[6]$_DFF_PP0_``   -0.053        0.116        4.308        1.142
``fb_data_i[7]``   south  1642.43  0.24  ``u_fifo.fb_data_q[7]$_DFF_PP0_``   -0.015        0.162        4.264        1.179
``fb_data_i[8]``   south  1647.03  0.24  ``u_fifo.fb_data_q[8]$_DFF_PP0_``   -0.048        0.191        4.229        1.153
``fb_data_i[9]``   south  1651.63  0.24  ``u_fifo.fb_data_q[9]$_DFF_PP0_``   -0.077        0.166        4.255        1.122
``fb_data_i[10]``  south  1656.23  0.24  ``u_fifo.fb_data_q[10]$_DFF_PP0_``  -0.048        0.121        4.300        1.151
``fb_data_i[11]``  south  1660.83  0.24  ``u_fifo.fb_data_q[11]$_DFF_PP0_``  -0.090        0.148        4.284        1.099
``fb_data_i[12]``  south  1670.03  0.24  ``u_fifo.fb_data_q[12]$_DFF_PP0_``  0.045         0.215        4.194        1.258
``fb_data_i[13]``  south  1674.63  0.24  ``u_fifo.fb_data_q[13]$_DFF_PP0_``  -0.050        0.130        4.292        1.148
``fb_data_i[14]``  south  1679.23  0.24  ``u_fifo.fb_data_q[14]$_DFF_PP0_``  0.004         0.171        4.247        1.205
``fb_data_i[15]``  south  1683.83  0.24  ``u_fifo.fb_data_q[15]$_DFF_PP0_``  -0.090        0.088        4.337        1.105
``fb_data_i[16]``  south  1688.43  0.24  ``u_fifo.fb_data_q[16]$_DFF_PP0_``  -0.027        0.133        4.283        1.177
``fb_data_i[17]``  south  1693.03  0.24  ``u_fifo.fb_data_q[17]$_DFF_PP0_``  -0.081        0.103        4.308        1.129
``fb_data_i[18]``  south  1697.63  0.24  ``u_fifo.fb_data_q[18]$_DFF_PP0_``  -0.071        0.112        4.311        1.127
``fb_data_i[19]``  south  1702.23  0.24  ``u_fifo.fb_data_q[19]$_DFF_PP0_``  -0.023        0.224        4.201        1.173
``fb_data_i[20]``  south  1706.83  0.24  ``u_fifo.fb_data_q[20]$_DFF_PP0_``  -0.045        0.127        4.298        1.150
``fb_data_i[21]``  south  1711.43  0.24  ``u_fifo.fb_data_q[21]$_DFF_PP0_``  -0.056        0.106        4.316        1.142
``fb_data_i[22]``  south  1716.03  0.24  ``u_fifo.fb_data_q[22]$_DFF_PP0_``  -0.116        0.071        4.348        1.085
``fb_data_i[23]``  south  1720.63  0.24  ``u_fifo.fb_data_q[23]$_DFF_PP0_``  -0.093        0.148        4.272        1.107
=================  =====  =======  ====  ==================================  ============  ===========  ===========  ==========

The feedback lanes' offsets lie from -0.116 ns (``fb_data_i[22]``) to 0.224 ns
(``fb_data_i[19]``), a lane-to-lane spread of 0.340 ns, and the lane farthest from the insertion
is ``fb_data_i[19]`` at 0.224 ns. The worst setup slack is 4.194 ns (``fb_data_i[12]``) and the
worst hold slack 1.083 ns (``fb_data_i[0]``).

ff_n40C_1v95
------------

==================  =====  =======  ====  ==========================  ========  ======  ===========  ==========
DAC lane            Side   x        y     Launching register          Earliest  Latest  Setup slack  Hold slack
==================  =====  =======  ====  ==========================  ========  ======  ===========  ==========
``dac_data_o[0]``   south  1377.01  0.24  ``dac_data_q[0]$_DFF_P_``   0.887     1.014   2.547        0.237
``dac_data_o[1]``   south  1381.61  0.24  ``dac_data_q[1]$_DFF_P_``   0.894     1.022   2.539        0.244
``dac_data_o[2]``   south  1386.21  0.24  ``dac_data_q[2]$_DFF_P_``   0.890     1.016   2.545        0.240
``dac_data_o[3]``   south  1390.81  0.24  ``dac_data_q[3]$_DFF_P_``   0.895     1.023   2.538        0.245
``dac_data_o[4]``   south  1395.41  0.24  ``dac_data_q[4]$_DFF_P_``   0.905     1.036   2.525        0.255
``dac_data_o[5]``   south  1400.01  0.24  ``dac_data_q[5]$_DFF_P_``   0.904     1.036   2.525        0.254
``dac_data_o[6]``   south  1404.61  0.24  ``dac_data_q[6]$_DFF_P_``   0.907     1.036   2.525        0.257
``dac_data_o[7]``   south  1409.21  0.24  ``dac_data_q[7]$_DFF_P_``   0.891     1.018   2.543        0.241
``dac_data_o[8]``   south  1413.81  0.24  ``dac_data_q[8]$_DFF_P_``   0.910     1.042   2.519        0.260
``dac_data_o[9]``   south  1418.41  0.24  ``dac_data_q[9]$_DFF_P_``   0.905     1.034   2.527        0.255
``dac_data_o[10]``  south  1423.01  0.24  ``dac_data_q[10]$_DFF_P_``  0.896     1.023   2.538        0.246
``dac_data_o[11]``  south  1427.61  0.24  ``dac_data_q[11]$_DFF_P_``  0.909     1.039   2.522        0.259
``dac_data_o[12]``  south  1432.21  0.24  ``dac_data_q[12]$_DFF_P_``  0.905     1.035   2.526        0.255
``dac_data_o[13]``  south  1436.81  0.24  ``dac_data_q[13]$_DFF_P_``  0.898     1.025   2.536        0.248
``dac_data_o[14]``  south  1446.01  0.24  ``dac_data_q[14]$_DFF_P_``  0.896     1.023   2.538        0.246
``dac_data_o[15]``  south  1450.61  0.24  ``dac_data_q[15]$_DFF_P_``  0.909     1.039   2.522        0.259
``dac_data_o[16]``  south  1455.21  0.24  ``dac_data_q[16]$_DFF_P_``  0.907     1.037   2.524        0.257
``dac_data_o[17]``  south  1459.81  0.24  ``dac_data_q[17]$_DFF_P_``  0.911     1.041   2.520        0.261
``dac_data_o[18]``  south  1464.41  0.24  ``dac_data_q[18]$_DFF_P_``  0.895     1.022   2.539        0.245
``dac_data_o[19]``  south  1469.01  0.24  ``dac_data_q[19]$_DFF_P_``  0.925     1.060   2.501        0.275
``dac_data_o[20]``  south  1473.61  0.24  ``dac_data_q[20]$_DFF_P_``  0.895     1.023   2.538        0.245
``dac_data_o[21]``  south  1478.21  0.24  ``dac_data_q[21]$_DFF_P_``  0.902     1.030   2.531        0.252
``dac_data_o[22]``  south  1482.81  0.24  ``dac_data_q[22]$_DFF_P_``  0.902     1.030   2.531        0.252
``dac_data_o[23]``  south  1487.41  0.24  ``dac_data_q[23]$_DFF_P_``  0.899     1.027   2.534        0.249
``dac_data_o[24]``  south  1492.01  0.24  ``dac_data_q[24]$_DFF_P_``  0.896     1.023   2.538        0.246
``dac_data_o[25]``  south  1496.61  0.24  ``dac_data_q[25]$_DFF_P_``  0.905     1.035   2.526        0.255
``dac_data_o[26]``  south  1501.21  0.24  ``dac_data_q[26]$_DFF_P_``  0.893     1.020   2.541        0.243
``dac_data_o[27]``  south  1505.81  0.24  ``dac_data_q[27]$_DFF_P_``  0.896     1.023   2.538        0.246
==================  =====  =======  ====  ==========================  ========  ======  ===========  ==========

The DAC lanes leave from 0.887 ns (``dac_data_o[0]``) to 1.060 ns (``dac_data_o[19]``) after
dac_clk_o, with a lane-to-lane spread of 0.046 ns. The worst setup slack is 2.501 ns
(``dac_data_o[19]``) and the worst hold slack 0.237 ns (``dac_data_o[0]``).

=================  =====  =======  ====  ==================================  ============  ===========  ===========  ==========
Feedback lane      Side   x        y     Capturing register                  Early offset  Late offset  Setup slack  Hold slack
=================  =====  =======  ====  ==================================  ============  ===========  ===========  ==========
``fb_data_i[0]``   south  1610.23  0.24  ``u_fifo.fb_data_q[0]$_DFF_PP0_``   -0.085        -0.075       5.097        1.059
``fb_data_i[1]``   south  1614.83  0.24  ``u_fifo.fb_data_q[1]$_DFF_PP0_``   -0.079        -0.070       5.090        1.067
``fb_data_i[2]``   south  1619.43  0.24  ``u_fifo.fb_data_q[2]$_DFF_PP0_``   -0.075        -0.065       5.084        1.071
``fb_data_i[3]``   south  1624.03  0.24  ``u_fifo.fb_data_q[3]$_DFF_PP0_``   -0.067        -0.057       5.077        1.079
``fb_data_i[4]``   south  1628.63  0.24  ``u_fifo.fb_data_q[4]$_DFF_PP0_``   -0.074        -0.078       5.098        1.072
``fb_data_i[5]``   south  1633.23  0.24  ``u_fifo.fb_data_q[5]$_DFF_PP0_``   -0.074        -0.080       5.101        1.071
``fb_data_i[6]``   south  1637.83  0.24  ``u_fifo.fb_data_q[6]$_DFF_PP0_``   -0.070        -0.078       5.098        1.076
``fb_data_i[7]``   south  1642.43  0.24  ``u_fifo.fb_data_q[7]$_DFF_PP0_``   -0.059        -0.065       5.085        1.087
``fb_data_i[8]``   south  1647.03  0.24  ``u_fifo.fb_data_q[8]$_DFF_PP0_``   -0.067        -0.058       5.077        1.080
``fb_data_i[9]``   south  1651.63  0.24  ``u_fifo.fb_data_q[9]$_DFF_PP0_``   -0.075        -0.066       5.085        1.071
``fb_data_i[10]``  south  1656.23  0.24  ``u_fifo.fb_data_q[10]$_DFF_PP0_``  -0.068        -0.076       5.095        1.079
``fb_data_i[11]``  south  1660.83  0.24  ``u_fifo.fb_data_q[11]$_DFF_PP0_``  -0.079        -0.069       5.092        1.065
``fb_data_i[12]``  south  1670.03  0.24  ``u_fifo.fb_data_q[12]$_DFF_PP0_``  -0.039        -0.050       5.065        1.111
``fb_data_i[13]``  south  1674.63  0.24  ``u_fifo.fb_data_q[13]$_DFF_PP0_``  -0.070        -0.074       5.094        1.077
``fb_data_i[14]``  south  1679.23  0.24  ``u_fifo.fb_data_q[14]$_DFF_PP0_``  -0.054        -0.064       5.082        1.094
``fb_data_i[15]``  south  1683.83  0.24  ``u_fifo.fb_data_q[15]$_DFF_PP0_``  -0.081        -0.086       5.106        1.064
``fb_data_i[16]``  south  1688.43  0.24  ``u_fifo.fb_data_q[16]$_DFF_PP0_``  -0.063        -0.074       5.091        1.085
``fb_data_i[17]``  south  1693.03  0.24  ``u_fifo.fb_data_q[17]$_DFF_PP0_``  -0.078        -0.081       5.097        1.072
``fb_data_i[18]``  south  1697.63  0.24  ``u_fifo.fb_data_q[18]$_DFF_PP0_``  -0.076        -0.079       5.099        1.071
``fb_data_i[19]``  south  1702.23  0.24  ``u_fifo.fb_data_q[19]$_DFF_PP0_``  -0.060        -0.051       5.072        1.085
``fb_data_i[20]``  south  1706.83  0.24  ``u_fifo.fb_data_q[20]$_DFF_PP0_``  -0.068        -0.076       5.096        1.077
``fb_data_i[21]``  south  1711.43  0.24  ``u_fifo.fb_data_q[21]$_DFF_PP0_``  -0.071        -0.081       5.101        1.075
``fb_data_i[22]``  south  1716.03  0.24  ``u_fifo.fb_data_q[22]$_DFF_PP0_``  -0.089        -0.091       5.109        1.058
``fb_data_i[23]``  south  1720.63  0.24  ``u_fifo.fb_data_q[23]$_DFF_PP0_``  -0.081        -0.071       5.090        1.066
=================  =====  =======  ====  ==================================  ============  ===========  ===========  ==========

The feedback lanes' offsets lie from -0.089 ns (``fb_data_i[22]``) to -0.050 ns
(``fb_data_i[12]``), a lane-to-lane spread of 0.039 ns, and the lane farthest from the insertion
is ``fb_data_i[22]`` at 0.091 ns. The worst setup slack is 5.065 ns (``fb_data_i[12]``) and the
worst hold slack 1.058 ns (``fb_data_i[22]``).

Budgets
-------

The block holds the DAC lanes to leave no earlier than 0.65 ns at ff and no later than 3.56 ns
at ss after dac_clk_o, with a spread of at most 1 ns at each corner, and each feedback lane to
within 0.6 ns of the fb_clk_i insertion at ss and at ff.

Every lane meets these budgets.
