// Scan patterns through the stitched netlist, hsr_top with SCAN_TOP defined or else hsr_tile
`timescale 1ns / 10fs

module hsr_scan_pattern_tb;

  // Times within a shift cycle, from its scan_clk0 edge. The tile runs on
  // its clock as the tiles of column 3 do, 3 ns into the cycle.
  localparam realtime PERIOD = 4.0;
  localparam realtime SHIFT_HIGH = 2.0;
  localparam realtime FIRST_CYCLE = 4.0;
  localparam realtime STROBE = 3.5;
  // Shift-mode timing lets scan_en and the east inputs change only once the
  // edge has reached scan_clk3's reference register, 0.30 ns after the pin
  // at SS, and scan_en no later than 0.48 ns, so they change at 0.4 and
  // 0.5 ns after that pin.
  localparam realtime SCAN_EN_FALL = 3.4;
  localparam realtime INPUTS_CHANGE = 3.5;
  localparam realtime EARLY_CAPTURE = 5.2;
  localparam realtime LATE_CAPTURE = 6.5;
  localparam realtime OUTPUT_STROBE = 0.2;
  localparam realtime SCAN_EN_RISE = 0.5;
  localparam int MIN_PATTERNS = 16;
  localparam int SHOWN = 20;

  `include "hsr_scan_cells.svh"

  logic clk = 1'b0;
  logic [3:0] scan_clk = '0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  localparam string DESIGN = "hsr_top";
  localparam realtime SCAN_IN_AT = 0.5;
  localparam int INPUT_BITS = 486;
  localparam int OUTPUT_BITS = 102;

  logic rast0_valid, rast1_valid, ret0_valid, ret1_valid, surv0_ready, surv1_ready;
  logic [127:0] rast0_data, rast1_data;
  logic [111:0] ret0_data, ret1_data;
  wire [OUTPUT_BITS-1:0] outputs;

  function automatic void set_inputs(int pattern);
    {rast0_valid, rast0_data, rast1_valid, rast1_data, ret0_valid, ret0_data, ret1_valid, ret1_data,
     surv0_ready, surv1_ready} = input_bits(pattern);
  endfunction

  function automatic string output_name(int index);
    case (index)
      0: return "rast0_ready";
      1: return "rast1_ready";
      2: return "ret0_ready";
      3: return "ret1_ready";
      4: return "surv0_valid";
      53: return "surv1_valid";
      default: return index < 53 ? $sformatf("surv0_data[%0d]", index - 5) : $sformatf("surv1_data[%0d]", index - 54);
    endcase
  endfunction

  `define LEVEL(NAME) \
  hsr_top NAME ( \
    .clk(clk), \
    .rst_n(1'b1), \
    .rast0_valid(rast0_valid), \
    .rast0_data(rast0_data), \
    .rast0_ready(outputs[0]), \
    .rast1_valid(rast1_valid), \
    .rast1_data(rast1_data), \
    .rast1_ready(outputs[1]), \
    .ret0_valid(ret0_valid), \
    .ret0_data(ret0_data), \
    .ret0_ready(outputs[2]), \
    .ret1_valid(ret1_valid), \
    .ret1_data(ret1_data), \
    .ret1_ready(outputs[3]), \
    .surv0_valid(outputs[4]), \
    .surv0_data(outputs[52:5]), \
    .surv0_ready(surv0_ready), \
    .surv1_valid(outputs[53]), \
    .surv1_data(outputs[101:54]), \
    .surv1_ready(surv1_ready), \
    .scan_clk0(scan_clk[0]), \
    .scan_clk1(scan_clk[1]), \
    .scan_clk2(scan_clk[2]), \
    .scan_clk3(scan_clk[3]), \
    .scan_en(scan_en), \
    .scan_in(scan_in), \
    .scan_out(scan_out) \
  );
`else
  localparam string DESIGN = "hsr_tile";
  localparam realtime SCAN_IN_AT = 3.5;
  localparam int INPUT_BITS = 233;
  localparam int OUTPUT_BITS = 19;

  logic quad_valid, quad_clear, ret_valid, res_credit;
  logic [3:0] quad_index, quad_mask, ret_index;
  logic [9:0] quad_tag, ret_tag;
  logic [2:0] quad_func;
  logic [1:0] quad_bound;
  logic [95:0] quad_depth, ret_depth;
  wire [OUTPUT_BITS-1:0] outputs;

  function automatic void set_inputs(int pattern);
    {quad_valid, quad_clear, quad_index, quad_mask, quad_tag, quad_func, quad_bound, quad_depth, ret_valid,
     ret_index, ret_tag, ret_depth, res_credit} = input_bits(pattern);
  endfunction

  function automatic string output_name(int index);
    if (index == 0) begin
      return "res_valid";
    end else if (index < 5) begin
      return $sformatf("res_index[%0d]", index - 1);
    end else if (index < 15) begin
      return $sformatf("res_tag[%0d]", index - 5);
    end
    return $sformatf("res_mask[%0d]", index - 15);
  endfunction

  // The tile sees the core clock OR'd with its column's shift clock
  `define LEVEL(NAME) \
  hsr_tile NAME ( \
    .clk(clk | scan_clk[3]), \
    .rst(1'b0), \
    .scan_en(scan_en), \
    .scan_in(scan_in), \
    .scan_out(scan_out), \
    .quad_valid(quad_valid), \
    .quad_clear(quad_clear), \
    .quad_index(quad_index), \
    .quad_mask(quad_mask), \
    .quad_tag(quad_tag), \
    .quad_func(quad_func), \
    .quad_bound(quad_bound), \
    .quad_depth(quad_depth), \
    .ret_valid(ret_valid), \
    .ret_index(ret_index), \
    .ret_tag(ret_tag), \
    .ret_depth(ret_depth), \
    .res_valid(outputs[0]), \
    .res_index(outputs[4:1]), \
    .res_tag(outputs[14:5]), \
    .res_mask(outputs[18:15]), \
    .res_credit(res_credit) \
  );
`endif

  // Random numbers
  // Every value is a hash of the seed and its place, so that the reference
  // run and the run under test draw the same patterns in any order.
  int unsigned seed = 1;

  function automatic int unsigned mix(int unsigned value);
    value ^= value >> 16;
    value *= 32'h7feb_352d;
    value ^= value >> 15;
    value *= 32'h846c_a68b;
    value ^= value >> 16;
    return value;
  endfunction

  function automatic int unsigned random_word(int unsigned stream, int unsigned index, int unsigned word);
    return mix(mix(mix(seed ^ stream) ^ index) ^ word);
  endfunction

  function automatic bit scan_bit(int load, int chain, int cycle);
    int unsigned word = random_word(1, load * CHAINS + chain, cycle / 32);
    return word[cycle % 32];
  endfunction

  function automatic logic [INPUT_BITS-1:0] input_bits(int pattern);
    logic [INPUT_BITS-1:0] bits;
    for (int index = 0; index < INPUT_BITS; index++) begin
      int unsigned word = random_word(2, pattern, index / 32);
      bits[index] = word[index % 32];
    end
    return bits;
  endfunction

  int patterns = MIN_PATTERNS;
  int expected_file;
  string expected_path = "expected.txt";

  task automatic wait_until(realtime moment);
    if (moment < $realtime) begin
      $fatal(1, "SCAN PATTERNS FAIL: event at %.3f ns scheduled after it, at %.3f ns", moment, $realtime);
    end
    #(moment - $realtime);
  endtask

  // The capture pulse is high for half the core period
  realtime capture_high;

  task automatic read_plusargs();
    real core_period_ps;
    if (!$value$plusargs("core_period_ps=%f", core_period_ps)) begin
      $fatal(1, "SCAN PATTERNS FAIL: no +core_period_ps given");
    end
    capture_high = core_period_ps / 2000.0;
    void'($value$plusargs("patterns=%d", patterns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("expected=%s", expected_path));
    if (patterns < MIN_PATTERNS) begin
      $fatal(1, "SCAN PATTERNS FAIL: %0d patterns asked for, at least %0d are run", patterns, MIN_PATTERNS);
    end
  endtask

