// Shifts a pattern through every scan chain and checks each bit at the scan outputs.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int REPORTED_PER_CHAIN = 3;

  // One 100 MHz tester clock drives both clock ports
  logic           scan_clk = 1'b0;
  logic [15:0]    scan_in = '0;
  logic [15:0]    scan_out;
  logic           desc_ready;
  logic           reg_ack;
  logic [31:0]    reg_rdata;
  logic [3:0]     rep_valid;
  logic [287:0]   rep_data;
  logic [575:0]   pt_out;

  grayling_mgt dut (
    .clk        (scan_clk),
    .rst_n      (1'b1),
    .mgmt_clk   (scan_clk),
    .mgmt_rst_n (1'b1),
    .desc_valid (1'b0),
    .desc_data  (64'd0),
    .desc_ready (desc_ready),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .rep_valid  (rep_valid),
    .rep_data   (rep_data),
    .rep_credit (4'd0),
    .pt_in      (576'd0),
    .pt_out     (pt_out),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #5 scan_clk = ~scan_clk;

  initial begin
    string path;
    int file;
    int cycle;
    int checked [CHAINS];
    int wrong [CHAINS];
    int failures;
    logic [15:0] drive;
    logic [15:0] expected;
    logic [15:0] mask;

    if (!$value$plusargs("patterns=%s", path))
      $fatal(1, "SCAN SHIFT FAIL: no +patterns file");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SCAN SHIFT FAIL: cannot open %s", path);
    foreach (checked[c]) begin
      checked[c] = 0;
      wrong[c] = 0;
    end
    cycle = 0;
    failures = 0;

    // SHIFT
    // Each cycle the output is read and the next bit driven, 1 ns after the falling edge and
    // well clear of the rising edge that shifts.
    #1;
    while ($fscanf(file, "%h %h %h\n", drive, expected, mask) == 3) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (mask[c]) begin
          checked[c]++;
          if (scan_out[c] !== expected[c]) begin
            wrong[c]++;
            if (wrong[c] <= REPORTED_PER_CHAIN)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", c, cycle, scan_out[c], expected[c]);
          end
        end
      end
      scan_in = drive;
      cycle++;
      #10;
    end
    $fclose(file);

    // RESULT
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d: %0d bits checked, %0d wrong", c, checked[c], wrong[c]);
      if (checked[c] == 0 || wrong[c] != 0)
        failures++;
    end
    $display("%0d shift cycles", cycle);
    if (failures != 0) begin
      $error("SCAN SHIFT FAIL: %0d chains", failures);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
