// Unit testbench of the core reset synchronizer with the four port gate registers.
module core_reset_tb;
  timeunit 1ps;
  timeprecision 100fs;

  localparam int PERIOD = 800;               // ps
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RESETS = 400;
  localparam int TEST_MODE_PULSES = 200;
  localparam int GROUPS = 4;
  localparam realtime SETTLE = 0.5;          // after a change, before the next stimulus

  // PINS AND RESETS
  logic clk = 1'b0;
  logic rst_pin_n = 1'b1;
  logic test_mode = 1'b0;
  logic core_rst_async_n;
  logic core_rst_sync_n;
  logic core_rst_early_n;

  // GATES
  // Gate order is cw, cf, gc, gr. The reference is the gate of the earlier design, the two
  // synchronizer outputs ANDed.
  logic cw_open;
  logic cf_open;
  logic gc_open;
  logic gr_open;
  logic [GROUPS-1:0] gates;
  logic [GROUPS-1:0] open_inputs;            // each register's D, as the open value it loads
  logic reference_open;

  // DESIGN
  reset_sync u_core_reset (
    .clk(clk),
    .rst_pin_n(rst_pin_n),
    .test_mode(test_mode),
    .rst_async_n(core_rst_async_n),
    .rst_sync_n(core_rst_sync_n),
    .rst_early_n(core_rst_early_n)
  );

  port_open u_cw_open (
    .clk(clk),
    .rst_pin_n(rst_pin_n),
    .test_mode(test_mode),
    .rst_early_n(core_rst_early_n),
    .open(cw_open)
  );

  port_open u_cf_open (
    .clk(clk),
    .rst_pin_n(rst_pin_n),
    .test_mode(test_mode),
    .rst_early_n(core_rst_early_n),
    .open(cf_open)
  );

  port_open u_gc_open (
    .clk(clk),
    .rst_pin_n(rst_pin_n),
    .test_mode(test_mode),
    .rst_early_n(core_rst_early_n),
    .open(gc_open)
  );

  port_open u_gr_open (
    .clk(clk),
    .rst_pin_n(rst_pin_n),
    .test_mode(test_mode),
    .rst_early_n(core_rst_early_n),
    .open(gr_open)
  );

  assign gates = {cw_open, cf_open, gc_open, gr_open};
  assign reference_open = core_rst_async_n & core_rst_sync_n;
  assign open_inputs = ~{u_cw_open.u_register.D, u_cf_open.u_register.D,
                         u_gc_open.u_register.D, u_gr_open.u_register.D};

  // CLOCK
  initial begin
    forever begin
      #(PERIOD / 2);
      clk = ~clk;
    end
  end

  // SCOREBOARD
  // Each check counts how often it was evaluated and how often it failed, so that a check
  // that never ran fails the bench too.
  typedef enum int {
    CLOSE,
    CLOSED,
    REFERENCE,
    EARLY,
    RELEASE,
    FIRST_EDGE,
    BYPASS,
    CHECK_KINDS
  } check_kind_t;

  string check_names [CHECK_KINDS] = '{"close at once", "closed in reset", "reference edge",
                                       "open after logic release", "D low at release",
                                       "D low at first edge", "test bypass"};
  int evaluations [CHECK_KINDS];
  int failures [CHECK_KINDS];
  bit checking = 1'b0;
  int releases = 0;

  task automatic check(check_kind_t kind, bit passed, string message);
    evaluations[kind]++;
    if (!passed) begin
      failures[kind]++;
      if (failures[kind] <= 5) begin
        $error("%0t ps: %s: %s", $realtime, check_names[kind], message);
      end
    end
  endtask

  // CLOSE AT ONCE
  // A gate that was open when the pin fell must fall in the same time step.
  realtime fall_time;
  realtime gate_fall_time [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : gate_edges
    always @(negedge gates[group]) begin
      gate_fall_time[group] = $realtime;
    end
  end

  always @(negedge rst_pin_n) begin
    logic [GROUPS-1:0] open_before;
    open_before = gates;
    fall_time = $realtime;
    if (checking) begin
      #(SETTLE);
      for (int group = 0; group < GROUPS; group++) begin
        check(CLOSE, gates[group] === 1'b0 && (open_before[group] !== 1'b1 || gate_fall_time[group] == fall_time),
              $sformatf("gate %0d is %b, fell at %0t ps, pin fell at %0t ps", group, gates[group],
                        gate_fall_time[group], fall_time));
      end
    end
  end

  // GATES AGAINST THE REFERENCE
  // Gates, reference and pin are compared once the time step of each change or clock edge
  // has settled, since the stimulus may change the pin in the step of a clock edge.
  task automatic compare_gates();
    check(REFERENCE, gates === {GROUPS{reference_open}},
          $sformatf("gates %b, reference %b", gates, reference_open));
    if (rst_pin_n === 1'b0) begin
      check(CLOSED, gates === '0, $sformatf("gates %b while the pin is low", gates));
    end
    if (test_mode === 1'b1) begin
      check(BYPASS, gates === {GROUPS{rst_pin_n}},
            $sformatf("test mode: gates %b, pin %b", gates, rst_pin_n));
    end
  endtask

  always @(gates or reference_open or rst_pin_n or test_mode or clk) begin
    if (checking) begin
      fork
        begin
          #(SETTLE);
          compare_gates();
        end
      join_none
    end
  end

  // OPENING AGAINST THE LOGIC'S RELEASE
  // A gate open before an edge lets a transfer complete at that edge, so the logic behind
  // it must take its reset as released at the same edge. Both come from registers in
  // functional mode, so their values before the edge are read at the edge.
  always @(posedge clk) begin
    if (checking && test_mode === 1'b0) begin
      for (int group = 0; group < GROUPS; group++) begin
        if (gates[group] === 1'b1) begin
          check(EARLY, core_rst_sync_n === 1'b1,
                $sformatf("gate %0d open at an edge at which rst_sync_n is %b", group, core_rst_sync_n));
        end
      end
    end
  end

  // RELEASE OF THE GATE REGISTERS
  // The set is released while each register loads the closed state, at the pin's rise and at
  // the first clock edge after it. Test mode bypasses the registers, so it is left out.
  realtime rise_time;
  bit first_edge_due = 1'b0;

  always @(posedge rst_pin_n) begin
    rise_time = $realtime;
    if (checking && test_mode === 1'b0) begin
      releases++;
      check(RELEASE, open_inputs === '0, $sformatf("open inputs %b as the pin rises", open_inputs));
      #(SETTLE);
      check(RELEASE, open_inputs === '0, $sformatf("open inputs %b after the pin rose", open_inputs));
      first_edge_due = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (first_edge_due && $realtime > rise_time) begin
      first_edge_due = 1'b0;
      check(FIRST_EDGE, open_inputs === '0,
            $sformatf("open inputs %b at the first edge after the pin rose", open_inputs));
    end
  end

  // STIMULUS
  // Pin edges fall at random phases, and often exactly on a clock edge or one step beside it.
  function automatic int phase();
    case ($urandom_range(5, 0))
      0: return 0;
      1: return PERIOD / 2;
      2: return 1;
      3: return PERIOD - 1;
      default: return $urandom_range(PERIOD - 1, 0);
    endcase
  endfunction

  task automatic to_phase(int offset);
    @(posedge clk);
    if (offset > 0) begin
      #(offset);
    end
  endtask

  task automatic hold_reset(int cycles);
    repeat (cycles - 1) @(posedge clk);
    to_phase(phase());
  endtask

  task automatic functional_reset();
    to_phase(phase());
    rst_pin_n = 1'b0;
    hold_reset(CORE_RESET_CYCLES + $urandom_range(8, 0));
    rst_pin_n = 1'b1;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Power-up from an unknown state.
    #($urandom_range(PERIOD - 1, 1));
    rst_pin_n = 1'b0;
    checking = 1'b1;
    hold_reset(CORE_RESET_CYCLES);
    rst_pin_n = 1'b1;

    // Resets of the specified length, some of them again while the gates are still opening.
    for (int reset = 0; reset < RESETS; reset++) begin
      if ($urandom_range(3, 0) == 0) begin
        repeat ($urandom_range(4, 0)) @(posedge clk);
      end else begin
        repeat ($urandom_range(40, 3)) @(posedge clk);
      end
      functional_reset();
    end
    repeat (8) @(posedge clk);

    // Test mode, entered and left with the pin low. Pulses of any length, also within a cycle.
    to_phase(phase());
    rst_pin_n = 1'b0;
    #(PERIOD);
    test_mode = 1'b1;
    for (int pulse = 0; pulse < TEST_MODE_PULSES; pulse++) begin
      #($urandom_range(3 * PERIOD, 1));
      rst_pin_n = ~rst_pin_n;
    end
    rst_pin_n = 1'b0;
    #($urandom_range(PERIOD, 1));
    test_mode = 1'b0;
    hold_reset(CORE_RESET_CYCLES);
    rst_pin_n = 1'b1;
    repeat (20) @(posedge clk);
    functional_reset();
    repeat (20) @(posedge clk);

    finish_run();
  end

  task automatic finish_run();
    int total_failures;
    total_failures = 0;
    for (int kind = 0; kind < CHECK_KINDS; kind++) begin
      $display("%s: %0d checks, %0d failures", check_names[kind], evaluations[kind], failures[kind]);
      total_failures += failures[kind];
      if (evaluations[kind] == 0) begin
        $error("check '%s' never ran", check_names[kind]);
        total_failures++;
      end
    end
    if (total_failures > 0) begin
      $fatal(1, "core_reset_tb: FAIL, %0d failures over %0d releases", total_failures, releases);
    end
    $display("core_reset_tb: PASS, %0d releases", releases);
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #(64'd200_000_000);
    $fatal(1, "core_reset_tb: FAIL, watchdog");
  end

endmodule
