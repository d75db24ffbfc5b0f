// Scan shift testbench for a pif netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 65536;
  localparam time HALF_PERIOD = 5ns;

  logic       test_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  logic [7:0] stimulus [MAX_CYCLES];
  string      stimulus_file;
  string      trace_file;
  int         cycles;
  int         trace;

  // One test clock drives both clock ports. Scan enable and both resets are
  // held high, and every functional input is held low.
  pif dut (
    .core_clk    (test_clk),
    .core_rst_n  (1'b1),
    .map_data    ('0),
    .map_valid   ('0),
    .map_credit  (),
    .map_active  (),
    .psh_data    (),
    .psh_sof     (),
    .psh_active  (),
    .rx_data     ('0),
    .rx_valid    (1'b0),
    .fec_data    (),
    .fec_valid   (),
    .pclk        (test_clk),
    .presetn     (1'b1),
    .apb_paddr   ('0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  ('0),
    .apb_pstrb   ('0),
    .apb_pprot   ('0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Shift
  // A new scan_in word is applied with the clock low, and scan_out is
  // recorded after the falling edge, once the rising edge has settled.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "usage: +stimulus=FILE +trace=FILE +cycles=N");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "at most %0d cycles", MAX_CYCLES);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $fatal(1, "can't write %s", trace_file);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #HALF_PERIOD test_clk = 1'b1;
      #HALF_PERIOD test_clk = 1'b0;
      #1ps $fdisplay(trace, "%b", scan_out);
    end

    $fclose(trace);
    $finish;
  end

endmodule
