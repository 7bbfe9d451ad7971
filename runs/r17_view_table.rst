.. Written by scripts/view_table.py from build/ceq/views/ceq_slow.lib and build/ceq/views/ceq_fast.lib of run r17, against the budgets of constraints/ceq_func.sdc

Budgets are the SDC's port delays, counted from the mean clock arrival at the registers. Liberty figures are counted from the clock pin, the setup and hold of the worst input and the clock to output of the slowest and fastest output at its SDC load. Margins bracket the mean arrival by the clock pin's insertion delay: setup margins take the later end for inputs and the earlier end for outputs, hold margins the other way round. They leave out clock uncertainty and derates, so they are no substitute for timing the block in place.

.. table:: Clock pins at the slow corner (ceq_slow.lib)

   =========  ===========  ==================  ==================
   Clock pin  Period (ns)  Insertion min (ns)  Insertion max (ns)
   =========  ===========  ==================  ==================
   clk_axi    20.0         2.202               2.274
   clk_core   10.0         1.710               2.339
   =========  ===========  ==================  ==================

.. table:: Port groups at the slow corner (ceq_slow.lib)

   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================
   Ports                                             Clock     Pins  Budget max (ns)  Budget min (ns)  Setup or clock to output max (ns)  Hold or clock to output min (ns)  Setup margin (ns)  Hold margin (ns)
   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================
   in_data[47:0], in_valid (stream in)               clk_core  49    4.000            0.000            -0.132                             1.390                             3.793              0.319
   in_ready (stream in)                              clk_core  1     4.000            0.000            3.432                              3.342                             4.278              1.002
   out_data[63:0], out_last, out_valid (stream out)  clk_core  66    4.500            0.000            3.060                              2.688                             4.149              0.349
   s_axi_* inputs (AXI4-Lite)                        clk_axi   56    11.000           0.000            -0.069                             1.732                             6.795              0.470
   s_axi_* outputs (AXI4-Lite)                       clk_axi   37    11.000           0.000            3.587                              2.887                             7.615              0.613
   irq (interrupt)                                   clk_axi   1     11.000           0.000            2.977                              2.952                             8.225              0.678
   scan_in[7] (scan)                                 clk_axi   1     5.000            0.000            -0.960                             1.120                             13.686             1.082
   scan_in[6:0] (scan)                               clk_core  7     2.500            0.000            -0.843                             1.591                             6.004              0.119
   scan_out[6:0] (scan)                              clk_core  7     2.500            0.000            3.460                              2.935                             5.750              0.596
   scan_out[7] (scan)                                clk_axi   1     5.000            0.000            2.918                              2.897                             14.284             0.623
   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================

Ports with a budget but no arc to that clock in the slow view: s_axi_araddr[0] (clk_axi), s_axi_araddr[1] (clk_axi), s_axi_arprot[0] (clk_axi), s_axi_arprot[1] (clk_axi), s_axi_arprot[2] (clk_axi), s_axi_awaddr[0] (clk_axi), s_axi_awaddr[1] (clk_axi), s_axi_awprot[0] (clk_axi), s_axi_awprot[1] (clk_axi), s_axi_awprot[2] (clk_axi), s_axi_wdata[15] (clk_axi), s_axi_wdata[28] (clk_axi), s_axi_wdata[29] (clk_axi), s_axi_wdata[30] (clk_axi), s_axi_wdata[31] (clk_axi), s_axi_bresp[0] (clk_axi), s_axi_rdata[28] (clk_axi), s_axi_rdata[29] (clk_axi), s_axi_rresp[0] (clk_axi), scan_en (clk_axi), scan_en (clk_core).

.. table:: Clock pins at the fast corner (ceq_fast.lib)

   =========  ===========  ==================  ==================
   Clock pin  Period (ns)  Insertion min (ns)  Insertion max (ns)
   =========  ===========  ==================  ==================
   clk_axi    20.0         0.923               0.959
   clk_core   10.0         0.647               0.936
   =========  ===========  ==================  ==================

.. table:: Port groups at the fast corner (ceq_fast.lib)

   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================
   Ports                                             Clock     Pins  Budget max (ns)  Budget min (ns)  Setup or clock to output max (ns)  Hold or clock to output min (ns)  Setup margin (ns)  Hold margin (ns)
   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================
   in_data[47:0], in_valid (stream in)               clk_core  49    4.000            0.000            -0.144                             0.601                             5.208              0.046
   in_ready (stream in)                              clk_core  1     4.000            0.000            1.375                              1.345                             5.272              0.409
   out_data[63:0], out_last, out_valid (stream out)  clk_core  66    4.500            0.000            1.229                              1.104                             4.918              0.168
   s_axi_* inputs (AXI4-Lite)                        clk_axi   56    11.000           0.000            -0.077                             0.742                             8.118              0.181
   s_axi_* outputs (AXI4-Lite)                       clk_axi   37    11.000           0.000            1.482                              1.210                             8.441              0.251
   irq (interrupt)                                   clk_axi   1     11.000           0.000            1.235                              1.225                             8.688              0.266
   scan_in[7] (scan)                                 clk_axi   1     5.000            0.000            -0.444                             0.513                             14.485             0.410
   scan_in[6:0] (scan)                               clk_core  7     2.500            0.000            -0.374                             0.656                             6.937              -0.009
   scan_out[6:0] (scan)                              clk_core  7     2.500            0.000            1.362                              1.165                             6.785              0.229
   scan_out[7] (scan)                                clk_axi   1     5.000            0.000            1.218                              1.210                             14.705             0.251
   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================

Ports with a budget but no arc to that clock in the fast view: s_axi_araddr[0] (clk_axi), s_axi_araddr[1] (clk_axi), s_axi_arprot[0] (clk_axi), s_axi_arprot[1] (clk_axi), s_axi_arprot[2] (clk_axi), s_axi_awaddr[0] (clk_axi), s_axi_awaddr[1] (clk_axi), s_axi_awprot[0] (clk_axi), s_axi_awprot[1] (clk_axi), s_axi_awprot[2] (clk_axi), s_axi_wdata[15] (clk_axi), s_axi_wdata[28] (clk_axi), s_axi_wdata[29] (clk_axi), s_axi_wdata[30] (clk_axi), s_axi_wdata[31] (clk_axi), s_axi_bresp[0] (clk_axi), s_axi_rdata[28] (clk_axi), s_axi_rdata[29] (clk_axi), s_axi_rresp[0] (clk_axi), scan_en (clk_axi), scan_en (clk_core).
