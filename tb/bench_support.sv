    // RUN STATE
    string   test_name;
    int      errors       = 0;
    int      checks       = 0;
    real     core_period  = 7.142;
    bit      core_held    = 1'b0;          // holds clk low
    longint  core_cycles  = 0;
    longint  random_state = 64'h9E37_79B9_7F4A_7C15;
    localparam int ERROR_PRINT_LIMIT = 30;

    // CORE CLOCK
    initial begin
        real ignored;

        if ($value$plusargs("period_ns=%f", ignored)) begin
            core_period = ignored;
        end
        forever begin
            #(core_period / 2.0);
            if (!core_held || clk) begin
                clk = ~clk;
            end
        end
    end

    always @(posedge clk) begin
        core_cycles <= core_cycles + 1;
    end

    // RANDOM NUMBERS
    function automatic int unsigned random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state[47:16];
    endfunction

    function automatic int random_below(int limit);
        return int'(random_word() % limit);
    endfunction

    // CHECKS
    task automatic fail(string message);
        errors++;
        if (errors <= ERROR_PRINT_LIMIT) begin
            $display("ERROR at %0.1f ns: %s", $realtime, message);
        end
    endtask

    task automatic check_word(string what, logic [63:0] got, logic [63:0] expected);
        checks++;
        if (got !== expected) begin
            fail($sformatf("%s is 0x%0h, expected 0x%0h", what, got, expected));
        end
    endtask

    task automatic check_true(string what, bit condition);
        checks++;
        if (!condition) begin
            fail(what);
        end
    endtask

    task automatic note(string message);
        $display("[%0.3f us] %s", $realtime / 1000.0, message);
    endtask

    // START AND END
    task automatic start_bench(string name);
        int seed;
        real limit_us;

        test_name = name;
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
        case (name)
            "workload":    limit_us = 12000.0;
            "sleep":       limit_us = 8000.0;
            "restart":     limit_us = 8000.0;
            "channels":    limit_us = 8000.0;
            default:       limit_us = 4000.0;
        endcase
        void'($value$plusargs("watchdog_us=%f", limit_us));
        fork
            watchdog(limit_us);
        join_none
        note($sformatf("test %s, core clock %0.3f ns, seed %0d", name, core_period, seed));
    endtask

    task automatic watchdog(real limit_us);
        #(limit_us * 1000.0);
        $display("ERROR watchdog: test %s still running after %0.1f us", test_name, limit_us);
        $display("BENCH FAIL");
        $finish;
    endtask

    task automatic finish_bench();
        report_slow_outputs();
        if (checks == 0) begin
            fail("no check was made");
        end
        $display("%0d checks, %0d errors, %0.1f us simulated, %0d core cycles", checks, errors,
                 $realtime / 1000.0, core_cycles);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // RESETS
    localparam real RESET_PULSE_NS = 1200.0;

    // The pulse outlasts the 1 us hold of the slow outputs, so no level that starts in
    // reset is shorter than the hold check allows.
    task automatic pulse_rst_n();
        rst_n = 1'b0;
        #(RESET_PULSE_NS);
        rst_n = 1'b1;
        forget_channel_select();
    endtask
