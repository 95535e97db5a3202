// Roselite-SQRD top-level testbench

`timescale 1ns/1ps

module sqrd_top_tb;

  localparam int MAX_CASES = 512;
  localparam int MAX_TONES = 64;
  localparam int TONE_WORDS = 16;
  localparam int RESULT_WORDS = 15;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] TONES_IN_ADDRESS = 12'h00C;
  localparam logic [11:0] TONES_OUT_ADDRESS = 12'h010;
  localparam logic [11:0] EVENTS_ADDRESS = 12'h014;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h018;
  localparam logic [11:0] IRQ_STATUS_ADDRESS = 12'h01C;

  localparam logic [31:0] ID_VALUE = 32'h5351_5244;
  localparam logic [31:0] CTRL_RESET = 32'h003F_FF00;
  localparam logic [31:0] CTRL_BITS = 32'h003F_FF01;

  localparam real HCLK_PERIOD = 4.06901;
  localparam int COMPUTE_RESET_CYCLES = 32;
  localparam real CYCLES_PER_TONE_LIMIT = 40.0;
  localparam int FABRIC_RESET_CYCLES = 4;

  // A second tone sent 344 cycles after the first into an idle tile 0 lands
  // in slot 1 while the drain of slot 0 and the norm reads of slot 1 meet on
  // one read port. Its packet then ends 421 cycles after its batch, and the
  // first packet 405 cycles after its own, as the RTL stands. Tile n adds n
  // chain hops. A change that slows this meeting fails here, and the figures
  // must then be renewed on purpose.
  localparam int STAGGER_GAP = 344;
  localparam int STAGGER_LATENCY [2] = '{405, 421};

  // A snapshot is at most 12 HCLK cycles old, so counters are read after 20.
  localparam int SNAPSHOT_CYCLES = 20;

  // The synchronized reset acts 3 clk cycles after rst_n falls. Counting
  // falling edges adds one more, since rst_n can fall anywhere in a cycle.
  localparam int RESET_GRACE = 4;

  // Inputs change away from the clock edges. Verilator lets a design's
  // flip-flops see a value that the bench assigns on the same edge.
  localparam real AHB_SKEW = 0.5;

  // clocks and resets
  real clk_period = 0.90422;
  real clk_half = 0.45211;
  logic clk = 1'b0;
  logic HCLK = 1'b0;
  logic rst_n = 1'b0;
  logic HRESETn = 1'b0;

  // estimator stream
  logic est_valid = 1'b0;
  logic est_last = 1'b0;
  logic [127:0] est_data = '0;
  wire est_ready;

  // detector stream
  wire det_valid;
  wire det_last;
  wire [127:0] det_data;
  logic det_ready = 1'b0;

  // AHB-Lite
  logic HSEL = 1'b0;
  logic [11:0] HADDR = '0;
  logic [1:0] HTRANS = 2'b00;
  logic HWRITE = 1'b0;
  logic [2:0] HSIZE = 3'b010;
  logic [2:0] HBURST = 3'b000;
  logic [3:0] HPROT = 4'b0011;
  logic [31:0] HWDATA = '0;
  wire HREADY;
  wire [31:0] HRDATA;
  wire HREADYOUT;
  wire HRESP;
  wire irq;
  logic other_slave_wait = 1'b0;

  // scan, held off
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [5:0] scan_in = '0;
  wire [5:0] scan_out;

  assign HREADY = HREADYOUT && !other_slave_wait;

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
    .HSIZE (HSIZE),
    .HBURST (HBURST),
    .HPROT (HPROT),
    .HWDATA (HWDATA),
    .HREADY (HREADY),
    .HRDATA (HRDATA),
    .HREADYOUT (HREADYOUT),
    .HRESP (HRESP),
    .irq (irq),
    .scan_en (scan_en),
    .scan_mode (scan_mode),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // run state
  string test_name = "workload";
  string phase = "start";
  int seed = 1;
  bit bench_started = 1'b0;
  realtime watchdog_ns = 20000.0;

  // test cases
  logic [127:0] tone_memory [0:MAX_CASES*TONE_WORDS-1];
  logic [127:0] result_memory [0:MAX_CASES*RESULT_WORDS-1];
  logic [31:0] count_memory [0:0];
  string case_name [MAX_CASES];
  int case_count = 0;
  int case_pointer = 0;
  int directed_cases [$];
  int saturating_cases [$];
  int clean_cases [$];
  bit random_cases = 1'b0;
  bit announce_cases = 1'b0;

  // register and configuration shadow
  logic [31:0] ctrl_shadow = CTRL_RESET;
  int compute_tones = 64;
  bit enable_expected = 1'b1;
  bit config_pending = 1'b0;

  // scoreboard, counted since rst_n
  int expected_case [int];
  bit expected_last [int];
  int next_batch = 0;
  int batches_accepted = 0;
  int tones_accepted = 0;
  int packets_received = 0;
  int framing_errors = 0;
  longint unsigned packet_cycle [$];

  // estimator driver state
  int compute_resets = 0;
  int batches_begun = 0;
  int batches_finished = 0;
  realtime first_word_time = 0.0;
  int driver_word = 0;
  bit driver_busy = 1'b0;
  bit last_batch_aborted = 1'b0;
  int est_gap_percent = 0;
  int est_timeout = 15000;
  int est_transfers = 0;
  realtime driver_time = -1.0;

  // detector ready pattern
  int ready_percent = 100;
  int stall_percent = 0;
  int stall_longest = 1;
  int stall_left = 0;
  bit ready_held_low = 1'b0;
  int drain_timeout = 10000;

  // detector monitor state
  longint unsigned cycle = 0;
  logic [127:0] packet [0:RESULT_WORDS-1];
  int packet_length = 0;
  bit hold_pending = 1'b0;
  logic held_last = 1'b0;
  logic [127:0] held_data = '0;
  bit sampled = 1'b0;
  logic sampled_valid = 1'b0;
  logic sampled_last = 1'b0;
  logic [127:0] sampled_data = '0;

  // reset monitor state
  int reset_low_cycles = 0;
  realtime reset_rise_time = 0.0;
  bit fresh_after_reset = 1'b0;

  // edge and snapshot records
  int hclk_cycle = 0;
  realtime clk_edge_time = 0.0;
  longint unsigned last_word_edge = 0;
  bit keep_history = 1'b0;
  int history_packets [int];
  int history_tones [int];
  int history_finished [int];
  int history_batches [int];

  // ---------------------------------------------------------------------------
  // Reporting

  function automatic void fail(input string reason);
    $display("[%10.1f ns] %s, %s: %s", $realtime, test_name, phase, reason);
    $display("BENCH FAIL %s: %s", test_name, reason);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void note(input string message);
    $display("[%10.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  task automatic start_phase(input string name);
    phase = name;
    note(name);
  endtask

  // ---------------------------------------------------------------------------
  // Clocks and watchdog

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period) == 0) clk_period = 0.90422;
    clk_half = $rtoi(clk_period * 500.0 + 0.5) / 1000.0;
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    #(1.7);
    forever #(HCLK_PERIOD / 2.0) HCLK = ~HCLK;
  end

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    #1.0;
    while ($realtime < watchdog_ns) #(1000.0);
    fail($sformatf("watchdog expired at %0.0f ns", watchdog_ns));
  end

  // ---------------------------------------------------------------------------
  // Test cases

  function automatic bit file_exists(input string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0) return 1'b0;
    $fclose(file);
    return 1'b1;
  endfunction

  task automatic load_cases();
    int file;
    int number;
    int lines;
    string line;
    string name;
    string order;
    string flags;
    logic [127:0] header;
    string required [15];

    // check the files
    if (!file_exists("tests/cases/tones.hex")) fail("tests/cases/tones.hex is missing");
    if (!file_exists("tests/cases/results.hex")) fail("tests/cases/results.hex is missing");
    if (!file_exists("tests/cases/count.hex")) fail("tests/cases/count.hex is missing");

    // load the words
    $readmemh("tests/cases/tones.hex", tone_memory);
    $readmemh("tests/cases/results.hex", result_memory);
    $readmemh("tests/cases/count.hex", count_memory);
    case_count = count_memory[0];
    if (case_count < 1 || case_count > MAX_CASES) fail($sformatf("count.hex holds %0d tones", case_count));

    // read the names and cross-check order and flags
    file = $fopen("tests/cases/index.txt", "r");
    if (file == 0) fail("tests/cases/index.txt is missing");
    lines = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line.getc(0) == "#") continue;
      if ($sscanf(line, "%d %s %s %s", number, name, order, flags) != 4 || number != lines
          || order.len() != 4 || flags.len() != 14)
        fail($sformatf("unreadable line in index.txt: %s", line));
      header = result_memory[number * RESULT_WORDS];
      for (int j = 0; j < 4; j++)
        if (int'(header[24 + 2 * j +: 2]) != order.getc(j) - "0")
          fail($sformatf("index.txt order of %s disagrees with results.hex", name));
      for (int k = 0; k < 14; k++)
        if (header[32 + k] != (flags.getc(k) == "1"))
          fail($sformatf("index.txt flags of %s disagree with results.hex", name));
      case_name[number] = name;
      if (name.len() < 7 || name.substr(0, 6) != "random_") begin
        directed_cases.push_back(number);
        if (header[45:32] != '0) saturating_cases.push_back(number);
        else clean_cases.push_back(number);
      end
      lines++;
    end
    $fclose(file);
    if (lines != case_count) fail($sformatf("index.txt names %0d tones, count.hex %0d", lines, case_count));

    // check the directed set
    required = '{"quadrants", "all_minus_one_minus_j", "h1_equals_h0", "h1_minus_h0", "zero_column",
                 "full_scale_column", "all_zero", "column3_least", "equal_norms", "saturated_r",
                 "saturated_last_z", "saturated_negative", "saturated_negative_rows", "edge_negative_z",
                 "saturated_partial_row"};
    foreach (required[r]) begin
      bit found = 1'b0;
      foreach (directed_cases[d])
        if (case_name[directed_cases[d]].len() >= required[r].len()
            && case_name[directed_cases[d]].substr(0, required[r].len() - 1) == required[r])
          found = 1'b1;
      if (!found) fail($sformatf("directed case %s is missing from index.txt", required[r]));
    end
    if (saturating_cases.size() == 0 || clean_cases.size() == 0)
      fail("the directed cases need tones with and without saturation");
    note($sformatf("loaded %0d tones, %0d of them directed, %0d of those saturating", case_count,
                   directed_cases.size(), saturating_cases.size()));
  endtask

  function automatic int take_case();
    int picked;
    if (random_cases) return $urandom_range(case_count - 1);
    picked = case_pointer;
    case_pointer = (case_pointer + 1) % case_count;
    return picked;
  endfunction

  // ---------------------------------------------------------------------------
  // Detector ready pattern

  // Change det_ready a quarter cycle after the edge, so that a det_ output
  // that follows it combinationally shows up as a change in mid-cycle.
  always @(posedge clk) begin
    #(clk_half / 2.0);
    sampled_valid = det_valid;
    sampled_last = det_last;
    sampled_data = det_data;
    sampled = 1'b1;
    if (ready_held_low) begin
      det_ready = 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      det_ready = 1'b0;
    end else if (stall_percent > 0 && $urandom_range(99) < stall_percent) begin
      stall_left = $urandom_range(stall_longest - 1);
      det_ready = 1'b0;
    end else begin
      det_ready = ($urandom_range(99) < ready_percent);
    end
  end

  // ---------------------------------------------------------------------------
  // Stream monitors

  always @(negedge clk) begin
    if (bench_started) begin
      check_reset_quiet();
      check_estimator();
      check_detector();
    end
  end

  task automatic check_reset_quiet();
    if (!rst_n) reset_low_cycles++;
    else reset_low_cycles = 0;

    // check outputs held in reset
    if (reset_low_cycles > RESET_GRACE) begin
      if (est_ready) fail("est_ready high while rst_n is low");
      if (det_valid) fail("det_valid high while rst_n is low");
    end

    // check the wait for the register set
    if (rst_n && est_ready && $realtime - reset_rise_time < 3.0 * clk_period + HCLK_PERIOD)
      fail("est_ready high before the register set can have arrived after rst_n");
    if (fresh_after_reset && det_valid) fail("det_valid after rst_n before any new input");
  endtask

  task automatic check_estimator();
    if (est_valid && est_ready) begin
      est_transfers++;
      fresh_after_reset = 1'b0;
    end
  endtask

  task automatic check_detector();
    // check ready independence
    if (sampled && rst_n && (det_valid !== sampled_valid
        || (det_valid && (det_last !== sampled_last || det_data !== sampled_data))))
      fail("det_ outputs changed in mid-cycle when det_ready changed");

    // check hold until transfer
    if (hold_pending && reset_low_cycles == 0) begin
      if (!det_valid) fail("det_valid dropped before its word was transferred");
      if (det_last !== held_last || det_data !== held_data) fail("det_ word changed before its transfer");
    end
    hold_pending = det_valid && !det_ready;
    held_last = det_last;
    held_data = det_data;

    // collect words
    if (det_valid && det_ready) begin
      if (det_last && packet_length != RESULT_WORDS - 1)
        fail($sformatf("det_last on word %0d of a packet", packet_length));
      if (!det_last && packet_length == RESULT_WORDS - 1) fail("no det_last on word 14 of a packet");
      packet[packet_length] = det_data;
      packet_length++;
      if (det_last) begin
        check_packet();
        packet_length = 0;
      end
    end
  endtask

  function automatic logic [127:0] expected_header(input int case_index, input int batch, input int tone,
                                                   input bit last);
    logic [127:0] header;
    header = result_memory[case_index * RESULT_WORDS];
    header[7:0] = batch[7:0];
    header[13:8] = tone[5:0];
    header[16] = last;
    return header;
  endfunction

  task automatic check_packet();
    int batch;
    int tone;
    int key;
    int case_index;
    logic [127:0] expected;

    // find the tone
    batch = int'(packet[0][7:0]);
    tone = int'(packet[0][13:8]);
    key = batch * MAX_TONES + tone;
    if (!expected_case.exists(key))
      fail($sformatf("unexpected or repeated packet, batch %0d tone %0d, header 0x%032x", batch, tone, packet[0]));
    case_index = expected_case[key];

    // compare every word
    for (int w = 0; w < RESULT_WORDS; w++) begin
      expected = (w == 0) ? expected_header(case_index, batch, tone, expected_last[key])
                          : result_memory[case_index * RESULT_WORDS + w];
      if (packet[w] !== expected)
        fail($sformatf("batch %0d tone %0d (%s) word %0d is 0x%032x, expected 0x%032x",
                       batch, tone, case_name[case_index], w, packet[w], expected));
    end
    expected_case.delete(key);
    expected_last.delete(key);
    packets_received++;
    packet_cycle.push_back(cycle);
    if (announce_cases)
      note($sformatf("%s matches: order %0d%0d%0d%0d, saturation flags 0x%04x", case_name[case_index],
                     packet[0][25:24], packet[0][27:26], packet[0][29:28], packet[0][31:30], packet[0][45:32]));
  endtask

  // Note the clk edge that takes each word with est_last
  always @(negedge clk)
    if (bench_started && est_valid && est_ready && est_last) last_word_edge = cycle + 1;

  always @(posedge clk) clk_edge_time = $realtime;

  // Count HCLK cycles and keep the counts seen at each
  always @(posedge HCLK) begin
    hclk_cycle++;
    if (keep_history) begin
      history_packets[hclk_cycle] = packets_received;
      history_tones[hclk_cycle] = tones_accepted;
      history_finished[hclk_cycle] = batches_finished;
      history_batches[hclk_cycle] = batches_accepted;
    end
  end

  // AHB slave rules
  always @(negedge HCLK) begin
    if (bench_started && HREADYOUT !== 1'b1) fail("HREADYOUT low");
    if (bench_started && HRESP !== 1'b0) fail("HRESP not OKAY");
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master

  task automatic ahb_address(input bit write, input logic [11:0] address, input logic [2:0] size = 3'b010,
                             input logic [2:0] burst = 3'b000, input logic [3:0] protection = 4'b0011);
    HSEL = 1'b1;
    HADDR = address;
    HTRANS = 2'b10;
    HWRITE = write;
    HSIZE = size;
    HBURST = burst;
    HPROT = protection;
  endtask

  task automatic ahb_edge();
    @(posedge HCLK);
    #(AHB_SKEW);
  endtask

  task automatic ahb_idle();
    HSEL = 1'b0;
    HTRANS = 2'b00;
    HWRITE = 1'b0;
  endtask

  // Each phase ends on the rising edge after a falling edge that saw HREADY.
  task automatic ahb_wait_ready(output logic [31:0] read_data);
    do begin
      @(negedge HCLK);
      read_data = HRDATA;
    end while (!HREADY);
    ahb_edge();
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = 3'b010,
                           input logic [2:0] burst = 3'b000, input logic [3:0] protection = 4'b0011);
    logic [31:0] unused;
    ahb_edge();
    ahb_address(1'b1, address, size, burst, protection);
    ahb_wait_ready(unused);
    ahb_idle();
    HWDATA = data;
    ahb_wait_ready(unused);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, input logic [2:0] size = 3'b010);
    logic [31:0] unused;
    ahb_edge();
    ahb_address(1'b0, address, size);
    ahb_wait_ready(unused);
    ahb_idle();
    HWDATA = 32'hDEAD_BEEF;
    ahb_wait_ready(data);
  endtask

  // write, then read in the next cycle
  task automatic ahb_write_read(input logic [11:0] address, input logic [31:0] data, input logic [11:0] read_address,
                                output logic [31:0] readback);
    logic [31:0] unused;
    ahb_edge();
    ahb_address(1'b1, address);
    ahb_wait_ready(unused);
    ahb_address(1'b0, read_address);
    HWDATA = data;
    ahb_wait_ready(unused);
    ahb_idle();
    ahb_wait_ready(readback);
  endtask

  // back-to-back writes to one register
  task automatic ahb_write_series(input logic [11:0] address, input logic [31:0] first, input logic [31:0] second,
                                  input logic [31:0] third);
    logic [31:0] unused;
    ahb_edge();
    ahb_address(1'b1, address);
    ahb_wait_ready(unused);
    HWDATA = first;
    ahb_wait_ready(unused);
    HWDATA = second;
    ahb_wait_ready(unused);
    ahb_idle();
    HWDATA = third;
    ahb_wait_ready(unused);
  endtask

  // Back-to-back reads, from an address phase in the current cycle. Each value
  // comes with the HCLK cycle of its data phase.
  task automatic ahb_read_series(input logic [11:0] addresses [$], output logic [31:0] values [$],
                                 output int cycles [$]);
    logic [31:0] data;
    values.delete();
    cycles.delete();
    foreach (addresses[i]) begin
      ahb_address(1'b0, addresses[i]);
      ahb_wait_ready(data);
      if (i > 0) begin
        values.push_back(data);
        cycles.push_back(hclk_cycle - 1);
      end
    end
    ahb_idle();
    ahb_wait_ready(data);
    values.push_back(data);
    cycles.push_back(hclk_cycle - 1);
  endtask

  // an address phase the slave must not take
  task automatic ahb_ignored_write(input logic select, input logic [1:0] transfer, input logic [11:0] address,
                                   input logic [31:0] data);
    ahb_edge();
    HSEL = select;
    HADDR = address;
    HTRANS = transfer;
    HWRITE = 1'b1;
    ahb_edge();
    ahb_idle();
    HWDATA = data;
    ahb_edge();
  endtask

  // The master cancels a transfer during the first cycle of another slave's
  // error response, where HREADY is low, so the slave must not take it.
  task automatic ahb_cancelled_write(input logic [11:0] address, input logic [31:0] data);
    ahb_edge();
    other_slave_wait = 1'b1;
    ahb_address(1'b1, address);
    ahb_edge();
    other_slave_wait = 1'b0;
    ahb_idle();
    HWDATA = data;
    ahb_edge();
    ahb_edge();
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input string what,
                                input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    ahb_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%03x reads 0x%08x, expected 0x%08x", what, address, value & mask, expected & mask));
  endtask

  // ---------------------------------------------------------------------------
  // Configuration

  function automatic logic [31:0] ctrl_word(input bit enable, input logic [7:0] mask, input int tones);
    logic [31:0] value;
    value = '0;
    value[0] = enable;
    value[15:8] = mask;
    value[21:16] = 6'(tones - 1);
    return value;
  endfunction

  // Let the register set reach the compute domain, then check STATUS.
  task automatic wait_config();
    logic [31:0] status;
    repeat (24) @(posedge HCLK);
    for (int poll = 0; poll < 64; poll++) begin
      ahb_read(STATUS_ADDRESS, status);
      if (status[1:0] == 2'b00) return;
    end
    fail($sformatf("STATUS stays 0x%08x after a CTRL write", status));
  endtask

  task automatic configure(input bit enable, input logic [7:0] mask, input int tones);
    config_pending = 1'b1;
    ctrl_shadow = ctrl_word(enable, mask, tones);
    compute_tones = tones;
    enable_expected = enable;
    ahb_write(CTRL_ADDRESS, ctrl_shadow);
    wait_config();
    config_pending = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  function automatic void clear_compute_state();
    expected_case.delete();
    expected_last.delete();
    packet_length = 0;
    hold_pending = 1'b0;
    next_batch = 0;
    batches_accepted = 0;
    tones_accepted = 0;
    packets_received = 0;
    framing_errors = 0;
    compute_tones = int'(ctrl_shadow[21:16]) + 1;
  endfunction

  // Assert rst_n away from a clk edge and hold it for exactly its minimum.
  task automatic pulse_compute_reset(input real offset = 0.5);
    realtime low_time;
    low_time = COMPUTE_RESET_CYCLES * 2.0 * clk_half;
    if (low_time < FABRIC_RESET_CYCLES * HCLK_PERIOD) low_time = FABRIC_RESET_CYCLES * HCLK_PERIOD;
    @(posedge clk);
    #(2.0 * clk_half * offset);
    compute_resets++;
    rst_n = 1'b0;
    #(low_time);
    rst_n = 1'b1;
    clear_compute_state();
    reset_rise_time = $realtime;
    fresh_after_reset = 1'b1;
  endtask

  // Call just after a rising HCLK edge. HRESETn is then seen low on exactly four edges.
  task automatic pulse_fabric_reset();
    ahb_idle();
    HRESETn = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge HCLK);
    #(AHB_SKEW);
    HRESETn = 1'b1;
    ctrl_shadow = CTRL_RESET;
    compute_tones = 64;
  endtask

  // Call just after a rising HCLK edge. HRESETn is seen low on exactly the
  // given number of edges, and the bench's tone count is left alone.
  task automatic hold_fabric_reset(input int cycles);
    ahb_idle();
    HRESETn = 1'b0;
    repeat (cycles) @(posedge HCLK);
    #(AHB_SKEW);
    HRESETn = 1'b1;
    ctrl_shadow = CTRL_RESET;
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    HRESETn = 1'b0;
    repeat (2 * COMPUTE_RESET_CYCLES) @(posedge clk);
    ahb_edge();
    HRESETn = 1'b1;
    #(0.3);
    rst_n = 1'b1;
    clear_compute_state();
    reset_rise_time = $realtime;
    bench_started = 1'b1;
    fresh_after_reset = 1'b1;
    ctrl_shadow = CTRL_RESET;
  endtask

  // ---------------------------------------------------------------------------
  // Estimator driver

  function automatic logic [127:0] batch_word(input int tones, input int tone_case [MAX_TONES], input int w);
    int k;
    if (w < 4 * tones) return tone_memory[tone_case[w / 4] * TONE_WORDS + w % 4];
    k = w - 4 * tones;
    return tone_memory[tone_case[k % tones] * TONE_WORDS + 4 + k / tones];
  endfunction

  // Reports no transfer when rst_n cuts the batch short.
  task automatic wait_transfer(input int reset_mark, output bit transferred);
    int waited;
    waited = 0;
    forever begin
      @(negedge clk);
      if (compute_resets != reset_mark) begin
        transferred = 1'b0;
        @(posedge clk);
        #(clk_half / 2.0);
        return;
      end
      if (est_ready) begin
        transferred = 1'b1;
        @(posedge clk);
        #(clk_half / 2.0);
        driver_time = $realtime;
        return;
      end
      waited++;
      if (waited > est_timeout) fail($sformatf("est_ready low for %0d cycles", waited));
    end
  endtask

  task automatic record_batch(input int tones, input int tone_case [MAX_TONES]);
    int key;
    if (!enable_expected) fail("a batch was accepted while the compute domain holds ENABLE = 0");
    if (tones != compute_tones)
      fail($sformatf("bench sent a batch of %0d tones while CTRL gives %0d", tones, compute_tones));
    for (int t = 0; t < tones; t++) begin
      key = next_batch * MAX_TONES + t;
      if (expected_case.exists(key)) fail($sformatf("batch %0d tone %0d still outstanding", next_batch, t));
      expected_case[key] = tone_case[t];
      expected_last[key] = (t == tones - 1);
    end
    next_batch = (next_batch + 1) % 256;
    batches_accepted++;
    tones_accepted += tones;
  endtask

  // Offer nothing more until the synchronized reset has surely acted, because
  // a word taken in the grace cycles would be lost with the batch.
  task automatic abort_batch();
    est_valid = 1'b0;
    est_last = 1'b0;
    last_batch_aborted = 1'b1;
    while (!rst_n && reset_low_cycles <= RESET_GRACE) @(posedge clk);
    driver_time = -1.0;
    driver_busy = 1'b0;
  endtask

  // Send one batch. A word number in early_last ends it there, and drop_last
  // leaves est_last low on its last word.
  task automatic send_batch(input int tones, input int tone_case [MAX_TONES], input int early_last = -1,
                            input bit drop_last = 1'b0);
    int final_word;
    int reset_mark;
    bit transferred;
    final_word = (early_last >= 0) ? early_last : TONE_WORDS * tones - 1;
    reset_mark = compute_resets;
    last_batch_aborted = 1'b0;
    driver_busy = 1'b1;
    driver_word = 0;
    if ($realtime != driver_time) begin
      @(posedge clk);
      #(clk_half / 2.0);
    end
    for (int w = 0; w <= final_word; w++) begin
      // insert estimator gaps
      while (est_gap_percent > 0 && $urandom_range(99) < est_gap_percent) begin
        est_valid = 1'b0;
        @(posedge clk);
        #(clk_half / 2.0);
      end

      // offer the word
      est_valid = 1'b1;
      est_data = batch_word(tones, tone_case, w);
      est_last = (w == final_word) && !drop_last;
      wait_transfer(reset_mark, transferred);
      if (!transferred) begin
        abort_batch();
        return;
      end

      // count the word
      driver_word = w;
      if (w == 0) begin
        batches_begun++;
        first_word_time = $realtime;
        if (early_last < 0) record_batch(tones, tone_case);
      end
    end
    if (early_last >= 0 || drop_last) framing_errors++;
    est_valid = 1'b0;
    est_last = 1'b0;
    batches_finished++;
    driver_busy = 1'b0;
  endtask

  task automatic send(input int tones, input int early_last = -1, input bit drop_last = 1'b0);
    int tone_case [MAX_TONES];
    for (int t = 0; t < MAX_TONES; t++) tone_case[t] = (t < tones) ? take_case() : 0;
    send_batch(tones, tone_case, early_last, drop_last);
  endtask

  // ---------------------------------------------------------------------------
  // Checks at the end of a phase

  task automatic wait_drain();
    int idle;
    int seen;
    idle = 0;
    seen = packets_received;
    while (expected_case.num() > 0) begin
      @(posedge clk);
      if (packets_received != seen) begin
        seen = packets_received;
        idle = 0;
      end else if (++idle > drain_timeout) begin
        foreach (expected_case[key])
          note($sformatf("missing batch %0d tone %0d (%s)", key / MAX_TONES, key % MAX_TONES,
                         case_name[expected_case[key]]));
        fail($sformatf("%0d result packets missing", expected_case.num()));
      end
    end

    // watch for extra packets
    repeat (400) @(posedge clk);
    if (packet_length != 0) fail($sformatf("%0d words of a packet with no end", packet_length));

    // check the idle handshake
    @(negedge clk);
    if (det_valid) fail("det_valid high with no packet left");
    if (rst_n && enable_expected && ctrl_shadow[0] && !est_ready)
      fail("est_ready low while the block is idle and enabled");
  endtask

  function automatic logic [31:0] events_value();
    return {8'h00, framing_errors[7:0], batches_accepted[15:0]};
  endfunction

  task automatic check_counters();
    repeat (SNAPSHOT_CYCLES) @(posedge HCLK);
    check_register(TONES_IN_ADDRESS, tones_accepted, "TONES_IN");
    check_register(TONES_OUT_ADDRESS, packets_received, "TONES_OUT");
    check_register(EVENTS_ADDRESS, events_value(), "EVENTS");
    check_register(STATUS_ADDRESS, 32'h0, "STATUS when idle");
    check_register(CTRL_ADDRESS, ctrl_shadow, "CTRL");
    note($sformatf("counters agree: %0d tones in, %0d packets out, %0d batches, %0d framing errors",
                   tones_accepted, packets_received, batches_accepted, framing_errors));
  endtask

  function automatic real packet_interval(input int skip);
    int first;
    int last;
    first = skip;
    last = packet_cycle.size() - 1 - skip;
    if (last <= first) return 0.0;
    return real'(packet_cycle[last] - packet_cycle[first]) / real'(last - first);
  endfunction

  // The irq output follows IRQ_STATUS AND IRQ_ENABLE one HCLK cycle later.
  task automatic write_and_check_irq(input logic [11:0] address, input logic [31:0] data, input bit first_level,
                                     input bit second_level, input string what);
    ahb_write(address, data);
    @(negedge HCLK);
    if (irq !== first_level) fail($sformatf("%s: irq is %0b in the cycle after the write", what, irq));
    @(negedge HCLK);
    if (irq !== second_level) fail($sformatf("%s: irq is %0b two cycles after the write", what, irq));
  endtask

  task automatic wait_irq(input bit level, input string what);
    repeat (SNAPSHOT_CYCLES) @(posedge HCLK);
    @(negedge HCLK);
    if (irq !== level) fail($sformatf("%s: irq is %0b", what, irq));
  endtask

  // ---------------------------------------------------------------------------
  // Workload run

  task automatic test_workload();
    real interval;
    watchdog_ns = 40000.0;
    configure(1'b1, 8'hFF, 64);

    start_phase("six batches of 64 tones back to back, det_ready high");
    packet_cycle.delete();
    for (int b = 0; b < 6; b++) send(64);
    wait_drain();

    // report throughput
    interval = packet_interval(64);
    note($sformatf("steady state over %0d packets", packet_cycle.size() - 128));
    $display("FIGURE cycles_per_tone %0.2f", interval);
    $display("FIGURE tile_cycles_per_tone %0.2f", 8.0 * interval);
    if (interval <= 0.0) fail("too few packets to measure the throughput");
    if (interval > CYCLES_PER_TONE_LIMIT)
      fail($sformatf("%0.2f cycles per tone, the limit is %0.0f", interval, CYCLES_PER_TONE_LIMIT));
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Detector stall run

  task automatic test_stalls();
    watchdog_ns = 60000.0;
    random_cases = 1'b1;
    configure(1'b1, 8'hFF, 48);

    start_phase("det_ready random at 50%");
    ready_percent = 50;
    send(48);
    send(48);
    wait_drain();

    start_phase("det_ready low for 4000 cycles, every tile finished");
    ready_percent = 100;
    fork
      begin
        send(48);
        send(48);
      end
      begin
        wait (batches_begun > 0 && driver_word > 400);
        repeat ($urandom_range(200, 400)) @(posedge clk);
        ready_held_low = 1'b1;
        repeat (4000) @(posedge clk);
        ready_held_low = 1'b0;
        note("det_ready released");
        repeat ($urandom_range(30, 90)) @(posedge clk);
        ready_held_low = 1'b1;
        repeat ($urandom_range(1500, 2500)) @(posedge clk);
        ready_held_low = 1'b0;
        note("det_ready released again");
      end
    join
    wait_drain();

    start_phase("stalls of 1 to 8 cycles with estimator gaps");
    stall_percent = 20;
    stall_longest = 8;
    est_gap_percent = 10;
    send(48);
    send(48);
    wait_drain();

    start_phase("det_ready random at 10%");
    stall_percent = 0;
    est_gap_percent = 0;
    ready_percent = 10;
    configure(1'b1, 8'hFF, 8);
    send(8);
    wait_drain();
    ready_percent = 100;
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Small batch run

  task automatic test_small_batches();
    watchdog_ns = 50000.0;
    random_cases = 1'b1;
    ready_percent = 60;
    configure(1'b1, 8'hFF, 1);

    start_phase("300 batches of one tone, batch number wraps");
    for (int b = 0; b < 300; b++) send(1);

    start_phase("batches of 12 tones");
    configure(1'b1, 8'hFF, 12);
    for (int b = 0; b < 8; b++) send(12);

    start_phase("batches of 1 and 12 tones alternating, estimator gaps");
    est_gap_percent = 20;
    for (int b = 0; b < 6; b++) begin
      configure(1'b1, 8'hFF, 1);
      send(1);
      configure(1'b1, 8'hFF, 12);
      send(12);
    end
    wait_drain();
    est_gap_percent = 0;
    ready_percent = 100;
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Arithmetic run

  task automatic test_arithmetic();
    int tone_case [MAX_TONES];
    int tile_sequence [$];
    int places;
    int count;
    watchdog_ns = 30000.0;
    count = directed_cases.size();
    configure(1'b1, 8'hFF, count);

    start_phase($sformatf("%0d directed cases in index order", count));
    for (int t = 0; t < MAX_TONES; t++) tone_case[t] = (t < count) ? directed_cases[t] : 0;
    announce_cases = 1'b1;
    send_batch(count, tone_case);
    wait_drain();
    announce_cases = 1'b0;

    start_phase("directed cases reversed, det_ready random");
    ready_percent = 70;
    for (int t = 0; t < count; t++) tone_case[t] = directed_cases[count - 1 - t];
    send_batch(count, tone_case);
    wait_drain();

    start_phase("directed cases spread over a batch of 64 tones");
    configure(1'b1, 8'hFF, 64);
    for (int t = 0; t < MAX_TONES; t++) tone_case[t] = (t % 5 == 0) ? directed_cases[(t / 5) % count] : take_case();
    send_batch(64, tone_case);
    wait_drain();
    ready_percent = 100;

    // With det_ready high every tone takes the same number of cycles, so the
    // tiles take the tones of a batch in turn and the two slots of a tile
    // alternate. Each tile's share of the sequence holds every directed case
    // twice, once at an even and once at an odd place, so every case passes
    // through both slots of every tile.
    start_phase("every directed case through both slots of every tile");
    places = (2 * count + 1 + 7) / 8 * 8;
    for (int place = 0; place < places; place++) begin
      int second;
      second = place - count - ((count % 2 == 0) ? 1 : 0);
      if (place < count) tile_sequence.push_back(directed_cases[place]);
      else if (second >= 0 && second < count) tile_sequence.push_back(directed_cases[second]);
      else tile_sequence.push_back(take_case());
    end
    for (int batch = 0; batch < places / 8; batch++) begin
      for (int t = 0; t < MAX_TONES; t++) tone_case[t] = tile_sequence[(batch * MAX_TONES + t) / 8];
      send_batch(64, tone_case);
    end
    wait_drain();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Compute reset run

  task automatic test_reset_compute();
    logic [31:0] status;
    int words;
    int begun;
    watchdog_ns = 20000.0;
    random_cases = 1'b1;
    ready_percent = 80;
    configure(1'b1, 8'hFF, 16);

    start_phase("rst_n for its minimum length in mid-traffic, no AHB access after it");
    begun = batches_begun;
    fork
      begin
        for (int b = 0; b < 6 && !last_batch_aborted; b++) send(16);
        if (!last_batch_aborted) fail("the reset missed the traffic");

        // offer the next batch while rst_n is still low
        send(16);
        send(16);
      end
      begin
        words = $urandom_range(20, 250);
        wait (batches_begun >= begun + 2 && driver_word >= words);
        words = est_transfers;
        pulse_compute_reset($urandom_range(10, 90) / 100.0);
        note($sformatf("rst_n released after %0d words", words));
      end
    join
    wait_drain();

    start_phase("rst_n again, STATUS.RESET read during it");
    begun = batches_begun;
    words = $urandom_range(20, 250);
    fork
      begin
        for (int b = 0; b < 6 && !last_batch_aborted; b++) send(16);
        if (!last_batch_aborted) fail("the reset missed the traffic");
      end
      begin
        wait (batches_begun >= begun + 2 && driver_word >= words);
        fork
          pulse_compute_reset($urandom_range(10, 90) / 100.0);
          begin
            repeat (3) @(posedge HCLK);
            check_register(STATUS_ADDRESS, 32'h1, "STATUS.RESET during rst_n", 32'h1);
          end
        join
      end
    join

    // wait for the register set
    for (int poll = 0; poll < 64; poll++) begin
      ahb_read(STATUS_ADDRESS, status);
      if (!status[0]) break;
    end
    if (status[0]) fail("STATUS.RESET stays 1 after rst_n");
    send(16);
    send(16);
    wait_drain();
    ready_percent = 100;
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Fabric reset run

  // Hold the next batch's first word for a while and check it is not taken.
  task automatic check_held(input int begun, input string what);
    repeat (1000) @(posedge clk);
    if (batches_begun != begun) fail($sformatf("%s: a batch was accepted", what));
    if (!driver_busy) fail("the estimator driver is not offering a batch");
  endtask

  task automatic test_reset_fabric();
    int begun;
    watchdog_ns = 30000.0;
    random_cases = 1'b1;
    ready_percent = 80;
    configure(1'b1, 8'hFF, 32);

    start_phase("ENABLE cleared during a batch");
    fork
      begin
        send(32);
        send(32);
      end
      begin
        wait (batches_begun == 1 && driver_word >= 100);
        ahb_write(CTRL_ADDRESS, ctrl_word(1'b0, 8'hFF, 32));
        ctrl_shadow = ctrl_word(1'b0, 8'hFF, 32);
        wait (batches_finished == 1);
        enable_expected = 1'b0;
        begun = batches_begun;
        check_held(begun, "ENABLE = 0");
        note("next batch held while ENABLE = 0");
        configure(1'b1, 8'hFF, 32);
      end
    join
    wait_drain();

    start_phase("HRESETn for its minimum length during a batch");
    fork
      begin
        send(32);
        send(32);
      end
      begin
        wait (batches_begun == 3 && driver_word >= 150);
        ahb_edge();
        pulse_fabric_reset();
        check_register(CTRL_ADDRESS, CTRL_RESET, "CTRL after HRESETn");
        check_register(IRQ_ENABLE_ADDRESS, 32'h0, "IRQ_ENABLE after HRESETn");
        check_register(ID_ADDRESS, ID_VALUE, "ID after HRESETn");
        @(negedge HCLK);
        if (irq !== 1'b0) fail("irq high after HRESETn");
        wait (batches_finished == 3);
        enable_expected = 1'b0;
        begun = batches_begun;
        check_held(begun, "ENABLE = 0 after HRESETn");
        note("next batch held after HRESETn, earlier batches still delivered");
        while (expected_case.num() > 0) @(posedge clk);
        configure(1'b1, 8'hFF, 32);
      end
    join
    send(32);
    wait_drain();
    ready_percent = 100;
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Register and first cycle run

  task automatic test_registers();
    logic [31:0] value;
    start_phase("register reset values and access rules");
    check_register(ID_ADDRESS, ID_VALUE, "ID");
    check_register(CTRL_ADDRESS, CTRL_RESET, "CTRL reset value");
    check_register(IRQ_ENABLE_ADDRESS, 32'h0, "IRQ_ENABLE reset value");
    check_register(IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS reset value");
    repeat (SNAPSHOT_CYCLES) @(posedge HCLK);
    check_register(STATUS_ADDRESS, 32'h0, "STATUS after reset");
    check_register(TONES_IN_ADDRESS, 32'h0, "TONES_IN reset value");
    check_register(TONES_OUT_ADDRESS, 32'h0, "TONES_OUT reset value");
    check_register(EVENTS_ADDRESS, 32'h0, "EVENTS reset value");

    // write every bit, with byte size and low address bits set
    ahb_write(CTRL_ADDRESS | 12'h1, 32'hFFFF_FFFF, 3'b000, 3'b011, 4'b1111);
    check_register(CTRL_ADDRESS | 12'h3, CTRL_BITS, "CTRL after a byte write of all ones");
    ahb_write(IRQ_ENABLE_ADDRESS | 12'h2, 32'hFFFF_FFFF, 3'b001);
    check_register(IRQ_ENABLE_ADDRESS, 32'h3, "IRQ_ENABLE after a write of all ones");
    ahb_write(IRQ_ENABLE_ADDRESS, 32'h0);
    ahb_write(CTRL_ADDRESS, ctrl_word(1'b0, 8'hA5, 17));
    ctrl_shadow = ctrl_word(1'b0, 8'hA5, 17);

    // write read-only and unmapped addresses
    ahb_write(ID_ADDRESS, 32'hFFFF_FFFF);
    ahb_write(STATUS_ADDRESS, 32'hFFFF_FFFF);
    ahb_write(TONES_IN_ADDRESS, 32'hFFFF_FFFF);
    ahb_write(TONES_OUT_ADDRESS, 32'hFFFF_FFFF);
    ahb_write(EVENTS_ADDRESS, 32'hFFFF_FFFF);
    ahb_write(12'h020, 32'hFFFF_FFFF);
    ahb_write(12'h804, 32'hFFFF_FFFF);
    ahb_write(12'h818, 32'hFFFF_FFFF);
    ahb_write(12'hFFC, 32'hFFFF_FFFF);
    check_register(ID_ADDRESS, ID_VALUE, "ID after a write");
    check_register(TONES_IN_ADDRESS, 32'h0, "TONES_IN after a write");
    check_register(EVENTS_ADDRESS, 32'h0, "EVENTS after a write");
    check_register(12'h020, 32'h0, "unmapped 0x020");
    check_register(12'h804, 32'h0, "unmapped 0x804");
    check_register(12'h818, 32'h0, "unmapped 0x818");
    check_register(12'hFFC, 32'h0, "unmapped 0xFFC");
    check_register(CTRL_ADDRESS, ctrl_shadow, "CTRL after unmapped writes");
    check_register(IRQ_ENABLE_ADDRESS, 32'h0, "IRQ_ENABLE after unmapped writes");

    // offer transfers that must not be taken
    ahb_write(IRQ_ENABLE_ADDRESS, 32'h1);
    ahb_ignored_write(1'b0, 2'b10, IRQ_ENABLE_ADDRESS, 32'h2);
    ahb_ignored_write(1'b1, 2'b00, IRQ_ENABLE_ADDRESS, 32'h2);
    ahb_ignored_write(1'b1, 2'b01, IRQ_ENABLE_ADDRESS, 32'h2);
    ahb_cancelled_write(IRQ_ENABLE_ADDRESS, 32'h2);
    check_register(IRQ_ENABLE_ADDRESS, 32'h1, "IRQ_ENABLE after transfers that are not taken");

    // read in the cycle after a write
    ahb_write_read(IRQ_ENABLE_ADDRESS, 32'h2, IRQ_ENABLE_ADDRESS, value);
    if (value !== 32'h2) fail($sformatf("IRQ_ENABLE reads 0x%08x in the cycle after a write of 2", value));
    ahb_write_read(CTRL_ADDRESS, ctrl_word(1'b0, 8'h3C, 40), CTRL_ADDRESS, value);
    if (value !== ctrl_word(1'b0, 8'h3C, 40)) fail($sformatf("CTRL reads 0x%08x in the cycle after a write", value));
    ahb_write_read(CTRL_ADDRESS, ctrl_word(1'b0, 8'hC3, 41), STATUS_ADDRESS, value);
    if (value[1] !== 1'b1) fail($sformatf("STATUS reads 0x%08x in the cycle after a CTRL write, no CFG_BUSY", value));
    ctrl_shadow = ctrl_word(1'b0, 8'hC3, 41);
    wait_config();
    ahb_write(IRQ_ENABLE_ADDRESS, 32'h0);

    start_phase("three CTRL writes back to back, the last one wins");
    config_pending = 1'b1;
    ahb_write_series(CTRL_ADDRESS, ctrl_word(1'b1, 8'hFF, 5), ctrl_word(1'b1, 8'h0F, 9), ctrl_word(1'b1, 8'hF0, 6));
    ctrl_shadow = ctrl_word(1'b1, 8'hF0, 6);
    compute_tones = 6;
    wait_config();
    config_pending = 1'b0;
    send(6);
    wait_drain();

    // clear IRQ_STATUS.BATCH
    repeat (SNAPSHOT_CYCLES) @(posedge HCLK);
    check_register(IRQ_STATUS_ADDRESS, 32'h1, "IRQ_STATUS after a batch");
    ahb_write(IRQ_STATUS_ADDRESS, 32'h2);
    check_register(IRQ_STATUS_ADDRESS, 32'h1, "IRQ_STATUS after writing 1 to the other bit");
    ahb_write(IRQ_STATUS_ADDRESS, 32'h1);
    check_register(IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS after writing 1 to BATCH");
  endtask

  task automatic test_first_cycle();
    logic [31:0] value;
    logic [31:0] unused;
    realtime rise;
    int begun;
    watchdog_ns = 15000.0;
    random_cases = 1'b1;
    test_registers();

    start_phase("AHB write in the first HCLK cycle after HRESETn");
    ahb_edge();
    pulse_fabric_reset();
    ahb_address(1'b1, CTRL_ADDRESS);
    ahb_wait_ready(unused);
    ahb_idle();
    HWDATA = ctrl_word(1'b1, 8'hFF, 5);
    ahb_wait_ready(unused);
    ctrl_shadow = ctrl_word(1'b1, 8'hFF, 5);
    compute_tones = 5;
    check_register(CTRL_ADDRESS, ctrl_shadow, "CTRL written in the first cycle after HRESETn");
    wait_config();
    send(5);
    wait_drain();

    start_phase("AHB read in the first HCLK cycle after HRESETn");
    ahb_edge();
    pulse_fabric_reset();
    ahb_address(1'b0, ID_ADDRESS);
    ahb_wait_ready(unused);
    ahb_idle();
    ahb_wait_ready(value);
    if (value !== ID_VALUE) fail($sformatf("ID reads 0x%08x in the first cycle after HRESETn", value));
    check_register(CTRL_ADDRESS, CTRL_RESET, "CTRL after HRESETn");

    // check that the counters outlive HRESETn
    repeat (SNAPSHOT_CYCLES) @(posedge HCLK);
    check_register(IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS after HRESETn with no new batch");
    check_register(EVENTS_ADDRESS, events_value(), "EVENTS after HRESETn");
    check_register(TONES_OUT_ADDRESS, packets_received, "TONES_OUT after HRESETn");

    start_phase("estimator word offered from the first clk cycle after rst_n");
    configure(1'b1, 8'hFF, 3);
    pulse_compute_reset(0.7);
    rise = $realtime;
    begun = batches_begun;
    send(3);
    if (batches_begun != begun + 1) fail("the batch offered after rst_n was not accepted");
    note($sformatf("first word taken %0d clk cycles after rst_n rose", $rtoi((first_word_time - rise) / clk_period)));
    send(3);
    wait_drain();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Reset sweep run

  task automatic test_reset_sweep();
    string kind_name [3];
    logic [31:0] value;
    int steps;
    int tones;
    int begun;
    watchdog_ns = 150000.0;
    random_cases = 1'b1;
    ready_percent = 70;
    kind_name = '{"rst_n", "HRESETn", "both resets"};
    configure(1'b1, 8'hFF, 2);

    for (int kind = 0; kind < 3; kind++) begin
      start_phase($sformatf("%s swept over the transfer of a CTRL write", kind_name[kind]));
      steps = (kind == 1) ? 8 : 24;
      for (int k = 0; k < steps; k++) begin
        tones = $urandom_range(1, 4);
        value = ctrl_word(1'b1, 8'(1 << $urandom_range(7)) | 8'($urandom_range(255)), tones);
        begun = batches_begun;
        fork
          send(compute_tones);
          begin
            // write CTRL during or after a batch, then reset k cycles later
            wait (batches_begun != begun);
            repeat ($urandom_range(0, 40)) @(posedge clk);
            ahb_write(CTRL_ADDRESS, value);
            ctrl_shadow = value;
            case (kind)
              0: begin
                repeat (k) @(posedge clk);
                pulse_compute_reset($urandom_range(5, 95) / 100.0);
              end
              1: begin
                repeat (k) ahb_edge();
                pulse_fabric_reset();
              end
              default: begin
                repeat (k) @(posedge clk);
                fork
                  pulse_compute_reset($urandom_range(5, 95) / 100.0);
                  begin
                    ahb_edge();
                    repeat ($urandom_range(0, 3)) ahb_edge();
                    pulse_fabric_reset();
                  end
                join
              end
            endcase
          end
        join

        // check that both domains agree
        if (kind == 0) begin
          check_register(CTRL_ADDRESS, value, "CTRL after rst_n alone");
        end else begin
          check_register(CTRL_ADDRESS, CTRL_RESET, "CTRL after HRESETn");
          configure(1'b1, 8'(1 << $urandom_range(7)) | 8'($urandom_range(255)), $urandom_range(1, 4));
        end
        send(compute_tones);
        wait_drain();
        note($sformatf("%s %0d %s after the CTRL write: results exact", kind_name[kind], k,
                       (kind == 1) ? "HCLK cycles" : "clk cycles"));
      end
    end
    ready_percent = 100;
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Framing run

  task automatic test_framing();
    watchdog_ns = 25000.0;
    random_cases = 1'b1;
    configure(1'b1, 8'hFF, 4);
    ahb_write(IRQ_STATUS_ADDRESS, 32'h3);
    ahb_write(IRQ_ENABLE_ADDRESS, 32'h2);

    start_phase("good batch, FRAME interrupt enabled");
    send(4);
    wait_drain();
    wait_irq(1'b0, "after a good batch");
    check_register(IRQ_STATUS_ADDRESS, 32'h1, "IRQ_STATUS after a good batch");
    check_register(EVENTS_ADDRESS, events_value(), "EVENTS after a good batch");

    start_phase("est_last on word 20 of 64, batch discarded");
    send(4, 20);
    send(4);
    wait_drain();
    wait_irq(1'b1, "after a framing error");
    check_register(IRQ_STATUS_ADDRESS, 32'h3, "IRQ_STATUS after a framing error");
    check_register(EVENTS_ADDRESS, events_value(), "EVENTS after a discarded batch");

    start_phase("IRQ_ENABLE and IRQ_STATUS writes");
    write_and_check_irq(IRQ_ENABLE_ADDRESS, 32'h0, 1'b1, 1'b0, "IRQ_ENABLE cleared");
    write_and_check_irq(IRQ_ENABLE_ADDRESS, 32'h2, 1'b0, 1'b1, "IRQ_ENABLE set");
    write_and_check_irq(IRQ_STATUS_ADDRESS, 32'h1, 1'b1, 1'b1, "BATCH cleared");
    write_and_check_irq(IRQ_STATUS_ADDRESS, 32'h2, 1'b1, 1'b0, "FRAME cleared");
    check_register(IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS after W1C");

    start_phase("est_last missing on the last word, batch computed");
    send(4, -1, 1'b1);
    send(4);
    wait_drain();
    wait_irq(1'b1, "after a missing est_last");
    check_register(EVENTS_ADDRESS, events_value(), "EVENTS after a missing est_last");
    write_and_check_irq(IRQ_STATUS_ADDRESS, 32'h3, 1'b1, 1'b0, "both bits cleared");

    start_phase("est_last on the first word and one word early");
    send(4, 0);
    send(4, 62);
    send(4);
    configure(1'b1, 8'hFF, 1);
    send(1, 7);
    send(1, -1, 1'b1);
    send(1);
    wait_drain();
    wait_irq(1'b1, "after three more framing errors");
    check_register(EVENTS_ADDRESS, events_value(), "EVENTS after six framing errors");

    start_phase("BATCH interrupt");
    write_and_check_irq(IRQ_STATUS_ADDRESS, 32'h3, 1'b1, 1'b0, "both bits cleared");
    write_and_check_irq(IRQ_ENABLE_ADDRESS, 32'h1, 1'b0, 1'b0, "BATCH enabled");
    wait_irq(1'b0, "with BATCH enabled and no batch");
    send(1);
    wait_drain();
    wait_irq(1'b1, "after a batch with BATCH enabled");
    write_and_check_irq(IRQ_STATUS_ADDRESS, 32'h1, 1'b1, 1'b0, "BATCH cleared");

    // Each event must reach IRQ_STATUS alone, whatever its timing against the
    // status handshake, so clear the bits after every batch.
    start_phase("one event at a time at random times, each seen in IRQ_STATUS");
    for (int b = 0; b < 24; b++) begin
      bit framing;
      framing = ($urandom_range(2) == 0);
      repeat ($urandom_range(0, 50)) @(posedge clk);
      if (framing) send(1, $urandom_range(0, 14));
      else send(1);
      repeat (SNAPSHOT_CYCLES) @(posedge HCLK);
      check_register(IRQ_STATUS_ADDRESS, framing ? 32'h2 : 32'h1, $sformatf("IRQ_STATUS after event %0d", b));
      ahb_write(IRQ_STATUS_ADDRESS, 32'h3);
    end
    wait_drain();
    check_register(EVENTS_ADDRESS, events_value(), "EVENTS after single events");

    start_phase("good batches after the errors");
    configure(1'b1, 8'hFF, 16);
    ready_percent = 70;
    send(16);
    send(16);
    wait_drain();
    ready_percent = 100;
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Tile mask run

  task automatic timed_batch(input logic [7:0] mask, input int tones, output real interval);
    configure(1'b1, mask, tones);
    packet_cycle.delete();
    send(tones);
    wait_drain();
    interval = packet_interval(0);
  endtask

  // Send two tones to one idle tile, which places the first in slot 0 and
  // the second in slot 1
  task automatic slot_pair(input int first, input int second);
    int tone_case [MAX_TONES];
    foreach (tone_case[t]) tone_case[t] = 0;
    tone_case[0] = first;
    tone_case[1] = second;
    send_batch(2, tone_case);
    while (expected_case.num() > 0) @(posedge clk);
    repeat (8) @(posedge clk);
  endtask

  // Send one tone to an idle tile and a second one a set number of cycles
  // later, which lands in slot 1 while slot 0 is still busy. Report the
  // cycles from each batch's last word to its packet's last word.
  task automatic staggered_tones(input int first, input int second, input int gap, output int first_latency,
                                 output int second_latency);
    int tone_case [MAX_TONES];
    longint unsigned first_sent;
    longint unsigned second_sent;
    foreach (tone_case[t]) tone_case[t] = 0;
    packet_cycle.delete();
    tone_case[0] = first;
    send_batch(1, tone_case);
    first_sent = cycle;
    repeat (gap) @(posedge clk);
    tone_case[0] = second;
    send_batch(1, tone_case);
    second_sent = cycle;
    while (expected_case.num() > 0) @(posedge clk);
    first_latency = int'(packet_cycle[0] - first_sent);
    second_latency = int'(packet_cycle[1] - second_sent);
    repeat (8) @(posedge clk);
  endtask

  task automatic test_mask();
    real all_tiles;
    real one_tile;
    real interval;
    int begun;
    int first_latency;
    int second_latency;
    watchdog_ns = 80000.0;
    random_cases = 1'b1;

    start_phase("each tile alone, a saturating tone beside a clean one in the other slot");
    for (int tile = 0; tile < 8; tile++) begin
      configure(1'b1, 8'(1 << tile), 2);
      slot_pair(clean_cases[tile % clean_cases.size()], saturating_cases[tile % saturating_cases.size()]);
      slot_pair(saturating_cases[(tile + 1) % saturating_cases.size()],
                clean_cases[(tile + 3) % clean_cases.size()]);
    end
    note("saturation flags kept apart in both slots of every tile");

    start_phase("each tile alone, a second tone while the first is in its last step");
    for (int tile = 0; tile < 8; tile++) begin
      configure(1'b1, 8'(1 << tile), 1);
      staggered_tones(clean_cases[tile % clean_cases.size()], clean_cases[(tile + 1) % clean_cases.size()],
                      STAGGER_GAP, first_latency, second_latency);
      note($sformatf("tile %0d: packets end %0d and %0d cycles after their batches", tile, first_latency,
                     second_latency));
      if (first_latency > STAGGER_LATENCY[0] + tile || second_latency > STAGGER_LATENCY[1] + tile)
        fail($sformatf("tile %0d is slower than %0d and %0d cycles", tile, STAGGER_LATENCY[0] + tile,
                       STAGGER_LATENCY[1] + tile));
    end

    start_phase("all tiles");
    timed_batch(8'hFF, 64, all_tiles);
    note($sformatf("%0.1f cycles per tone", all_tiles));

    start_phase("tile 0 alone");
    timed_batch(8'h01, 12, one_tile);
    note($sformatf("%0.1f cycles per tone", one_tile));
    if (one_tile < 3.0 * all_tiles) fail("TILE_MASK = 0x01 is as fast as all tiles");

    start_phase("mask 0 taken as all tiles");
    timed_batch(8'h00, 64, interval);
    note($sformatf("%0.1f cycles per tone", interval));
    if (interval > 1.5 * all_tiles) fail("TILE_MASK = 0 is slower than all tiles");

    start_phase("tiles 0 and 7");
    timed_batch(8'h81, 16, interval);
    note($sformatf("%0.1f cycles per tone", interval));
    if (interval < 2.0 * all_tiles) fail("TILE_MASK = 0x81 is as fast as all tiles");

    start_phase("tile 4 disabled, det_ready random");
    ready_percent = 70;
    configure(1'b1, 8'hEF, 64);
    send(64);
    wait_drain();
    ready_percent = 100;

    start_phase("CTRL written while earlier batches wait in the SRAMs");
    configure(1'b1, 8'h03, 20);
    begun = batches_begun;
    fork
      begin
        send(20);
        send(20);
        wait (!config_pending);
        send(compute_tones);
      end
      begin
        wait (batches_begun == begun + 2 && driver_word >= 100);
        check_register(STATUS_ADDRESS, 32'h4, "STATUS.BUSY with batches queued", 32'h4);
        configure(1'b1, 8'hFF, 7);
        note("CTRL changed to 7 tones and all tiles");
      end
    join
    wait_drain();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Batch boundary run

  localparam int BOUNDARY_LEAD = 16;
  localparam int BOUNDARY_TONES = 3;
  localparam int BOUNDARY_SPREAD = 3;

  // The six packets of two batches taken back to back on all tiles leave
  // within about 95 cycles. A second batch sent to tile 0 alone makes its
  // third tone wait for a slot, about 430 cycles more.
  localparam int BOUNDARY_PACKET_SPAN = 300;

  // Write CTRL, or hold HRESETn for its minimum, from the HCLK edge that lies
  // BOUNDARY_LEAD edges after the anchor
  task automatic boundary_action(input bit fabric_reset, input logic [31:0] value);
    repeat (BOUNDARY_LEAD - 1) @(posedge HCLK);
    if (fabric_reset) begin
      ahb_edge();
      hold_fabric_reset(FABRIC_RESET_CYCLES);
    end else begin
      ahb_write(CTRL_ADDRESS, value);
      ctrl_shadow = value;
    end
  endtask

  // Anchor on an HCLK edge that lies 0.1 to 0.4 of a clk cycle after a clk
  // edge. The two clocks drift slowly against each other, and without this
  // the number of clk edges up to a given later HCLK edge can differ by one
  // from one anchor to the next.
  task automatic boundary_anchor(output longint anchor);
    real phase;
    for (int waited = 0; waited < 4000; waited++) begin
      @(posedge HCLK);
      phase = ($realtime - clk_edge_time) / (2.0 * clk_half);
      if (phase >= 0.1 && phase <= 0.4) begin
        anchor = longint'(cycle);
        return;
      end
    end
    fail("no HCLK edge lies 0.1 to 0.4 of a clk cycle after a clk edge");
  endtask

  // With the estimator idle and ENABLE = 1, find the last clk edge, counted
  // from an HCLK anchor, at which est_ready is still high after the action.
  // A word 0 taken on that edge follows a last word taken on the edge before,
  // where the new register set meets the batch boundary.
  task automatic boundary_calibrate(input bit fabric_reset, input logic [31:0] value, output int last_ready);
    longint anchor;
    int waited;
    boundary_anchor(anchor);
    last_ready = -1;
    waited = 0;
    fork
      boundary_action(fabric_reset, value);
      forever begin
        @(negedge clk);
        if (!est_ready) break;
        last_ready = int'(longint'(cycle) + 1 - anchor);
        if (++waited > 50 * BOUNDARY_LEAD) fail("est_ready stays high after the action");
      end
    join
    if (last_ready < 0) fail("est_ready low before the action");
  endtask

  // Send two batches back to back, with the first one's last word taken
  // offset edges after the boundary edge found by the calibration. Report
  // whether the second batch was taken before the register set arrived.
  task automatic boundary_step(input bit fabric_reset, input logic [31:0] value, input int last_ready,
                               input int offset, output bit taken, output int seen_offset);
    longint anchor;
    longint start_edge;
    int lead_edges;
    int begun;
    begun = batches_begun;
    boundary_anchor(anchor);
    lead_edges = last_ready + offset - 1 - TONE_WORDS * BOUNDARY_TONES;
    start_edge = anchor + longint'(lead_edges);
    fork
      begin
        // offer word 0 from edge start_edge on
        do @(negedge clk); while (longint'(cycle) + 1 < start_edge);
        if (longint'(cycle) + 1 != start_edge) fail("BOUNDARY_LEAD leaves too little time for the first batch");
        send(BOUNDARY_TONES);
        seen_offset = int'(longint'(last_word_edge) - anchor) - (last_ready - 1);
        send(BOUNDARY_TONES);
      end
      begin
        boundary_action(fabric_reset, value);
        wait_config();
        taken = (batches_begun == begun + 2);
        if (!taken) begin
          enable_expected = 1'b0;
          check_held(begun + 1, "ENABLE = 0 reached the compute domain before the boundary");
        end
        configure(1'b1, 8'hFF, BOUNDARY_TONES);
      end
    join
  endtask

  task automatic test_config_boundary();
    string kind_name [3];
    string outcome;
    logic [31:0] value [3];
    int last_ready;
    int seen_offset;
    int span;
    bit taken;
    bit taken_seen;
    bit held_seen;
    watchdog_ns = 80000.0;
    random_cases = 1'b1;
    kind_name = '{"CTRL write of ENABLE 0, 5 tones and tile 0", "CTRL write of ENABLE 0, 1 tone and tile 0",
                  "HRESETn for 4 HCLK cycles"};
    value[0] = ctrl_word(1'b0, 8'h01, 5);
    value[1] = ctrl_word(1'b0, 8'h01, 1);
    value[2] = CTRL_RESET;

    for (int kind = 0; kind < 3; kind++) begin
      start_phase($sformatf("%s swept over the boundary of two batches of %0d tones", kind_name[kind],
                            BOUNDARY_TONES));
      configure(1'b1, 8'hFF, BOUNDARY_TONES);
      boundary_calibrate(kind == 2, value[kind], last_ready);
      note($sformatf("est_ready high up to clk edge %0d after the anchor", last_ready));
      configure(1'b1, 8'hFF, BOUNDARY_TONES);
      taken_seen = 1'b0;
      held_seen = 1'b0;
      for (int offset = -BOUNDARY_SPREAD; offset <= BOUNDARY_SPREAD; offset++) begin
        packet_cycle.delete();
        boundary_step(kind == 2, value[kind], last_ready, offset, taken, seen_offset);
        repeat (SNAPSHOT_CYCLES) @(posedge HCLK);
        check_register(EVENTS_ADDRESS, events_value(),
                       $sformatf("EVENTS after a last word %0d edges from the boundary", seen_offset));
        wait_drain();
        span = int'(packet_cycle[packet_cycle.size() - 1] - packet_cycle[0]);
        if (taken && span > BOUNDARY_PACKET_SPAN)
          fail($sformatf("packets of the two batches leave over %0d cycles, more than %0d, %s",
                         span, BOUNDARY_PACKET_SPAN, "so the second batch took the new tile mask"));
        if (taken) begin
          taken_seen = 1'b1;
          outcome = "taken with the old tone count and mask";
        end else begin
          held_seen = 1'b1;
          outcome = "held until ENABLE";
        end
        note($sformatf("last word %0d edges from the boundary: next batch %s, results exact, packets over %0d cycles",
                       seen_offset, outcome, span));
      end
      if (!held_seen) fail($sformatf("the sweep of the %s never met the boundary: the next batch was always taken",
                                     kind_name[kind]));
      if (!taken_seen) fail($sformatf("the sweep of the %s never met the boundary: the next batch was never taken",
                                      kind_name[kind]));
    end
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Port reset run

  localparam int PORT_RESET_TONES = 8;

  // Wait for a cycle in mid-batch and mid-packet with words on both streams,
  // at least first_word words into the packet. The next rising edge is E0.
  task automatic wait_both_streams(input int first_word = 1);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      if (++waited > 20000) fail("no cycle with words on both streams");
    end while (!(driver_busy && driver_word >= 8 && driver_word < TONE_WORDS * PORT_RESET_TONES - 8
                 && est_valid && est_ready && det_valid && det_ready
                 && packet_length >= first_word && packet_length <= RESULT_WORDS - 6));
  endtask

  // Assert rst_n at a fraction of a cycle after edge E0 and sample both
  // streams before each edge that follows. Words may transfer up to the edge
  // before quiet_edge, E3 through the synchronizer and E1 with scan_mode = 1.
  // From quiet_edge until the compute reset has ended, est_ready and det_valid
  // must be low. The estimator keeps offering its word until E5 to show this.
  task automatic watched_compute_reset(input real offset, output bit traffic, input int quiet_edge = 4);
    realtime low_time;
    string seen;
    bit est_taken;
    bit det_taken;
    int after_rise;
    low_time = COMPUTE_RESET_CYCLES * 2.0 * clk_half;
    if (low_time < FABRIC_RESET_CYCLES * HCLK_PERIOD) low_time = FABRIC_RESET_CYCLES * HCLK_PERIOD;
    traffic = 1'b0;
    seen = "";
    @(posedge clk);
    fork
      begin
        #(2.0 * clk_half * offset);
        rst_n = 1'b0;
        #(low_time);
        rst_n = 1'b1;
        clear_compute_state();
        reset_rise_time = $realtime;
        fresh_after_reset = 1'b1;
      end
      begin
        after_rise = 0;
        for (int edge_number = 1; after_rise < 3; edge_number++) begin
          @(negedge clk);
          est_taken = est_valid && est_ready;
          det_taken = det_valid && det_ready;
          if (edge_number < quiet_edge) begin
            seen = {seen, $sformatf(" E%0d %s%s", edge_number, est_taken ? "e" : "-", det_taken ? "d" : "-")};
            traffic = est_taken && det_taken;
          end else begin
            if (est_ready)
              fail($sformatf("est_ready high at clk edge E%0d, rst_n fell %0.2f cycle after E0%s", edge_number,
                             offset, est_valid ? ", so the estimator word transfers" : ""));
            if (det_valid)
              fail($sformatf("det_valid high at clk edge E%0d, rst_n fell %0.2f cycle after E0%s", edge_number,
                             offset, det_ready ? ", so the detector word transfers" : ""));
          end
          if (edge_number == 5) compute_resets++;
          if (rst_n) after_rise++;
        end
      end
    join
    note($sformatf("transfers (e estimator, d detector):%s, none from E%0d", seen, quiet_edge));
  endtask

  task automatic test_reset_ports();
    real offsets [7];
    bit traffic;
    int attempts;
    watchdog_ns = 40000.0;
    random_cases = 1'b1;
    offsets = '{0.05, 0.2, 0.35, 0.5, 0.65, 0.8, 0.95};
    configure(1'b1, 8'hFF, PORT_RESET_TONES);

    foreach (offsets[p]) begin
      start_phase($sformatf("rst_n %0.2f cycle after clk edge E0, words on both streams", offsets[p]));
      traffic = 1'b0;
      for (attempts = 0; attempts < 4 && !traffic; attempts++) begin
        fork
          begin
            for (int b = 0; b < 8 && !last_batch_aborted; b++) send(PORT_RESET_TONES);
            if (!last_batch_aborted) fail("the reset missed the traffic");
          end
          begin
            wait_both_streams();
            watched_compute_reset(offsets[p], traffic);
          end
        join

        // resume with no AHB access
        send(PORT_RESET_TONES);
        wait_drain();
      end
      if (!traffic) fail($sformatf("no transfer on both streams at E3 in %0d resets", attempts));
    end
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Long fabric reset run

  localparam int LONG_FABRIC_RESET_CYCLES = 215;
  // 7 HCLK plus 7 clk cycles at the rated clocks, rounded up
  localparam int SNAPSHOT_AGE = 9;

  // Bench counts at an HCLK cycle: packets out, tones in, batches finished and
  // batches begun. Cycles before the record began count as 0.
  function automatic int count_at(input int kind, input int index);
    case (kind)
      0: return history_packets.exists(index) ? history_packets[index] : 0;
      1: return history_tones.exists(index) ? history_tones[index] : 0;
      2: return history_finished.exists(index) ? history_finished[index] : 0;
      default: return history_batches.exists(index) ? history_batches[index] : 0;
    endcase
  endfunction

  // A counter reads 0 or a snapshot at most SNAPSHOT_AGE cycles old, so its
  // count lies between the bench's counts one cycle beyond that age and those
  // of its data phase. A tone is counted in before its packet leaves.
  function automatic void check_snapshot(input logic [11:0] address, input logic [31:0] value, input int data_cycle,
                                         input int release_cycle);
    string name;
    int count;
    int low;
    int high;
    int old;
    old = data_cycle - SNAPSHOT_AGE - 1;
    case (address)
      TONES_OUT_ADDRESS: begin
        name = "TONES_OUT";
        count = int'(value);
        low = count_at(0, old);
        high = count_at(0, data_cycle);
      end
      TONES_IN_ADDRESS: begin
        name = "TONES_IN";
        count = int'(value);
        low = count_at(0, old);
        high = count_at(1, data_cycle);
      end
      EVENTS_ADDRESS: begin
        name = "EVENTS";
        count = int'(value[15:0]);
        low = count_at(2, old);
        high = count_at(3, data_cycle);
        if (value != 32'h0 && value[31:16] !== 16'(framing_errors[7:0]))
          fail($sformatf("EVENTS reads 0x%08x after HRESETn, with %0d framing errors", value, framing_errors));
      end
      default: return;
    endcase
    if (value != 32'h0 && (count < low || count > high))
      fail($sformatf("%s reads 0x%08x in HCLK cycle %0d after HRESETn rose, expected 0 or a count from %0d to %0d",
                     name, value, data_cycle - release_cycle + 1, low, high));
  endfunction

  // Check a series of reads made from the first cycle after HRESETn. A count
  // never falls from one read to the next, so it never returns to 0 either.
  task automatic check_reads_after_reset(input logic [11:0] addresses [$], input logic [31:0] values [$],
                                         input int cycles [$], input int release_cycle, input bit idle);
    logic [31:0] last_value [logic [11:0]];
    string line;
    line = "";
    foreach (values[i]) begin
      line = {line, $sformatf(" %0d", (addresses[i] == EVENTS_ADDRESS) ? 32'(values[i][15:0]) : values[i])};
      if (addresses[i] == STATUS_ADDRESS) begin
        if (idle && (values[i] & 32'h5) != 32'h0)
          fail($sformatf("STATUS reads 0x%08x in HCLK cycle %0d after HRESETn rose, while idle", values[i],
                         cycles[i] - release_cycle + 1));
        continue;
      end
      check_snapshot(addresses[i], values[i], cycles[i], release_cycle);
      if (last_value.exists(addresses[i]) && (values[i] < last_value[addresses[i]]))
        fail($sformatf("0x%03x falls from 0x%08x to 0x%08x after HRESETn", addresses[i], last_value[addresses[i]],
                       values[i]));
      last_value[addresses[i]] = values[i];
    end
    note($sformatf("TONES_OUT, TONES_IN, EVENTS and STATUS from HCLK cycle 2:%s", line));
  endtask

  task automatic test_status_reset();
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    int cycles [$];
    int release_cycle;
    int fall_packets;
    int fall_tones;
    int fall_batches;
    int old;
    int begun;
    bit stop;
    watchdog_ns = 15000.0;
    random_cases = 1'b1;
    for (int round = 0; round < 4; round++)
      addresses = {addresses, TONES_OUT_ADDRESS, TONES_IN_ADDRESS, EVENTS_ADDRESS, STATUS_ADDRESS};
    keep_history = 1'b1;
    configure(1'b1, 8'hFF, 2);

    start_phase($sformatf("HRESETn for %0d HCLK cycles while the last batches finish", LONG_FABRIC_RESET_CYCLES));
    fork
      for (int b = 0; b < 8; b++) send(2);
      begin
        wait (packets_received >= 2);
        ahb_edge();
        fall_packets = packets_received;
        hold_fabric_reset(LONG_FABRIC_RESET_CYCLES);
        release_cycle = hclk_cycle;
        if (driver_busy || expected_case.num() > 0
            || count_at(0, release_cycle - SNAPSHOT_AGE - 1) != packets_received)
          fail("traffic still runs when HRESETn rises");
        ahb_read_series(addresses, values, cycles);
      end
    join
    note($sformatf("%0d packets when HRESETn fell, %0d when it rose", fall_packets, packets_received));
    check_reads_after_reset(addresses, values, cycles, release_cycle, 1'b1);
    check_counters();

    start_phase($sformatf("HRESETn for %0d HCLK cycles with batches flowing through its end",
                          LONG_FABRIC_RESET_CYCLES));
    configure(1'b1, 8'hFF, 2);
    stop = 1'b0;
    begun = batches_begun;
    fork
      while (!stop) send(2);
      begin
        wait (batches_begun >= begun + 6 && packets_received >= 4);
        ahb_edge();
        fall_packets = packets_received;
        fall_tones = tones_accepted;
        fall_batches = batches_accepted;
        hold_fabric_reset(LONG_FABRIC_RESET_CYCLES);
        release_cycle = hclk_cycle;
        ahb_read_series(addresses, values, cycles);

        // check that a snapshot from the fall lies below every bound
        old = cycles[0] - SNAPSHOT_AGE - 1;
        note($sformatf("%0d packets, %0d tones and %0d batches at the fall", fall_packets, fall_tones, fall_batches));
        note($sformatf("%0d packets and %0d batches finished %0d cycles before the first read", count_at(0, old),
                       count_at(2, old), SNAPSHOT_AGE + 1));
        if (count_at(0, old) <= fall_tones || count_at(2, old) <= fall_batches)
          fail("the counts rose too little during HRESETn to tell a snapshot from its start");
        check_reads_after_reset(addresses, values, cycles, release_cycle, 1'b0);
        configure(1'b1, 8'hFF, 2);
        stop = 1'b1;
      end
    join
    wait_drain();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Test mode reset run

  localparam int BYPASS_TRIES = 4;
  localparam int BYPASS_EDGES = 8;

  // Pulse rst_n low across clk edge E1 alone with scan_mode = 0, and raise
  // scan_mode as rst_n rises. The pulse is far below the minimum on purpose.
  // The synchronizer would act on it from E3, and by then scan_mode bypasses
  // the synchronizer, so nothing may reset. det_ready stays low from E1, so a
  // detector word waiting after E0 must hold to the end. It is checked just
  // after each edge, ahead of the stream monitor.
  task automatic bypassed_pulse(output bit waiting);
    ready_held_low = 1'b1;
    @(posedge clk);
    #(0.6 * clk_half);
    rst_n = 1'b0;
    waiting = det_valid;
    for (int edge_number = 1; edge_number <= BYPASS_EDGES; edge_number++) begin
      @(posedge clk);
      #(0.6 * clk_half);
      if (edge_number == 1) begin
        rst_n = 1'b1;
        scan_mode = 1'b1;
      end
      if (waiting && !det_valid)
        fail($sformatf("det_valid fell at clk edge E%0d with det_ready low, after rst_n was low at E1 alone %s",
                       edge_number, "and scan_mode rose with it"));
    end
    scan_mode = 1'b0;
    ready_held_low = 1'b0;
  endtask

  task automatic test_reset_bypass();
    real offsets [3];
    bit traffic;
    bit waiting;
    bit stop;
    int attempts;
    watchdog_ns = $realtime + 30000.0;
    random_cases = 1'b1;
    offsets = '{0.2, 0.5, 0.8};
    configure(1'b1, 8'hFF, PORT_RESET_TONES);

    // reset in test mode, no shift
    scan_en = 1'b0;
    scan_mode = 1'b1;
    foreach (offsets[p]) begin
      start_phase($sformatf("scan_mode = 1, rst_n %0.2f cycle after clk edge E0, words on both streams", offsets[p]));
      traffic = 1'b0;
      for (attempts = 0; attempts < 4 && !traffic; attempts++) begin
        fork
          begin
            for (int b = 0; b < 8 && !last_batch_aborted; b++) send(PORT_RESET_TONES);
            if (!last_batch_aborted) fail("the reset missed the traffic");
          end
          begin
            wait_both_streams(3);
            watched_compute_reset(offsets[p], traffic, 2);
          end
        join

        // resume in test mode with no AHB access
        send(PORT_RESET_TONES);
        wait_drain();
      end
      if (!traffic) fail($sformatf("no transfer on both streams at E1 in %0d resets", attempts));
    end
    scan_mode = 1'b0;

    // short pulse left in the synchronizer
    start_phase("rst_n low across one clk edge, scan_mode = 1 from its rise, a detector word waiting");
    stop = 1'b0;
    waiting = 1'b0;
    fork
      while (!stop) send(PORT_RESET_TONES);
      begin
        for (attempts = 0; attempts < BYPASS_TRIES && !waiting; attempts++) begin
          wait_both_streams(3);
          bypassed_pulse(waiting);
        end
        stop = 1'b1;
      end
    join
    if (!waiting) fail($sformatf("no detector word waiting after E0 in %0d pulses", attempts));
    note($sformatf("detector word held from E1 to E%0d with det_ready low, no reset followed", BYPASS_EDGES));
    wait_drain();
    check_counters();

    // back to functional mode
    start_phase("rst_n with scan_mode = 0 after the test mode phases");
    pulse_compute_reset();
    configure(1'b1, 8'hFF, PORT_RESET_TONES);
    send(PORT_RESET_TONES);
    send(PORT_RESET_TONES);
    wait_drain();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence

  initial begin
    $timeformat(-9, 1, " ns", 10);
    if ($value$plusargs("test=%s", test_name) == 0) test_name = "workload";
    if ($value$plusargs("seed=%d", seed) == 0) seed = 1;
    void'($urandom(seed));
    note($sformatf("seed %0d, clk period %0.5f ns, HCLK period %0.5f ns", seed, 2.0 * clk_half, HCLK_PERIOD));

    load_cases();
    initial_reset();
    wait_config();

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "small_batches": test_small_batches();
      "arithmetic": test_arithmetic();
      "reset_compute": test_reset_compute();
      "reset_fabric": test_reset_fabric();
      "first_cycle": test_first_cycle();
      "reset_sweep": test_reset_sweep();
      "framing": test_framing();
      "mask": test_mask();
      "config_boundary": test_config_boundary();
      "reset_edges": begin
        test_status_reset();
        test_reset_ports();
        test_reset_bypass();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("done after %0d clk cycles", cycle));
    $display("BENCH PASS");
    $finish;
  end

endmodule
