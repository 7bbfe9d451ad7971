.. Written by scripts/view_table.py from build/ceq/views/ceq_slow.lib and build/ceq/views/ceq_fast.lib of run r13, against the budgets of constraints/ceq_func.sdc

Budgets are the SDC's port delays, counted from the mean clock arrival at the registers. Liberty figures are counted from the clock pin, the setup and hold of the worst input and the clock to output of the slowest and fastest output at its SDC load. Margins bracket the mean arrival by the clock pin's insertion delay: setup margins take the later end for inputs and the earlier end for outputs, hold margins the other way round. They leave out clock uncertainty and derates, so they are no substitute for timing the block in place.

.. table:: Clock pins at the slow corner (ceq_slow.lib)

   =========  ===========  ==================  ==================
   Clock pin  Period (ns)  Insertion min (ns)  Insertion max (ns)
   =========  ===========  ==================  ==================
   clk_axi    20.0         2.334               2.394
   clk_core   10.0         1.785               2.400
   =========  ===========  ==================  ==================

.. table:: Port groups at the slow corner (ceq_slow.lib)

   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================
   Ports                                             Clock     Pins  Budget max (ns)  Budget min (ns)  Setup or clock to output max (ns)  Hold or clock to output min (ns)  Setup margin (ns)  Hold margin (ns)
   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================
   in_data[47:0], in_valid (stream in)               clk_core  49    4.000            0.000            -0.444                             1.384                             4.044              0.401
   in_ready (stream in)                              clk_core  1     4.000            0.000            3.160                              3.129                             4.625              0.729
   out_data[63:0], out_last, out_valid (stream out)  clk_core  66    4.500            0.000            3.137                              2.765                             4.148              0.365
   s_axi_* inputs (AXI4-Lite)                        clk_axi   56    11.000           0.000            0.139                              1.827                             6.468              0.507
   s_axi_* outputs (AXI4-Lite)                       clk_axi   37    11.000           0.000            3.670                              3.004                             7.664              0.611
   irq (interrupt)                                   clk_axi   1     11.000           0.000            3.015                              2.995                             8.320              0.601
   scan_in[7] (scan)                                 clk_axi   1     5.000            0.000            -1.235                             1.390                             13.842             0.944
   scan_in[6:0] (scan)                               clk_core  7     2.500            0.000            -0.869                             1.676                             5.969              0.109
   scan_out[6:0] (scan)                              clk_core  7     2.500            0.000            3.511                              2.974                             5.774              0.573
   scan_out[7] (scan)                                clk_axi   1     5.000            0.000            3.037                              3.016                             14.298             0.622
   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================

Ports with a budget but no arc to that clock in the slow view: s_axi_araddr[0] (clk_axi), s_axi_araddr[1] (clk_axi), s_axi_arprot[0] (clk_axi), s_axi_arprot[1] (clk_axi), s_axi_arprot[2] (clk_axi), s_axi_awaddr[0] (clk_axi), s_axi_awaddr[1] (clk_axi), s_axi_awprot[0] (clk_axi), s_axi_awprot[1] (clk_axi), s_axi_awprot[2] (clk_axi), s_axi_wdata[15] (clk_axi), s_axi_wdata[28] (clk_axi), s_axi_wdata[29] (clk_axi), s_axi_wdata[30] (clk_axi), s_axi_wdata[31] (clk_axi), s_axi_bresp[0] (clk_axi), s_axi_rdata[28] (clk_axi), s_axi_rdata[29] (clk_axi), s_axi_rresp[0] (clk_axi), scan_en (clk_axi), scan_en (clk_core).

.. table:: Clock pins at the fast corner (ceq_fast.lib)

   =========  ===========  ==================  ==================
   Clock pin  Period (ns)  Insertion min (ns)  Insertion max (ns)
   =========  ===========  ==================  ==================
   clk_axi    20.0         0.974               1.007
   clk_core   10.0         0.681               0.968
   =========  ===========  ==================  ==================

.. table:: Port groups at the fast corner (ceq_fast.lib)

   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================
   Ports                                             Clock     Pins  Budget max (ns)  Budget min (ns)  Setup or clock to output max (ns)  Hold or clock to output min (ns)  Setup margin (ns)  Hold margin (ns)
   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================
   in_data[47:0], in_valid (stream in)               clk_core  49    4.000            0.000            -0.226                             0.579                             5.258              0.102
   in_ready (stream in)                              clk_core  1     4.000            0.000            1.280                              1.270                             5.401              0.302
   out_data[63:0], out_last, out_valid (stream out)  clk_core  66    4.500            0.000            1.282                              1.148                             4.899              0.180
   s_axi_* inputs (AXI4-Lite)                        clk_axi   56    11.000           0.000            -0.000                             0.784                             7.993              0.190
   s_axi_* outputs (AXI4-Lite)                       clk_axi   37    11.000           0.000            1.522                              1.258                             8.452              0.251
   irq (interrupt)                                   clk_axi   1     11.000           0.000            1.259                              1.252                             8.715              0.245
   scan_in[7] (scan)                                 clk_axi   1     5.000            0.000            -0.542                             0.605                             14.535             0.370
   scan_in[6:0] (scan)                               clk_core  7     2.500            0.000            -0.399                             0.688                             6.931              -0.007
   scan_out[6:0] (scan)                              clk_core  7     2.500            0.000            1.399                              1.199                             6.782              0.232
   scan_out[7] (scan)                                clk_axi   1     5.000            0.000            1.266                              1.258                             14.709             0.251
   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================

Ports with a budget but no arc to that clock in the fast view: s_axi_araddr[0] (clk_axi), s_axi_araddr[1] (clk_axi), s_axi_arprot[0] (clk_axi), s_axi_arprot[1] (clk_axi), s_axi_arprot[2] (clk_axi), s_axi_awaddr[0] (clk_axi), s_axi_awaddr[1] (clk_axi), s_axi_awprot[0] (clk_axi), s_axi_awprot[1] (clk_axi), s_axi_awprot[2] (clk_axi), s_axi_wdata[15] (clk_axi), s_axi_wdata[28] (clk_axi), s_axi_wdata[29] (clk_axi), s_axi_wdata[30] (clk_axi), s_axi_wdata[31] (clk_axi), s_axi_bresp[0] (clk_axi), s_axi_rdata[28] (clk_axi), s_axi_rdata[29] (clk_axi), s_axi_rresp[0] (clk_axi), scan_en (clk_axi), scan_en (clk_core).