`ifdef SCAN_REFERENCE
  // Reference
  // Forcing the cells slows the simulator on the whole netlist, so the
  // reference runs apart from the shifting.
  `LEVEL(reference)

  int changed;

  task automatic pulse(realtime high);
    clk = 1'b1;
    #(high);
    clk = 1'b0;
  endtask

  initial begin
    read_plusargs();
    set_inputs(-1);
    expected_file = $fopen(expected_path, "w");
    if (expected_file == 0) begin
      $fatal(1, "SCAN REFERENCE FAIL: cannot write %s", expected_path);
    end
    $fwrite(expected_file, "reference %s cells %0d patterns %0d seed %0d\n", DESIGN, CELLS, patterns, seed);

    // Two edges release the reset synchronizer, as the shift clock does in
    // the run under test.
    repeat (2) begin
      #1 pulse(capture_high);
    end

    for (int pattern = 0; pattern < patterns; pattern++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int position = 0; position < LENGTH[chain]; position++) begin
          loaded[FIRST[chain] + position] = scan_bit(pattern, chain, LONGEST - 1 - position) ^ !position[0];
        end
      end

      // Load with scan_en high, which opens every clock gate
      #1 scan_en = 1'b1;
      force_cells();
      #1 pulse(capture_high);
      #1 release_cells();
      scan_en = 1'b0;
      set_inputs(pattern);

      // Capture and read
      #1 clk = 1'b1;
      #(OUTPUT_STROBE);
      read_cells();
      foreach (captured[index]) begin
        changed += captured[index] !== loaded[index];
      end
      $fwrite(expected_file, "outputs %0d ", pattern);
      for (int index = 0; index < OUTPUT_BITS; index++) begin
        $fwrite(expected_file, "%b", outputs[index]);
      end
      $fwrite(expected_file, "\n");
      for (int chain = 0; chain < CHAINS; chain++) begin
        $fwrite(expected_file, "chain %0d %0d ", pattern, chain);
        for (int position = 0; position < LENGTH[chain]; position++) begin
          $fwrite(expected_file, "%b", captured[FIRST[chain] + position]);
        end
        $fwrite(expected_file, "\n");
      end
      #(capture_high - OUTPUT_STROBE) clk = 1'b0;
    end

    $fclose(expected_file);
    $display("SCAN REFERENCE: %s, %0d patterns of %0d scan cells and %0d outputs written to %s", DESIGN, patterns,
             CELLS, OUTPUT_BITS, expected_path);
    $display("SCAN REFERENCE: %0d of %0d captured bits differ from the loaded ones", changed, CELLS * patterns);
    $finish;
  end

