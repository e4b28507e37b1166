// Four-state reset check of hsr_top: no ready or survivor valid is ever unknown
`timescale 1ns / 1ps

module hsr_reset_x_tb;

  localparam int CYCLES = 400;

  // Core clock period, from the build's CORE_PERIOD_PS
  function automatic realtime core_period();
    real period_ps;
    if (!$value$plusargs("core_period_ps=%f", period_ps)) begin
      $fatal(1, "RESET X FAIL: no +core_period_ps given");
    end
    return period_ps / 1000.0;
  endfunction

  realtime period = core_period();

  logic clk = 1'b0;
  logic rst_n;
  logic rast0_valid = 1'b0;
  logic [127:0] rast0_data = 'x;
  logic rast0_ready;
  logic ret0_valid = 1'b0;
  logic [111:0] ret0_data = 'x;
  logic ret0_ready;
  logic rast1_ready;
  logic ret1_ready;
  logic surv0_valid;
  logic surv1_valid;
  logic [47:0] surv0_data;
  logic [47:0] surv1_data;
  logic surv0_ready = 1'b1;
  logic surv1_ready = 1'b1;
  logic [15:0] scan_out;

  int errors = 0;
  int survivors = 0;

  always #(period / 2) clk = !clk;

  // Data is unknown whenever valid is low, so nothing may depend on it then
  hsr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .rast0_valid(rast0_valid),
    .rast0_data(rast0_data),
    .rast0_ready(rast0_ready),
    .rast1_valid(1'b0),
    .rast1_data(128'bx),
    .rast1_ready(rast1_ready),
    .ret0_valid(ret0_valid),
    .ret0_data(ret0_data),
    .ret0_ready(ret0_ready),
    .ret1_valid(1'b0),
    .ret1_data(112'bx),
    .ret1_ready(ret1_ready),
    .surv0_valid(surv0_valid),
    .surv0_data(surv0_data),
    .surv0_ready(surv0_ready),
    .surv1_valid(surv1_valid),
    .surv1_data(surv1_data),
    .surv1_ready(surv1_ready),
    .scan_clk0(1'b0),
    .scan_clk1(1'b0),
    .scan_clk2(1'b0),
    .scan_clk3(1'b0),
    .scan_en(1'b0),
    .scan_in(16'b0),
    .scan_out(scan_out)
  );

  function automatic logic [5:0] controls();
    return {rast0_ready, rast1_ready, ret0_ready, ret1_ready, surv0_valid, surv1_valid};
  endfunction

  task automatic expect_known(string when);
    if ($isunknown(controls())) begin
      errors++;
      if (errors <= 10) begin
        $display("%.2f ns %s: unknown control output, rast ready %b%b, ret ready %b%b, surv valid %b%b",
                 $realtime, when, rast0_ready, rast1_ready, ret0_ready, ret1_ready, surv0_valid, surv1_valid);
      end
    end
  endtask

  task automatic expect_low(string when);
    expect_known(when);
    if (controls() !== '0) begin
      errors++;
      $display("%.2f ns %s: a ready or survivor valid is high in reset", $realtime, when);
    end
  endtask

  // Every control output is checked between edges, from power-up on
  always @(negedge clk) begin
    expect_known("between edges");
  end

  always @(negedge clk) begin
    survivors += int'(surv0_valid === 1'b1 && surv0_ready) + int'(surv1_valid === 1'b1 && surv1_ready);
  end

  // Packets
  // Bin origin 0, so quad (4 * (t % 4), 4 * (t / 4)) is quad 0 of tile t
  function automatic logic [127:0] bin_start();
    return {2'd2, 16'd0, 16'd0, 70'd0, 24'hffffff};
  endfunction

  function automatic logic [127:0] state_packet();
    return {2'd1, 3'd1, 2'd0, 121'd0};
  endfunction

  function automatic logic [127:0] quad(int tile, int tag, logic [23:0] depth);
    return {2'd0, 8'(4 * (tile % 4)), 8'(4 * (tile / 4)), 10'(tag), 4'hf, {4{depth}}};
  endfunction

  function automatic logic [111:0] depth_return(int tile, int tag, logic [23:0] depth);
    return {3'(tile), 4'd0, 9'(tag), {4{depth}}};
  endfunction

  // A transfer happens at the edge after a falling edge that sees valid
  // and ready high, since ready only changes at rising edges or in reset.
  task automatic send_quad(logic [127:0] packet);
    @(negedge clk);
    rast0_valid = 1'b1;
    rast0_data = packet;
    while (rast0_ready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    rast0_valid = 1'b0;
    rast0_data = 'x;
  endtask

  task automatic send_return(logic [111:0] packet);
    @(negedge clk);
    ret0_valid = 1'b1;
    ret0_data = packet;
    while (ret0_ready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    ret0_valid = 1'b0;
    ret0_data = 'x;
  endtask

  // One bin: a quad for each tile, then each quad's return 24 edges later
  task automatic bin(int first_tag);
    send_quad(bin_start());
    send_quad(state_packet());
    for (int tile = 0; tile < 8; tile++) begin
      send_quad(quad(tile, first_tag + tile, 24'h400000));
    end
    repeat (24) @(negedge clk);
    for (int tile = 0; tile < 8; tile++) begin
      send_return(depth_return(tile, first_tag + tile, 24'h400000));
    end
  endtask

  // With +first=quad a quad outside any bin is the first transfer after
  // each release, which the sender may send once rule 7 is withdrawn
  string first;
  bit first_quad = $value$plusargs("first=%s", first) && first == "quad";

  task automatic lead(int tag);
    if (first_quad) begin
      send_quad(quad(0, tag, 24'h100000));
    end
  endtask

  task automatic expect_ready(string when);
    repeat (6) @(negedge clk);
    if (rast0_ready !== 1'b1 || ret0_ready !== 1'b1) begin
      errors++;
      $display("%.2f ns %s: readies are %b and %b six cycles after the release", $realtime, when, rast0_ready,
               ret0_ready);
    end
  endtask

  // A ready that never rises would hold the traffic forever
  initial begin
    #(period * CYCLES * 2);
    $error("RESET X FAIL: no end after %0d cycles, %0d errors", 2 * CYCLES, errors);
    $finish;
  end

  initial begin
    // Power-up
    rst_n = 1'b0;
    #(period / 4);
    expect_low("power-up");
    repeat (6) @(negedge clk);
    expect_low("in reset");
    #(period / 4);
    rst_n = 1'b1;
    expect_ready("after power-up");

    lead(0);
    bin(1);
    repeat (12) @(negedge clk);

    // Reset in mid-traffic, asserted between edges with transfers offered
    fork
      bin(9);
      begin
        repeat (30) @(negedge clk);
        #(period / 4);
        rst_n = 1'b0;
        #(period / 8);
        expect_low("mid-traffic reset");
      end
    join_any
    disable fork;
    rast0_valid = 1'b0;
    rast0_data = 'x;
    ret0_valid = 1'b0;
    ret0_data = 'x;
    repeat (4) @(negedge clk);
    expect_low("in reset");
    #(period / 4);
    rst_n = 1'b1;
    expect_ready("after the second reset");

    lead(16);
    bin(17);
    repeat (CYCLES - 150) @(negedge clk);

    if (survivors == 0) begin
      errors++;
      $display("no survivor came out");
    end
    if (errors > 0) begin
      $error("RESET X FAIL: %0d errors", errors);
    end else begin
      $display("RESET X PASS: controls known throughout, %0d survivors, clock %.4f ns%s", survivors, period,
               first_quad ? ", a quad first after each release" : "");
    end
    $finish;
  end

endmodule
