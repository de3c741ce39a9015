// Four-state check that the control outputs are known after the power-up reset.
`timescale 1ns/1ps

module reset_x_tb;

  localparam int INIT_CYCLES = 512;
  localparam int READY_SLACK = 16;         // clk edges after INIT_CYCLES by which desc_ready must rise
  localparam int READY_HOLD = 64;          // clk edges desc_ready must then stay high
  localparam int ACCESS_CYCLES_MAX = 40;   // mgmt_clk cycles for one register access
  localparam int RUN_CYCLES_MAX = 2000;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam int STATUS_CORE_DOWN = 8;

  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           mgmt_clk = 1'b0;
  logic           mgmt_rst_n = 1'b0;
  logic           desc_valid = 1'b0;
  logic [63:0]    desc_data = '0;
  logic           desc_ready;
  logic           reg_req = 1'b0;
  logic           reg_write = 1'b0;
  logic [7:0]     reg_addr = '0;
  logic [31:0]    reg_wdata = '0;
  logic           reg_ack;
  logic [31:0]    reg_rdata;
  logic [3:0]     rep_valid;
  logic [287:0]   rep_data;
  logic [3:0]     rep_credit = '0;
  logic [575:0]   pt_in = '0;
  logic [575:0]   pt_out;
  logic           scan_en = 1'b0;
  logic [15:0]    scan_in = '0;
  logic [15:0]    scan_out;

  grayling_mgt dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_rst_n),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .desc_ready (desc_ready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .rep_valid  (rep_valid),
    .rep_data   (rep_data),
    .rep_credit (rep_credit),
    .pt_in      (pt_in),
    .pt_out     (pt_out),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int failures = 0;
  bit start_unknown = 0;
  bit core_released = 0;
  bit mgmt_released = 0;
  int core_cycles = 0;
  int mgmt_cycles = 0;
  int ready_cycle = -1;

  task automatic fail(input string message);
    failures++;
    $error("RESET X FAIL: %s", message);
  endtask

  // A fault that lasts is reported at its first cycle only, and counted after that.
  int fault_cycles [string];

  task automatic fault(input string name, input string message);
    if (!fault_cycles.exists(name)) begin
      fault_cycles[name] = 0;
      fail(message);
    end
    fault_cycles[name]++;
  endtask

  // CLOCKS
  always #0.444 clk = ~clk;

  // The management clock starts at an offset, and its period is not a multiple of the core's
  initial begin
    #1.3;
    forever #2.0 mgmt_clk = ~mgmt_clk;
  end

  // START
  // Outputs that are unknown before the synchronised reset acts show that the run started from X.
  initial begin
    #0.2;
    if ($isunknown(rep_valid))
      start_unknown = 1;
  end

  // CORE OUTPUTS
  always @(negedge clk) begin
    if (core_released) begin
      if ($isunknown(desc_ready))
        fault("desc_ready unknown", $sformatf("desc_ready unknown %0d cycles after rst_n rose", core_cycles));
      if ($isunknown(rep_valid))
        fault("rep_valid unknown", $sformatf("rep_valid %b %0d cycles after rst_n rose", rep_valid, core_cycles));
      else if (rep_valid != 4'b0000)
        fault("rep_valid high", $sformatf("rep_valid %b with no descriptor taken", rep_valid));
      if (desc_ready === 1'b1 && ready_cycle < 0)
        ready_cycle = core_cycles;
      if (ready_cycle >= 0 && desc_ready !== 1'b1)
        fault("desc_ready fell", $sformatf("desc_ready fell %0d cycles after rst_n rose", core_cycles));
    end
  end

  always @(posedge clk) begin
    if (core_released)
      core_cycles++;
    if (core_cycles > RUN_CYCLES_MAX) begin
      fail("run did not end");
      $finish;
    end
  end

  // MANAGEMENT OUTPUTS
  always @(negedge mgmt_clk) begin
    if (mgmt_released && $isunknown(reg_ack))
      fault("reg_ack unknown", $sformatf("reg_ack unknown %0d cycles after mgmt_rst_n rose", mgmt_cycles));
    if (mgmt_released)
      mgmt_cycles++;
  end

  // The host samples reg_ack at falling edges, half a cycle after the block's register changes.
  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    int waited = 0;
    @(negedge mgmt_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    do begin
      @(negedge mgmt_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACCESS_CYCLES_MAX);
    data = reg_rdata;
    if (reg_ack !== 1'b1)
      fail($sformatf("read of %02h not acknowledged", address));
    else if ($isunknown(reg_rdata))
      fail($sformatf("reg_rdata %b on a read of %02h", reg_rdata, address));
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge mgmt_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACCESS_CYCLES_MAX);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stayed high after a read of %02h", address));
  endtask

  // RESET AND RUN
  initial begin
    int together_cycles;
    logic [31:0] status;

    if (!$value$plusargs("together_cycles=%d", together_cycles))
      together_cycles = 4;

    // Both resets are low from the start, for the power-up reset's minimum width.
    repeat (together_cycles) @(posedge mgmt_clk);
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    mgmt_released = 1;
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1;
    $display("reset: both low for %0d mgmt_clk cycles, released at %0.1f ns", together_cycles, $realtime);

    if (!start_unknown)
      fail("rep_valid was known before the reset acted, so the run did not start from X");

    // Status during initialisation
    repeat (4) @(posedge mgmt_clk);
    read_register(REG_STATUS, status);
    $display("status during initialisation: %08h", status);
    if (status[STATUS_CORE_DOWN] !== 1'b1)
      fail("STATUS does not show core down during initialisation");

    // Ready after initialisation
    wait (ready_cycle >= 0 || core_cycles > INIT_CYCLES + READY_SLACK);
    if (ready_cycle < 0)
      fail($sformatf("desc_ready did not rise within %0d cycles after rst_n", INIT_CYCLES + READY_SLACK));
    else if (ready_cycle < INIT_CYCLES || ready_cycle > INIT_CYCLES + READY_SLACK)
      fail($sformatf("desc_ready rose %0d cycles after rst_n, expected %0d to %0d",
                     ready_cycle, INIT_CYCLES, INIT_CYCLES + READY_SLACK));
    else
      $display("desc_ready rose %0d cycles after rst_n", ready_cycle);

    // Status after initialisation
    repeat (4) @(posedge mgmt_clk);
    read_register(REG_STATUS, status);
    $display("status after initialisation: %08h", status);
    if (status[STATUS_CORE_DOWN] !== 1'b0)
      fail("STATUS still shows core down after initialisation");

    wait (core_cycles >= ready_cycle + READY_HOLD);
    foreach (fault_cycles[name])
      $display("fault: %s in %0d cycles", name, fault_cycles[name]);
    if (failures == 0)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL: %0d failures", failures);
    $finish;
  end

endmodule
