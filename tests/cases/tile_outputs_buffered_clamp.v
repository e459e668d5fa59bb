// Tile 2's link valid reaches its clamp through a buffer, and tile 5's
// ack_error drives a top port with no clamp.
module ivh_tile (clk, tile_reset, ring_in_valid, ring_in_ready, ring_out_valid, ring_out_ready,
    agent_inv_valid, agent_inv_data, ack_error);
 input clk;
 input tile_reset;
 input ring_in_valid;
 output ring_in_ready;
 output ring_out_valid;
 input ring_out_ready;
 output agent_inv_valid;
 output [1:0] agent_inv_data;
 output ack_error;
endmodule

module ivh_top (clk,
    clamp_open,
    agent0_inv_valid,
    agent1_inv_valid,
    agent2_inv_valid,
    agent3_inv_valid,
    agent4_inv_valid,
    agent5_inv_valid,
    agent6_inv_valid,
    agent7_inv_valid,
    agent0_inv_data,
    agent1_inv_data,
    agent2_inv_data,
    agent3_inv_data,
    agent4_inv_data,
    agent5_inv_data,
    agent6_inv_data,
    agent7_inv_data,
    ack_error,
    tile5_ack_error);
 input clk;
 input clamp_open;
 output agent0_inv_valid;
 output [1:0] agent0_inv_data;
 output agent1_inv_valid;
 output [1:0] agent1_inv_data;
 output agent2_inv_valid;
 output [1:0] agent2_inv_data;
 output agent3_inv_valid;
 output [1:0] agent3_inv_data;
 output agent4_inv_valid;
 output [1:0] agent4_inv_data;
 output agent5_inv_valid;
 output [1:0] agent5_inv_data;
 output agent6_inv_valid;
 output [1:0] agent6_inv_data;
 output agent7_inv_valid;
 output [1:0] agent7_inv_data;
 output ack_error;
 output tile5_ack_error;

 wire \ring_valid[0] ;
 wire \ring_ready[0] ;
 wire \ring_valid[1] ;
 wire \ring_ready[1] ;
 wire \ring_valid[2] ;
 wire \ring_ready[2] ;
 wire \ring_valid[3] ;
 wire \ring_ready[3] ;
 wire \ring_valid[4] ;
 wire \ring_ready[4] ;
 wire \ring_valid[5] ;
 wire \ring_ready[5] ;
 wire \ring_valid[6] ;
 wire \ring_ready[6] ;
 wire \ring_valid[7] ;
 wire \ring_ready[7] ;
 wire \ring_valid[8] ;
 wire \ring_ready[8] ;
 wire \g_stop[0].u_clamp_inv_valid.data_in ;
 wire \g_stop[0].u_clamp_ack_error.data_in ;
 wire \g_stop[0].g_inv_data[0].u_clamp_inv_data.data_in ;
 wire \g_stop[0].g_inv_data[1].u_clamp_inv_data.data_in ;
 wire \g_stop[1].u_clamp_inv_valid.data_in ;
 wire \g_stop[1].u_clamp_ack_error.data_in ;
 wire \g_stop[1].g_inv_data[0].u_clamp_inv_data.data_in ;
 wire \g_stop[1].g_inv_data[1].u_clamp_inv_data.data_in ;
 wire \g_stop[2].u_clamp_inv_valid.data_in ;
 wire \g_stop[2].u_clamp_ack_error.data_in ;
 wire \g_stop[2].g_inv_data[0].u_clamp_inv_data.data_in ;
 wire \g_stop[2].g_inv_data[1].u_clamp_inv_data.data_in ;
 wire \g_stop[3].u_clamp_inv_valid.data_in ;
 wire \g_stop[3].u_clamp_ack_error.data_in ;
 wire \g_stop[3].g_inv_data[0].u_clamp_inv_data.data_in ;
 wire \g_stop[3].g_inv_data[1].u_clamp_inv_data.data_in ;
 wire \g_stop[4].u_clamp_inv_valid.data_in ;
 wire \g_stop[4].u_clamp_ack_error.data_in ;
 wire \g_stop[4].g_inv_data[0].u_clamp_inv_data.data_in ;
 wire \g_stop[4].g_inv_data[1].u_clamp_inv_data.data_in ;
 wire \g_stop[5].u_clamp_inv_valid.data_in ;
 wire \g_stop[5].u_clamp_ack_error.data_in ;
 wire \g_stop[5].g_inv_data[0].u_clamp_inv_data.data_in ;
 wire \g_stop[5].g_inv_data[1].u_clamp_inv_data.data_in ;
 wire \g_stop[6].u_clamp_inv_valid.data_in ;
 wire \g_stop[6].u_clamp_ack_error.data_in ;
 wire \g_stop[6].g_inv_data[0].u_clamp_inv_data.data_in ;
 wire \g_stop[6].g_inv_data[1].u_clamp_inv_data.data_in ;
 wire \g_stop[7].u_clamp_inv_valid.data_in ;
 wire \g_stop[7].u_clamp_ack_error.data_in ;
 wire \g_stop[7].g_inv_data[0].u_clamp_inv_data.data_in ;
 wire \g_stop[7].g_inv_data[1].u_clamp_inv_data.data_in ;
 wire tile2_valid_buffered;
 wire [7:0] ack_error_clamped;

 ivh_tile u_tile_0 (.clk(clk),
    .tile_reset(1'b0),
    .ring_in_valid(\ring_valid[0] ),
    .ring_in_ready(\ring_ready[0] ),
    .ring_out_valid(\ring_valid[1] ),
    .ring_out_ready(\ring_ready[1] ),
    .agent_inv_valid(\g_stop[0].u_clamp_inv_valid.data_in ),
    .agent_inv_data({\g_stop[0].g_inv_data[1].u_clamp_inv_data.data_in ,
    \g_stop[0].g_inv_data[0].u_clamp_inv_data.data_in }),
    .ack_error(\g_stop[0].u_clamp_ack_error.data_in ));
 ivh_tile u_tile_1 (.clk(clk),
    .tile_reset(1'b0),
    .ring_in_valid(\ring_valid[1] ),
    .ring_in_ready(\ring_ready[1] ),
    .ring_out_valid(\ring_valid[2] ),
    .ring_out_ready(\ring_ready[2] ),
    .agent_inv_valid(\g_stop[1].u_clamp_inv_valid.data_in ),
    .agent_inv_data({\g_stop[1].g_inv_data[1].u_clamp_inv_data.data_in ,
    \g_stop[1].g_inv_data[0].u_clamp_inv_data.data_in }),
    .ack_error(\g_stop[1].u_clamp_ack_error.data_in ));
 ivh_tile u_tile_2 (.clk(clk),
    .tile_reset(1'b0),
    .ring_in_valid(\ring_valid[2] ),
    .ring_in_ready(\ring_ready[2] ),
    .ring_out_valid(\ring_valid[3] ),
    .ring_out_ready(\ring_ready[3] ),
    .agent_inv_valid(\g_stop[2].u_clamp_inv_valid.data_in ),
    .agent_inv_data({\g_stop[2].g_inv_data[1].u_clamp_inv_data.data_in ,
    \g_stop[2].g_inv_data[0].u_clamp_inv_data.data_in }),
    .ack_error(\g_stop[2].u_clamp_ack_error.data_in ));
 ivh_tile u_tile_3 (.clk(clk),
    .tile_reset(1'b0),
    .ring_in_valid(\ring_valid[3] ),
    .ring_in_ready(\ring_ready[3] ),
    .ring_out_valid(\ring_valid[4] ),
    .ring_out_ready(\ring_ready[4] ),
    .agent_inv_valid(\g_stop[3].u_clamp_inv_valid.data_in ),
    .agent_inv_data({\g_stop[3].g_inv_data[1].u_clamp_inv_data.data_in ,
    \g_stop[3].g_inv_data[0].u_clamp_inv_data.data_in }),
    .ack_error(\g_stop[3].u_clamp_ack_error.data_in ));
 ivh_tile u_tile_4 (.clk(clk),
    .tile_reset(1'b0),
    .ring_in_valid(\ring_valid[4] ),
    .ring_in_ready(\ring_ready[4] ),
    .ring_out_valid(\ring_valid[5] ),
    .ring_out_ready(\ring_ready[5] ),
    .agent_inv_valid(\g_stop[4].u_clamp_inv_valid.data_in ),
    .agent_inv_data({\g_stop[4].g_inv_data[1].u_clamp_inv_data.data_in ,
    \g_stop[4].g_inv_data[0].u_clamp_inv_data.data_in }),
    .ack_error(\g_stop[4].u_clamp_ack_error.data_in ));
 ivh_tile u_tile_5 (.clk(clk),
    .tile_reset(1'b0),
    .ring_in_valid(\ring_valid[5] ),
    .ring_in_ready(\ring_ready[5] ),
    .ring_out_valid(\ring_valid[6] ),
    .ring_out_ready(\ring_ready[6] ),
    .agent_inv_valid(\g_stop[5].u_clamp_inv_valid.data_in ),
    .agent_inv_data({\g_stop[5].g_inv_data[1].u_clamp_inv_data.data_in ,
    \g_stop[5].g_inv_data[0].u_clamp_inv_data.data_in }),
    .ack_error(tile5_ack_error));
 ivh_tile u_tile_6 (.clk(clk),
    .tile_reset(1'b0),
    .ring_in_valid(\ring_valid[6] ),
    .ring_in_ready(\ring_ready[6] ),
    .ring_out_valid(\ring_valid[7] ),
    .ring_out_ready(\ring_ready[7] ),
    .agent_inv_valid(\g_stop[6].u_clamp_inv_valid.data_in ),
    .agent_inv_data({\g_stop[6].g_inv_data[1].u_clamp_inv_data.data_in ,
    \g_stop[6].g_inv_data[0].u_clamp_inv_data.data_in }),
    .ack_error(\g_stop[6].u_clamp_ack_error.data_in ));
 ivh_tile u_tile_7 (.clk(clk),
    .tile_reset(1'b0),
    .ring_in_valid(\ring_valid[7] ),
    .ring_in_ready(\ring_ready[7] ),
    .ring_out_valid(\ring_valid[8] ),
    .ring_out_ready(\ring_ready[8] ),
    .agent_inv_valid(\g_stop[7].u_clamp_inv_valid.data_in ),
    .agent_inv_data({\g_stop[7].g_inv_data[1].u_clamp_inv_data.data_in ,
    \g_stop[7].g_inv_data[0].u_clamp_inv_data.data_in }),
    .ack_error(\g_stop[7].u_clamp_ack_error.data_in ));
 BUFx2_ASAP7_75t_R buffer_tile2_valid (.A(\g_stop[2].u_clamp_inv_valid.data_in ),
    .Y(tile2_valid_buffered));
 AND2x2_ASAP7_75t_R \g_stop[0].u_clamp_inv_valid.u_and  (.A(\g_stop[0].u_clamp_inv_valid.data_in ),
    .B(clamp_open),
    .Y(agent0_inv_valid));
 AND2x2_ASAP7_75t_R \g_stop[0].g_inv_data[0].u_clamp_inv_data.u_and  (.A(\g_stop[0].g_inv_data[0].u_clamp_inv_data.data_in ),
    .B(clamp_open),
    .Y(agent0_inv_data[0]));
 AND2x2_ASAP7_75t_R \g_stop[0].g_inv_data[1].u_clamp_inv_data.u_and  (.A(\g_stop[0].g_inv_data[1].u_clamp_inv_data.data_in ),
    .B(clamp_open),
    .Y(agent0_inv_data[1]));
 AND2x2_ASAP7_75t_R \g_stop[0].u_clamp_ack_error.u_and  (.A(\g_stop[0].u_clamp_ack_error.data_in ),
    .B(clamp_open),
    .Y(ack_error_clamped[0]));
 AND2x2_ASAP7_75t_R \g_stop[1].u_clamp_inv_valid.u_and  (.A(\g_stop[1].u_clamp_inv_valid.data_in ),
    .B(clamp_open),
    .Y(agent1_inv_valid));
 AND2x2_ASAP7_75t_R \g_stop[1].g_inv_data[0].u_clamp_inv_data.u_and  (.A(\g_stop[1].g_inv_data[0].u_clamp_inv_data.data_in ),
    .B(clamp_open),
    .Y(agent1_inv_data[0]));
 AND2x2_ASAP7_75t_R \g_stop[1].g_inv_data[1].u_clamp_inv_data.u_and  (.A(\g_stop[1].g_inv_data[1].u_clamp_inv_data.data_in ),
    .B(clamp_open),
    .Y(agent1_inv_data[1]));
 AND2x2_ASAP7_75t_R \g_stop[1].u_clamp_ack_error.u_and  (.A(\g_stop[1].u_clamp_ack_error.data_in ),
    .B(clamp_open),
    .Y(ack_error_clamped[1]));
 AND2x2_ASAP7_75t_R \g_stop[2].u_clamp_inv_valid.u_and  (.A(tile2_valid_buffered),
    .B(clamp_open),
    .Y(agent2_inv_valid));
 AND2x2_ASAP7_75t_R \g_stop[2].g_inv_data[0].u_clamp_inv_data.u_and  (.A(\g_stop[2].g_inv_data[0].u_clamp_inv_data.data_in ),
    .B(clamp_open),
    .Y(agent2_inv_data[0]));
 AND2x2_ASAP7_75t_R \g_stop[2].g_inv_data[1].u_clamp_inv_data.u_and  (.A(\g_stop[2].g_inv_data[1].u_clamp_inv_data.data_in ),
    .B(clamp_open),
    .Y(agent2_inv_data[1]));
 AND2x2_ASAP7_75t_R \g_stop[2].u_clamp_ack_error.u_and  (.A(\g_stop[2].u_clamp_ack_error.data_in ),
    .B(clamp_open),
    .Y(ack_error_clamped[2]));
 AND2x2_ASAP7_75t_R \g_stop[3].u_clamp_inv_valid.u_and  (.A(\g_stop[3].u_clamp_inv_valid.data_in ),
    .B(clamp_open),
    .Y(agent3_inv_valid));
 AND2x2_ASAP7_75t_R \g_stop[3].g_inv_data[0].u_clamp_inv_data.u_and  (.A(\g_stop[3].g_inv_data[0].u_clamp_inv_data.data_in ),
    .B(clamp_open),
    .Y(agent3_inv_data[0]));
 AND2x2_ASAP7_75t_R \g_stop[3].g_inv_data[1].u_clamp_inv_data.u_and  (.A(\g_stop[3].g_inv_data[1].u_clamp_inv_data.data_in ),
    .B(clamp_open),
    .Y(agent3_inv_data[1]));
 AND2x2_ASAP7_75t_R \g_stop[3].u_clamp_ack_error.u_and  (.A(\g_stop[3].u_clamp_ack_error.data_in ),
    .B(clamp_open),
    .Y(ack_error_clamped[3]));
 AND2x2_ASAP7_75t_R \g_stop[4].u_clamp_inv_valid.u_and  (.A(\g_stop[4].u_clamp_inv_valid.data_in ),
    .B(clamp_open),
    .Y(agent4_inv_valid));
 AND2x2_ASAP7_75t_R \g_stop[4].g_inv_data[0].u_clamp_inv_data.u_and  (.A(\g_stop[4].g_inv_data[0].u_clamp_inv_data.data_in ),
    .B(clamp_open),
    .Y(agent4_inv_data[0]));
 AND2x2_ASAP7_75t_R \g_stop[4].g_inv_data[1].u_clamp_inv_data.u_and  (.A(\g_stop[4].g_inv_data[1].u_clamp_inv_data.data_in ),
    .B(clamp_open),
    .Y(agent4_inv_data[1]));
 AND2x2_ASAP7_75t_R \g_stop[4].u_clamp_ack_error.u_and  (.A(\g_stop[4].u_clamp_ack_error.data_in ),
    .B(clamp_open),
    .Y(ack_error_clamped[4]));
 AND2x2_ASAP7_75t_R \g_stop[5].u_clamp_inv_valid.u_and  (.A(\g_stop[5].u_clamp_inv_valid.data_in ),
    .B(clamp_open),
    .Y(agent5_inv_valid));
 AND2x2_ASAP7_75t_R \g_stop[5].g_inv_data[0].u_clamp_inv_data.u_and  (.A(\g_stop[5].g_inv_data[0].u_clamp_inv_data.data_in ),
    .B(clamp_open),
    .Y(agent5_inv_data[0]));
 AND2x2_ASAP7_75t_R \g_stop[5].g_inv_data[1].u_clamp_inv_data.u_and  (.A(\g_stop[5].g_inv_data[1].u_clamp_inv_data.data_in ),
    .B(clamp_open),
    .Y(agent5_inv_data[1]));
 AND2x2_ASAP7_75t_R \g_stop[6].u_clamp_inv_valid.u_and  (.A(\g_stop[6].u_clamp_inv_valid.data_in ),
    .B(clamp_open),
    .Y(agent6_inv_valid));
 AND2x2_ASAP7_75t_R \g_stop[6].g_inv_data[0].u_clamp_inv_data.u_and  (.A(\g_stop[6].g_inv_data[0].u_clamp_inv_data.data_in ),
    .B(clamp_open),
    .Y(agent6_inv_data[0]));
 AND2x2_ASAP7_75t_R \g_stop[6].g_inv_data[1].u_clamp_inv_data.u_and  (.A(\g_stop[6].g_inv_data[1].u_clamp_inv_data.data_in ),
    .B(clamp_open),
    .Y(agent6_inv_data[1]));
 AND2x2_ASAP7_75t_R \g_stop[6].u_clamp_ack_error.u_and  (.A(\g_stop[6].u_clamp_ack_error.data_in ),
    .B(clamp_open),
    .Y(ack_error_clamped[6]));
 AND2x2_ASAP7_75t_R \g_stop[7].u_clamp_inv_valid.u_and  (.A(\g_stop[7].u_clamp_inv_valid.data_in ),
    .B(clamp_open),
    .Y(agent7_inv_valid));
 AND2x2_ASAP7_75t_R \g_stop[7].g_inv_data[0].u_clamp_inv_data.u_and  (.A(\g_stop[7].g_inv_data[0].u_clamp_inv_data.data_in ),
    .B(clamp_open),
    .Y(agent7_inv_data[0]));
 AND2x2_ASAP7_75t_R \g_stop[7].g_inv_data[1].u_clamp_inv_data.u_and  (.A(\g_stop[7].g_inv_data[1].u_clamp_inv_data.data_in ),
    .B(clamp_open),
    .Y(agent7_inv_data[1]));
 AND2x2_ASAP7_75t_R \g_stop[7].u_clamp_ack_error.u_and  (.A(\g_stop[7].u_clamp_ack_error.data_in ),
    .B(clamp_open),
    .Y(ack_error_clamped[7]));
 OR2x2_ASAP7_75t_R ack_error_any (.A(ack_error_clamped[0]),
    .B(ack_error_clamped[7]),
    .Y(ack_error));
endmodule
