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
``dac_clk_o``  3.696               4.085              1.374               1.518
``fb_clk_i``   1.399               1.551              0.511               0.568
=============  ==================  =================  ==================  =================

ss_100C_1v60
------------

==================  =====  =======  ====  ==========================  ========  ======  ===========  ==========
DAC lane            Side   x        y     Launching register          Earliest  Latest  Setup slack  Hold slack
==================  =====  =======  ====  ==========================  ========  ======  ===========  ==========
``dac_data_o[0]``   south  1377.01  0.24  ``dac_data_q[0]$_DFF_P_``   2.924     3.546   0.015        2.274
``dac_data_o[1]``   south  1381.61  0.24  ``dac_data_q[1]$_DFF_P_``   2.816     3.457   0.104        2.166
``dac_data_o[2]``   south  1386.21  0.24  ``dac_data_q[2]$_DFF_P_``   2.827     3.407   0.154        2.177
``dac_data_o[3]``   south  1390.81  0.24  ``dac_data_q[3]$_DFF_P_``   2.848     3.539   0.022        2.198
``dac_data_o[4]``   south  1395.41  0.24  ``dac_data_q[4]$_DFF_P_``   2.804     3.495   0.066        2.154
``dac_data_o[5]``   south  1400.01  0.24  ``dac_data_q[5]$_DFF_P_``   2.853     3.435   0.126        2.203
``dac_data_o[6]``   south  1404.61  0.24  ``dac_data_q[6]$_DFF_P_``   2.866     3.447   0.114        2.216
``dac_data_o[7]``   south  1409.21  0.24  ``dac_data_q[7]$_DFF_P_``   2.795     3.491   0.070        2.145
``dac_data_o[8]``   south  1413.81  0.24  ``dac_data_q[8]$_DFF_P_``   2.791     3.403   0.158        2.141
``dac_data_o[9]``   south  1418.41  0.24  ``dac_data_q[9]$_DFF_P_``   2.798     3.485   0.076        2.148
``dac_data_o[10]``  south  1423.01  0.24  ``dac_data_q[10]$_DFF_P_``  3.027     3.561   0.000        2.377
``dac_data_o[11]``  south  1427.61  0.24  ``dac_data_q[11]$_DFF_P_``  2.836     3.410   0.151        2.186
``dac_data_o[12]``  south  1432.21  0.24  ``dac_data_q[12]$_DFF_P_``  2.831     3.421   0.140        2.181
``dac_data_o[13]``  south  1436.81  0.24  ``dac_data_q[13]$_DFF_P_``  2.864     3.439   0.122        2.214
``dac_data_o[14]``  south  1446.01  0.24  ``dac_data_q[14]$_DFF_P_``  2.806     3.501   0.060        2.156
``dac_data_o[15]``  south  1450.61  0.24  ``dac_data_q[15]$_DFF_P_``  3.034     3.518   0.043        2.384
``dac_data_o[16]``  south  1455.21  0.24  ``dac_data_q[16]$_DFF_P_``  2.850     3.431   0.130        2.200
``dac_data_o[17]``  south  1459.81  0.24  ``dac_data_q[17]$_DFF_P_``  2.852     3.431   0.130        2.202
``dac_data_o[18]``  south  1464.41  0.24  ``dac_data_q[18]$_DFF_P_``  2.830     3.503   0.058        2.180
``dac_data_o[19]``  south  1469.01  0.24  ``dac_data_q[19]$_DFF_P_``  2.825     3.419   0.142        2.175
``dac_data_o[20]``  south  1473.61  0.24  ``dac_data_q[20]$_DFF_P_``  2.867     3.448   0.113        2.217
``dac_data_o[21]``  south  1478.21  0.24  ``dac_data_q[21]$_DFF_P_``  2.836     3.529   0.032        2.186
``dac_data_o[22]``  south  1482.81  0.24  ``dac_data_q[22]$_DFF_P_``  2.788     3.478   0.083        2.138
``dac_data_o[23]``  south  1487.41  0.24  ``dac_data_q[23]$_DFF_P_``  2.963     3.550   0.011        2.313
``dac_data_o[24]``  south  1492.01  0.24  ``dac_data_q[24]$_DFF_P_``  2.822     3.408   0.153        2.172
``dac_data_o[25]``  south  1496.61  0.24  ``dac_data_q[25]$_DFF_P_``  2.979     3.531   0.030        2.329
``dac_data_o[26]``  south  1501.21  0.24  ``dac_data_q[26]$_DFF_P_``  2.824     3.398   0.163        2.174
``dac_data_o[27]``  south  1505.81  0.24  ``dac_data_q[27]$_DFF_P_``  2.965     3.506   0.055        2.315
==================  =====  =======  ====  ==========================  ========  ======  ===========  ==========

