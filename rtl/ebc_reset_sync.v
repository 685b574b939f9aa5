// Reset synchronizer with test bypass

module ebc_reset_sync #(
    parameter ASYNC_ASSERT = 1'b0
) (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg stage1;
    reg stage2;

    generate
        if (ASYNC_ASSERT) begin : gen_async_assert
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
        end else begin : gen_sync_assert
            // assert and release after two edges
            // The domain then enters reset on its own clock edge, so its registers never change under a sampling edge of another domain.
            always @(posedge clk) begin
                stage1 <= rst_in_n;
                stage2 <= stage1;
            end
        end
    endgenerate

    // scan test drives the reset straight from the port
    assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
