// The shared-pilots logic of top_metrics, with the metrics unit's registers as inputs.
module shared_pilots (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [3:0] state,      // u_metrics state, STATE_RECORD is 13
    input  logic [4:0] place,
    input  logic [8:0] identity,
    input  logic [7:0] kept,
    output logic       shared_pilots
);

    localparam logic [3:0] STATE_RECORD = 4'd13;

    logic [2:0] shift;
    logic [5:0] shifts_seen;
    logic [5:0] shifts_before;

    assign shift         = 3'(identity % 9'd6);
    assign shifts_before = (place == 5'd0) ? 6'd0 : shifts_seen;
    assign shared_pilots = shifts_before[shift];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shifts_seen <= 6'd0;
        end else if (state == STATE_RECORD) begin
            shifts_seen <= shifts_before | ((kept != 8'd0) ? (6'd1 << shift) : 6'd0);
        end
    end

endmodule
