// Viterbi traceback from state 0 through the survivor memory, two cycles per step.
module viterbi_traceback (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        abort,
    input  logic        start,
    output logic        read_request,
    output logic [6:0]  read_address,
    input  logic [63:0] survivor_data,
    output logic        bit_valid,
    output logic        bit_value,
    output logic        done
);

    logic        reading;
    logic        phase;
    logic [6:0]  address;
    logic [2:0]  select_pipe;
    logic [63:0] decisions;
    logic [5:0]  state;
    logic [6:0]  remaining;

    logic        address_clk;
    logic        select_clk;
    logic        state_clk;
    logic        address_enable;
    logic        select_enable;
    logic        state_enable;

    // READ SEQUENCE
    assign read_request = reading & ~phase;
    assign read_address = address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            phase   <= 1'b0;
        end else if (abort) begin
            reading <= 1'b0;
            phase   <= 1'b0;
        end else if (start) begin
            reading <= 1'b1;
            phase   <= 1'b0;
        end else if (reading) begin
            phase <= ~phase;
            if (read_request && address == 7'd0) begin
                reading <= 1'b0;
            end
        end
    end

    assign address_enable = ~abort & (start | read_request);

    clock_gate u_address_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (address_enable),
        .test_enable (scan_en),
        .gclk        (address_clk)
    );

    always_ff @(posedge address_clk or negedge rst_n) begin
        if (!rst_n) begin
            address <= '0;
        end else if (start) begin
            address <= 7'd119;
        end else begin
            address <= address - 7'd1;
        end
    end

    // CAPTURE AT THE PINS
    // Left on the free-running clock. The memory's clock pin joins the leaf of these registers,
    // which must therefore be ungated.
    always_ff @(posedge clk) begin
        decisions <= survivor_data;
    end

    // SELECT PIPELINE
    // These bits load their next value on every edge, and the gate stays open while any of them
    // is set.
    assign select_enable = read_request | (|select_pipe) | bit_valid | done;

    clock_gate u_select_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (select_enable),
        .test_enable (scan_en),
        .gclk        (select_clk)
    );

    always_ff @(posedge select_clk or negedge rst_n) begin
        if (!rst_n) begin
            select_pipe <= '0;
            bit_valid   <= 1'b0;
            done        <= 1'b0;
        end else if (abort) begin
            select_pipe <= '0;
            bit_valid   <= 1'b0;
            done        <= 1'b0;
        end else begin
            select_pipe <= {select_pipe[1:0], read_request};
            bit_valid   <= select_pipe[2];
            done        <= bit_valid && remaining == 7'd0;
        end
    end

    // SELECT
    assign state_enable = ~abort & (start | select_pipe[2]);

    clock_gate u_state_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (state_enable),
        .test_enable (scan_en),
        .gclk        (state_clk)
    );

    always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= '0;
            remaining <= '0;
        end else if (start) begin
            state     <= '0;
            remaining <= 7'd120;
        end else begin
            state     <= {state[4:0], decisions[state]};
            remaining <= remaining - 7'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bit_value <= 1'b0;
        end else if (!abort && !start && select_pipe[2]) begin
            bit_value <= state[5];
        end
    end

endmodule
