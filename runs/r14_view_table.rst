.. Written by scripts/view_table.py from build/ceq/views/ceq_slow.lib and build/ceq/views/ceq_fast.lib of run r14, against the budgets of constraints/ceq_func.sdc

Budgets are the SDC's port delays, counted from the mean clock arrival at the registers. Liberty figures are counted from the clock pin, the setup and hold of the worst input and the clock to output of the slowest and fastest output at its SDC load. Margins bracket the mean arrival by the clock pin's insertion delay: setup margins take the later end for inputs and the earlier end for outputs, hold margins the other way round. They leave out clock uncertainty and derates, so they are no substitute for timing the block in place.

.. table:: Clock pins at the slow corner (ceq_slow.lib)

   =========  ===========  ==================  ==================
   Clock pin  Period (ns)  Insertion min (ns)  Insertion max (ns)
   =========  ===========  ==================  ==================
   clk_axi    20.0         2.203               2.274
   clk_core   10.0         1.708               2.312
   =========  ===========  ==================  ==================

.. table:: Port groups at the slow corner (ceq_slow.lib)

   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================
   Ports                                             Clock     Pins  Budget max (ns)  Budget min (ns)  Setup or clock to output max (ns)  Hold or clock to output min (ns)  Setup margin (ns)  Hold margin (ns)
   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================
   in_data[47:0], in_valid (stream in)               clk_core  49    4.000            0.000            -0.200                             1.370                             3.888              0.338
   in_ready (stream in)                              clk_core  1     4.000            0.000            3.420                              3.334                             4.288              1.022
   out_data[63:0], out_last, out_valid (stream out)  clk_core  66    4.500            0.000            3.187                              2.815                             4.021              0.504
   s_axi_* inputs (AXI4-Lite)                        clk_axi   56    11.000           0.000            -0.063                             1.733                             6.788              0.470
   s_axi_* outputs (AXI4-Lite)                       clk_axi   37    11.000           0.000            3.589                              2.887                             7.614              0.613
   irq (interrupt)                                   clk_axi   1     11.000           0.000            2.975                              2.950                             8.228              0.675
   scan_in[7] (scan)                                 clk_axi   1     5.000            0.000            -0.966                             1.126                             13.692             1.077
   scan_in[6:0] (scan)                               clk_core  7     2.500            0.000            -0.808                             1.570                             5.996              0.138
   scan_out[6:0] (scan)                              clk_core  7     2.500            0.000            3.440                              2.917                             5.768              0.605
   scan_out[7] (scan)                                clk_axi   1     5.000            0.000            2.915                              2.894                             14.288             0.620
   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================

Ports with a budget but no arc to that clock in the slow view: s_axi_araddr[0] (clk_axi), s_axi_araddr[1] (clk_axi), s_axi_arprot[0] (clk_axi), s_axi_arprot[1] (clk_axi), s_axi_arprot[2] (clk_axi), s_axi_awaddr[0] (clk_axi), s_axi_awaddr[1] (clk_axi), s_axi_awprot[0] (clk_axi), s_axi_awprot[1] (clk_axi), s_axi_awprot[2] (clk_axi), s_axi_wdata[15] (clk_axi), s_axi_wdata[28] (clk_axi), s_axi_wdata[29] (clk_axi), s_axi_wdata[30] (clk_axi), s_axi_wdata[31] (clk_axi), s_axi_bresp[0] (clk_axi), s_axi_rdata[28] (clk_axi), s_axi_rdata[29] (clk_axi), s_axi_rresp[0] (clk_axi), scan_en (clk_axi), scan_en (clk_core).

.. table:: Clock pins at the fast corner (ceq_fast.lib)

   =========  ===========  ==================  ==================
   Clock pin  Period (ns)  Insertion min (ns)  Insertion max (ns)
   =========  ===========  ==================  ==================
   clk_axi    20.0         0.923               0.959
   clk_core   10.0         0.629               0.948
   =========  ===========  ==================  ==================

.. table:: Port groups at the fast corner (ceq_fast.lib)

   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================
   Ports                                             Clock     Pins  Budget max (ns)  Budget min (ns)  Setup or clock to output max (ns)  Hold or clock to output min (ns)  Setup margin (ns)  Hold margin (ns)
   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================
   in_data[47:0], in_valid (stream in)               clk_core  49    4.000            0.000            -0.178                             0.585                             5.230              0.044
   in_ready (stream in)                              clk_core  1     4.000            0.000            1.371                              1.343                             5.258              0.395
   out_data[63:0], out_last, out_valid (stream out)  clk_core  66    4.500            0.000            1.283                              1.158                             4.846              0.211
   s_axi_* inputs (AXI4-Lite)                        clk_axi   56    11.000           0.000            -0.076                             0.742                             8.117              0.181
   s_axi_* outputs (AXI4-Lite)                       clk_axi   37    11.000           0.000            1.483                              1.210                             8.441              0.251
   irq (interrupt)                                   clk_axi   1     11.000           0.000            1.234                              1.225                             8.689              0.266
   scan_in[7] (scan)                                 clk_axi   1     5.000            0.000            -0.446                             0.515                             14.486             0.408
   scan_in[6:0] (scan)                               clk_core  7     2.500            0.000            -0.366                             0.660                             6.919              -0.030
   scan_out[6:0] (scan)                              clk_core  7     2.500            0.000            1.356                              1.161                             6.773              0.213
   scan_out[7] (scan)                                clk_axi   1     5.000            0.000            1.217                              1.209                             14.706             0.250
   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================

Ports with a budget but no arc to that clock in the fast view: s_axi_araddr[0] (clk_axi), s_axi_araddr[1] (clk_axi), s_axi_arprot[0] (clk_axi), s_axi_arprot[1] (clk_axi), s_axi_arprot[2] (clk_axi), s_axi_awaddr[0] (clk_axi), s_axi_awaddr[1] (clk_axi), s_axi_awprot[0] (clk_axi), s_axi_awprot[1] (clk_axi), s_axi_awprot[2] (clk_axi), s_axi_wdata[15] (clk_axi), s_axi_wdata[28] (clk_axi), s_axi_wdata[29] (clk_axi), s_axi_wdata[30] (clk_axi), s_axi_wdata[31] (clk_axi), s_axi_bresp[0] (clk_axi), s_axi_rdata[28] (clk_axi), s_axi_rdata[29] (clk_axi), s_axi_rresp[0] (clk_axi), scan_en (clk_axi), scan_en (clk_core).
