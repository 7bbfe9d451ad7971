// Memory-test runs of the top-level testbench under a top of their own, since
// a bench has at most twelve runs and the main one has them all
`define CEQ_BENCH_TOP ceq_mbist_tb
`include "ceq_tb.sv"
