// Datapath busy probe

`timescale 1ns/1ps

// Ring finishes and entry holds, only in the folded boundary unit
`ifdef BUSY_FOLDED
  `define BUSY_FINISH(tile, unit) bench.dut.u_tile``tile.bnd.unit.finish
  `define BUSY_HELD(tile, kind) ((|bench.dut.u_tile``tile.seq.kind``_request) \
    && !bench.dut.u_tile``tile.seq.kind``_ready)
`else
  `define BUSY_FINISH(tile, unit) 1'b0
  `define BUSY_HELD(tile, kind) 1'b0
`endif

`define BUSY_BANK(tile, slot_number, row_number) \
  4'(bench.dut.u_tile``tile.wrf.slot[slot_number].row[row_number].loading \
     || bench.dut.u_tile``tile.wrf.slot[slot_number].row[row_number].row_written)

`define BUSY_TILE(tile) \
  assign amount[tile][PHASE_START]    = 4'(bench.dut.u_tile``tile.bnd.phase_valid); \
  assign amount[tile][GIVENS_START]   = 4'(bench.dut.u_tile``tile.bnd.givens_valid); \
  assign amount[tile][PHASE_RING]     = 4'(`BUSY_FINISH(tile, phase)); \
  assign amount[tile][GIVENS_RING]    = 4'(`BUSY_FINISH(tile, givens)); \
  assign amount[tile][PHASE_HELD]     = 4'(`BUSY_HELD(tile, phase)); \
  assign amount[tile][GIVENS_HELD]    = 4'(`BUSY_HELD(tile, givens)); \
  assign amount[tile][ROTATE_INPUT]   = 4'(bench.dut.u_tile``tile.rot.in_valid); \
  assign amount[tile][ROTATE_SECOND]  = 4'(bench.dut.u_tile``tile.rot.in_valid \
                                            && bench.dut.u_tile``tile.rot.in_tag[2]); \
  assign amount[tile][SQUARE_INPUT]   = 4'(bench.dut.u_tile``tile.npv.update_valid \
                                            || bench.dut.u_tile``tile.npv.initial_valid); \
  assign amount[tile][SQUARE_INITIAL] = 4'(bench.dut.u_tile``tile.npv.initial_valid); \
  assign amount[tile][SQUARE_UPDATE]  = 4'(bench.dut.u_tile``tile.npv.update_valid); \
  assign amount[tile][READ_A]         = 4'(bench.dut.u_tile``tile.seq.issue_valid); \
  assign amount[tile][READ_B]         = 4'(bench.dut.u_tile``tile.seq.phase_any \
                                            || bench.dut.u_tile``tile.seq.drain_grant \
                                            || (|bench.dut.u_tile``tile.seq.initial_grant)); \
  assign amount[tile][READ_B_PHASE]   = 4'(bench.dut.u_tile``tile.seq.phase_any); \
  assign amount[tile][READ_B_DRAIN]   = 4'(bench.dut.u_tile``tile.seq.drain_grant); \
  assign amount[tile][READ_B_INITIAL] = 4'(|bench.dut.u_tile``tile.seq.initial_grant); \
  assign amount[tile][WRITE_CYCLES]   = 4'(bench.dut.u_tile``tile.wrf.load_valid \
                                            || bench.dut.u_tile``tile.wrf.write_valid); \
  assign amount[tile][WRITE_LOAD]     = 4'(bench.dut.u_tile``tile.wrf.load_valid); \
  assign amount[tile][WRITE_RESULT]   = 4'(bench.dut.u_tile``tile.wrf.write_valid); \
  assign amount[tile][BANK_WRITES]    = `BUSY_BANK(tile, 0, 0) + `BUSY_BANK(tile, 0, 1) + `BUSY_BANK(tile, 0, 2) \
                                      + `BUSY_BANK(tile, 0, 3) + `BUSY_BANK(tile, 1, 0) + `BUSY_BANK(tile, 1, 1) \
                                      + `BUSY_BANK(tile, 1, 2) + `BUSY_BANK(tile, 1, 3); \
  assign amount[tile][RETIRED]        = 4'(bench.dut.u_tile``tile.res_valid && bench.dut.u_tile``tile.res_ready \
                                            && bench.dut.u_tile``tile.res_last);

