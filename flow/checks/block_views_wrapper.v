// The block between registers of its west and east neighbours, for timing by its views.
module block_views_wrapper (
    input         clk,
    input         neighbour_clk,
    input         feed,
    input         rst_n,
    input         scan_en,
    input         test_mode,
    input  [10:0] scan_in,
    output [10:0] scan_out,
    input         ring_clk,
    input         ring_rst_n,
    input         ring_in_valid,
    input  [7:0]  ring_in_data,
    output        ring_out_valid,
    output [7:0]  ring_out_data
);

    wire        ant0_valid;
    wire        ant0_ready;
    wire [31:0] ant0_iq;
    wire [7:0]  ant0_tag;
    wire        ant1_valid;
    wire        ant1_ready;
    wire [31:0] ant1_iq;
    wire [7:0]  ant1_tag;
    wire        ant2_valid;
    wire        ant2_ready;
    wire [31:0] ant2_iq;
    wire [7:0]  ant2_tag;
    wire        ant3_valid;
    wire        ant3_ready;
    wire [31:0] ant3_iq;
    wire [7:0]  ant3_tag;
    wire        res_valid;
    wire        res_ready;
    wire [63:0] res_data;

    mca_top u_block (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .ant0_valid(ant0_valid),
        .ant0_ready(ant0_ready),
        .ant0_iq(ant0_iq),
        .ant0_tag(ant0_tag),
        .ant1_valid(ant1_valid),
        .ant1_ready(ant1_ready),
        .ant1_iq(ant1_iq),
        .ant1_tag(ant1_tag),
        .ant2_valid(ant2_valid),
        .ant2_ready(ant2_ready),
        .ant2_iq(ant2_iq),
        .ant2_tag(ant2_tag),
        .ant3_valid(ant3_valid),
        .ant3_ready(ant3_ready),
        .ant3_iq(ant3_iq),
        .ant3_tag(ant3_tag),
        .res_valid(res_valid),
        .res_ready(res_ready),
        .res_data(res_data),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data)
    );

    // WEST NEIGHBOUR
    sg13g2_dfrbpq_1 west_ant0_valid (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_valid));
    sg13g2_dfrbpq_1 west_ant0_ready (.CLK(neighbour_clk), .D(ant0_ready), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 west_ant0_iq_0 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_iq[0]));
    sg13g2_dfrbpq_1 west_ant0_iq_1 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_iq[1]));
    sg13g2_dfrbpq_1 west_ant0_iq_2 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_iq[2]));
    sg13g2_dfrbpq_1 west_ant0_iq_3 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_iq[3]));
    sg13g2_dfrbpq_1 west_ant0_iq_4 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_iq[4]));
    sg13g2_dfrbpq_1 west_ant0_iq_5 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_iq[5]));
    sg13g2_dfrbpq_1 west_ant0_iq_6 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_iq[6]));
    sg13g2_dfrbpq_1 west_ant0_iq_7 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_iq[7]));
    sg13g2_dfrbpq_1 west_ant0_iq_8 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_iq[8]));
    sg13g2_dfrbpq_1 west_ant0_iq_9 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_iq[9]));
    sg13g2_dfrbpq_1 west_ant0_iq_10 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_iq[10]));
    sg13g2_dfrbpq_1 west_ant0_iq_11 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_iq[11]));
    sg13g2_dfrbpq_1 west_ant0_iq_12 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_iq[12]));
    sg13g2_dfrbpq_1 west_ant0_iq_13 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_iq[13]));
    sg13g2_dfrbpq_1 west_ant0_iq_14 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_iq[14]));
    sg13g2_dfrbpq_1 west_ant0_iq_15 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_iq[15]));
    sg13g2_dfrbpq_1 west_ant0_iq_16 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_iq[16]));
    sg13g2_dfrbpq_1 west_ant0_iq_17 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_iq[17]));
    sg13g2_dfrbpq_1 west_ant0_iq_18 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_iq[18]));
    sg13g2_dfrbpq_1 west_ant0_iq_19 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_iq[19]));
    sg13g2_dfrbpq_1 west_ant0_iq_20 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_iq[20]));
    sg13g2_dfrbpq_1 west_ant0_iq_21 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_iq[21]));
    sg13g2_dfrbpq_1 west_ant0_iq_22 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_iq[22]));
    sg13g2_dfrbpq_1 west_ant0_iq_23 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_iq[23]));
    sg13g2_dfrbpq_1 west_ant0_iq_24 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_iq[24]));
    sg13g2_dfrbpq_1 west_ant0_iq_25 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_iq[25]));
    sg13g2_dfrbpq_1 west_ant0_iq_26 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_iq[26]));
    sg13g2_dfrbpq_1 west_ant0_iq_27 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_iq[27]));
    sg13g2_dfrbpq_1 west_ant0_iq_28 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_iq[28]));
    sg13g2_dfrbpq_1 west_ant0_iq_29 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_iq[29]));
    sg13g2_dfrbpq_1 west_ant0_iq_30 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_iq[30]));
    sg13g2_dfrbpq_1 west_ant0_iq_31 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_iq[31]));
    sg13g2_dfrbpq_1 west_ant0_tag_0 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_tag[0]));
    sg13g2_dfrbpq_1 west_ant0_tag_1 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_tag[1]));
    sg13g2_dfrbpq_1 west_ant0_tag_2 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_tag[2]));
    sg13g2_dfrbpq_1 west_ant0_tag_3 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_tag[3]));
    sg13g2_dfrbpq_1 west_ant0_tag_4 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_tag[4]));
    sg13g2_dfrbpq_1 west_ant0_tag_5 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_tag[5]));
    sg13g2_dfrbpq_1 west_ant0_tag_6 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_tag[6]));
    sg13g2_dfrbpq_1 west_ant0_tag_7 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant0_tag[7]));
    sg13g2_dfrbpq_1 west_ant1_valid (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_valid));
    sg13g2_dfrbpq_1 west_ant1_ready (.CLK(neighbour_clk), .D(ant1_ready), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 west_ant1_iq_0 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_iq[0]));
    sg13g2_dfrbpq_1 west_ant1_iq_1 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_iq[1]));
    sg13g2_dfrbpq_1 west_ant1_iq_2 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_iq[2]));
    sg13g2_dfrbpq_1 west_ant1_iq_3 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_iq[3]));
    sg13g2_dfrbpq_1 west_ant1_iq_4 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_iq[4]));
    sg13g2_dfrbpq_1 west_ant1_iq_5 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_iq[5]));
    sg13g2_dfrbpq_1 west_ant1_iq_6 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_iq[6]));
    sg13g2_dfrbpq_1 west_ant1_iq_7 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_iq[7]));
    sg13g2_dfrbpq_1 west_ant1_iq_8 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_iq[8]));
    sg13g2_dfrbpq_1 west_ant1_iq_9 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_iq[9]));
    sg13g2_dfrbpq_1 west_ant1_iq_10 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_iq[10]));
    sg13g2_dfrbpq_1 west_ant1_iq_11 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_iq[11]));
    sg13g2_dfrbpq_1 west_ant1_iq_12 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_iq[12]));
    sg13g2_dfrbpq_1 west_ant1_iq_13 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_iq[13]));
    sg13g2_dfrbpq_1 west_ant1_iq_14 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_iq[14]));
    sg13g2_dfrbpq_1 west_ant1_iq_15 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_iq[15]));
    sg13g2_dfrbpq_1 west_ant1_iq_16 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_iq[16]));
    sg13g2_dfrbpq_1 west_ant1_iq_17 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_iq[17]));
    sg13g2_dfrbpq_1 west_ant1_iq_18 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_iq[18]));
    sg13g2_dfrbpq_1 west_ant1_iq_19 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_iq[19]));
    sg13g2_dfrbpq_1 west_ant1_iq_20 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_iq[20]));
    sg13g2_dfrbpq_1 west_ant1_iq_21 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_iq[21]));
    sg13g2_dfrbpq_1 west_ant1_iq_22 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_iq[22]));
    sg13g2_dfrbpq_1 west_ant1_iq_23 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_iq[23]));
    sg13g2_dfrbpq_1 west_ant1_iq_24 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_iq[24]));
    sg13g2_dfrbpq_1 west_ant1_iq_25 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_iq[25]));
    sg13g2_dfrbpq_1 west_ant1_iq_26 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_iq[26]));
    sg13g2_dfrbpq_1 west_ant1_iq_27 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_iq[27]));
    sg13g2_dfrbpq_1 west_ant1_iq_28 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_iq[28]));
    sg13g2_dfrbpq_1 west_ant1_iq_29 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_iq[29]));
    sg13g2_dfrbpq_1 west_ant1_iq_30 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_iq[30]));
    sg13g2_dfrbpq_1 west_ant1_iq_31 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_iq[31]));
    sg13g2_dfrbpq_1 west_ant1_tag_0 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_tag[0]));
    sg13g2_dfrbpq_1 west_ant1_tag_1 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_tag[1]));
    sg13g2_dfrbpq_1 west_ant1_tag_2 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_tag[2]));
    sg13g2_dfrbpq_1 west_ant1_tag_3 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_tag[3]));
    sg13g2_dfrbpq_1 west_ant1_tag_4 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_tag[4]));
    sg13g2_dfrbpq_1 west_ant1_tag_5 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_tag[5]));
    sg13g2_dfrbpq_1 west_ant1_tag_6 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_tag[6]));
    sg13g2_dfrbpq_1 west_ant1_tag_7 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant1_tag[7]));
    sg13g2_dfrbpq_1 west_ant2_valid (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_valid));
    sg13g2_dfrbpq_1 west_ant2_ready (.CLK(neighbour_clk), .D(ant2_ready), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 west_ant2_iq_0 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_iq[0]));
    sg13g2_dfrbpq_1 west_ant2_iq_1 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_iq[1]));
    sg13g2_dfrbpq_1 west_ant2_iq_2 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_iq[2]));
    sg13g2_dfrbpq_1 west_ant2_iq_3 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_iq[3]));
    sg13g2_dfrbpq_1 west_ant2_iq_4 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_iq[4]));
    sg13g2_dfrbpq_1 west_ant2_iq_5 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_iq[5]));
    sg13g2_dfrbpq_1 west_ant2_iq_6 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_iq[6]));
    sg13g2_dfrbpq_1 west_ant2_iq_7 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_iq[7]));
    sg13g2_dfrbpq_1 west_ant2_iq_8 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_iq[8]));
    sg13g2_dfrbpq_1 west_ant2_iq_9 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_iq[9]));
    sg13g2_dfrbpq_1 west_ant2_iq_10 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_iq[10]));
    sg13g2_dfrbpq_1 west_ant2_iq_11 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_iq[11]));
    sg13g2_dfrbpq_1 west_ant2_iq_12 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_iq[12]));
    sg13g2_dfrbpq_1 west_ant2_iq_13 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_iq[13]));
    sg13g2_dfrbpq_1 west_ant2_iq_14 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_iq[14]));
    sg13g2_dfrbpq_1 west_ant2_iq_15 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_iq[15]));
    sg13g2_dfrbpq_1 west_ant2_iq_16 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_iq[16]));
    sg13g2_dfrbpq_1 west_ant2_iq_17 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_iq[17]));
    sg13g2_dfrbpq_1 west_ant2_iq_18 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_iq[18]));
    sg13g2_dfrbpq_1 west_ant2_iq_19 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_iq[19]));
    sg13g2_dfrbpq_1 west_ant2_iq_20 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_iq[20]));
    sg13g2_dfrbpq_1 west_ant2_iq_21 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_iq[21]));
    sg13g2_dfrbpq_1 west_ant2_iq_22 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_iq[22]));
    sg13g2_dfrbpq_1 west_ant2_iq_23 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_iq[23]));
    sg13g2_dfrbpq_1 west_ant2_iq_24 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_iq[24]));
    sg13g2_dfrbpq_1 west_ant2_iq_25 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_iq[25]));
    sg13g2_dfrbpq_1 west_ant2_iq_26 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_iq[26]));
    sg13g2_dfrbpq_1 west_ant2_iq_27 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_iq[27]));
    sg13g2_dfrbpq_1 west_ant2_iq_28 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_iq[28]));
    sg13g2_dfrbpq_1 west_ant2_iq_29 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_iq[29]));
    sg13g2_dfrbpq_1 west_ant2_iq_30 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_iq[30]));
    sg13g2_dfrbpq_1 west_ant2_iq_31 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_iq[31]));
    sg13g2_dfrbpq_1 west_ant2_tag_0 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_tag[0]));
    sg13g2_dfrbpq_1 west_ant2_tag_1 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_tag[1]));
    sg13g2_dfrbpq_1 west_ant2_tag_2 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_tag[2]));
    sg13g2_dfrbpq_1 west_ant2_tag_3 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_tag[3]));
    sg13g2_dfrbpq_1 west_ant2_tag_4 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_tag[4]));
    sg13g2_dfrbpq_1 west_ant2_tag_5 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_tag[5]));
    sg13g2_dfrbpq_1 west_ant2_tag_6 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_tag[6]));
    sg13g2_dfrbpq_1 west_ant2_tag_7 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant2_tag[7]));
    sg13g2_dfrbpq_1 west_ant3_valid (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_valid));
    sg13g2_dfrbpq_1 west_ant3_ready (.CLK(neighbour_clk), .D(ant3_ready), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 west_ant3_iq_0 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_iq[0]));
    sg13g2_dfrbpq_1 west_ant3_iq_1 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_iq[1]));
    sg13g2_dfrbpq_1 west_ant3_iq_2 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_iq[2]));
    sg13g2_dfrbpq_1 west_ant3_iq_3 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_iq[3]));
    sg13g2_dfrbpq_1 west_ant3_iq_4 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_iq[4]));
    sg13g2_dfrbpq_1 west_ant3_iq_5 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_iq[5]));
    sg13g2_dfrbpq_1 west_ant3_iq_6 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_iq[6]));
    sg13g2_dfrbpq_1 west_ant3_iq_7 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_iq[7]));
    sg13g2_dfrbpq_1 west_ant3_iq_8 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_iq[8]));
    sg13g2_dfrbpq_1 west_ant3_iq_9 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_iq[9]));
    sg13g2_dfrbpq_1 west_ant3_iq_10 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_iq[10]));
    sg13g2_dfrbpq_1 west_ant3_iq_11 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_iq[11]));
    sg13g2_dfrbpq_1 west_ant3_iq_12 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_iq[12]));
    sg13g2_dfrbpq_1 west_ant3_iq_13 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_iq[13]));
    sg13g2_dfrbpq_1 west_ant3_iq_14 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_iq[14]));
    sg13g2_dfrbpq_1 west_ant3_iq_15 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_iq[15]));
    sg13g2_dfrbpq_1 west_ant3_iq_16 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_iq[16]));
    sg13g2_dfrbpq_1 west_ant3_iq_17 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_iq[17]));
    sg13g2_dfrbpq_1 west_ant3_iq_18 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_iq[18]));
    sg13g2_dfrbpq_1 west_ant3_iq_19 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_iq[19]));
    sg13g2_dfrbpq_1 west_ant3_iq_20 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_iq[20]));
    sg13g2_dfrbpq_1 west_ant3_iq_21 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_iq[21]));
    sg13g2_dfrbpq_1 west_ant3_iq_22 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_iq[22]));
    sg13g2_dfrbpq_1 west_ant3_iq_23 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_iq[23]));
    sg13g2_dfrbpq_1 west_ant3_iq_24 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_iq[24]));
    sg13g2_dfrbpq_1 west_ant3_iq_25 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_iq[25]));
    sg13g2_dfrbpq_1 west_ant3_iq_26 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_iq[26]));
    sg13g2_dfrbpq_1 west_ant3_iq_27 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_iq[27]));
    sg13g2_dfrbpq_1 west_ant3_iq_28 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_iq[28]));
    sg13g2_dfrbpq_1 west_ant3_iq_29 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_iq[29]));
    sg13g2_dfrbpq_1 west_ant3_iq_30 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_iq[30]));
    sg13g2_dfrbpq_1 west_ant3_iq_31 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_iq[31]));
    sg13g2_dfrbpq_1 west_ant3_tag_0 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_tag[0]));
    sg13g2_dfrbpq_1 west_ant3_tag_1 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_tag[1]));
    sg13g2_dfrbpq_1 west_ant3_tag_2 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_tag[2]));
    sg13g2_dfrbpq_1 west_ant3_tag_3 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_tag[3]));
    sg13g2_dfrbpq_1 west_ant3_tag_4 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_tag[4]));
    sg13g2_dfrbpq_1 west_ant3_tag_5 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_tag[5]));
    sg13g2_dfrbpq_1 west_ant3_tag_6 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_tag[6]));
    sg13g2_dfrbpq_1 west_ant3_tag_7 (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(ant3_tag[7]));

    // EAST NEIGHBOUR
    sg13g2_dfrbpq_1 east_res_valid (.CLK(neighbour_clk), .D(res_valid), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_ready (.CLK(neighbour_clk), .D(feed), .RESET_B(1'b1), .Q(res_ready));
    sg13g2_dfrbpq_1 east_res_data_0 (.CLK(neighbour_clk), .D(res_data[0]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_1 (.CLK(neighbour_clk), .D(res_data[1]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_2 (.CLK(neighbour_clk), .D(res_data[2]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_3 (.CLK(neighbour_clk), .D(res_data[3]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_4 (.CLK(neighbour_clk), .D(res_data[4]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_5 (.CLK(neighbour_clk), .D(res_data[5]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_6 (.CLK(neighbour_clk), .D(res_data[6]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_7 (.CLK(neighbour_clk), .D(res_data[7]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_8 (.CLK(neighbour_clk), .D(res_data[8]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_9 (.CLK(neighbour_clk), .D(res_data[9]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_10 (.CLK(neighbour_clk), .D(res_data[10]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_11 (.CLK(neighbour_clk), .D(res_data[11]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_12 (.CLK(neighbour_clk), .D(res_data[12]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_13 (.CLK(neighbour_clk), .D(res_data[13]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_14 (.CLK(neighbour_clk), .D(res_data[14]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_15 (.CLK(neighbour_clk), .D(res_data[15]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_16 (.CLK(neighbour_clk), .D(res_data[16]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_17 (.CLK(neighbour_clk), .D(res_data[17]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_18 (.CLK(neighbour_clk), .D(res_data[18]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_19 (.CLK(neighbour_clk), .D(res_data[19]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_20 (.CLK(neighbour_clk), .D(res_data[20]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_21 (.CLK(neighbour_clk), .D(res_data[21]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_22 (.CLK(neighbour_clk), .D(res_data[22]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_23 (.CLK(neighbour_clk), .D(res_data[23]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_24 (.CLK(neighbour_clk), .D(res_data[24]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_25 (.CLK(neighbour_clk), .D(res_data[25]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_26 (.CLK(neighbour_clk), .D(res_data[26]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_27 (.CLK(neighbour_clk), .D(res_data[27]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_28 (.CLK(neighbour_clk), .D(res_data[28]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_29 (.CLK(neighbour_clk), .D(res_data[29]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_30 (.CLK(neighbour_clk), .D(res_data[30]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_31 (.CLK(neighbour_clk), .D(res_data[31]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_32 (.CLK(neighbour_clk), .D(res_data[32]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_33 (.CLK(neighbour_clk), .D(res_data[33]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_34 (.CLK(neighbour_clk), .D(res_data[34]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_35 (.CLK(neighbour_clk), .D(res_data[35]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_36 (.CLK(neighbour_clk), .D(res_data[36]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_37 (.CLK(neighbour_clk), .D(res_data[37]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_38 (.CLK(neighbour_clk), .D(res_data[38]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_39 (.CLK(neighbour_clk), .D(res_data[39]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_40 (.CLK(neighbour_clk), .D(res_data[40]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_41 (.CLK(neighbour_clk), .D(res_data[41]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_42 (.CLK(neighbour_clk), .D(res_data[42]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_43 (.CLK(neighbour_clk), .D(res_data[43]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_44 (.CLK(neighbour_clk), .D(res_data[44]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_45 (.CLK(neighbour_clk), .D(res_data[45]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_46 (.CLK(neighbour_clk), .D(res_data[46]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_47 (.CLK(neighbour_clk), .D(res_data[47]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_48 (.CLK(neighbour_clk), .D(res_data[48]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_49 (.CLK(neighbour_clk), .D(res_data[49]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_50 (.CLK(neighbour_clk), .D(res_data[50]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_51 (.CLK(neighbour_clk), .D(res_data[51]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_52 (.CLK(neighbour_clk), .D(res_data[52]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_53 (.CLK(neighbour_clk), .D(res_data[53]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_54 (.CLK(neighbour_clk), .D(res_data[54]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_55 (.CLK(neighbour_clk), .D(res_data[55]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_56 (.CLK(neighbour_clk), .D(res_data[56]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_57 (.CLK(neighbour_clk), .D(res_data[57]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_58 (.CLK(neighbour_clk), .D(res_data[58]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_59 (.CLK(neighbour_clk), .D(res_data[59]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_60 (.CLK(neighbour_clk), .D(res_data[60]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_61 (.CLK(neighbour_clk), .D(res_data[61]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_62 (.CLK(neighbour_clk), .D(res_data[62]), .RESET_B(1'b1), .Q());
    sg13g2_dfrbpq_1 east_res_data_63 (.CLK(neighbour_clk), .D(res_data[63]), .RESET_B(1'b1), .Q());

endmodule