`else
  `LEVEL(dut)

  logic expected_cells [];
  logic expected_outputs [];
  realtime capture_ns = -1.0;
  bit flip_expected;
  int unloaded_bits;
  int output_bits;
  int mismatches;
  int unknown;
  int column_mismatches [COLUMNS];
  int chain_mismatches [CHAINS];

  function automatic logic from_char(byte value);
    case (value)
      "0": return 1'b0;
      "1": return 1'b1;
      "z", "Z": return 1'bz;
      default: return 1'bx;
    endcase
  endfunction

  // Expected response
  task automatic read_expected();
    string line;
    string level;
    string bits;
    int cells;
    int count;
    int unsigned reference_seed;
    int pattern;
    int chain;
    int chain_lines = 0;
    int output_lines = 0;
    int file = $fopen(expected_path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN PATTERNS FAIL: no expected response in %s", expected_path);
    end
    if ($fgets(line, file) == 0 || $sscanf(line, "reference %s cells %d patterns %d seed %d", level, cells, count,
                                           reference_seed) != 4) begin
      $fatal(1, "SCAN PATTERNS FAIL: %s does not begin with its reference line", expected_path);
    end
    if (level != DESIGN || cells != CELLS || count != patterns || reference_seed != seed) begin
      $fatal(1, "SCAN PATTERNS FAIL: %s holds %s, %0d cells, %0d patterns, seed %0d", expected_path, level, cells,
             count, reference_seed);
    end
    expected_cells = new[patterns * CELLS];
    expected_outputs = new[patterns * OUTPUT_BITS];
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "outputs %d %s", pattern, bits) == 2 && bits.len() == OUTPUT_BITS && pattern < patterns) begin
        for (int index = 0; index < OUTPUT_BITS; index++) begin
          expected_outputs[pattern * OUTPUT_BITS + index] = from_char(bits[index]);
        end
        output_lines++;
      end else if ($sscanf(line, "chain %d %d %s", pattern, chain, bits) == 3 && pattern < patterns && chain < CHAINS
                   && bits.len() == LENGTH[chain]) begin
        for (int position = 0; position < LENGTH[chain]; position++) begin
          expected_cells[pattern * CELLS + FIRST[chain] + position] = from_char(bits[position]);
        end
        chain_lines++;
      end else begin
        $fatal(1, "SCAN PATTERNS FAIL: %s has a line that does not fit: %s", expected_path, line.substr(0, 60));
      end
    end
    $fclose(file);
    if (output_lines != patterns || chain_lines != patterns * CHAINS) begin
      $fatal(1, "SCAN PATTERNS FAIL: %s has %0d output and %0d chain lines, not %0d and %0d", expected_path,
             output_lines, chain_lines, patterns, patterns * CHAINS);
    end
  endtask

  function automatic void mismatch(string what);
    mismatches++;
    if (mismatches <= SHOWN) begin
      $display("mismatch %s", what);
    end
  endfunction

  // Shift clocks of one cycle, each high for 2 ns
  task automatic shift_clocks(realtime start);
    for (int column = 0; column < 4; column++) begin
