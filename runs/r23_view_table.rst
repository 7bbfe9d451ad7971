.. Written by scripts/view_table.py from build/ceq_eco/views/ceq_slow.lib and build/ceq_eco/views/ceq_fast.lib of run r23, against the budgets of constraints/ceq_func.sdc

Budgets are the SDC's port delays, counted from the mean clock arrival at the registers. Liberty figures are counted from the clock pin, the setup and hold of the worst input and the clock to output of the slowest and fastest output at its SDC load. Margins bracket the mean arrival by the clock pin's insertion delay: setup margins take the later end for inputs and the earlier end for outputs, hold margins the other way round. They leave out clock uncertainty and derates, so they are no substitute for timing the block in place.

.. table:: Clock pins at the slow corner (ceq_slow.lib)

   =========  ===========  ==================  ==================
   Clock pin  Period (ns)  Insertion min (ns)  Insertion max (ns)
   =========  ===========  ==================  ==================
   clk_axi    20.0         2.117               2.179
   clk_core   10.0         1.636               2.231
   =========  ===========  ==================  ==================

.. table:: Port groups at the slow corner (ceq_slow.lib)

   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================
   Ports                                             Clock     Pins  Budget max (ns)  Budget min (ns)  Setup or clock to output max (ns)  Hold or clock to output min (ns)  Setup margin (ns)  Hold margin (ns)
   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================
   in_data[47:0], in_valid (stream in)               clk_core  49    4.000            0.000            0.822                              1.136                             2.947              0.500
   in_ready (stream in)                              clk_core  1     4.000            0.000            3.771                              3.633                             3.865              1.402
   out_data[63:0], out_last, out_valid (stream out)  clk_core  66    4.500            0.000            3.105                              2.703                             4.031              0.472
   s_axi_* inputs (AXI4-Lite)                        clk_axi   56    11.000           0.000            2.440                              1.378                             4.382              0.740
   s_axi_* outputs (AXI4-Lite)                       clk_axi   37    11.000           0.000            3.518                              2.793                             7.599              0.614
   irq (interrupt)                                   clk_axi   1     11.000           0.000            2.889                              2.864                             8.228              0.685
   scan_in[7] (scan)                                 clk_axi   1     5.000            0.000            -1.010                             1.163                             13.831             0.954
   scan_in[6:0] (scan)                               clk_core  7     2.500            0.000            -0.710                             1.090                             5.979              0.546
   scan_out[6:0] (scan)                              clk_core  7     2.500            0.000            3.363                              2.964                             5.773              0.733
   scan_out[7] (scan)                                clk_axi   1     5.000            0.000            3.179                              3.112                             13.939             0.933
   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================

Ports with a budget but no arc to that clock in the slow view: s_axi_araddr[0] (clk_axi), s_axi_araddr[1] (clk_axi), s_axi_arprot[0] (clk_axi), s_axi_arprot[1] (clk_axi), s_axi_arprot[2] (clk_axi), s_axi_awaddr[0] (clk_axi), s_axi_awaddr[1] (clk_axi), s_axi_awprot[0] (clk_axi), s_axi_awprot[1] (clk_axi), s_axi_awprot[2] (clk_axi), s_axi_wdata[15] (clk_axi), s_axi_wdata[28] (clk_axi), s_axi_wdata[29] (clk_axi), s_axi_wdata[30] (clk_axi), s_axi_wdata[31] (clk_axi), s_axi_bresp[0] (clk_axi), s_axi_rdata[28] (clk_axi), s_axi_rdata[29] (clk_axi), s_axi_rresp[0] (clk_axi), scan_en (clk_axi), scan_en (clk_core).

.. table:: Clock pins at the fast corner (ceq_fast.lib)

   =========  ===========  ==================  ==================
   Clock pin  Period (ns)  Insertion min (ns)  Insertion max (ns)
   =========  ===========  ==================  ==================
   clk_axi    20.0         0.893               0.926
   clk_core   10.0         0.635               0.939
   =========  ===========  ==================  ==================

.. table:: Port groups at the fast corner (ceq_fast.lib)

   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================
   Ports                                             Clock     Pins  Budget max (ns)  Budget min (ns)  Setup or clock to output max (ns)  Hold or clock to output min (ns)  Setup margin (ns)  Hold margin (ns)
   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================
   in_data[47:0], in_valid (stream in)               clk_core  49    4.000            0.000            0.259                              0.488                             4.801              0.147
   in_ready (stream in)                              clk_core  1     4.000            0.000            1.525                              1.475                             5.110              0.535
   out_data[63:0], out_last, out_valid (stream out)  clk_core  66    4.500            0.000            1.267                              1.123                             4.868              0.184
   s_axi_* inputs (AXI4-Lite)                        clk_axi   56    11.000           0.000            0.804                              0.615                             7.270              0.277
   s_axi_* outputs (AXI4-Lite)                       clk_axi   37    11.000           0.000            1.449                              1.178                             8.444              0.253
   irq (interrupt)                                   clk_axi   1     11.000           0.000            1.206                              1.196                             8.686              0.271
   scan_in[7] (scan)                                 clk_axi   1     5.000            0.000            -0.455                             0.517                             14.529             0.376
   scan_in[6:0] (scan)                               clk_core  7     2.500            0.000            -0.307                             0.480                             6.867              0.155
   scan_out[6:0] (scan)                              clk_core  7     2.500            0.000            1.395                              1.182                             6.740              0.242
   scan_out[7] (scan)                                clk_axi   1     5.000            0.000            1.310                              1.286                             14.583             0.360
   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================

Ports with a budget but no arc to that clock in the fast view: s_axi_araddr[0] (clk_axi), s_axi_araddr[1] (clk_axi), s_axi_arprot[0] (clk_axi), s_axi_arprot[1] (clk_axi), s_axi_arprot[2] (clk_axi), s_axi_awaddr[0] (clk_axi), s_axi_awaddr[1] (clk_axi), s_axi_awprot[0] (clk_axi), s_axi_awprot[1] (clk_axi), s_axi_awprot[2] (clk_axi), s_axi_wdata[15] (clk_axi), s_axi_wdata[28] (clk_axi), s_axi_wdata[29] (clk_axi), s_axi_wdata[30] (clk_axi), s_axi_wdata[31] (clk_axi), s_axi_bresp[0] (clk_axi), s_axi_rdata[28] (clk_axi), s_axi_rdata[29] (clk_axi), s_axi_rresp[0] (clk_axi), scan_en (clk_axi), scan_en (clk_core).
