// Sample hold, sleep timer, wake lead count and cycle-to-sample ratio measurement.
module loop_sleep (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        smp_tick,
    input  logic [4:0]  ratio_log2,
    input  logic [31:0] sleep_limit,
    input  logic        measure,        // awake and running
    input  logic        hold_set,       // freeze request
    input  logic        timer_force,    // save ended without a dropped sample
    input  logic        waking,         // waiting for the first sample after wake, or in the lead
    input  logic        release_ready,  // propagation written back
    input  logic        cold_release,   // wake without a saved state
    output logic        hold,
    output logic        wake_tick,      // first sample after wake
    output logic        restarted,      // hold dropped after the lead
    output logic        over_limit,
    output logic [31:0] sleep_cycles,
    output logic [31:0] ratio_cycles,
    output logic [4:0]  ratio_log2_used,
    input  logic        scan_en
);

    localparam logic [10:0] WAKE_LEAD = 11'd1024;

    // The ratio window runs only while hold is low and the sleep timer only while it is high,
    // so the two share one cycle counter.
    logic [31:0] cycles;
    logic        window_active;
    logic [20:0] window_ticks;
    logic [4:0]  window_log2;
    logic [4:0]  log2_clamped;
    logic        window_end;
    logic        timer_armed;
    logic        timer_running;
    logic        lead_active;
    logic [10:0] lead_ticks;
    logic        valid_tick;
    logic        window_start;
    logic        timer_start;
    logic        timer_stop;

    assign valid_tick   = smp_tick & !hold;
    assign log2_clamped = (ratio_log2 < 5'd8) ? 5'd8 : (ratio_log2 > 5'd20) ? 5'd20 : ratio_log2;
    assign window_end   = window_active & (window_ticks == ((21'd1 << window_log2) - 21'd1));
    assign window_start = measure & !hold & valid_tick & (!window_active | window_end);
    assign timer_start  = timer_armed & !hold_set & (smp_tick | timer_force);
    assign wake_tick    = waking & smp_tick & !lead_active;
    assign timer_stop   = wake_tick & timer_running;

    // SHARED CYCLE COUNTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycles <= '0;
        end else if (window_start || timer_start) begin
            cycles <= 32'd1;
        end else if (cycles != 32'hFFFF_FFFF) begin
            cycles <= cycles + 32'd1;
        end
    end

    // RATIO MEASUREMENT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_active <= 1'b0;
        end else if (!measure || hold) begin
            window_active <= 1'b0;
        end else if (window_start) begin
            window_active <= 1'b1;
        end
    end

    // A window starts on a valid tick, so every tick of a running engine loads the count
    logic ticks_enable;
    logic ticks_clk;

    assign ticks_enable = measure & valid_tick;

    clock_gate u_ticks_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (ticks_enable),
        .test_enable (scan_en),
        .gclk        (ticks_clk)
    );

    always_ff @(posedge ticks_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_ticks <= '0;
        end else if (window_start) begin
            window_ticks <= '0;
        end else begin
            window_ticks <= window_ticks + 21'd1;
        end
    end

    logic window_enable;
    logic window_clk;

    assign window_enable = window_start;

    clock_gate u_window_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (window_enable),
        .test_enable (scan_en),
        .gclk        (window_clk)
    );

    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_log2 <= 5'd20;
        end else begin
            window_log2 <= log2_clamped;
        end
    end

    logic ratio_enable;
    logic ratio_clk;

    assign ratio_enable = window_start & window_active;

    clock_gate u_ratio_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (ratio_enable),
        .test_enable (scan_en),
        .gclk        (ratio_clk)
    );

    always_ff @(posedge ratio_clk or negedge rst_n) begin
        if (!rst_n) begin
            ratio_cycles    <= '0;
            ratio_log2_used <= 5'd20;
        end else begin
            ratio_cycles    <= cycles;
            ratio_log2_used <= window_log2;
        end
    end

    // SLEEP TIMER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timer_armed   <= 1'b0;
            timer_running <= 1'b0;
        end else begin
            if (hold_set) begin
                timer_armed   <= 1'b1;
                timer_running <= 1'b0;
            end else if (timer_start) begin
                timer_armed   <= 1'b0;
                timer_running <= 1'b1;
            end else if (timer_stop) begin
                timer_running <= 1'b0;
            end
        end
    end

    logic timer_enable;
    logic timer_clk;

    assign timer_enable = timer_stop & !hold_set & !timer_start;

    clock_gate u_timer_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (timer_enable),
        .test_enable (scan_en),
        .gclk        (timer_clk)
    );

    always_ff @(posedge timer_clk or negedge rst_n) begin
        if (!rst_n) begin
            sleep_cycles <= '0;
            over_limit   <= 1'b0;
        end else begin
            sleep_cycles <= cycles;
            over_limit   <= cycles > sleep_limit;
        end
    end

    // SAMPLE HOLD AND WAKE LEAD
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold        <= 1'b1;
            lead_active <= 1'b0;
            restarted   <= 1'b0;
        end else begin
            restarted <= 1'b0;
            if (hold_set) begin
                hold <= 1'b1;
            end else if (cold_release) begin
                hold <= 1'b0;
            end
            if (!waking) begin
                lead_active <= 1'b0;
            end else if (smp_tick) begin
                lead_active <= 1'b1;
                if (lead_ticks >= WAKE_LEAD - 11'd1 && release_ready) begin
                    hold      <= 1'b0;
                    restarted <= 1'b1;
                end
            end
        end
    end

    // The count is never above zero without lead_active, so lead_active alone opens the gate to clear it
    logic lead_enable;
    logic lead_clk;

    assign lead_enable = waking ? (smp_tick & (lead_ticks != WAKE_LEAD)) : lead_active;

    clock_gate u_lead_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (lead_enable),
        .test_enable (scan_en),
        .gclk        (lead_clk)
    );

    always_ff @(posedge lead_clk or negedge rst_n) begin
        if (!rst_n) begin
            lead_ticks <= '0;
        end else if (waking) begin
            lead_ticks <= lead_ticks + 11'd1;
        end else begin
            lead_ticks <= '0;
        end
    end

endmodule