`ifndef SCAN_TOP
      if (column != 3) begin
        continue;
      end
`endif
      fork
        automatic int edge_column = column;
        begin
          #(start + edge_column - $realtime);
          scan_clk[edge_column] = 1'b1;
          #(SHIFT_HIGH);
          scan_clk[edge_column] = 1'b0;
        end
      join_none
    end
  endtask

  task automatic apply_scan_in(int load, int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = scan_bit(load, chain, cycle);
    end
  endtask

  // Unload
  // Bit u of the unload is position L - 1 - u of the chain, shifted through
  // u inverting SDFHs, and comes out before the edge of cycle u.
  task automatic check_unload(int pattern, int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle < LENGTH[chain]) begin
        int place = FIRST[chain] + LENGTH[chain] - 1 - cycle;
        logic expected = expected_cells[pattern * CELLS + place] ^ cycle[0];
        unloaded_bits++;
        if ($isunknown(scan_out[chain]) || $isunknown(expected) || scan_out[chain] !== expected) begin
          int column = 0;
          for (int next = 1; next < COLUMNS; next++) begin
            if (place >= COLUMN_FIRST[chain][next]) begin
              column = next;
            end
          end
          column_mismatches[column]++;
          chain_mismatches[chain]++;
          if ($isunknown(scan_out[chain]) || $isunknown(expected)) begin
            unknown++;
          end
          mismatch($sformatf("pattern %0d chain %0d position %0d (%s): unloaded %b, expected %b", pattern, chain,
                             place - FIRST[chain], cell_name(place), scan_out[chain], expected));
        end
      end
    end
  endtask

  // Capture
  // scan_en rises 0.5 ns after the edge, which is after clk falls and, for
  // the late capture, 1 ns before the unload.
  task automatic capture(int pattern, realtime last_edge);
    realtime edge_time = last_edge + (capture_ns >= 0.0 ? capture_ns : pattern % 2 ? LATE_CAPTURE : EARLY_CAPTURE);
    wait_until(edge_time);
    clk = 1'b1;
    wait_until(edge_time + OUTPUT_STROBE);
    for (int index = 0; index < OUTPUT_BITS; index++) begin
      logic expected = expected_outputs[pattern * OUTPUT_BITS + index];
      output_bits++;
      if ($isunknown(outputs[index]) || $isunknown(expected) || outputs[index] !== expected) begin
        if ($isunknown(outputs[index]) || $isunknown(expected)) begin
          unknown++;
        end
        mismatch($sformatf("pattern %0d output %s: %b, expected %b", pattern, output_name(index), outputs[index],
                           expected));
      end
    end
    wait_until(edge_time + capture_high);
    clk = 1'b0;
    wait_until(edge_time + SCAN_EN_RISE);
    scan_en = 1'b1;
  endtask

  initial begin
    read_plusargs();
    void'($value$plusargs("capture_ns=%f", capture_ns));
    flip_expected = $test$plusargs("flip_expected");
    read_expected();
    if (flip_expected) begin
      expected_cells[0] = !expected_cells[0];
    end
    set_inputs(-1);

    // First bit of the first load
    wait_until(FIRST_CYCLE - PERIOD + SCAN_IN_AT);
    apply_scan_in(0, 0);

    // Each load unloads the pattern before it, and the last only unloads
    for (int load = 0; load <= patterns; load++) begin
      for (int cycle = 0; cycle < LONGEST; cycle++) begin
        realtime start;
        bit last;
        bit more;
        start = FIRST_CYCLE + PERIOD * (load * (LONGEST + 1) + cycle);
        last = cycle == LONGEST - 1;
        more = !(last && load == patterns);
        wait_until(start);
        shift_clocks(start);

        if (SCAN_IN_AT < STROBE && more) begin
          wait_until(start + SCAN_IN_AT);
          apply_scan_in(last ? load + 1 : load, last ? 0 : cycle + 1);
        end

        // Last load cycle
        if (last && load < patterns) begin
          wait_until(start + SCAN_EN_FALL);
          scan_en = 1'b0;
          wait_until(start + INPUTS_CHANGE);
          set_inputs(load);
        end

        wait_until(start + STROBE);
        if (load > 0) begin
          check_unload(load - 1, cycle);
        end

        if (SCAN_IN_AT >= STROBE && more) begin
          wait_until(start + SCAN_IN_AT);
          apply_scan_in(last ? load + 1 : load, last ? 0 : cycle + 1);
        end

        if (last && load < patterns) begin
          capture(load, start);
        end
      end
    end

    report();
    $finish;
  end

  task automatic report();
    string summary = $sformatf({"%s, %0d patterns, %0d unloaded bits compared (%0d scan cells x %0d patterns), ",
                                "%0d output bits compared"}, DESIGN, patterns, unloaded_bits, CELLS, patterns,
                               output_bits);
    if (mismatches > 0) begin
      string columns = "";
      string chains = "";
      for (int column = 0; column < COLUMNS; column++) begin
        columns = {columns, $sformatf(" %0d", column_mismatches[column])};
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_mismatches[chain] > 0) begin
          chains = {chains, $sformatf(" %0d (%0d)", chain, chain_mismatches[chain])};
        end
      end
      $display("mismatched unloaded bits by column:%s", columns);
      $display("mismatched unloaded bits by chain:%s", chains.len() > 0 ? chains : " none");
      $error("SCAN PATTERNS FAIL: %s, %0d mismatches (%0d unknown)", summary, mismatches, unknown);
    end else if (unloaded_bits != CELLS * patterns) begin
      $error("SCAN PATTERNS FAIL: %s, expected %0d unloaded bits", summary, CELLS * patterns);
    end else begin
      $display("SCAN PATTERNS PASS: %s, 0 mismatches", summary);
    end
  endtask
`endif

endmodule
