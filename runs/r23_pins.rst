.. Written by scripts/pin_table.tcl from build/ceq_eco/6_final.odb of run r23

.. table:: West edge, stream input, 50 pins from south to north

   =====  ========  ===  =========  ======  ======  =======
   Order  Port      Bit  Direction  Layer   x (um)  y (um)
   =====  ========  ===  =========  ======  ======  =======
   1      in_data   0    input      Metal3  0.360   570.780
   2      in_data   1    input      Metal3  0.360   572.880
   3      in_data   2    input      Metal3  0.360   574.980
   4      in_data   3    input      Metal3  0.360   577.080
   5      in_data   4    input      Metal3  0.360   579.180
   6      in_data   5    input      Metal3  0.360   581.280
   7      in_data   6    input      Metal3  0.360   583.380
   8      in_data   7    input      Metal3  0.360   585.480
   9      in_data   8    input      Metal3  0.360   587.580
   10     in_data   9    input      Metal3  0.360   589.680
   11     in_data   10   input      Metal3  0.360   591.780
   12     in_data   11   input      Metal3  0.360   593.880
   13     in_data   12   input      Metal3  0.360   595.980
   14     in_data   13   input      Metal3  0.360   598.080
   15     in_data   14   input      Metal3  0.360   600.180
   16     in_data   15   input      Metal3  0.360   602.280
   17     in_data   16   input      Metal3  0.360   604.380
   18     in_data   17   input      Metal3  0.360   606.480
   19     in_data   18   input      Metal3  0.360   608.580
   20     in_data   19   input      Metal3  0.360   610.680
   21     in_data   20   input      Metal3  0.360   612.780
   22     in_data   21   input      Metal3  0.360   614.880
   23     in_data   22   input      Metal3  0.360   616.980
   24     in_data   23   input      Metal3  0.360   619.080
   25     in_data   24   input      Metal3  0.360   621.180
   26     in_data   25   input      Metal3  0.360   623.280
   27     in_data   26   input      Metal3  0.360   625.380
   28     in_data   27   input      Metal3  0.360   627.480
   29     in_data   28   input      Metal3  0.360   629.580
   30     in_data   29   input      Metal3  0.360   631.680
   31     in_data   30   input      Metal3  0.360   633.780
   32     in_data   31   input      Metal3  0.360   635.880
   33     in_data   32   input      Metal3  0.360   637.980
   34     in_data   33   input      Metal3  0.360   640.080
   35     in_data   34   input      Metal3  0.360   642.180
   36     in_data   35   input      Metal3  0.360   644.280
   37     in_data   36   input      Metal3  0.360   646.380
   38     in_data   37   input      Metal3  0.360   648.480
   39     in_data   38   input      Metal3  0.360   650.580
   40     in_data   39   input      Metal3  0.360   652.680
   41     in_data   40   input      Metal3  0.360   654.780
   42     in_data   41   input      Metal3  0.360   656.880
   43     in_data   42   input      Metal3  0.360   658.980
   44     in_data   43   input      Metal3  0.360   661.080
   45     in_data   44   input      Metal3  0.360   663.180
   46     in_data   45   input      Metal3  0.360   665.280
   47     in_data   46   input      Metal3  0.360   667.380
   48     in_data   47   input      Metal3  0.360   669.480
   49     in_ready       output     Metal3  0.360   671.580
   50     in_valid       input      Metal3  0.360   673.680
   =====  ========  ===  =========  ======  ======  =======