The DAC lanes leave from 2.788 ns (``dac_data_o[22]``) to 3.561 ns (``dac_data_o[10]``) after
dac_clk_o, with a lane-to-lane spread of 0.246 ns. The worst setup slack is 0.000 ns
(``dac_data_o[10]``) and the worst hold slack 2.138 ns (``dac_data_o[22]``).

=================  =====  =======  ====  ==================================  ============  ===========  ===========  ==========
Feedback lane      Side   x        y     Capturing register                  Early offset  Late offset  Setup slack  Hold slack
=================  =====  =======  ====  ==================================  ============  ===========  ===========  ==========
``fb_data_i[0]``   south  1610.23  0.24  ``u_fifo.fb_data_q[0]$_DFF_PP0_``   -0.101        0.029        4.431        1.106
``fb_data_i[1]``   south  1614.83  0.24  ``u_fifo.fb_data_q[1]$_DFF_PP0_``   -0.081        0.044        4.410        1.127
``fb_data_i[2]``   south  1619.43  0.24  ``u_fifo.fb_data_q[2]$_DFF_PP0_``   -0.071        0.057        4.398        1.142
``fb_data_i[3]``   south  1624.03  0.24  ``u_fifo.fb_data_q[3]$_DFF_PP0_``   -0.080        0.049        4.407        1.132
``fb_data_i[4]``   south  1628.63  0.24  ``u_fifo.fb_data_q[4]$_DFF_PP0_``   -0.112        0.023        4.433        1.095
``fb_data_i[5]``   south  1633.23  0.24  ``u_fifo.fb_data_q[5]$_DFF_PP0_``   -0.076        0.054        4.402        1.130
``fb_data_i[6]``   south  1637.83  0.24  ``u_fifo.fb_data_q[6]$_DFF_PP0_``   -0.089        0.039        4.421        1.119
``fb_data_i[7]``   south  1642.43  0.24  ``u_fifo.fb_data_q[7]$_DFF_PP0_``   0.017         0.137        4.317        1.231
``fb_data_i[8]``   south  1647.03  0.24  ``u_fifo.fb_data_q[8]$_DFF_PP0_``   -0.068        0.064        4.390        1.147
``fb_data_i[9]``   south  1651.63  0.24  ``u_fifo.fb_data_q[9]$_DFF_PP0_``   -0.069        0.070        4.386        1.143
``fb_data_i[10]``  south  1656.23  0.24  ``u_fifo.fb_data_q[10]$_DFF_PP0_``  -0.062        0.065        4.393        1.148
``fb_data_i[11]``  south  1660.83  0.24  ``u_fifo.fb_data_q[11]$_DFF_PP0_``  -0.095        0.034        4.426        1.113
``fb_data_i[12]``  south  1670.03  0.24  ``u_fifo.fb_data_q[12]$_DFF_PP0_``  0.009         0.131        4.323        1.223
``fb_data_i[13]``  south  1674.63  0.24  ``u_fifo.fb_data_q[13]$_DFF_PP0_``  -0.085        0.047        4.407        1.129
``fb_data_i[14]``  south  1679.23  0.24  ``u_fifo.fb_data_q[14]$_DFF_PP0_``  -0.066        0.056        4.402        1.144
``fb_data_i[15]``  south  1683.83  0.24  ``u_fifo.fb_data_q[15]$_DFF_PP0_``  -0.072        0.058        4.397        1.136
``fb_data_i[16]``  south  1688.43  0.24  ``u_fifo.fb_data_q[16]$_DFF_PP0_``  -0.090        0.038        4.422        1.118
``fb_data_i[17]``  south  1693.03  0.24  ``u_fifo.fb_data_q[17]$_DFF_PP0_``  -0.094        0.043        4.417        1.115
``fb_data_i[18]``  south  1697.63  0.24  ``u_fifo.fb_data_q[18]$_DFF_PP0_``  -0.128        0.009        4.451        1.080
``fb_data_i[19]``  south  1702.23  0.24  ``u_fifo.fb_data_q[19]$_DFF_PP0_``  -0.078        0.051        4.408        1.131
``fb_data_i[20]``  south  1706.83  0.24  ``u_fifo.fb_data_q[20]$_DFF_PP0_``  -0.085        0.045        4.414        1.124
``fb_data_i[21]``  south  1711.43  0.24  ``u_fifo.fb_data_q[21]$_DFF_PP0_``  -0.073        0.049        4.410        1.136
``fb_data_i[22]``  south  1716.03  0.24  ``u_fifo.fb_data_q[22]$_DFF_PP0_``  -0.101        0.029        4.428        1.110
``fb_data_i[23]``  south  1720.63  0.24  ``u_fifo.fb_data_q[23]$_DFF_PP0_``  -0.101        0.029        4.428        1.109
=================  =====  =======  ====  ==================================  ============  ===========  ===========  ==========

