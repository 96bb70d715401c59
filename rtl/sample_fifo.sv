// Eight-entry asynchronous FIFO carrying 4-bit samples from clk_smp to clk_core.
module sample_fifo (
    input  logic       clk_smp,
    input  logic       rst_smp_n,
    input  logic [1:0] smp_i,
    input  logic [1:0] smp_q,
    input  logic       clk,
    input  logic       rst_n,         // read side, follows the sample reset
    input  logic       scan_en,
    output logic       fifo_valid,
    output logic [3:0] fifo_data
);

    logic [3:0] entry [8];

    // WRITE SIDE
    logic [3:0] write_bin;
    logic [3:0] write_gray;
    logic [3:0] write_next;
    logic [3:0] read_gray_sync;
    logic       full;

    assign write_next = write_bin + 4'd1;
    assign full = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});

    always_ff @(posedge clk_smp or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            write_bin  <= '0;
            write_gray <= '0;
        end else if (!full) begin
            write_bin  <= write_next;
            write_gray <= write_next ^ (write_next >> 1);
        end
    end

    // Entries need no reset: one is read only after the write pointer shows it written.
    always_ff @(posedge clk_smp) begin
        if (!full) begin
            entry[write_bin[2:0]] <= {smp_i, smp_q};
        end
    end

    // POINTER SYNCHRONIZERS
    logic [3:0] read_gray;
    logic [3:0] write_gray_sync;

    for (genvar b = 0; b < 4; b++) begin : g_sync
        synchronizer u_sync_write (
            .clk   (clk),
            .rst_n (rst_n),
            .d     (write_gray[b]),
            .q     (write_gray_sync[b])
        );

        synchronizer u_sync_read (
            .clk   (clk_smp),
            .rst_n (rst_smp_n),
            .d     (read_gray[b]),
            .q     (read_gray_sync[b])
        );
    end

    // READ SIDE
    logic [3:0] read_bin;
    logic [3:0] read_next;
    logic       empty;

    assign read_next = read_bin + 4'd1;
    assign empty = (read_gray == write_gray_sync);

    // The Gray pointer stays on the free clock because it crosses to the write side. The gate
    // opens in reset too, since a simulated flop whose reset is held from time 0 clears only on a
    // clock edge.
    logic read_pointer_enable;
    logic read_pointer_clk;

    assign read_pointer_enable = !empty | !rst_n;

    clock_gate u_read_pointer_gate (.clk(clk), .rst_n(rst_n), .enable(read_pointer_enable), .test_enable(scan_en), .gclk(read_pointer_clk));

    always_ff @(posedge read_pointer_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bin <= '0;
        end else begin
            read_bin <= read_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_gray  <= '0;
            fifo_valid <= 1'b0;
        end else begin
            fifo_valid <= !empty;
            if (!empty) begin
                read_gray <= read_next ^ (read_next >> 1);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_data <= '0;
        end else if (!empty) begin
            fifo_data <= entry[read_bin[2:0]];
        end
    end

endmodule