.. table:: East edge, stream output, 66 pins from south to north

   =====  =========  ===  =========  ======  ========  =======
   Order  Port       Bit  Direction  Layer   x (um)    y (um)
   =====  =========  ===  =========  ======  ========  =======
   1      out_data   0    output     Metal3  2154.840  644.280
   2      out_data   1    output     Metal3  2154.840  646.380
   3      out_data   2    output     Metal3  2154.840  648.480
   4      out_data   3    output     Metal3  2154.840  650.580
   5      out_data   4    output     Metal3  2154.840  652.680
   6      out_data   5    output     Metal3  2154.840  654.780
   7      out_data   6    output     Metal3  2154.840  656.880
   8      out_data   7    output     Metal3  2154.840  658.980
   9      out_data   8    output     Metal3  2154.840  661.080
   10     out_data   9    output     Metal3  2154.840  663.180
   11     out_data   10   output     Metal3  2154.840  665.280
   12     out_data   11   output     Metal3  2154.840  667.380
   13     out_data   12   output     Metal3  2154.840  669.480
   14     out_data   13   output     Metal3  2154.840  671.580
   15     out_data   14   output     Metal3  2154.840  673.680
   16     out_data   15   output     Metal3  2154.840  675.780
   17     out_data   16   output     Metal3  2154.840  677.880
   18     out_data   17   output     Metal3  2154.840  679.980
   19     out_data   18   output     Metal3  2154.840  682.080
   20     out_data   19   output     Metal3  2154.840  684.180
   21     out_data   20   output     Metal3  2154.840  686.280
   22     out_data   21   output     Metal3  2154.840  688.380
   23     out_data   22   output     Metal3  2154.840  690.480
   24     out_data   23   output     Metal3  2154.840  692.580
   25     out_data   24   output     Metal3  2154.840  694.680
   26     out_data   25   output     Metal3  2154.840  696.780
   27     out_data   26   output     Metal3  2154.840  698.880
   28     out_data   27   output     Metal3  2154.840  700.980
   29     out_data   28   output     Metal3  2154.840  703.080
   30     out_data   29   output     Metal3  2154.840  705.180
   31     out_data   30   output     Metal3  2154.840  707.280
   32     out_data   31   output     Metal3  2154.840  709.380
   33     out_data   32   output     Metal3  2154.840  711.480
   34     out_data   33   output     Metal3  2154.840  713.580
   35     out_data   34   output     Metal3  2154.840  715.680
   36     out_data   35   output     Metal3  2154.840  717.780
   37     out_data   36   output     Metal3  2154.840  719.880
   38     out_data   37   output     Metal3  2154.840  721.980
   39     out_data   38   output     Metal3  2154.840  724.080
   40     out_data   39   output     Metal3  2154.840  726.180
   41     out_data   40   output     Metal3  2154.840  728.280
   42     out_data   41   output     Metal3  2154.840  730.380
   43     out_data   42   output     Metal3  2154.840  732.480
   44     out_data   43   output     Metal3  2154.840  734.580
   45     out_data   44   output     Metal3  2154.840  736.680
   46     out_data   45   output     Metal3  2154.840  738.780
   47     out_data   46   output     Metal3  2154.840  740.880
   48     out_data   47   output     Metal3  2154.840  742.980
   49     out_data   48   output     Metal3  2154.840  745.080
   50     out_data   49   output     Metal3  2154.840  747.180
   51     out_data   50   output     Metal3  2154.840  749.280
   52     out_data   51   output     Metal3  2154.840  751.380
   53     out_data   52   output     Metal3  2154.840  753.480
   54     out_data   53   output     Metal3  2154.840  755.580
   55     out_data   54   output     Metal3  2154.840  757.680
   56     out_data   55   output     Metal3  2154.840  759.780
   57     out_data   56   output     Metal3  2154.840  761.880
   58     out_data   57   output     Metal3  2154.840  763.980
   59     out_data   58   output     Metal3  2154.840  766.080
   60     out_data   59   output     Metal3  2154.840  768.180
   61     out_data   60   output     Metal3  2154.840  770.280
   62     out_data   61   output     Metal3  2154.840  772.380
   63     out_data   62   output     Metal3  2154.840  774.480
   64     out_data   63   output     Metal3  2154.840  776.580
   65     out_last        output     Metal3  2154.840  778.680
   66     out_valid       output     Metal3  2154.840  780.780
   =====  =========  ===  =========  ======  ========  =======
