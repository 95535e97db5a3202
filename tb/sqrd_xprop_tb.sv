// Roselite-SQRD four-state reset testbench

`timescale 1ns/1ps

module sqrd_xprop_tb;

  localparam real CLK_HALF = 0.452;
  localparam real HCLK_HALF = 2.0345;
  localparam int COMPUTE_RESET_CYCLES = 40;
  localparam int FABRIC_RESET_CYCLES = 6;
  localparam int RESULT_WORDS = 15;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [31:0] ID_VALUE = 32'h5351_5244;

  // Inputs change away from the clock edges
  localparam real AHB_SKEW = 0.5;
  localparam real STREAM_SKEW = 0.2;

  // clocks and resets
  logic clk = 1'b0;
  logic HCLK = 1'b0;
  logic rst_n = 1'b0;
  logic HRESETn = 1'b0;

  // streams
  logic est_valid = 1'b0;
  logic est_last = 1'b0;
  logic [127:0] est_data = '0;
  wire est_ready;
  wire det_valid;
  wire det_last;
  wire [127:0] det_data;
  logic det_ready = 1'b1;

  // AHB-Lite
  logic HSEL = 1'b0;
  logic [11:0] HADDR = '0;
  logic [1:0] HTRANS = 2'b00;
  logic HWRITE = 1'b0;
  logic [31:0] HWDATA = '0;
  wire [31:0] HRDATA;
  wire HREADYOUT;
  wire HRESP;
  wire irq;

  // scan, held off
  wire [5:0] scan_out;

  sqrd_top dut (
    .clk (clk),
    .rst_n (rst_n),
    .HCLK (HCLK),
    .HRESETn (HRESETn),
    .est_valid (est_valid),
    .est_last (est_last),
    .est_data (est_data),
    .est_ready (est_ready),
    .det_valid (det_valid),
    .det_last (det_last),
    .det_data (det_data),
    .det_ready (det_ready),
    .HSEL (HSEL),
    .HADDR (HADDR),
    .HTRANS (HTRANS),
    .HWRITE (HWRITE),
    .HSIZE (3'b010),
    .HBURST (3'b000),
    .HPROT (4'b0011),
    .HWDATA (HWDATA),
    .HREADY (HREADYOUT),
    .HRDATA (HRDATA),
    .HREADYOUT (HREADYOUT),
    .HRESP (HRESP),
    .irq (irq),
    .scan_en (1'b0),
    .scan_mode (1'b0),
    .scan_in (6'b000000),
    .scan_out (scan_out)
  );

  // Tile ports seen through the hierarchy
  wire [7:0] tile_res_valid = {dut.u_tile7.res_valid, dut.u_tile6.res_valid, dut.u_tile5.res_valid,
                               dut.u_tile4.res_valid, dut.u_tile3.res_valid, dut.u_tile2.res_valid,
                               dut.u_tile1.res_valid, dut.u_tile0.res_valid};
  wire [7:0] tile_chain_valid = {dut.u_tile7.chain_out_valid, dut.u_tile6.chain_out_valid,
                                 dut.u_tile5.chain_out_valid, dut.u_tile4.chain_out_valid,
                                 dut.u_tile3.chain_out_valid, dut.u_tile2.chain_out_valid,
                                 dut.u_tile1.chain_out_valid, dut.u_tile0.chain_out_valid};

  logic [127:0] tone_memory [0:15];
  bit checking = 1'b0;
  int clk_checks = 0;
  int hclk_checks = 0;
  int words_received = 0;
  int packets_received = 0;
  string phase = "reset";

  function automatic void fail(input string reason);
    $display("[%10.1f ns] %s: %s", $realtime, phase, reason);
    $display("XPROP FAIL: %s", reason);
    $finish;
  endfunction

  function automatic void note(input string message);
    $display("[%10.1f ns] %s", $realtime, message);
  endfunction

  // clocks and watchdog
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(1.7);
    forever #(HCLK_HALF) HCLK = ~HCLK;
  end

  initial begin
    #(6000.0);
    fail("watchdog expired at 6000 ns");
  end

  // Check the compute domain outputs
  always @(negedge clk) begin
    if (checking) begin
      clk_checks++;
      if ($isunknown(est_ready)) fail($sformatf("est_ready is %b", est_ready));
      if ($isunknown(det_valid)) fail($sformatf("det_valid is %b", det_valid));
      if ($isunknown(det_last)) fail($sformatf("det_last is %b", det_last));
      if ($isunknown(tile_res_valid)) fail($sformatf("tile res_valid is %b (tile 7 to 0)", tile_res_valid));
      if ($isunknown(tile_chain_valid))
        fail($sformatf("tile chain_out_valid is %b (tile 7 to 0)", tile_chain_valid));
      if (det_valid && $isunknown(det_data)) fail("det_data has unknown bits while det_valid is high");
      if (det_valid && det_ready) begin
        words_received++;
        if (det_last) packets_received++;
      end
    end
  end

  // Check the fabric domain outputs
  always @(negedge HCLK) begin
    if (checking) begin
      hclk_checks++;
      if ($isunknown(irq)) fail($sformatf("irq is %b", irq));
      if ($isunknown(HREADYOUT)) fail($sformatf("HREADYOUT is %b", HREADYOUT));
      if ($isunknown(HRESP)) fail($sformatf("HRESP is %b", HRESP));
      if ($isunknown(HRDATA)) fail($sformatf("HRDATA is %h", HRDATA));
    end
  end

  // AHB-Lite master
  task automatic ahb_edge();
    @(posedge HCLK);
    #(AHB_SKEW);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_edge();
    HSEL = 1'b1;
    HADDR = address;
    HTRANS = 2'b10;
    HWRITE = 1'b0;
    ahb_edge();
    HSEL = 1'b0;
    HTRANS = 2'b00;
    @(negedge HCLK);
    data = HRDATA;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_edge();
    HSEL = 1'b1;
    HADDR = address;
    HTRANS = 2'b10;
    HWRITE = 1'b1;
    ahb_edge();
    HSEL = 1'b0;
    HTRANS = 2'b00;
    HWRITE = 1'b0;
    HWDATA = data;
    ahb_edge();
  endtask

  task automatic wait_config();
    logic [31:0] status;
    for (int poll = 0; poll < 64; poll++) begin
      ahb_read(STATUS_ADDRESS, status);
      if (status[1:0] == 2'b00) return;
    end
    fail($sformatf("STATUS stays 0x%08x", status));
  endtask

  // Send one batch of one tone, and stop offering it when rst_n falls
  task automatic send_tone();
    int waited;
    for (int w = 0; w < 16 && rst_n; w++) begin
      @(posedge clk);
      #(STREAM_SKEW);
      est_valid = 1'b1;
      est_data = tone_memory[w];
      est_last = (w == 15);
      waited = 0;
      do begin
        @(negedge clk);
        if (++waited > 2000) fail("est_ready stays low");
      end while (!est_ready && rst_n);
    end
    @(posedge clk);
    #(STREAM_SKEW);
    est_valid = 1'b0;
    est_last = 1'b0;
  endtask

  task automatic wait_packets(input int count);
    int waited = 0;
    while (packets_received < count) begin
      @(posedge clk);
      if (++waited > 3000) fail($sformatf("%0d of %0d result packets after 3000 cycles", packets_received, count));
    end
  endtask

  task automatic pulse_compute_reset();
    @(posedge clk);
    #(CLK_HALF);
    rst_n = 1'b0;
    repeat (COMPUTE_RESET_CYCLES) @(posedge clk);
    #(CLK_HALF);
    rst_n = 1'b1;
  endtask

  initial begin
    logic [31:0] value;
    $readmemh("tests/cases/tones.hex", tone_memory);
    if ($isunknown(tone_memory[15])) fail("tests/cases/tones.hex is missing or short");

    // hold both resets for longer than their minimum
    note("both resets low, every register unknown");
    repeat (FABRIC_RESET_CYCLES) @(posedge HCLK);
    #(AHB_SKEW);
    HRESETn = 1'b1;
    repeat (COMPUTE_RESET_CYCLES) @(posedge clk);
    #(CLK_HALF);
    rst_n = 1'b1;
    checking = 1'b1;
    phase = "idle after reset";
    note("resets released, checking control outputs on every edge");

    // read every register
    repeat (50) @(posedge clk);
    for (int address = 0; address < 32; address += 4) begin
      ahb_read(12'(address), value);
      if (address == 0 && value !== ID_VALUE) fail($sformatf("ID reads 0x%08x", value));
    end
    note("registers read with known values");

    // send one tone through tile 0
    phase = "one tone";
    wait_config();
    ahb_write(CTRL_ADDRESS, 32'h0000_0101);
    wait_config();
    send_tone();
    wait_packets(1);
    if (words_received != RESULT_WORDS) fail($sformatf("%0d result words", words_received));
    note("one packet received with known control bits");

    // cut a second tone short with rst_n
    phase = "rst_n in mid-traffic";
    fork
      send_tone();
      begin
        repeat (8) @(posedge clk);
        pulse_compute_reset();
      end
    join
    note("rst_n pulsed during a batch");

    // let the register set arrive again, then send a tone
    phase = "after the second reset";
    wait_config();
    ahb_write(CTRL_ADDRESS, 32'h0000_0101);
    wait_config();
    packets_received = 0;
    words_received = 0;
    send_tone();
    wait_packets(1);
    repeat (20) @(posedge clk);

    note($sformatf("%0d clk and %0d HCLK edges checked", clk_checks, hclk_checks));
    $display("XPROP PASS");
    $finish;
  end

endmodule