The feedback lanes' offsets lie from -0.128 ns (``fb_data_i[18]``) to 0.137 ns
(``fb_data_i[7]``), a lane-to-lane spread of 0.265 ns, and the lane farthest from the insertion
is ``fb_data_i[7]`` at 0.137 ns. The worst setup slack is 4.317 ns (``fb_data_i[7]``) and the
worst hold slack 1.080 ns (``fb_data_i[18]``).

ff_n40C_1v95
------------

==================  =====  =======  ====  ==========================  ========  ======  ===========  ==========
DAC lane            Side   x        y     Launching register          Earliest  Latest  Setup slack  Hold slack
==================  =====  =======  ====  ==========================  ========  ======  ===========  ==========
``dac_data_o[0]``   south  1377.01  0.24  ``dac_data_q[0]$_DFF_P_``   0.981     1.127   2.434        0.331
``dac_data_o[1]``   south  1381.61  0.24  ``dac_data_q[1]$_DFF_P_``   0.939     1.094   2.467        0.289
``dac_data_o[2]``   south  1386.21  0.24  ``dac_data_q[2]$_DFF_P_``   0.944     1.074   2.487        0.294
``dac_data_o[3]``   south  1390.81  0.24  ``dac_data_q[3]$_DFF_P_``   0.942     1.091   2.470        0.292
``dac_data_o[4]``   south  1395.41  0.24  ``dac_data_q[4]$_DFF_P_``   0.930     1.080   2.481        0.280
``dac_data_o[5]``   south  1400.01  0.24  ``dac_data_q[5]$_DFF_P_``   0.950     1.081   2.480        0.300
``dac_data_o[6]``   south  1404.61  0.24  ``dac_data_q[6]$_DFF_P_``   0.954     1.085   2.476        0.304
``dac_data_o[7]``   south  1409.21  0.24  ``dac_data_q[7]$_DFF_P_``   0.927     1.078   2.483        0.277
``dac_data_o[8]``   south  1413.81  0.24  ``dac_data_q[8]$_DFF_P_``   0.930     1.073   2.488        0.280
``dac_data_o[9]``   south  1418.41  0.24  ``dac_data_q[9]$_DFF_P_``   0.930     1.079   2.482        0.280
``dac_data_o[10]``  south  1423.01  0.24  ``dac_data_q[10]$_DFF_P_``  1.014     1.161   2.400        0.364
``dac_data_o[11]``  south  1427.61  0.24  ``dac_data_q[11]$_DFF_P_``  0.946     1.075   2.486        0.296
``dac_data_o[12]``  south  1432.21  0.24  ``dac_data_q[12]$_DFF_P_``  0.944     1.077   2.484        0.294
``dac_data_o[13]``  south  1436.81  0.24  ``dac_data_q[13]$_DFF_P_``  0.957     1.084   2.477        0.307
``dac_data_o[14]``  south  1446.01  0.24  ``dac_data_q[14]$_DFF_P_``  0.930     1.080   2.481        0.280
``dac_data_o[15]``  south  1450.61  0.24  ``dac_data_q[15]$_DFF_P_``  0.994     1.159   2.402        0.344
``dac_data_o[16]``  south  1455.21  0.24  ``dac_data_q[16]$_DFF_P_``  0.949     1.080   2.481        0.299
``dac_data_o[17]``  south  1459.81  0.24  ``dac_data_q[17]$_DFF_P_``  0.951     1.081   2.480        0.301
``dac_data_o[18]``  south  1464.41  0.24  ``dac_data_q[18]$_DFF_P_``  0.940     1.085   2.476        0.290
``dac_data_o[19]``  south  1469.01  0.24  ``dac_data_q[19]$_DFF_P_``  0.943     1.077   2.484        0.293
``dac_data_o[20]``  south  1473.61  0.24  ``dac_data_q[20]$_DFF_P_``  0.955     1.086   2.475        0.305
``dac_data_o[21]``  south  1478.21  0.24  ``dac_data_q[21]$_DFF_P_``  0.939     1.089   2.472        0.289
``dac_data_o[22]``  south  1482.81  0.24  ``dac_data_q[22]$_DFF_P_``  0.924     1.074   2.487        0.274
``dac_data_o[23]``  south  1487.41  0.24  ``dac_data_q[23]$_DFF_P_``  0.990     1.124   2.437        0.340
``dac_data_o[24]``  south  1492.01  0.24  ``dac_data_q[24]$_DFF_P_``  0.945     1.079   2.482        0.295
``dac_data_o[25]``  south  1496.61  0.24  ``dac_data_q[25]$_DFF_P_``  1.004     1.145   2.416        0.354
``dac_data_o[26]``  south  1501.21  0.24  ``dac_data_q[26]$_DFF_P_``  0.942     1.073   2.488        0.292
``dac_data_o[27]``  south  1505.81  0.24  ``dac_data_q[27]$_DFF_P_``  0.999     1.142   2.419        0.349
==================  =====  =======  ====  ==========================  ========  ======  ===========  ==========

