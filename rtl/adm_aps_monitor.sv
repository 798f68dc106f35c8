module adm_aps_monitor (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        restart,
    input  logic [6:0]  b2_errors,
    input  logic        b2_valid,
    input  logic [7:0]  window_frames,
    input  logic [15:0] sd_set,
    input  logic [15:0] sd_clear,
    input  logic [15:0] sf_set,
    input  logic [15:0] sf_clear,
    output logic        sf,
    output logic        sd
);

    // 255 frames of 96 errors fit in 15 bits
    logic [14:0] sum_q;
    logic [7:0]  count_q;
    logic        sd_step_q;
    logic        sf_step_q;
    logic        sf_q;
    logic        sd_q;
    logic        sd_result_q;
    logic [8:0]  count_next;
    logic        window_last;
    logic [14:0] sum_base;
    logic [6:0]  frame_errors;
    logic [15:0] threshold;
    logic        exceeds;

    // window length, 0 taken as 1
    assign count_next = {1'b0, count_q} + 9'd1;
    assign window_last = (count_next >= {1'b0, window_frames});

    // the sum restarts after both flags have been judged
    assign sum_base = sf_step_q ? '0 : sum_q;
    assign frame_errors = b2_valid ? b2_errors : '0;

    // one comparator, SD in the first cycle after a window and SF in the second
    assign threshold = sf_step_q ? (sf_q ? sf_clear : sf_set) : (sd_q ? sd_clear : sd_set);

    assign exceeds = ({1'b0, sum_q} > threshold);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_q <= '0;
            count_q <= '0;
            sd_step_q <= 1'b0;
            sf_step_q <= 1'b0;
            sf_q <= 1'b0;
            sd_q <= 1'b0;
            sd_result_q <= 1'b0;
        end else if (restart) begin
            sum_q <= '0;
            count_q <= '0;
            sd_step_q <= 1'b0;
            sf_step_q <= 1'b0;
            sf_q <= 1'b0;
            sd_q <= 1'b0;
            sd_result_q <= 1'b0;
        end else begin
            sum_q <= sum_base + {8'd0, frame_errors};
            sd_step_q <= b2_valid && window_last;
            sf_step_q <= sd_step_q;

            if (b2_valid) begin
                count_q <= window_last ? '0 : count_next[7:0];
            end

            // A declared flag is judged against its clear threshold, a cleared one against its set threshold. SD's
            // result waits a cycle, so that both flags of a window change in one cycle
            if (sd_step_q) begin
                sd_result_q <= exceeds;
            end

            if (sf_step_q) begin
                sd_q <= sd_result_q;
                sf_q <= exceeds;
            end
        end
    end

    // checked frames are a frame apart, so no report meets the two judging cycles
    assert property (@(posedge clk) (sd_step_q || sf_step_q) |-> !b2_valid);

    assign sf = sf_q;
    assign sd = sd_q;

endmodule
