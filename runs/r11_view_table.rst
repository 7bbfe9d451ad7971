.. Written by scripts/view_table.py from build/ceq/views/ceq_slow.lib and build/ceq/views/ceq_fast.lib of run r11, against the budgets of constraints/ceq_func.sdc

Budgets are the SDC's port delays, counted from the mean clock arrival at the registers. Liberty figures are counted from the clock pin, the setup and hold of the worst input and the clock to output of the slowest and fastest output at its SDC load. Margins bracket the mean arrival by the clock pin's insertion delay: setup margins take the later end for inputs and the earlier end for outputs, hold margins the other way round. They leave out clock uncertainty and derates, so they are no substitute for timing the block in place.

.. table:: Clock pins at the slow corner (ceq_slow.lib)

   =========  ===========  ==================  ==================
   Clock pin  Period (ns)  Insertion min (ns)  Insertion max (ns)
   =========  ===========  ==================  ==================
   clk_axi    20.0         2.352               2.471
   clk_core   10.0         1.917               2.771
   =========  ===========  ==================  ==================

.. table:: Port groups at the slow corner (ceq_slow.lib)

   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================
   Ports                                             Clock     Pins  Budget max (ns)  Budget min (ns)  Setup or clock to output max (ns)  Hold or clock to output min (ns)  Setup margin (ns)  Hold margin (ns)
   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================
   in_data[47:0], in_valid (stream in)               clk_core  49    4.000            0.000            -0.112                             1.606                             3.341              0.311
   in_ready (stream in)                              clk_core  1     4.000            0.000            3.412                              3.349                             4.505              0.578
   out_data[63:0], out_last, out_valid (stream out)  clk_core  66    4.500            0.000            3.126                              2.819                             4.291              0.048
   s_axi_* inputs (AXI4-Lite)                        clk_axi   56    11.000           0.000            -0.299                             1.809                             6.829              0.543
   s_axi_* outputs (AXI4-Lite)                       clk_axi   37    11.000           0.000            3.395                              3.012                             7.956              0.541
   irq (interrupt)                                   clk_axi   1     11.000           0.000            3.125                              3.098                             8.226              0.628
   scan_in[7] (scan)                                 clk_axi   1     5.000            0.000            -1.122                             1.305                             13.652             1.046
   scan_in[6:0] (scan)                               clk_core  7     2.500            0.000            -0.848                             1.809                             5.577              0.108
   scan_out[6:0] (scan)                              clk_core  7     2.500            0.000            3.905                              3.205                             5.512              0.434
   scan_out[7] (scan)                                clk_axi   1     5.000            0.000            3.075                              3.053                             14.277             0.583
   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================

Ports with a budget but no arc to that clock in the slow view: s_axi_araddr[0] (clk_axi), s_axi_araddr[1] (clk_axi), s_axi_arprot[0] (clk_axi), s_axi_arprot[1] (clk_axi), s_axi_arprot[2] (clk_axi), s_axi_awaddr[0] (clk_axi), s_axi_awaddr[1] (clk_axi), s_axi_awprot[0] (clk_axi), s_axi_awprot[1] (clk_axi), s_axi_awprot[2] (clk_axi), s_axi_wdata[15] (clk_axi), s_axi_wdata[28] (clk_axi), s_axi_wdata[29] (clk_axi), s_axi_wdata[30] (clk_axi), s_axi_wdata[31] (clk_axi), s_axi_bresp[0] (clk_axi), s_axi_rdata[28] (clk_axi), s_axi_rdata[29] (clk_axi), s_axi_rresp[0] (clk_axi), scan_en (clk_axi), scan_en (clk_core).

.. table:: Clock pins at the fast corner (ceq_fast.lib)

   =========  ===========  ==================  ==================
   Clock pin  Period (ns)  Insertion min (ns)  Insertion max (ns)
   =========  ===========  ==================  ==================
   clk_axi    20.0         0.998               1.055
   clk_core   10.0         0.764               1.171
   =========  ===========  ==================  ==================

.. table:: Port groups at the fast corner (ceq_fast.lib)

   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================
   Ports                                             Clock     Pins  Budget max (ns)  Budget min (ns)  Setup or clock to output max (ns)  Hold or clock to output min (ns)  Setup margin (ns)  Hold margin (ns)
   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================
   in_data[47:0], in_valid (stream in)               clk_core  49    4.000            0.000            -0.137                             0.731                             4.966              0.033
   in_ready (stream in)                              clk_core  1     4.000            0.000            1.413                              1.391                             5.351              0.220
   out_data[63:0], out_last, out_valid (stream out)  clk_core  66    4.500            0.000            1.306                              1.201                             4.957              0.030
   s_axi_* inputs (AXI4-Lite)                        clk_axi   56    11.000           0.000            -0.195                             0.787                             8.140              0.212
   s_axi_* outputs (AXI4-Lite)                       clk_axi   37    11.000           0.000            1.421                              1.278                             8.577              0.224
   irq (interrupt)                                   clk_axi   1     11.000           0.000            1.318                              1.308                             8.680              0.254
   scan_in[7] (scan)                                 clk_axi   1     5.000            0.000            -0.525                             0.609                             14.470             0.389
   scan_in[6:0] (scan)                               clk_core  7     2.500            0.000            -0.430                             0.759                             6.758              0.005
   scan_out[6:0] (scan)                              clk_core  7     2.500            0.000            1.577                              1.323                             6.686              0.152
   scan_out[7] (scan)                                clk_axi   1     5.000            0.000            1.304                              1.296                             14.694             0.241
   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================

Ports with a budget but no arc to that clock in the fast view: s_axi_araddr[0] (clk_axi), s_axi_araddr[1] (clk_axi), s_axi_arprot[0] (clk_axi), s_axi_arprot[1] (clk_axi), s_axi_arprot[2] (clk_axi), s_axi_awaddr[0] (clk_axi), s_axi_awaddr[1] (clk_axi), s_axi_awprot[0] (clk_axi), s_axi_awprot[1] (clk_axi), s_axi_awprot[2] (clk_axi), s_axi_wdata[15] (clk_axi), s_axi_wdata[28] (clk_axi), s_axi_wdata[29] (clk_axi), s_axi_wdata[30] (clk_axi), s_axi_wdata[31] (clk_axi), s_axi_bresp[0] (clk_axi), s_axi_rdata[28] (clk_axi), s_axi_rdata[29] (clk_axi), s_axi_rresp[0] (clk_axi), scan_en (clk_axi), scan_en (clk_core).