The DAC lanes leave from 0.924 ns (``dac_data_o[22]``) to 1.161 ns (``dac_data_o[10]``) after
dac_clk_o, with a lane-to-lane spread of 0.090 ns. The worst setup slack is 2.400 ns
(``dac_data_o[10]``) and the worst hold slack 0.274 ns (``dac_data_o[22]``).

=================  =====  =======  ====  ==================================  ============  ===========  ===========  ==========
Feedback lane      Side   x        y     Capturing register                  Early offset  Late offset  Setup slack  Hold slack
=================  =====  =======  ====  ==================================  ============  ===========  ===========  ==========
``fb_data_i[0]``   south  1610.23  0.24  ``u_fifo.fb_data_q[0]$_DFF_PP0_``   -0.055        -0.063       5.097        1.098
``fb_data_i[1]``   south  1614.83  0.24  ``u_fifo.fb_data_q[1]$_DFF_PP0_``   -0.049        -0.059       5.092        1.105
``fb_data_i[2]``   south  1619.43  0.24  ``u_fifo.fb_data_q[2]$_DFF_PP0_``   -0.046        -0.055       5.087        1.109
``fb_data_i[3]``   south  1624.03  0.24  ``u_fifo.fb_data_q[3]$_DFF_PP0_``   -0.048        -0.057       5.090        1.106
``fb_data_i[4]``   south  1628.63  0.24  ``u_fifo.fb_data_q[4]$_DFF_PP0_``   -0.057        -0.065       5.098        1.096
``fb_data_i[5]``   south  1633.23  0.24  ``u_fifo.fb_data_q[5]$_DFF_PP0_``   -0.047        -0.056       5.089        1.106
``fb_data_i[6]``   south  1637.83  0.24  ``u_fifo.fb_data_q[6]$_DFF_PP0_``   -0.050        -0.060       5.093        1.103
``fb_data_i[7]``   south  1642.43  0.24  ``u_fifo.fb_data_q[7]$_DFF_PP0_``   -0.018        -0.033       5.065        1.137
``fb_data_i[8]``   south  1647.03  0.24  ``u_fifo.fb_data_q[8]$_DFF_PP0_``   -0.044        -0.052       5.084        1.111
``fb_data_i[9]``   south  1651.63  0.24  ``u_fifo.fb_data_q[9]$_DFF_PP0_``   -0.042        -0.046       5.078        1.113
``fb_data_i[10]``  south  1656.23  0.24  ``u_fifo.fb_data_q[10]$_DFF_PP0_``  -0.042        -0.052       5.085        1.112
``fb_data_i[11]``  south  1660.83  0.24  ``u_fifo.fb_data_q[11]$_DFF_PP0_``  -0.052        -0.061       5.095        1.101
``fb_data_i[12]``  south  1670.03  0.24  ``u_fifo.fb_data_q[12]$_DFF_PP0_``  -0.021        -0.035       5.067        1.134
``fb_data_i[13]``  south  1674.63  0.24  ``u_fifo.fb_data_q[13]$_DFF_PP0_``  -0.050        -0.058       5.090        1.105
``fb_data_i[14]``  south  1679.23  0.24  ``u_fifo.fb_data_q[14]$_DFF_PP0_``  -0.044        -0.056       5.088        1.110
``fb_data_i[15]``  south  1683.83  0.24  ``u_fifo.fb_data_q[15]$_DFF_PP0_``  -0.046        -0.055       5.088        1.108
``fb_data_i[16]``  south  1688.43  0.24  ``u_fifo.fb_data_q[16]$_DFF_PP0_``  -0.051        -0.061       5.095        1.101
``fb_data_i[17]``  south  1693.03  0.24  ``u_fifo.fb_data_q[17]$_DFF_PP0_``  -0.052        -0.060       5.093        1.101
``fb_data_i[18]``  south  1697.63  0.24  ``u_fifo.fb_data_q[18]$_DFF_PP0_``  -0.063        -0.069       5.102        1.090
``fb_data_i[19]``  south  1702.23  0.24  ``u_fifo.fb_data_q[19]$_DFF_PP0_``  -0.048        -0.058       5.091        1.105
``fb_data_i[20]``  south  1706.83  0.24  ``u_fifo.fb_data_q[20]$_DFF_PP0_``  -0.050        -0.059       5.092        1.103
``fb_data_i[21]``  south  1711.43  0.24  ``u_fifo.fb_data_q[21]$_DFF_PP0_``  -0.047        -0.059       5.091        1.107
``fb_data_i[22]``  south  1716.03  0.24  ``u_fifo.fb_data_q[22]$_DFF_PP0_``  -0.055        -0.064       5.096        1.099
``fb_data_i[23]``  south  1720.63  0.24  ``u_fifo.fb_data_q[23]$_DFF_PP0_``  -0.055        -0.064       5.097        1.098
=================  =====  =======  ====  ==================================  ============  ===========  ===========  ==========

The feedback lanes' offsets lie from -0.063 ns (``fb_data_i[18]``) to -0.033 ns
(``fb_data_i[7]``), a lane-to-lane spread of 0.030 ns, and the lane farthest from the insertion
is ``fb_data_i[18]`` at 0.069 ns. The worst setup slack is 5.065 ns (``fb_data_i[7]``) and the
worst hold slack 1.090 ns (``fb_data_i[18]``).

Budgets
-------

The block holds the DAC lanes to leave no earlier than 0.65 ns at ff and no later than 3.56 ns
at ss after dac_clk_o, with a spread of at most 1 ns at each corner, and each feedback lane to
within 0.6 ns of the fb_clk_i insertion at ss and at ff.

These budgets are missed:

- ss_100C_1v60: dac_data_o[10] leaves 3.561 ns after dac_clk_o, over 3.56
