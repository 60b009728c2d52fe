// prim_pulse_sync with each side reset alone, in two lanes of unrelated clock periods
`timescale 1ns / 1ps

// The periods are multiples of 0.2 ns, and the source edges sit 0.1 ns off the destination grid,
// so the two clocks never share an edge and their phase walks in 0.2 ns steps.
// Stimulus moves 10 ps after an edge, and an asynchronous reset lands 0.05 ns off both grids.
module pulse_sync_lane #(
  parameter      NAME                = "lane",
  parameter int  LANE                = 0,
  parameter real SOURCE_HALF         = 3.7,
  parameter real DESTINATION_HALF    = 5.3,
  parameter int  DESTINATION_SPACING = 6,
  parameter int  SOURCE_SPACING      = 7,
  parameter real OFFSET              = 0.1
);

  `include "pulse_lane_common.svh"

  int cases = 0;
  int since_source_reset = 0;

  always @(posedge src_rst) since_source_reset = 0;
  always @(posedge src_clk) if (src_pulse && !src_rst) since_source_reset++;

  function automatic realtime next_edge(input realtime last, input real period,
                                        input realtime after);
    realtime edge_time;
    edge_time = last;
    while (edge_time <= after) edge_time += period;
    return edge_time;
  endfunction

  // source pulses, each sampled on the edge after src_pulse rises
  realtime last_sample = -1.0e9;

  function automatic bit spaced(input realtime sample);
    return sample - last_sample >= DESTINATION_SPACING * DESTINATION_PERIOD
                                   + SOURCE_SPACING * SOURCE_PERIOD - 0.001;
  endfunction

  task automatic send(input int count, input bit random_gaps);
    @(posedge src_clk);
    #(STEP);
    for (int n = 0; n < count; n++) begin
      src_pulse = 1'b0;
      while (!spaced(source_edge_time + SOURCE_PERIOD)) begin
        @(posedge src_clk);
        #(STEP);
      end
      if (random_gaps && $urandom_range(0, 3) == 0)
        repeat ($urandom_range(1, 5)) begin
          @(posedge src_clk);
          #(STEP);
        end
      src_pulse = 1'b1;
      @(posedge src_clk);
      last_sample = $realtime;
      #(STEP);
    end
    src_pulse = 1'b0;
  endtask

  // Waits long enough for any pulse in flight on either clock.
  task automatic settle();
    realtime settled;
    settled = $realtime + DESTINATION_SPACING * DESTINATION_PERIOD + SOURCE_SPACING * SOURCE_PERIOD
              + 12.0 * (SOURCE_PERIOD > DESTINATION_PERIOD ? SOURCE_PERIOD : DESTINATION_PERIOD);
    #(settled - $realtime);
    @(posedge dst_clk);
    #(STEP);
  endtask

  task automatic delivered(input int count, input string label);
    int sent_before, seen_before;
    sent_before = sent;
    seen_before = seen;
    send(count, 1'b0);
    settle();
    if (sent - sent_before != count || seen - seen_before != count)
      fail($sformatf("%s: %0d source pulses gave %0d destination pulses", label,
                     sent - sent_before, seen - seen_before));
  endtask

  // One reset of one side, three of its cycles long, with a single source pulse placed before the
  // reset, in its last cycles (destination only) or in a cycle after it, or with no pulse.
  typedef enum int { NO_PULSE, BEFORE_RESET, DURING_RESET, AFTER_RESET } placement_t;

  task automatic reset_case(input bit destination, input placement_t placement, input int position,
                            input int prior);
    real     period;
    realtime start, own_edge, assert_time, release_edge, sample, window;
    int      sent_before, seen_before, lowest, highest, count;
    string   label;
    bit      found;

    // The count since the last source reset is brought to the parity of prior, since the toggle
    // level that a reset meets follows it.
    count = prior + ((since_source_reset + prior) % 2 != prior % 2);
    label = $sformatf("%s reset, pulse count %0d since the source reset, %s %0d",
                      destination ? "dst" : "src", since_source_reset + count, placement.name(),
                      position);
    delivered(count, {label, ", before the reset"});
    cases++;
    sent_before = sent;
    seen_before = seen;

    period = destination ? DESTINATION_PERIOD : SOURCE_PERIOD;
    start  = $realtime + 3.0 * SOURCE_PERIOD + 4.0 * DESTINATION_PERIOD;
    sample = -1.0;
    found  = 1'b0;
    for (int shift = 0; shift < 1000 && !found; shift++) begin
      own_edge = next_edge(destination ? destination_edge_time : source_edge_time, period,
                           start + shift * period);
      assert_time  = own_edge + 0.05 + 0.2 * $urandom_range(0, int'(period / 0.2) - 1);
      release_edge = own_edge + 3.0 * period;
      found = 1'b1;
      case (placement)
        NO_PULSE: ;
        // sampled position half destination cycles before the reset is asserted
        BEFORE_RESET: begin
          sample = next_edge(source_edge_time, SOURCE_PERIOD,
                             assert_time - position * DESTINATION_PERIOD / 2.0 - SOURCE_PERIOD);
          if (sample > assert_time) sample -= SOURCE_PERIOD;
        end
        // destination only: sampled in the position-th destination cycle before the release
        DURING_RESET: begin
          window = release_edge - position * DESTINATION_PERIOD;
          sample = next_edge(source_edge_time, SOURCE_PERIOD, window);
          found  = sample < window + DESTINATION_PERIOD;
        end
        // sampled in the position-th cycle after the release, of the side that was reset
        AFTER_RESET: begin
          if (destination) begin
            window = release_edge + (position - 1) * DESTINATION_PERIOD;
            sample = next_edge(source_edge_time, SOURCE_PERIOD, window);
            found  = sample < window + DESTINATION_PERIOD;
          end else begin
            sample = release_edge + position * SOURCE_PERIOD;
          end
        end
        default: ;
      endcase
      if (sample >= 0.0 && !spaced(sample)) found = 1'b0;
    end
    if (!found) fail({label, ": no placement found"});

    fork
      begin
        #(assert_time - $realtime);
        if (destination) dst_rst = 1'b1;
        else             src_rst = 1'b1;
        #(release_edge + STEP - $realtime);
        if (destination) dst_rst = 1'b0;
        else             src_rst = 1'b0;
      end
      if (sample >= 0.0) begin
        #(sample - SOURCE_PERIOD + STEP - $realtime);
        src_pulse = 1'b1;
        #(sample + STEP - $realtime);
        src_pulse = 1'b0;
        last_sample = sample;
      end
    join
    settle();

    // A reset while the pulse is in flight may lose it but never adds one.
    lowest  = (placement == AFTER_RESET) ? 1 : 0;
    highest = (placement == NO_PULSE) ? 0 : 1;
    if (sent - sent_before != highest)
      fail($sformatf("%s: %0d source pulses sent", label, sent - sent_before));
    if (seen - seen_before < lowest || seen - seen_before > highest)
      fail($sformatf("%s: %0d destination pulses, expected %0d to %0d", label, seen - seen_before,
                     lowest, highest));
  endtask

  initial begin
    int sent_before, seen_before, seed;
    if ($value$plusargs("seed=%d", seed)) begin
      seed = 2 * seed + LANE;
      void'($urandom(seed));
    end

    // release both sides
    repeat (4) @(posedge src_clk);
    #(STEP) src_rst = 1'b0;
    repeat (4) @(posedge dst_clk);
    #(STEP) dst_rst = 1'b0;
    checking = 1'b1;
    settle();

    // one destination pulse per source pulse at the closest spacing
    sent_before = sent;
    seen_before = seen;
    send(300, 1'b1);
    settle();
    if (sent - sent_before != 300 || seen - seen_before != 300)
      fail($sformatf("random pulses: %0d sent, %0d seen", sent - sent_before, seen - seen_before));
    cases++;

    // reset with no pulse, after an odd and an even count
    for (int destination = 0; destination < 2; destination++)
      for (int prior = 1; prior <= 4; prior++)
        reset_case(destination[0], NO_PULSE, 0, prior);

    // a pulse in the first cycles after the reset
    for (int destination = 0; destination < 2; destination++)
      for (int prior = 1; prior <= 2; prior++)
        for (int position = 1; position <= 3; position++)
          reset_case(destination[0], AFTER_RESET, position, prior);

    // a pulse in flight when the reset is asserted, or while the destination is in reset
    for (int destination = 0; destination < 2; destination++)
      for (int prior = 1; prior <= 2; prior++)
        for (int position = 0; position <= 5; position++)
          reset_case(destination[0], BEFORE_RESET, position, prior);
    for (int prior = 1; prior <= 2; prior++)
      for (int position = 1; position <= 2; position++)
        reset_case(1'b1, DURING_RESET, position, prior);

    // pulses still counted after every reset
    sent_before = sent;
    seen_before = seen;
    send(100, 1'b1);
    settle();
    if (sent - sent_before != 100 || seen - seen_before != 100)
      fail($sformatf("pulses after the resets: %0d sent, %0d seen", sent - sent_before,
                     seen - seen_before));

    $display("RESULT %s: source %0.1f ns, destination %0.1f ns, %0d cases, pulses %0d in, %0d out",
             NAME, SOURCE_PERIOD, DESTINATION_PERIOD, cases, sent, seen);
    done = 1'b1;
  end

endmodule

module tb_prim_pulse_sync #(
  parameter int DESTINATION_SPACING = 6,
  parameter int SOURCE_SPACING      = 7
);

  pulse_sync_lane #(.NAME("fast_to_slow"), .LANE(0), .SOURCE_HALF(3.7), .DESTINATION_HALF(5.3),
                    .DESTINATION_SPACING(DESTINATION_SPACING), .SOURCE_SPACING(SOURCE_SPACING))
    fast_to_slow ();
  pulse_sync_lane #(.NAME("slow_to_fast"), .LANE(1), .SOURCE_HALF(12.9), .DESTINATION_HALF(3.7),
                    .DESTINATION_SPACING(DESTINATION_SPACING), .SOURCE_SPACING(SOURCE_SPACING))
    slow_to_fast ();

  initial begin
    $display("spacing: %0d destination cycles and %0d source cycles", DESTINATION_SPACING,
             SOURCE_SPACING);
    wait (fast_to_slow.done && slow_to_fast.done);
    if (fast_to_slow.errors + slow_to_fast.errors == 0) $display("PASS");
    else $display("FAIL %0d errors", fast_to_slow.errors + slow_to_fast.errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL timeout");
    $finish;
  end

endmodule
