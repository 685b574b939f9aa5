// Reset synchronizer with test bypass

module ebc_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg stage1;
    reg stage2;

    // assert asynchronously, release after two edges
    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // scan test drives the reset straight from the port
    assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
