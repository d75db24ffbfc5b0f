`timescale 1ns/10fs

// Four-state reset check: no control output is unknown once both resets have been applied
module xcheck_tb #(
  parameter int RUN_CYCLES = 300,
  parameter int ENABLE_AT = 150
);

  localparam real CORE_HALF_NS = 0.44445;
  localparam real PCLK_HALF_NS = 5.0;
  localparam real RESET_START_NS = 5.0;
  localparam real RESET_LENGTH_NS = 40.0;

  // cycles of core_clk counted from the release of both resets
  localparam int CHECK_FROM = 8;
  localparam int PREADY_LIMIT = 64;

  localparam int OUTPUTS = 7;

  logic         core_clk;
  logic         core_rst_n;
  logic [511:0] map_data;
  logic [1:0]   map_valid;
  logic [1:0]   map_credit;
  logic [1:0]   map_active;
  logic [511:0] psh_data;
  logic         psh_sof;
  logic [1:0]   psh_active;
  logic [511:0] rx_data;
  logic         rx_valid;
  logic [511:0] fec_data;
  logic         fec_valid;
  logic         pclk;
  logic         presetn;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  pif dut (.*);

  // clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF_NS) core_clk = ~core_clk;
  end

  initial begin
    pclk = 1'b0;
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // inputs at known values
  initial begin
    map_data = '0;
    map_valid = '0;
    rx_data = {16{32'h5a3c_96e1}};
    rx_valid = 1'b1;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b1;
    presetn = 1'b1;
  end

  // Both resets are applied together, at exactly their minimum length, after the clocks have
  // run from an unknown state.
  int edges;
  int release_edge;
  int cycle;
  bit released;

  initial begin
    released = 1'b0;
    #(RESET_START_NS);
    core_rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_LENGTH_NS);
    core_rst_n = 1'b1;
    presetn = 1'b1;
    release_edge = edges;
    released = 1'b1;
  end

  initial begin
    edges = 0;
    cycle = 0;
  end

  always @(posedge core_clk) begin
    edges <= edges + 1;
    if (released) begin
      cycle <= edges + 1 - release_edge;
    end
  end

  // outputs under check
  logic [OUTPUTS-1:0] unknown;
  string names [OUTPUTS];

  assign unknown[0] = $isunknown(map_credit);
  assign unknown[1] = $isunknown(map_active);
  assign unknown[2] = $isunknown(psh_sof);
  assign unknown[3] = $isunknown(psh_active);
  assign unknown[4] = $isunknown(fec_valid);
  assign unknown[5] = $isunknown(apb_pready);
  assign unknown[6] = $isunknown(apb_pslverr);

  initial begin
    names[0] = "map_credit";
    names[1] = "map_active";
    names[2] = "psh_sof";
    names[3] = "psh_active";
    names[4] = "fec_valid";
    names[5] = "apb_pready";
    names[6] = "apb_pslverr";
  end

  // outputs sampled mid-cycle
  int last_unknown [OUTPUTS];
  int misses [OUTPUTS];
  int active_cycles;
  int credit_pulses;
  int sof_pulses;

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      last_unknown[i] = -1;
      misses[i] = 0;
    end
    active_cycles = 0;
    credit_pulses = 0;
    sof_pulses = 0;
  end

  always @(negedge core_clk) begin
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] !== 1'b0) begin
        last_unknown[i] = edges;
        if (released && cycle >= CHECK_FROM) begin
          misses[i] = misses[i] + 1;
        end
      end
    end
    if (released && cycle >= CHECK_FROM) begin
      active_cycles = active_cycles + (map_active === 2'b11);
      credit_pulses = credit_pulses + (map_credit[0] === 1'b1) + (map_credit[1] === 1'b1);
      sof_pulses = sof_pulses + (psh_sof === 1'b1);
    end
  end

  // One register write that enables both lanes, so that the lane outputs leave their reset values.
  int pready_waits;

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_pwrite <= 1'b1;
    apb_pstrb <= 4'hf;
    apb_psel <= 1'b1;
    @(posedge pclk);
    apb_penable <= 1'b1;
    pready_waits = 0;
    do begin
      @(posedge pclk);
      pready_waits++;
    end while (apb_pready !== 1'b1 && pready_waits < PREADY_LIMIT);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  string write_state;

  initial begin
    write_state = "pending";
    wait (released && cycle == ENABLE_AT);
    apb_write(12'h004, 32'h0000_0003);
    if (apb_pready === 1'b1 && apb_pslverr === 1'b0) begin
      write_state = "done";
    end else begin
      write_state = "error";
    end
  end

  // report
  int failed;

  initial begin
    wait (released && cycle == RUN_CYCLES);
    @(negedge core_clk);
    failed = write_state != "done";
    $display("XCHECK cycles %0d check_from %0d", RUN_CYCLES, CHECK_FROM);
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("XCHECK output %s known_from %0d unknown_cycles %0d",
               names[i], last_unknown[i] + 1 - release_edge, misses[i]);
      if (misses[i] != 0) begin
        failed = 1;
      end
    end
    $display("XCHECK activity map_active_both %0d map_credit %0d psh_sof %0d ctrl_write %s",
             active_cycles, credit_pulses, sof_pulses, write_state);
    if (active_cycles == 0 || sof_pulses == 0) begin
      failed = 1;
    end
    $display("XCHECK %s", failed ? "FAIL" : "PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(RESET_START_NS + RESET_LENGTH_NS + (RUN_CYCLES + 100) * 2.0 * CORE_HALF_NS + 1000.0);
    $display("XCHECK FAIL watchdog");
    $finish;
  end

endmodule
