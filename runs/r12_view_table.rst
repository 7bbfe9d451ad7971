.. Written by scripts/view_table.py from build/ceq/views/ceq_slow.lib and build/ceq/views/ceq_fast.lib of run r12, against the budgets of constraints/ceq_func.sdc

Budgets are the SDC's port delays, counted from the mean clock arrival at the registers. Liberty figures are counted from the clock pin, the setup and hold of the worst input and the clock to output of the slowest and fastest output at its SDC load. Margins bracket the mean arrival by the clock pin's insertion delay: setup margins take the later end for inputs and the earlier end for outputs, hold margins the other way round. They leave out clock uncertainty and derates, so they are no substitute for timing the block in place.

.. table:: Clock pins at the slow corner (ceq_slow.lib)

   =========  ===========  ==================  ==================
   Clock pin  Period (ns)  Insertion min (ns)  Insertion max (ns)
   =========  ===========  ==================  ==================
   clk_axi    20.0         2.242               2.360
   clk_core   10.0         1.849               2.635
   =========  ===========  ==================  ==================

.. table:: Port groups at the slow corner (ceq_slow.lib)

   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================
   Ports                                             Clock     Pins  Budget max (ns)  Budget min (ns)  Setup or clock to output max (ns)  Hold or clock to output min (ns)  Setup margin (ns)  Hold margin (ns)
   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================
   in_data[47:0], in_valid (stream in)               clk_core  49    4.000            0.000            -0.129                             1.476                             3.494              0.373
   in_ready (stream in)                              clk_core  1     4.000            0.000            3.366                              3.296                             4.482              0.661
   out_data[63:0], out_last, out_valid (stream out)  clk_core  66    4.500            0.000            3.576                              3.007                             3.773              0.372
   s_axi_* inputs (AXI4-Lite)                        clk_axi   56    11.000           0.000            -0.218                             1.697                             6.857              0.545
   s_axi_* outputs (AXI4-Lite)                       clk_axi   37    11.000           0.000            3.289                              2.902                             7.953              0.541
   irq (interrupt)                                   clk_axi   1     11.000           0.000            3.019                              2.992                             8.223              0.632
   scan_in[7] (scan)                                 clk_axi   1     5.000            0.000            -1.062                             1.244                             13.701             0.999
   scan_in[6:0] (scan)                               clk_core  7     2.500            0.000            -1.203                             1.875                             6.068              -0.026
   scan_out[6:0] (scan)                              clk_core  7     2.500            0.000            3.827                              3.163                             5.521              0.528
   scan_out[7] (scan)                                clk_axi   1     5.000            0.000            2.950                              2.929                             14.292             0.569
   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================

Ports with a budget but no arc to that clock in the slow view: s_axi_araddr[0] (clk_axi), s_axi_araddr[1] (clk_axi), s_axi_arprot[0] (clk_axi), s_axi_arprot[1] (clk_axi), s_axi_arprot[2] (clk_axi), s_axi_awaddr[0] (clk_axi), s_axi_awaddr[1] (clk_axi), s_axi_awprot[0] (clk_axi), s_axi_awprot[1] (clk_axi), s_axi_awprot[2] (clk_axi), s_axi_wdata[15] (clk_axi), s_axi_wdata[28] (clk_axi), s_axi_wdata[29] (clk_axi), s_axi_wdata[30] (clk_axi), s_axi_wdata[31] (clk_axi), s_axi_bresp[0] (clk_axi), s_axi_rdata[28] (clk_axi), s_axi_rdata[29] (clk_axi), s_axi_rresp[0] (clk_axi), scan_en (clk_axi), scan_en (clk_core).

.. table:: Clock pins at the fast corner (ceq_fast.lib)

   =========  ===========  ==================  ==================
   Clock pin  Period (ns)  Insertion min (ns)  Insertion max (ns)
   =========  ===========  ==================  ==================
   clk_axi    20.0         0.954               1.010
   clk_core   10.0         0.733               1.102
   =========  ===========  ==================  ==================

.. table:: Port groups at the fast corner (ceq_fast.lib)

   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================
   Ports                                             Clock     Pins  Budget max (ns)  Budget min (ns)  Setup or clock to output max (ns)  Hold or clock to output min (ns)  Setup margin (ns)  Hold margin (ns)
   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================
   in_data[47:0], in_valid (stream in)               clk_core  49    4.000            0.000            -0.180                             0.678                             5.078              0.054
   in_ready (stream in)                              clk_core  1     4.000            0.000            1.388                              1.362                             5.345              0.260
   out_data[63:0], out_last, out_valid (stream out)  clk_core  66    4.500            0.000            1.493                              1.267                             4.740              0.165
   s_axi_* inputs (AXI4-Lite)                        clk_axi   56    11.000           0.000            -0.159                             0.741                             8.149              0.213
   s_axi_* outputs (AXI4-Lite)                       clk_axi   37    11.000           0.000            1.378                              1.233                             8.576              0.224
   irq (interrupt)                                   clk_axi   1     11.000           0.000            1.275                              1.265                             8.679              0.255
   scan_in[7] (scan)                                 clk_axi   1     5.000            0.000            -0.496                             0.576                             14.486             0.378
   scan_in[6:0] (scan)                               clk_core  7     2.500            0.000            -0.512                             0.791                             6.909              -0.058
   scan_out[6:0] (scan)                              clk_core  7     2.500            0.000            1.544                              1.322                             6.689              0.219
   scan_out[7] (scan)                                clk_axi   1     5.000            0.000            1.256                              1.248                             14.698             0.238
   ================================================  ========  ====  ===============  ===============  =================================  ================================  =================  ================

Ports with a budget but no arc to that clock in the fast view: s_axi_araddr[0] (clk_axi), s_axi_araddr[1] (clk_axi), s_axi_arprot[0] (clk_axi), s_axi_arprot[1] (clk_axi), s_axi_arprot[2] (clk_axi), s_axi_awaddr[0] (clk_axi), s_axi_awaddr[1] (clk_axi), s_axi_awprot[0] (clk_axi), s_axi_awprot[1] (clk_axi), s_axi_awprot[2] (clk_axi), s_axi_wdata[15] (clk_axi), s_axi_wdata[28] (clk_axi), s_axi_wdata[29] (clk_axi), s_axi_wdata[30] (clk_axi), s_axi_wdata[31] (clk_axi), s_axi_bresp[0] (clk_axi), s_axi_rdata[28] (clk_axi), s_axi_rdata[29] (clk_axi), s_axi_rresp[0] (clk_axi), scan_en (clk_axi), scan_en (clk_core).