module sqrd_busy_tb;

  localparam int TILES = 8;
  localparam int MAX_PACKETS = 1024;

  // Skip as many packets at each end as the bench's steady-state figure
  localparam int SKIP = 64;

  // An operation takes one micro-rotation a cycle for 16 cycles, in a ring of
  // any length
  localparam int ROTATIONS = 16;

  // counters
  localparam int PHASE_START    = 0;
  localparam int GIVENS_START   = 1;
  localparam int PHASE_RING     = 2;
  localparam int GIVENS_RING    = 3;
  localparam int PHASE_HELD     = 4;
  localparam int GIVENS_HELD    = 5;
  localparam int ROTATE_INPUT   = 6;
  localparam int ROTATE_SECOND  = 7;
  localparam int SQUARE_INPUT   = 8;
  localparam int SQUARE_INITIAL = 9;
  localparam int SQUARE_UPDATE  = 10;
  localparam int READ_A         = 11;
  localparam int READ_B         = 12;
  localparam int READ_B_PHASE   = 13;
  localparam int READ_B_DRAIN   = 14;
  localparam int READ_B_INITIAL = 15;
  localparam int WRITE_CYCLES   = 16;
  localparam int WRITE_LOAD     = 17;
  localparam int WRITE_RESULT   = 18;
  localparam int BANK_WRITES    = 19;
  localparam int RETIRED        = 20;
  localparam int COUNTERS       = 21;

  string counter_name [COUNTERS] = '{
    "phase_start", "givens_start", "phase_ring", "givens_ring", "phase_held", "givens_held",
    "rotate_input", "rotate_second_written", "square_input", "square_initial", "square_update",
    "read_a", "read_b", "read_b_phase", "read_b_drain", "read_b_initial",
    "write_cycles", "write_load", "write_result", "bank_writes", "retired"};

`ifdef BUSY_FOLDED
  localparam bit FOLDED = 1'b1;
`else
  localparam bit FOLDED = 1'b0;
