.. Written by scripts/view_table.py from build/ceq_eco/views/ceq_slow.lib and build/ceq_eco/views/ceq_fast.lib of run r22, against the budgets of constraints/ceq_func.sdc

Budgets are the SDC's port delays, counted from the mean clock arrival at the registers. Liberty figures are counted from the clock pin, the setup and hold of the worst input and the clock to output of the slowest and fastest output at its SDC load. Margins bracket the mean arrival by the clock pin's insertion delay: setup margins take the later end for inputs and the earlier end for outputs, hold margins the other way round. They leave out clock uncertainty and derates, so they are no substitute for timing the block in place.

.. table:: Clock pins at the slow corner (ceq_slow.lib)

   =========  ===========  ==================  ==================
   Clock pin  Period (ns)  Insertion min (ns)  Insertion max (ns)
   =========  ===========  ==================  ==================
   clk_axi    20.0         2.117               2.178
   clk_core   10.0         1.636               2.233
   =========  ===========  ==================  ==================

.. table:: Port groups at the slow corner (ceq_slow.lib)

   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================
   Ports                                             Clock     Pins  Budget max (ns)  Budget min (ns)  Setup or clock to output max (ns)  Hold or clock to output min (ns)  Setup margin (ns)  Hold margin (ns)
   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================
   in_data[47:0], in_valid (stream in)               clk_core  49    4.000            0.000            0.822                              1.138                             2.944              0.497
   in_ready (stream in)                              clk_core  1     4.000            0.000            3.768                              3.630                             3.867              1.397
   out_data[63:0], out_last, out_valid (stream out)  clk_core  66    4.500            0.000            3.107                              2.708                             4.028              0.475
   s_axi_* inputs (AXI4-Lite)                        clk_axi   56    11.000           0.000            2.576                              1.374                             4.247              0.742
   s_axi_* outputs (AXI4-Lite)                       clk_axi   37    11.000           0.000            3.521                              2.792                             7.596              0.615
   irq (interrupt)                                   clk_axi   1     11.000           0.000            2.888                              2.863                             8.229              0.685
   scan_in[7] (scan)                                 clk_axi   1     5.000            0.000            -1.008                             1.161                             13.831             0.955
   scan_in[6:0] (scan)                               clk_core  7     2.500            0.000            -0.710                             1.093                             5.977              0.543
   scan_out[6:0] (scan)                              clk_core  7     2.500            0.000            3.349                              2.956                             5.787              0.723
   scan_out[7] (scan)                                clk_axi   1     5.000            0.000            3.169                              3.104                             13.947             0.926
   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================

Ports with a budget but no arc to that clock in the slow view: s_axi_araddr[0] (clk_axi), s_axi_araddr[1] (clk_axi), s_axi_arprot[0] (clk_axi), s_axi_arprot[1] (clk_axi), s_axi_arprot[2] (clk_axi), s_axi_awaddr[0] (clk_axi), s_axi_awaddr[1] (clk_axi), s_axi_awprot[0] (clk_axi), s_axi_awprot[1] (clk_axi), s_axi_awprot[2] (clk_axi), s_axi_wdata[15] (clk_axi), s_axi_wdata[28] (clk_axi), s_axi_wdata[29] (clk_axi), s_axi_wdata[30] (clk_axi), s_axi_wdata[31] (clk_axi), s_axi_bresp[0] (clk_axi), s_axi_rdata[28] (clk_axi), s_axi_rdata[29] (clk_axi), s_axi_rresp[0] (clk_axi), scan_en (clk_axi), scan_en (clk_core).

.. table:: Clock pins at the fast corner (ceq_fast.lib)

   =========  ===========  ==================  ==================
   Clock pin  Period (ns)  Insertion min (ns)  Insertion max (ns)
   =========  ===========  ==================  ==================
   clk_axi    20.0         0.893               0.925
   clk_core   10.0         0.634               0.939
   =========  ===========  ==================  ==================

.. table:: Port groups at the fast corner (ceq_fast.lib)

   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================
   Ports                                             Clock     Pins  Budget max (ns)  Budget min (ns)  Setup or clock to output max (ns)  Hold or clock to output min (ns)  Setup margin (ns)  Hold margin (ns)
   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================
   in_data[47:0], in_valid (stream in)               clk_core  49    4.000            0.000            0.260                              0.488                             4.801              0.146
   in_ready (stream in)                              clk_core  1     4.000            0.000            1.523                              1.473                             5.110              0.534
   out_data[63:0], out_last, out_valid (stream out)  clk_core  66    4.500            0.000            1.268                              1.125                             4.866              0.186
   s_axi_* inputs (AXI4-Lite)                        clk_axi   56    11.000           0.000            0.841                              0.614                             7.234              0.278
   s_axi_* outputs (AXI4-Lite)                       clk_axi   37    11.000           0.000            1.450                              1.178                             8.443              0.253
   irq (interrupt)                                   clk_axi   1     11.000           0.000            1.206                              1.196                             8.687              0.271
   scan_in[7] (scan)                                 clk_axi   1     5.000            0.000            -0.455                             0.516                             14.530             0.376
   scan_in[6:0] (scan)                               clk_core  7     2.500            0.000            -0.307                             0.479                             6.868              0.154
   scan_out[6:0] (scan)                              clk_core  7     2.500            0.000            1.390                              1.182                             6.743              0.242
   scan_out[7] (scan)                                clk_axi   1     5.000            0.000            1.307                              1.283                             14.586             0.358
   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================

Ports with a budget but no arc to that clock in the fast view: s_axi_araddr[0] (clk_axi), s_axi_araddr[1] (clk_axi), s_axi_arprot[0] (clk_axi), s_axi_arprot[1] (clk_axi), s_axi_arprot[2] (clk_axi), s_axi_awaddr[0] (clk_axi), s_axi_awaddr[1] (clk_axi), s_axi_awprot[0] (clk_axi), s_axi_awprot[1] (clk_axi), s_axi_awprot[2] (clk_axi), s_axi_wdata[15] (clk_axi), s_axi_wdata[28] (clk_axi), s_axi_wdata[29] (clk_axi), s_axi_wdata[30] (clk_axi), s_axi_wdata[31] (clk_axi), s_axi_bresp[0] (clk_axi), s_axi_rdata[28] (clk_axi), s_axi_rdata[29] (clk_axi), s_axi_rresp[0] (clk_axi), scan_en (clk_axi), scan_en (clk_core).
