// Scan flush of the stitched netlist, hsr_top with SCAN_TOP defined or else hsr_tile
`timescale 1ns / 1ps

module hsr_scan_flush_tb;

  `include "hsr_scan_chains.svh"

  localparam int SHOWN = 256;
  localparam int CYCLES = LONGEST + SHOWN;
  localparam realtime PERIOD = 4.0;
  localparam realtime FIRST_EDGE = 4.0;

  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  bit pattern [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];

`ifdef SCAN_TOP
  // Column c rises c ns into each cycle and the core clock stays low
  logic [3:0] scan_clk = '0;
  localparam realtime STROBE = 3.5;

  for (genvar column = 0; column < 4; column++) begin : g_clock
    initial begin
      #(FIRST_EDGE + column);
      forever begin
        scan_clk[column] = 1'b1;
        #(PERIOD / 2);
        scan_clk[column] = 1'b0;
        #(PERIOD / 2);
      end
    end
  end

  // Functional inputs idle, reset held
  hsr_top dut (
    .clk(1'b0),
    .rst_n(1'b0),
    .rast0_valid(1'b0),
    .rast0_data(128'b0),
    .rast0_ready(),
    .rast1_valid(1'b0),
    .rast1_data(128'b0),
    .rast1_ready(),
    .ret0_valid(1'b0),
    .ret0_data(112'b0),
    .ret0_ready(),
    .ret1_valid(1'b0),
    .ret1_data(112'b0),
    .ret1_ready(),
    .surv0_valid(),
    .surv0_data(),
    .surv0_ready(1'b0),
    .surv1_valid(),
    .surv1_data(),
    .surv1_ready(1'b0),
    .scan_clk0(scan_clk[0]),
    .scan_clk1(scan_clk[1]),
    .scan_clk2(scan_clk[2]),
    .scan_clk3(scan_clk[3]),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  // The tile runs on its column's shift clock
  logic clk = 1'b0;
  localparam realtime STROBE = 0.5;

  initial begin
    #(FIRST_EDGE);
    forever begin
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  hsr_tile dut (
    .clk(clk),
    .rst(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .quad_valid(1'b0),
    .quad_clear(1'b0),
    .quad_index(4'b0),
    .quad_mask(4'b0),
    .quad_tag(10'b0),
    .quad_func(3'b0),
    .quad_bound(2'b0),
    .quad_depth(96'b0),
    .ret_valid(1'b0),
    .ret_index(4'b0),
    .ret_tag(10'b0),
    .ret_depth(96'b0),
    .res_valid(),
    .res_index(),
    .res_tag(),
    .res_mask(),
    .res_credit(1'b0)
  );
`endif

  // Patterns
  // A 32-bit Galois LFSR per chain, seeded from the chain number
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = (state >> 1) ^ (state[0] ? 32'hd000_0001 : 32'h0);
      end
    end
  end

  // Shift
  // Bit n is applied 0.5 ns after the scan_clk0 edge of cycle n - 1 and
  // taken at that of cycle n. Cycle n is strobed 0.5 ns after the last
  // column's edge, which is before a lockup latch at scan_out opens again.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(FIRST_EDGE + PERIOD * (cycle - 1) + 0.5 - $realtime);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
    end
  end

  // A bit must come out exactly L cycles after it went in, L being the
  // chain's flop count. A missing lockup latch moves the chain one cycle
  // earlier, which timing does not see. Every SDFH inverts, so an odd
  // chain returns the pattern inverted.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(FIRST_EDGE + PERIOD * cycle + STROBE - $realtime);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
    end
    check;
    $finish;
  end

  // Shift cycles between a bit going in and coming out, or -1
  function automatic int measured_length(int chain, bit invert);
    for (int length = 0; length + SHOWN <= CYCLES; length++) begin
      bit match = 1'b1;
      for (int cycle = CYCLES - SHOWN; cycle < CYCLES; cycle++) begin
        if (seen[chain][cycle] !== (pattern[chain][cycle - length] ^ invert)) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        return length;
      end
    end
    return -1;
  endfunction

  task automatic check;
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit invert = LENGTH[chain] % 2;
      int wrong = 0;
      int unknown = 0;
      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin
        if ($isunknown(seen[chain][cycle])) begin
          unknown++;
        end else if (seen[chain][cycle] !== (pattern[chain][cycle - LENGTH[chain]] ^ invert)) begin
          wrong++;
        end
      end
      if (wrong == 0 && unknown == 0) begin
        $display("chain %0d: length %0d, %s, %0d bits flushed", chain, LENGTH[chain],
                 invert ? "inverted" : "not inverted", CYCLES - LENGTH[chain]);
      end else begin
        int same = measured_length(chain, invert);
        int opposite = measured_length(chain, !invert);
        failures++;
        $display("chain %0d: %0d wrong and %0d unknown bits of %0d for length %0d", chain, wrong, unknown,
                 CYCLES - LENGTH[chain], LENGTH[chain]);
        if (same >= 0) begin
          $display("chain %0d: shifts %0d cycles, expected %0d", chain, same, LENGTH[chain]);
        end else if (opposite >= 0) begin
          $display("chain %0d: shifts %0d cycles with the wrong polarity", chain, opposite);
        end else begin
          $display("chain %0d: the pattern does not come out at any length", chain);
        end
      end
    end
    if (failures > 0) begin
      $error("SCAN FLUSH FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN FLUSH PASS: %0d chains", CHAINS);
    end
  endtask

endmodule
