.. Written by scripts/view_table.py from build/ceq/views/ceq_slow.lib and build/ceq/views/ceq_fast.lib of run r09, against the budgets of constraints/ceq_func.sdc

Budgets are the SDC's port delays, counted from the mean clock arrival at the registers. Liberty figures are counted from the clock pin, the setup and hold of the worst input and the clock to output of the slowest and fastest output at its SDC load. Margins bracket the mean arrival by the clock pin's insertion delay: setup margins take the later end for inputs and the earlier end for outputs, hold margins the other way round. They leave out clock uncertainty and derates, so they are no substitute for timing the block in place.

.. table:: Clock pins at the slow corner (ceq_slow.lib)

   =========  ===========  ==================  ==================
   Clock pin  Period (ns)  Insertion min (ns)  Insertion max (ns)
   =========  ===========  ==================  ==================
   clk_axi    20.0         2.142               2.264
   clk_core   10.0         1.709               2.705
   =========  ===========  ==================  ==================

.. table:: Port groups at the slow corner (ceq_slow.lib)

   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================
   Ports                                             Clock     Pins  Budget max (ns)  Budget min (ns)  Setup or clock to output max (ns)  Hold or clock to output min (ns)  Setup margin (ns)  Hold margin (ns)
   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================
   in_data[47:0], in_valid (stream in)               clk_core  49    4.000            0.000            0.086                              1.398                             3.208              0.311
   in_ready (stream in)                              clk_core  1     4.000            0.000            3.236                              3.170                             4.473              0.465
   out_data[63:0], out_last, out_valid (stream out)  clk_core  66    4.500            0.000            3.057                              2.697                             4.152              -0.009
   s_axi_* inputs (AXI4-Lite)                        clk_axi   56    11.000           0.000            -0.083                             1.592                             6.819              0.550
   s_axi_* outputs (AXI4-Lite)                       clk_axi   37    11.000           0.000            3.234                              2.814                             7.908              0.550
   irq (interrupt)                                   clk_axi   1     11.000           0.000            2.924                              2.896                             8.219              0.632
   scan_in[7] (scan)                                 clk_axi   1     5.000            0.000            -0.966                             1.147                             13.702             0.996
   scan_in[6:0] (scan)                               clk_core  7     2.500            0.000            -1.039                             1.724                             5.833              -0.015
   scan_out[6:0] (scan)                              clk_core  7     2.500            0.000            3.726                              2.956                             5.483              0.251
   scan_out[7] (scan)                                clk_axi   1     5.000            0.000            2.852                              2.832                             14.290             0.567
   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================

Ports with a budget but no arc to that clock in the slow view: s_axi_araddr[0] (clk_axi), s_axi_araddr[1] (clk_axi), s_axi_arprot[0] (clk_axi), s_axi_arprot[1] (clk_axi), s_axi_arprot[2] (clk_axi), s_axi_awaddr[0] (clk_axi), s_axi_awaddr[1] (clk_axi), s_axi_awprot[0] (clk_axi), s_axi_awprot[1] (clk_axi), s_axi_awprot[2] (clk_axi), s_axi_wdata[15] (clk_axi), s_axi_wdata[28] (clk_axi), s_axi_wdata[29] (clk_axi), s_axi_wdata[30] (clk_axi), s_axi_wdata[31] (clk_axi), s_axi_bresp[0] (clk_axi), s_axi_rdata[28] (clk_axi), s_axi_rdata[29] (clk_axi), s_axi_rresp[0] (clk_axi), scan_en (clk_axi), scan_en (clk_core).

.. table:: Clock pins at the fast corner (ceq_fast.lib)

   =========  ===========  ==================  ==================
   Clock pin  Period (ns)  Insertion min (ns)  Insertion max (ns)
   =========  ===========  ==================  ==================
   clk_axi    20.0         0.909               0.969
   clk_core   10.0         0.675               1.132
   =========  ===========  ==================  ==================

.. table:: Port groups at the fast corner (ceq_fast.lib)

   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================
   Ports                                             Clock     Pins  Budget max (ns)  Budget min (ns)  Setup or clock to output max (ns)  Hold or clock to output min (ns)  Setup margin (ns)  Hold margin (ns)
   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================
   in_data[47:0], in_valid (stream in)               clk_core  49    4.000            0.000            -0.037                             0.642                             4.905              0.033
   in_ready (stream in)                              clk_core  1     4.000            0.000            1.334                              1.311                             5.340              0.179
   out_data[63:0], out_last, out_valid (stream out)  clk_core  66    4.500            0.000            1.269                              1.126                             4.906              -0.006
   s_axi_* inputs (AXI4-Lite)                        clk_axi   56    11.000           0.000            -0.107                             0.693                             8.138              0.216
   s_axi_* outputs (AXI4-Lite)                       clk_axi   37    11.000           0.000            1.344                              1.194                             8.565              0.225
   irq (interrupt)                                   clk_axi   1     11.000           0.000            1.233                              1.222                             8.676              0.254
   scan_in[7] (scan)                                 clk_axi   1     5.000            0.000            -0.455                             0.535                             14.487             0.374
   scan_in[6:0] (scan)                               clk_core  7     2.500            0.000            -0.462                             0.739                             6.830              -0.064
   scan_out[6:0] (scan)                              clk_core  7     2.500            0.000            1.492                              1.224                             6.683              0.092
   scan_out[7] (scan)                                clk_axi   1     5.000            0.000            1.212                              1.204                             14.697             0.236
   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================

Ports with a budget but no arc to that clock in the fast view: s_axi_araddr[0] (clk_axi), s_axi_araddr[1] (clk_axi), s_axi_arprot[0] (clk_axi), s_axi_arprot[1] (clk_axi), s_axi_arprot[2] (clk_axi), s_axi_awaddr[0] (clk_axi), s_axi_awaddr[1] (clk_axi), s_axi_awprot[0] (clk_axi), s_axi_awprot[1] (clk_axi), s_axi_awprot[2] (clk_axi), s_axi_wdata[15] (clk_axi), s_axi_wdata[28] (clk_axi), s_axi_wdata[29] (clk_axi), s_axi_wdata[30] (clk_axi), s_axi_wdata[31] (clk_axi), s_axi_bresp[0] (clk_axi), s_axi_rdata[28] (clk_axi), s_axi_rdata[29] (clk_axi), s_axi_rresp[0] (clk_axi), scan_en (clk_axi), scan_en (clk_core).
