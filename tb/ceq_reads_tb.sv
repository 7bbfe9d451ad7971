// Delay-buffer macro reads, counted under the top-level bench
`timescale 1ns / 1ps

module ceq_reads_tb;

  localparam int BUFFERS = 2;
  localparam int WORDS = 1024;
  localparam int MAX_REPORTS = 10;

  ceq_tb bench ();

  // Macro pins, as the macro samples them
  logic [BUFFERS-1:0] enable;
  logic [BUFFERS-1:0] write;
  logic [9:0] address[BUFFERS];

  assign enable[0] = bench.dut.u_delay_buffer.buffer[0].memory.enable;
  assign write[0] = bench.dut.u_delay_buffer.buffer[0].memory.write;
  assign address[0] = bench.dut.u_delay_buffer.buffer[0].memory.address;
  assign enable[1] = bench.dut.u_delay_buffer.buffer[1].memory.enable;
  assign write[1] = bench.dut.u_delay_buffer.buffer[1].memory.write;
  assign address[1] = bench.dut.u_delay_buffer.buffer[1].memory.address;

  // A pass reads each word of its group once, for both REs of the pair, and
  // the next group of the same macro writes before its own pass reads. So no
  // word may be read again before the next write to its macro.
  bit [WORDS-1:0] read_since_write[BUFFERS];
  int reads[BUFFERS];
  int writes[BUFFERS];
  int repeats = 0;

  always @(posedge bench.clk_core) begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      if (!bench.rst_core_n) begin
        read_since_write[buffer] = '0;
      end else if (enable[buffer] && write[buffer]) begin
        writes[buffer]++;
        read_since_write[buffer] = '0;
      end else if (enable[buffer]) begin
        reads[buffer]++;
        if (read_since_write[buffer][address[buffer]]) begin
          repeats++;
          if (repeats <= MAX_REPORTS) $display("READS FAIL: %0.1f ns: delay buffer %0d reads word %0d again with no write since its last read", $realtime, buffer, address[buffer]);
        end
        read_since_write[buffer][address[buffer]] = 1'b1;
      end
    end
  end

  final begin
    $display("delay buffer reads: macro 0 %0d reads, %0d writes; macro 1 %0d reads, %0d writes", reads[0], writes[0], reads[1], writes[1]);
    if (repeats > 0) $display("READS FAIL: %0d reads of a word already read since the last write", repeats);
    else if (reads[0] == 0 || reads[1] == 0) $display("READS FAIL: a delay-buffer macro was never read");
    else $display("READS PASS");
  end

endmodule
