// prim_pulse_sync at its closest pulse spacing, fast to slow and slow to fast
`timescale 1ns / 1ps

module pulse_spacing_lane #(
  parameter      NAME             = "lane",
  parameter int  LANE             = 0,
  parameter real SOURCE_HALF      = 2.5,
  parameter real DESTINATION_HALF = 40.0,
  parameter real OFFSET           = 1.3
);

  `include "pulse_lane_common.svh"

  // Sends count pulses, each gap in source cycles drawn from shortest to longest, or every fifth
  // gap the shortest. It starts and ends just after a source edge.
  task automatic send(input int count, input int shortest, input int longest, input bit fifth);
    int gap;
    for (int n = 0; n < count; n++) begin
      src_pulse = 1'b1;
      @(posedge src_clk);
      #(STEP) src_pulse = 1'b0;
      gap = (fifth && n % 5 == 4) ? shortest : $urandom_range(longest, shortest);
      if (n < count - 1 && gap > 1) begin
        repeat (gap - 1) @(posedge src_clk);
        #(STEP);
      end
    end
  endtask

  task automatic settle();
    repeat (10) @(posedge dst_clk);
    @(posedge src_clk);
    #(STEP);
  endtask

  task automatic expect_pulses(input int sent_before, input int seen_before, input int count,
                               input string label);
    if (sent - sent_before != count || seen - seen_before != count)
      fail($sformatf("%s: %0d source pulses gave %0d destination pulses, %0d expected", label,
                     sent - sent_before, seen - seen_before, count));
  endtask

  // three destination cycles in whole source cycles
  int spacing;

  // One side reset alone for three of its cycles, between pulses, after an odd or an even count.
  // The first pulse after it is sampled in the first cycle of the side that was reset.
  task automatic reset_case(input bit destination, input bit odd);
    int      count, sent_before, seen_before;
    realtime source_edge, release_edge, sample;
    bit      found;
    string   label;

    count = 2 + (sent % 2 != odd);
    label = $sformatf("%s reset after %0d pulses", destination ? "dst" : "src", sent + count);
    sent_before = sent;
    seen_before = seen;
    send(count, spacing, spacing, 1'b0);
    settle();
    expect_pulses(sent_before, seen_before, count, {label, ", before the reset"});

    sent_before = sent;
    seen_before = seen;
    repeat ($urandom_range(1, 16)) @(posedge src_clk);
    #(STEP);
    if (!destination) begin
      src_rst = 1'b1;
      repeat (3) @(posedge src_clk);
      #(STEP) src_rst = 1'b0;
      send(3, spacing, spacing, 1'b0);
    end else begin
      // release edge with a source edge less than one destination cycle after it
      source_edge = $realtime - STEP;
      found = 1'b0;
      for (int k = 4; k < 100 && !found; k++) begin
        release_edge = destination_edge_time + k * DESTINATION_PERIOD;
        sample = source_edge + SOURCE_PERIOD
                 * ($floor((release_edge + STEP - source_edge) / SOURCE_PERIOD) + 1.0);
        found = sample - release_edge < DESTINATION_PERIOD;
      end
      if (!found) fail({label, ": no release edge found"});

      fork
        begin
          #(release_edge - 3.0 * DESTINATION_PERIOD + STEP - $realtime) dst_rst = 1'b1;
          #(release_edge + STEP - $realtime) dst_rst = 1'b0;
        end
        begin
          #(sample - SOURCE_PERIOD + STEP - $realtime) src_pulse = 1'b1;
          #(sample + STEP - $realtime) src_pulse = 1'b0;
        end
      join
      if (spacing > 1) begin
        repeat (spacing - 1) @(posedge src_clk);
        #(STEP);
      end
      send(2, spacing, spacing, 1'b0);
    end
    settle();
    expect_pulses(sent_before, seen_before, 3, {label, ", after the reset"});
    registers_known(label);
  endtask

  initial begin
    int seed, sent_before, seen_before;
    if ($value$plusargs("seed=%d", seed)) begin
      seed = 2 * seed + LANE;
      void'($urandom(seed));
    end
    spacing = int'($ceil(3.0 * DESTINATION_PERIOD / SOURCE_PERIOD - 0.001));
    if (spacing < 1) spacing = 1;

    // power-on reset of both sides
    fork
      begin
        repeat (4) @(posedge src_clk);
        #(STEP) src_rst = 1'b0;
      end
      begin
        repeat (4) @(posedge dst_clk);
        #(STEP) dst_rst = 1'b0;
      end
    join
    checking = 1'b1;
    settle();
    registers_known("power-on reset");

    sent_before = sent;
    seen_before = seen;
    if (SOURCE_PERIOD < DESTINATION_PERIOD) begin
      // gaps of 3 to 11 destination cycles
      send(60, spacing, int'($floor(11.0 * DESTINATION_PERIOD / SOURCE_PERIOD + 0.001)), 1'b1);
      settle();
      expect_pulses(sent_before, seen_before, 60, "random gaps");
    end else begin
      // every second source cycle, then every cycle
      send(63, 2, 2, 1'b0);
      settle();
      expect_pulses(sent_before, seen_before, 63, "every second source cycle");
      sent_before = sent;
      seen_before = seen;
      send(20, 1, 1, 1'b0);
      settle();
      expect_pulses(sent_before, seen_before, 20, "consecutive source cycles");
    end

    // each side reset alone
    for (int round = 0; round < 4; round++)
      for (int destination = 0; destination < 2; destination++)
        reset_case(destination[0], 1'((round + destination + 1) % 2));

    $display("RESULT %s: source %0.1f ns, destination %0.1f ns, pulses %0d in, %0d out", NAME,
             SOURCE_PERIOD, DESTINATION_PERIOD, sent, seen);
    done = 1'b1;
  end

endmodule

module tb_prim_pulse_sync_spacing;

  pulse_spacing_lane #(.NAME("fast_to_slow"), .LANE(0), .SOURCE_HALF(2.5), .DESTINATION_HALF(40.0))
    fast_to_slow ();
  pulse_spacing_lane #(.NAME("slow_to_fast"), .LANE(1), .SOURCE_HALF(40.0), .DESTINATION_HALF(2.5))
    slow_to_fast ();

  initial begin
    wait (fast_to_slow.done && slow_to_fast.done);
    if (fast_to_slow.errors + slow_to_fast.errors == 0) $display("PASS");
    else $display("FAIL %0d errors", fast_to_slow.errors + slow_to_fast.errors);
    $finish;
  end

  initial begin
    #1ms;
    $display("ERROR timeout");
    $display("FAIL %0d errors", fast_to_slow.errors + slow_to_fast.errors + 1);
    $finish;
  end

endmodule
