// prim_pulse_sync reset on both sides, together and staggered, with a pulse in the first source
// cycle after it
`timescale 1ns / 1ps

// Every clock edge sits on a 0.1 ns grid. Releases and stimulus move 10 ps after an edge and a
// reset is asserted between grid points, so none of them shares a time step with a clock edge.
module pulse_joint_lane #(
  parameter      NAME             = "lane",
  parameter int  LANE             = 0,
  parameter real SOURCE_HALF      = 2.5,
  parameter real DESTINATION_HALF = 40.0,
  parameter real OFFSET           = 1.3,
  parameter bit  RANDOM_CLOCKS    = 1'b0,
  parameter int  JOINT_RESETS     = 36
);

  `include "pulse_lane_common.svh"

  // Limit from the source edge that samples a pulse to the destination pulse, in destination
  // cycles. A two-flop synchronizer and the edge register take three, a late resolution of the
  // first flop takes one more, and one is spare.
  localparam int LATENCY = 5;

  typedef enum int { JOINT, DESTINATION, SOURCE } sides_t;
  typedef enum int { TOGETHER, SOURCE_AFTER, SOURCE_FIRST } order_t;
  typedef enum int {
    ORDINARY, FIRST_AFTER_JOINT, FIRST_AFTER_ONE_SIDE, FIRST_AFTER_OVERLAP
  } role_t;
  typedef enum int { SOURCE_LATE, DESTINATION_LATE, SOURCE_NEXT } stagger_t;
  typedef enum int { AFTER_EDGE, DESTINATION_CYCLE, SOURCE_CYCLE } window_t;

  string side_names[3]  = '{"joint", "destination", "source"};
  string order_names[3] = '{"released together", "source released after",
                            "source released first"};

  function automatic real source_period();
    return 2.0 * source_half;
  endfunction

  function automatic real destination_period();
    return 2.0 * destination_half;
  endfunction

  // source pulses waiting for their destination pulse
  string   label = "power-on reset";
  role_t   role = ORDINARY;
  realtime pending_time[$];
  string   pending_label[$];
  int      pending_role[$];
  int      missing = 0;
  int      extra = 0;
  int      first_sent[4] = '{0, 0, 0, 0};
  int      first_lost[4] = '{0, 0, 0, 0};

  always @(posedge src_clk)
    if (checking && src_pulse && !src_rst) begin
      pending_time.push_back($realtime);
      pending_label.push_back(label);
      pending_role.push_back(role);
      first_sent[role]++;
    end

  // Each destination pulse answers the oldest source pulse still within the latency.
  always @(posedge dst_clk)
    if (checking) begin
      while (pending_time.size() > 0
             && pending_time[0] + LATENCY * destination_period() < $realtime - STEP) begin
        missing++;
        first_lost[pending_role[0]]++;
        fail($sformatf("%s: source pulse at %0.2f ns, no destination pulse in %0d %s",
                       pending_label[0], pending_time[0], LATENCY, "destination cycles"));
        void'(pending_time.pop_front());
        void'(pending_label.pop_front());
        void'(pending_role.pop_front());
      end
      if (dst_pulse === 1'b1) begin
        if (pending_time.size() == 0) begin
          extra++;
          fail({label, ": destination pulse with no source pulse due"});
        end else begin
          void'(pending_time.pop_front());
          void'(pending_label.pop_front());
          void'(pending_role.pop_front());
        end
      end
    end

  // src_pulse rises off any source edge and falls just after the edge that samples it
  task automatic pulse();
    src_pulse = 1'b1;
    @(posedge src_clk);
    #(STEP) src_pulse = 1'b0;
  endtask

  task automatic both_clocks(input int cycles);
    both_edges(cycles);
    @(posedge src_clk);
    #(STEP);
  endtask

  // Releases as a reset synchronizer on each side would, just after an edge of its own clock,
  // and raises src_pulse for the first source cycle after both have ended. A random wait first
  // puts the release anywhere in the cycle of the other clock.
  task automatic release_resets(input sides_t sides, input order_t order);
    real longer;
    longer = (source_half > destination_half) ? source_period() : destination_period();
    #(0.05 + 0.1 * $urandom_range(0, int'(longer / 0.1) - 1));

    if (sides == SOURCE) begin
      @(posedge src_clk);
      #(STEP) src_rst = 1'b0;
    end else if (sides == DESTINATION || order == TOGETHER) begin
      @(posedge dst_clk);
      #(STEP);
      dst_rst = 1'b0;
      src_rst = 1'b0;
    end else if (order == SOURCE_AFTER) begin
      @(posedge dst_clk);
      #(STEP) dst_rst = 1'b0;
      @(posedge src_clk);
      #(STEP) src_rst = 1'b0;
    end else begin
      @(posedge src_clk);
      #(STEP) src_rst = 1'b0;
      @(posedge dst_clk);
      #(STEP) dst_rst = 1'b0;
    end
    role = (sides == JOINT) ? FIRST_AFTER_JOINT : FIRST_AFTER_ONE_SIDE;
    pulse();
    role = ORDINARY;
  endtask

  // ten quiet destination cycles, then three pulses at the closest spacing
  task automatic after_release();
    int spacing;
    repeat (10) @(posedge dst_clk);
    @(posedge src_clk);
    #(STEP);
    registers_known(label);

    spacing = int'($ceil(3.0 * destination_period() / source_period() - 0.001));
    for (int n = 0; n < 3; n++) begin
      if (n > 0 && spacing > 1) begin
        repeat (spacing - 1) @(posedge src_clk);
        #(STEP);
      end
      pulse();
    end
    both_clocks(8);
  endtask

  // resets by side, and those met after an odd pulse count since the state was last cleared
  int resets[3] = '{0, 0, 0};
  int odd_resets[3] = '{0, 0, 0};
  int since_clear = 0;

  always @(posedge src_clk) if (src_pulse && !src_rst) since_clear++;

  task automatic reset_case(input sides_t sides, input order_t order, input int prior);
    real shift;

    label = $sformatf("%s reset %0d, pulse count %0d before it", side_names[sides],
                      resets[sides] + 1, prior);
    if (sides == JOINT) label = {label, ", ", order_names[order]};
    resets[sides]++;
    for (int n = 0; n < prior; n++) begin
      pulse();
      both_clocks(8);
    end

    // asserted anywhere in a destination cycle
    #(0.04 + 0.1 * $urandom_range(0, int'(destination_period() / 0.1) - 1));
    if (sides != SOURCE)      dst_rst = 1'b1;
    if (sides != DESTINATION) src_rst = 1'b1;
    odd_resets[sides] += since_clear % 2;
    if (sides == JOINT) since_clear = 0;

    // New clocks, and a new phase from one longer low half of dst_clk. Both sides are in reset.
    if (sides == JOINT) begin
      if (RANDOM_CLOCKS) begin
        source_half = 0.1 * $urandom_range(25, 400);
        destination_half = 0.1 * $urandom_range(25, 400);
      end
      shift = 0.1 * $urandom_range(0, int'(source_period() / 0.1) - 1);
      @(posedge dst_clk);
      destination_half += shift;
      @(negedge dst_clk);
      destination_half -= shift;
    end

    fork
      if (sides != DESTINATION) repeat (4) @(posedge src_clk);
      if (sides != SOURCE)      repeat (4) @(posedge dst_clk);
    join
    release_resets(sides, order);
    after_release();
  endtask

  // staggered resets, overlapping or back to back, and those met after an odd count
  int overlaps = 0;
  int odd_overlaps = 0;
  int back_to_back = 0;
  int odd_back_to_back = 0;

  // late side and window by round
  stagger_t stagger_order[8] = '{SOURCE_LATE, SOURCE_LATE, SOURCE_LATE, DESTINATION_LATE,
                                 DESTINATION_LATE, DESTINATION_LATE, SOURCE_NEXT, SOURCE_NEXT};
  window_t  window_order[8]  = '{AFTER_EDGE, DESTINATION_CYCLE, SOURCE_CYCLE, AFTER_EDGE,
                                 DESTINATION_CYCLE, SOURCE_CYCLE, AFTER_EDGE, DESTINATION_CYCLE};

  // The early side is reset first and released just after an edge of its own clock. The late
  // side's reset is asserted lead ns before that release (after it for SOURCE_NEXT), held for one
  // to four cycles of each clock and released just after an edge of its own clock.
  task automatic staggered_case(input stagger_t stagger, input window_t window, input bit odd);
    bit  late_source;
    real lead;
    real early_period;
    int  edges;
    int  hold;

    late_source = (stagger != DESTINATION_LATE);
    for (int n = 0; n < (since_clear + odd) % 2; n++) begin
      pulse();
      both_clocks(8);
    end

    #(0.04 + 0.1 * $urandom_range(0, int'(destination_period() / 0.1) - 1));
    if (late_source) dst_rst = 1'b1;
    else             src_rst = 1'b1;
    both_edges(4);

    // Lead from a window before the early release. AFTER_EDGE falls between the early side's
    // last edge and its release, where a clear misses the edge that the release follows.
    case (window)
      AFTER_EDGE:        lead = STEP / 2.0;
      DESTINATION_CYCLE: lead = STEP + 0.05
                                + 0.1 * $urandom_range(0, int'(destination_period() / 0.1) - 1);
      default:           lead = STEP + 0.05
                                + 0.1 * $urandom_range(0, int'(source_period() / 0.1) - 1);
    endcase
    if (stagger == SOURCE_NEXT) lead = -lead;

    if (stagger == SOURCE_NEXT) begin
      back_to_back++;
      odd_back_to_back += since_clear % 2;
      label = $sformatf("back-to-back reset %0d, source asserted %0.3f ns after the %s, %s %0d",
                        back_to_back, -lead, "destination release", "pulse count", since_clear);
    end else begin
      overlaps++;
      odd_overlaps += since_clear % 2;
      label = $sformatf("overlapping reset %0d, %s asserted %0.3f ns before the %s release, %s %0d",
                        overlaps, side_names[late_source ? SOURCE : DESTINATION], lead,
                        side_names[late_source ? DESTINATION : SOURCE], "pulse count", since_clear);
    end

    // assertion and early release timed from one early edge
    early_period = late_source ? destination_period() : source_period();
    edges = (lead > STEP) ? int'($ceil((lead - STEP) / early_period)) : 0;
    if (late_source) @(posedge dst_clk);
    else             @(posedge src_clk);
    fork
      begin
        #(edges * early_period + STEP - lead);
        if (late_source) src_rst = 1'b1;
        else             dst_rst = 1'b1;
        if (stagger != SOURCE_NEXT) since_clear = 0;
      end
      begin
        #(edges * early_period + STEP);
        if (late_source) dst_rst = 1'b0;
        else             src_rst = 1'b0;
      end
    join

    hold = $urandom_range(1, 4);
    both_edges(hold);
    if (late_source) begin
      @(posedge src_clk);
      #(STEP) src_rst = 1'b0;
    end else begin
      @(posedge dst_clk);
      #(STEP) dst_rst = 1'b0;
    end

    role = (stagger == SOURCE_NEXT) ? FIRST_AFTER_ONE_SIDE : FIRST_AFTER_OVERLAP;
    pulse();
    role = ORDINARY;
    after_release();
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      seed = 3 * seed + LANE;
      void'($urandom(seed));
    end

    // power-on reset of both sides
    both_edges(4);
    checking = 1'b1;
    resets[JOINT]++;
    release_resets(JOINT, TOGETHER);
    after_release();

    // Every pulse count before the reset and every release order, with one-sided resets between.
    // The counts before the one-sided resets give an odd and an even total since the joint reset.
    // Each round ends with a staggered case, taken in turn after an odd and an even count.
    for (int round = 0; round < JOINT_RESETS; round++) begin
      reset_case(JOINT, order_t'((round / 4) % 3), round % 4);
      if (round % 3 == 2) begin
        reset_case(DESTINATION, TOGETHER, (round / 3) % 4);
        reset_case(SOURCE, TOGETHER, (round / 6) % 4);
      end
      staggered_case(stagger_order[round % 8], window_order[round % 8], (round / 8) % 2 == 0);
    end

    $write("RESULT %s: %0d joint, %0d destination and %0d source resets ", NAME, resets[JOINT],
           resets[DESTINATION], resets[SOURCE]);
    $write("(%0d, %0d and %0d after an odd count), ", odd_resets[JOINT], odd_resets[DESTINATION],
           odd_resets[SOURCE]);
    $write("%0d overlapping and %0d back-to-back staggered resets ", overlaps, back_to_back);
    $write("(%0d and %0d after an odd count), ", odd_overlaps, odd_back_to_back);
    $write("pulses %0d in, %0d out, %0d missing, %0d extra, ", sent, seen, missing, extra);
    $write("first-cycle pulses lost %0d of %0d after joint, %0d of %0d after overlapping ",
           first_lost[FIRST_AFTER_JOINT], first_sent[FIRST_AFTER_JOINT],
           first_lost[FIRST_AFTER_OVERLAP], first_sent[FIRST_AFTER_OVERLAP]);
    $display("and %0d of %0d after one-sided resets", first_lost[FIRST_AFTER_ONE_SIDE],
             first_sent[FIRST_AFTER_ONE_SIDE]);
    done = 1'b1;
  end

endmodule

module tb_prim_pulse_sync_joint;

  pulse_joint_lane #(.NAME("fast_to_slow"), .LANE(0), .SOURCE_HALF(2.5), .DESTINATION_HALF(40.0))
    fast_to_slow ();
  pulse_joint_lane #(.NAME("slow_to_fast"), .LANE(1), .SOURCE_HALF(40.0), .DESTINATION_HALF(2.5))
    slow_to_fast ();
  pulse_joint_lane #(.NAME("random"), .LANE(2), .SOURCE_HALF(3.7), .DESTINATION_HALF(5.3),
                     .RANDOM_CLOCKS(1'b1))
    random_clocks ();

  initial begin
    wait (fast_to_slow.done && slow_to_fast.done && random_clocks.done);
    if (fast_to_slow.errors + slow_to_fast.errors + random_clocks.errors == 0) $display("PASS");
    else $display("FAIL %0d errors",
                  fast_to_slow.errors + slow_to_fast.errors + random_clocks.errors);
    $finish;
  end

  initial begin
    #1ms;
    $display("ERROR timeout");
    $display("FAIL %0d errors",
             fast_to_slow.errors + slow_to_fast.errors + random_clocks.errors + 1);
    $finish;
  end

endmodule
