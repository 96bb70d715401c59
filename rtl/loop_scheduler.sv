// Epoch event order and pending start commands of the loop engine.
module loop_scheduler (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [9:0] epoch_evt,
    input  logic [9:0] chan_start,
    input  logic       accept,          // events are recorded
    input  logic [9:0] block,           // channel whose start is in progress
    input  logic       take_service,    // oldest event taken
    input  logic       take_start,      // lowest start command taken
    output logic       service_ready,
    output logic [3:0] service_chan,
    output logic       start_ready,
    output logic [3:0] start_chan,
    input  logic       scan_en
);

    logic [9:0]       pending;
    logic [9:0][9:0]  older;            // older[j][i]: event j came before event i
    logic [9:0]       arrive;
    logic [9:0]       start_pending;
    logic [9:0]       service_clear;
    logic [9:0]       start_clear;
    logic [9:0]       oldest;
    logic             oldest_found;
    logic [3:0]       oldest_chan;
    logic             selected_valid;
    logic [3:0]       selected_chan;

    assign arrive = epoch_evt & ~pending & ~block & {10{accept}};

    always_comb begin
        service_clear = '0;
        start_clear   = '0;
        if (take_service) begin
            service_clear[service_chan] = 1'b1;
        end
        if (take_start) begin
            start_clear[start_chan] = 1'b1;
        end
    end

    // PENDING EVENTS
    // Each channel's bit keeps its own set and clear terms, and the gate opens on any of them
    logic pending_enable;
    logic pending_clk;

    assign pending_enable = (|arrive) | take_service | take_start | (!accept & (|pending));

    clock_gate u_pending_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (pending_enable),
        .test_enable (scan_en),
        .gclk        (pending_clk)
    );

    always_ff @(posedge pending_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= '0;
        end else if (!accept) begin
            pending <= '0;
        end else begin
            pending <= (pending | arrive) & ~service_clear & ~start_clear;
        end
    end

    // EVENT ORDER
    // Only the row and column of an arriving channel change, and the gate opens on any arrival
    logic order_enable;
    logic order_clk;

    assign order_enable = |arrive;

    clock_gate u_order_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (order_enable),
        .test_enable (scan_en),
        .gclk        (order_clk)
    );

    always_ff @(posedge order_clk or negedge rst_n) begin
        if (!rst_n) begin
            older <= '0;
        end else begin
            for (int i = 0; i < 10; i++) begin
                for (int j = 0; j < 10; j++) begin
                    if (i != j) begin
                        if (arrive[i]) begin
                            older[j][i] <= pending[j] | (arrive[j] & (j < i));
                        end else if (arrive[j]) begin
                            older[j][i] <= 1'b0;
                        end
                    end
                end
            end
        end
    end

    // OLDEST PENDING EVENT
    always_comb begin
        for (int i = 0; i < 10; i++) begin
            oldest[i] = pending[i];
            for (int j = 0; j < 10; j++) begin
                if (i != j && pending[j] && older[j][i]) begin
                    oldest[i] = 1'b0;
                end
            end
        end
        oldest_found = 1'b0;
        oldest_chan  = '0;
        for (int i = 9; i >= 0; i--) begin
            if (oldest[i]) begin
                oldest_found = 1'b1;
                oldest_chan  = 4'(i);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            selected_valid <= 1'b0;
            selected_chan  <= '0;
        end else begin
            selected_valid <= oldest_found;
            selected_chan  <= oldest_chan;
        end
    end

    // A selection one cycle old can name a channel that was just taken, so the live bit gates it
    logic [15:0] pending_wide;

    assign pending_wide  = {6'd0, pending};
    assign service_ready = selected_valid & pending_wide[selected_chan];
    assign service_chan  = selected_chan;

    // START COMMANDS
    logic start_enable;
    logic start_clk;

    assign start_enable = (|chan_start) | take_start;

    clock_gate u_start_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (start_enable),
        .test_enable (scan_en),
        .gclk        (start_clk)
    );

    always_ff @(posedge start_clk or negedge rst_n) begin
        if (!rst_n) begin
            start_pending <= '0;
        end else begin
            start_pending <= (start_pending & ~start_clear) | chan_start;
        end
    end

    always_comb begin
        start_ready = |start_pending;
        start_chan  = '0;
        for (int i = 9; i >= 0; i--) begin
            if (start_pending[i]) begin
                start_chan = 4'(i);
            end
        end
    end

endmodule