`endif

  function automatic bit measured(input int counter);
    return FOLDED || counter < PHASE_RING || counter > GIVENS_HELD;
  endfunction

  sqrd_top_tb bench ();

  // per-cycle amounts of every tile
  logic [TILES-1:0][COUNTERS-1:0][3:0] amount;

  `BUSY_TILE(0)
  `BUSY_TILE(1)
  `BUSY_TILE(2)
  `BUSY_TILE(3)
  `BUSY_TILE(4)
  `BUSY_TILE(5)
  `BUSY_TILE(6)
  `BUSY_TILE(7)

  // Sample at the falling edge, where the bench's monitors also look. The
  // bench's inputs and det_ready have settled by then for the next rising edge.
  logic packet_end;

  assign packet_end = bench.det_valid && bench.det_ready && bench.det_last;

  longint unsigned cycles = 0;
  longint unsigned total [TILES][COUNTERS];
  longint unsigned last_finish [TILES][COUNTERS];
  longint unsigned packet_total [MAX_PACKETS][TILES][COUNTERS];
  longint unsigned packet_cycle [MAX_PACKETS];
  longint unsigned result_total [TILES][MAX_PACKETS][COUNTERS];
  longint unsigned result_cycle [TILES][MAX_PACKETS];
  int packets = 0;
  int results [TILES];
  bit overflow = 1'b0;

  initial begin
    foreach (total[tile, counter]) total[tile][counter] = 0;
    foreach (last_finish[tile, counter]) last_finish[tile][counter] = 0;
    foreach (results[tile]) results[tile] = 0;
  end

  // Count a ring as occupied in the ROTATIONS cycles up to each finish, once
  // where two operations overlap
  function automatic longint unsigned occupied(input int tile, input int counter);
    longint unsigned gap;
    gap = cycles - last_finish[tile][counter];
    last_finish[tile][counter] = cycles;
    return (gap < ROTATIONS) ? gap : ROTATIONS;
  endfunction

  // Accumulate, and keep a copy at the end of every packet and every tile result
  always @(negedge bench.clk) begin
    cycles++;
    for (int tile = 0; tile < TILES; tile++) begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        if (counter == PHASE_RING || counter == GIVENS_RING) begin
          if (amount[tile][counter] != 0) total[tile][counter] += occupied(tile, counter);
        end else begin
          total[tile][counter] += longint'(amount[tile][counter]);
        end
      end
      if (amount[tile][RETIRED] != 0) begin
        if (results[tile] < MAX_PACKETS) begin
          result_total[tile][results[tile]] = total[tile];
          result_cycle[tile][results[tile]] = cycles;
        end else begin
          overflow = 1'b1;
        end
        results[tile]++;
      end
    end
    if (packet_end) begin
      if (packets < MAX_PACKETS) begin
        packet_total[packets] = total;
        packet_cycle[packets] = cycles;
      end else begin
        overflow = 1'b1;
      end
      packets++;
    end
  end

  // Print the window's counts. Each tile also gets a window of its own, from
  // its first to its last result inside the bench's window, since the ends of
  // the bench's window cut through a tile's tones.
  final begin
    int first;
    int last;
    int tile_first;
    int tile_last;
    longint unsigned window;
    longint unsigned tile_window;
    longint unsigned sum;

    first = SKIP;
    last = packets - 1 - SKIP;
    $display("BUSY packets %0d, bench %0d", packets, bench.packets_received);
    if (overflow || last <= first) begin
      $display("BUSY FAIL %0d packets, too few or too many for a window", packets);
    end else begin
      window = packet_cycle[last] - packet_cycle[first];
      $display("BUSY folded %0d", FOLDED);
      $display("BUSY all window packets %0d to %0d, %0d tones, %0d cycles, %0.2f cycles per tone", first, last,
               last - first, window, real'(window) / real'(last - first));

      // each tile in its own window
      for (int tile = 0; tile < TILES; tile++) begin
        tile_first = -1;
        tile_last = -1;
        for (int result = 0; result < results[tile]; result++) begin
          if (tile_first < 0 && result_cycle[tile][result] >= packet_cycle[first]) tile_first = result;
          if (result_cycle[tile][result] <= packet_cycle[last]) tile_last = result;
        end
        if (tile_first < 0 || tile_last <= tile_first) begin
          $display("BUSY FAIL tile%0d has no two results inside the window", tile);
          continue;
        end
        tile_window = result_cycle[tile][tile_last] - result_cycle[tile][tile_first];
        $display("BUSY tile%0d window results %0d to %0d, %0d tones, %0d cycles, %0.2f cycles per tone", tile,
                 tile_first, tile_last, tile_last - tile_first, tile_window,
                 real'(tile_window) / real'(tile_last - tile_first));
        for (int counter = 0; counter < COUNTERS; counter++) begin
          if (!measured(counter)) continue;
          $display("BUSY tile%0d %s %0d", tile, counter_name[counter],
                   result_total[tile][tile_last][counter] - result_total[tile][tile_first][counter]);
        end
      end

      // all tiles in the bench's window
      for (int counter = 0; counter < COUNTERS; counter++) begin
        if (!measured(counter)) continue;
        sum = 0;
        for (int tile = 0; tile < TILES; tile++) begin
          sum += packet_total[last][tile][counter] - packet_total[first][tile][counter];
        end
        $display("BUSY all %s %0d", counter_name[counter], sum);
      end
    end
  end

endmodule
